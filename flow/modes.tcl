# ---------------------------------------------------------------------------
# modes.tcl  Setup repair in scan shift mode
# ---------------------------------------------------------------------------

# Functional setup repair holds scan_en at 0. The shift mode leaves it free,
# so its tree to every scan enable and clock-gate test enable is timed at
# the shift period with its port budget. The repair runs only where that
# mode misses the margin, because with slack to spare it sizes cells down
# for area against the slow shift clocks. After a repair the functional
# constraints are read again and functional setup is repaired once more.
proc repair_shift_setup {stage margin} {
  global func_sdc
  read_shift_constraints
  set worst [worst_slack -max]
  set repaired [expr {$worst < $margin}]
  if {$repaired} {
    repair_timing -setup -setup_margin $margin
  }
  foreach clock {core_clk noc_clk} {
    report_clock_slack $stage-shift $clock ss max
  }
  read_sdc $func_sdc
  unset_case_analysis [get_ports noc_rst_n]
  if {$repaired} {
    repair_timing -setup -setup_margin $margin
  }
  puts [format "%s: shift mode setup WNS %.1f ps before repair, %s" $stage $worst \
    [expr {$repaired ? "repaired" : "no repair needed"}]]
}

# The shift constraints are read over the functional ones, whose bounds on
# the paths between the clocks would otherwise stay, since the shift mode
# times those paths as synchronous ones.
proc read_shift_constraints {} {
  global shift_sdc scan_enable_port
  unset_case_analysis [get_ports $scan_enable_port]
  read_sdc $shift_sdc
  unset_path_exceptions -setup -from [get_clocks core_clk] -to [get_clocks noc_clk]
  unset_path_exceptions -setup -from [get_clocks noc_clk]  -to [get_clocks core_clk]
}
