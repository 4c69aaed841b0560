# ---------------------------------------------------------------------------
# final_report.tcl  The flow's timing of the final layout
# ---------------------------------------------------------------------------
# Times the final database on the parasitics of the extraction stage, one
# SPEF read for each corner, in functional mode and then in shift mode, as
# sign-off does. These are the flow's post-route figures.
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/libraries.tcl
source $flow_dir/reports.tcl
source $flow_dir/modes.tcl
source $flow_dir/clocks.tcl

read_db $build_dir/6_final.odb
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_sdc $func_sdc

foreach corner [dict keys $corners] {
  foreach clock {core_clk noc_clk} {
    report_clock_slack final $clock $corner max
    report_clock_slack final $clock $corner min
  }
}

set report $build_dir/6_report.rpt
report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout} > $report
report_checks -path_delay min -corner ff -group_path_count 3 -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "final: worst paths in $report"
report_port_arrivals final

# ---------------------------------------------------------------------------
# Shift mode
# ---------------------------------------------------------------------------
# The parasitics are read again behind the new constraints' port loads.
read_shift_constraints
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/6_final.spef
}
foreach corner [dict keys $corners] {
  foreach clock {core_clk noc_clk} {
    report_clock_slack final-shift $clock $corner max
    report_clock_slack final-shift $clock $corner min
  }
}
report_checks -from [get_ports $scan_enable_port] -path_delay max -corner ss -fields {slew cap fanout} >> $report
report_checks -from [get_ports $scan_enable_port] -path_delay min -corner ff -fields {slew cap fanout} >> $report
