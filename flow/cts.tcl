# ---------------------------------------------------------------------------
# cts.tcl  Clock trees and timing repair behind them
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/libraries.tcl
source $flow_dir/reports.tcl
source $flow_dir/modes.tcl
source $flow_dir/clocks.tcl

# ---------------------------------------------------------------------------
# Placed design
# ---------------------------------------------------------------------------
read_db  $build_dir/3_place.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
unset_case_analysis [get_ports $scan_enable_port]

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------
# The tree builder would give the register files a tree of their own, which
# lands far from the registers and costs hold buffers on every input. Their
# clock pins stay off the nets while the trees are built, and rejoin their
# gates on the register tree afterwards.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "cts: [$inst getName]/$pin has no clock"
    }
    lappend macro_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------
set cluster_options {}
if {$cts_cluster_size ne ""} {
  set cluster_options [list -sink_clustering_size $cts_cluster_size]
}
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf $cts_root \
  -max_skew $cts_max_skew \
  {*}$cluster_options

foreach entry $macro_clocks {
  lassign $entry inst_name pin net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "cts: clock net $net_name of $inst_name is gone"
  }
  [[$block findInst $inst_name] findITerm $pin] connect $net
}
puts "cts: [llength $macro_clocks] register file clock pins joined to the register tree"

# ---------------------------------------------------------------------------
# Root delay
# ---------------------------------------------------------------------------
# The chip balances its clocks to the insertion delays that release 1.1
# published. A tree that comes in early is delayed at its root, which moves
# every register of that clock alike.
dict for {clock count} $clock_root_delay {
  set root [lindex [[$block findNet $clock] getITerms] 0]
  lassign [[$root getInst] getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -net $clock -buffer_cell $clock_root_buffer \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkroot_${clock}_$index -net_name clkroot_${clock}_$index
  }
  puts "cts: $clock delayed at its root by $count $clock_root_buffer"
}

# ---------------------------------------------------------------------------
# Repair behind the tree
# ---------------------------------------------------------------------------
# Port budgets now count from the mean arrival at the registers, so the
# constraints are read again once the tree stands.
set ::clock_tree_built 1
read_sdc $func_sdc

# ---------------------------------------------------------------------------
# Port registers
# ---------------------------------------------------------------------------
# The tree is balanced over all its registers, not over the few that face
# the ports, so those that it reaches early are brought towards their mean
# here, ahead of the repairs.
estimate_parasitics -placement
report_port_arrivals cts-tree
balance_port_registers cts
report_port_arrivals cts-balanced

# Setup is repaired in functional mode, with scan_en held at 0 as the
# constraints say, so that the scan enable's tree to the clock gates' test
# pins is not timed at the functional period. The shift mode times that tree.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_shift_setup cts $setup_margin

# Hold is repaired with scan_en free, so that shift paths get their repair.
unset_case_analysis [get_ports $scan_enable_port]
# The smallest delay cell drove a register file's shared mask or address
# net with 0.46 ns of slew at the slow corner, over the 0.32 ns limit, so
# hold repair leaves it out.
set_dont_use $hold_barred
repair_timing -hold -hold_margin $hold_margin

# A delay cell placed ahead of a long register-file address wire can still
# miss the slew limit. The design rules are repaired behind hold repair, and
# hold is repaired once more for what the faster drivers gave back. The
# fanout limit is set again because the tree builder clones clock gates
# onto the scan enable's tree.
set_max_fanout $max_fanout [current_design]
repair_design
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Timing behind the tree
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew
foreach corner [dict keys $corners] {
  foreach clock {core_clk noc_clk} {
    report_clock_slack cts $clock $corner max
    report_clock_slack cts $clock $corner min
  }
}
report_design_area

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
write_db  $build_dir/4_cts.odb
write_def $build_dir/4_cts.def
