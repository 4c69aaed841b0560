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
repair_timing -setup -setup_margin $setup_margin

# A metal-only fix adds one spare stage to a path, so setup is repaired once
# more towards the cost of one spare stage, by a change of threshold voltage
# alone and to LVT at most: sizing, buffering and SLVT cost more energy per
# endpoint won. The approved cell list is set again behind it.
set_dont_use [get_lib_cells $spare_setup_barred]
repair_timing -setup -setup_margin $spare_setup_margin -sequence vt_swap
unset_dont_use [get_lib_cells $spare_setup_barred]
set_dont_use [get_lib_cells -quiet $barred_cells]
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
