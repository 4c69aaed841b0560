# ---------------------------------------------------------------------------
# study_period.tcl  Setup timing of a layout at another core_clk period
# ---------------------------------------------------------------------------
foreach name {STUDY_DESIGN STUDY_SPEF STUDY_SDC STUDY_CORNER STUDY_PERIOD STUDY_COUNT STUDY_OUT STUDY_ENDPOINTS THREADS
              FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "study: $name is not set"
  }
}
set design    $::env(STUDY_DESIGN)
set spef      $::env(STUDY_SPEF)
set sdc_file  $::env(STUDY_SDC)
set tag       $::env(STUDY_CORNER)
set period    $::env(STUDY_PERIOD)
set count     $::env(STUDY_COUNT)
set out_file  $::env(STUDY_OUT)
set end_file  $::env(STUDY_ENDPOINTS)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach input [list $design $spef $sdc_file] {
  if {![file isfile $input]} {
    error "study: no input file $input"
  }
}
if {![string is double -strict $period] || $period <= 0} {
  error "study: STUDY_PERIOD must be a period in ps, not $period"
}
if {![string is integer -strict $count] || $count < 1} {
  error "study: STUDY_COUNT must be a path count, not $count"
}
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Corner and design
# ---------------------------------------------------------------------------
foreach vt {RVT LVT SLVT} {
  dict for {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $design
read_spef $spef

# ---------------------------------------------------------------------------
# Constraints at the study period
# ---------------------------------------------------------------------------
# The grade file sets core_period and crossing_bound. Both are forced to the
# study period as they are written, so the clock, the crossing and reset
# bounds and the scan budgets (a share of the period) follow it as a grade
# file of its own would give them. noc_clk and the budgets in ps stay.
set force_period [list apply {{value name args} {
  set ::grade_value($name) [set ::$name]
  set ::$name $value
}} $period]
foreach variable {core_period crossing_bound} {
  trace add variable ::$variable write [list {*}$force_period $variable]
}
set ::clock_tree_built 1
read_sdc $sdc_file
foreach variable {core_period crossing_bound} {
  trace remove variable ::$variable write [list {*}$force_period $variable]
  if {![info exists ::grade_value($variable)]} {
    error "study: the constraints never set $variable, so the period was not applied"
  }
}

# A period given in ns would time every path as failing without a word.
set grade_period $::grade_value(core_period)
if {$period < 0.5 * $grade_period || $period > 2.0 * $grade_period} {
  error "study: STUDY_PERIOD $period is far from the grade's $grade_period ps; give it in ps"
}

set read_period [get_property [get_clocks core_clk] period]
if {abs($read_period - $period) > 0.001} {
  error "study: core_clk has a period of $read_period ps after the constraints, not $period"
}
if {abs($::crossing_bound - $period) > 0.001} {
  error "study: the crossing bound is $::crossing_bound ps, not $period"
}
puts [format "study: core_clk %.1f ps (grade %.1f ps), crossing bound %.1f ps, noc_clk %.1f ps at %s" \
  $read_period $grade_period $::crossing_bound [get_property [get_clocks noc_clk] period] $tag]

# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set failing [sta::endpoint_violation_count max]

# Every setup endpoint with the worst path to it, and the count of cells on
# that path between its launching and capturing instances
proc instance_of {pin} {
  if {[get_property $pin is_port]} {
    return [list [get_full_name $pin] port]
  }
  set cell [get_cells -of_objects $pin]
  list [get_full_name $cell] [get_property $cell ref_name]
}

set groups {}
set channel [open $end_file w]
puts $channel [join {slack_ps group start_clock end_clock startpoint endpoint start_cell end_cell depth} \t]
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set name [$end path_group_name]
  set slack [get_property $end slack]
  set points [get_property $end points]
  lassign [instance_of [get_property [lindex $points 0] pin]] start_instance start_cell
  lassign [instance_of [get_property [lindex $points end] pin]] end_instance end_cell
  set cells {}
  foreach point $points {
    set instance [lindex [instance_of [get_property $point pin]] 0]
    if {$instance ne $start_instance && $instance ne $end_instance} {
      dict set cells $instance 1
    }
  }
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]
  puts $channel [join [list [format %.2f $slack] $name \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
    $start_cell $end_cell [dict size $cells]] \t]

  if {$slack >= 0} {
    continue
  }
  if {![dict exists $groups $name]} {
    dict set groups $name [list 0 0.0 $slack]
  }
  lassign [dict get $groups $name] group_count group_tns group_worst
  dict set groups $name [list [incr group_count] [expr {$group_tns + $slack}] [expr {min($group_worst, $slack)}]]
}
close $channel

puts [format "study: WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $wns $tns $failing]
set group_json {}
dict for {name figures} $groups {
  lassign $figures group_count group_tns group_worst
  puts [format "study: group %-12s %6d failing, worst %8.1f ps, total %10.1f ps" $name $group_count $group_worst $group_tns]
  lappend group_json "\{[format {"name": "%s", "failing": %d, "worst_ps": %.2f, "tns_ps": %.2f} \
    $name $group_count $group_worst $group_tns]\}"
}

# ---------------------------------------------------------------------------
# Worst paths of every group
# ---------------------------------------------------------------------------
set paths_file [file rootname $out_file].paths.json
report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -fields {slew cap fanout} \
  -format json > $paths_file
set channel [open $paths_file]
set report [read $channel]
close $channel
file delete $paths_file
if {![string match "*\"checks\"*" $report]} {
  error "study: the path report holds no checks"
}

set summary [list \
  [format {"design": "%s", "spef": "%s", "corner": "%s", "period_ps": %.1f} $design $spef $tag $period] \
  [format {"wns_ps": %.2f, "tns_ps": %.2f, "failing_endpoints": %d} $wns $tns $failing] \
  "\"groups\": \[[join $group_json {, }]\]" \
  "\"report\": $report"]
set channel [open $out_file w]
puts $channel "\{[join $summary ",\n "]\}"
close $channel
puts "study: $count worst paths of each group written to $out_file, every endpoint to $end_file"
