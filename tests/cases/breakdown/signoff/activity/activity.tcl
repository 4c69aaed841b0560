set "::so::activity(core_clk)" {2e+09 0.5}
set "::so::activity(u_ram.rclk)" {1e+09 0.5}
set "::so::activity(u_ram.wclk)" {5e+08 0.25}
set "::so::activity(flop_0.D)" {1e+08 0.4}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {
        set name [get_full_name $object]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
