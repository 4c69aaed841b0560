# ---------------------------------------------------------------------------
# global_route.tcl  Global routing and repair on routed estimates
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/libraries.tcl
source $flow_dir/reports.tcl
source $flow_dir/modes.tcl

# ---------------------------------------------------------------------------
# Design behind the clock tree
# ---------------------------------------------------------------------------
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
global_route -congestion_report_file $build_dir/5_1_congestion.rpt
estimate_parasitics -global_routing

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------
global_route -start_incremental
set_max_fanout $max_fanout [current_design]
repair_design
# A register whose data input a full or half adder's output drives directly
# takes a spare stage at a far higher cost than one behind any other gate,
# since that output is the weakest in the library. Its setup is repaired
# with spare_weak_margin more, by a larger clock uncertainty on its clock
# pin during the repairs below.
set weak_pins {}
foreach pin [get_pins -hierarchical */D] {
  set cell [get_cells -of_objects $pin]
  if {![get_property [get_lib_cells -of_objects $cell] is_sequential]} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name]
    foreach pattern $spare_weak_drivers {
      if {[string match $pattern $master]} {
        lappend weak_pins [get_pins -of_objects $cell -filter "is_clock == 1"]
      }
    }
  }
}
# A clock pin's own uncertainty replaces its clock's, so the clock's is read
# off one register's setup slack with and without a pin uncertainty of 0.
if {![llength $weak_pins]} {
  error "global_route: no register behind an adder output"
}
set probe [lindex $weak_pins 0]
set probe_end [get_pins -of_objects [get_cells -of_objects $probe] -filter "lib_pin_name == D"]
set with_clock [get_property [lindex [find_timing_paths -to $probe_end -path_delay max] 0] slack]
set_clock_uncertainty -setup 0 $probe
set without [get_property [lindex [find_timing_paths -to $probe_end -path_delay max] 0] slack]
set core_uncertainty [expr {$without - $with_clock}]
set_clock_uncertainty -setup [expr {$core_uncertainty + $spare_weak_margin}] $weak_pins
puts [format "global_route: %d registers behind an adder output repaired with %s ps more than the clock's %.1f ps" \
  [llength $weak_pins] $spare_weak_margin $core_uncertainty]

repair_timing -setup -setup_margin $setup_margin

# A metal-only fix adds one spare stage to a path, so setup is repaired once
# more towards the cost of one spare stage, by a change of threshold voltage
# alone and to LVT at most: sizing, buffering and SLVT cost more energy per
# endpoint won. The approved cell list is set again behind it.
set_dont_use [get_lib_cells $spare_setup_barred]
repair_timing -setup -setup_margin $spare_setup_margin -sequence vt_swap
unset_dont_use [get_lib_cells $spare_setup_barred]
set_dont_use [get_lib_cells -quiet $barred_cells]
unset_clock_uncertainty -setup $weak_pins
repair_shift_setup global_route $setup_margin

# Hold is repaired with scan_en free, so that shift paths get their repair.
unset_case_analysis [get_ports $scan_enable_port]

# The smallest delay cell drove a register file's shared mask or address
# net with 0.46 ns of slew at the slow corner, over the 0.32 ns limit, so
# hold repair leaves it out.
set_dont_use $hold_barred
repair_timing -hold -hold_margin $hold_margin

# A delay cell placed ahead of a long register-file address wire can still
# miss the slew limit. The design rules are repaired behind hold repair, and
# hold is repaired once more for what the faster drivers gave back.
repair_design
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
foreach corner [dict keys $corners] {
  foreach clock {core_clk noc_clk} {
    report_clock_slack global_route $clock $corner max
    report_clock_slack global_route $clock $corner min
  }
}
report_design_area

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
write_db  $build_dir/5_1_grt.odb
write_def $build_dir/5_1_grt.def
