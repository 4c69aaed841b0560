# ---------------------------------------------------------------------------
# handoff_sdc.tcl  Stand-alone constraints of one mode and corner
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
set mode        $::env(HANDOFF_MODE)
set corner      $::env(HANDOFF_CORNER)
set handoff_dir $::env(HANDOFF_DIR)
set grade_dir   $::env(HANDOFF_GRADE_DIR)
set sdc_file    $grade_dir/${design_top}_${mode}_$corner.sdc

# ---------------------------------------------------------------------------
# Libraries of the corner
# ---------------------------------------------------------------------------
# The file is written in the timer that sign-off uses, because the port
# budgets pick their reference register from the clock arrivals, and in shift
# mode the layout tool picked other registers than the timer (3 ps apart).
source $flow_dir/handoff_libraries.tcl

# ---------------------------------------------------------------------------
# Final netlist and parasitics with the tree
# ---------------------------------------------------------------------------
read_verilog $handoff_dir/$design_top.v
link_design $design_top
read_spef $handoff_dir/$design_top.spef
set ::clock_tree_built 1
read_sdc $project_dir/constraints/${design_top}_$mode.sdc
write_sdc -digits 4 $sdc_file.written

# Paths from the reset inputs to output ports are bounded by set_max_delay,
# and their required time takes off the output's delay as counted from its
# reference register. Each one's required time is kept here, so that the
# bound can follow the output delay that the conversion below moves.
set bounded {}
foreach path [find_timing_paths -from [get_ports $async_ports] -to [all_outputs] -path_delay max \
                -group_path_count 1000 -endpoint_path_count 1] {
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  set last  [lindex [get_property $path points] end]
  dict set bounded $start,$end [expr {[get_property $path slack] + [get_property $last arrival]}]
}

# ---------------------------------------------------------------------------
# Port delays against the clock sources
# ---------------------------------------------------------------------------
# The constraints count each port delay from the clock's arrival at a
# reference register. That arrival at this corner, late for -max and early
# for -min, is added to an input delay and taken off an output delay, so
# that the file sources nothing and no command in it names an inner pin.
set channel [open $sdc_file.written]
set written [split [read $channel] "\n"]
close $channel

set lines {}
set references {}
set converted 0
foreach line $written {
  if {[string match "# generated-by:*" $line] || [string match "# libraries:*" $line]} {
    continue
  }
  if {![regexp {^(set_(?:input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
          $line -> command delay before pin_name after]} {
    if {[string match "*-reference_pin*" $line]} {
      error "handoff: unparsed reference pin in '$line'"
    }
    lappend lines $line
    continue
  }
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $before -> clock_name] ||
      ![regexp -- {-(max|min)} $before -> side]} {
    error "handoff: no clock or side in '$line'"
  }
  set edge [expr {[string match "*-clock_fall*" $before] ? "v" : "^"}]
  if {![info exists latency($pin_name,$clock_name,$edge)]} {
    set pin [get_pins $pin_name]
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set arrival [sta::redirect_string_end]
    set mark [expr {$edge eq "^" ? "r" : "f"}]
    if {![regexp -line "^\\($clock_name \\$edge\\) .*$mark (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
      error "handoff: no arrival of $clock_name at $pin_name in '$arrival'"
    }
    set period [get_property [get_clocks $clock_name] period]
    set base [expr {$edge eq "^" ? 0.0 : $period / 2.0}]
    set latency($pin_name,$clock_name,$edge) [list [expr {$early - $base}] [expr {$late - $base}]]
    set stated [format "%s latency %.3f to %.3f ps at %s" $clock_name \
      [expr {$early - $base}] [expr {$late - $base}] $pin_name]
    puts "handoff: $stated"
    lappend references "# $stated"
  }
  lassign $latency($pin_name,$clock_name,$edge) early late
  set shift [expr {$side eq "max" ? $late : $early}]
  if {$command eq "set_output_delay"} {
    set shift [expr {-$shift}]
  }
  lappend lines [format "%s %.4f %s %s" $command [expr {$delay + $shift}] $before $after]
  if {$command eq "set_output_delay" && $side eq "max" && [regexp {\[get_ports \{([^\}]+)\}\]} $after -> port_name]} {
    dict set output_max $port_name [list $delay $shift]
  }
  incr converted
}
if {!$converted} {
  error "handoff: $sdc_file.written has no port delay with a reference pin"
}

# A bound from a reset input to an output keeps its required time against
# the moved output delay, as a bound of that pair alone.
dict for {pair required} $bounded {
  lassign [split $pair ,] start end
  if {![info exists output_max] || ![dict exists $output_max $end]} {
    error "handoff: no converted output delay of $end for the bound from $start"
  }
  lassign [dict get $output_max $end] delay shift
  lappend lines [format "set_max_delay %.4f -ignore_clock_latency -from \[get_ports \{%s\}\] -to \[get_ports \{%s\}\]" \
    [expr {$required + $delay + $shift}] $start $end]
  puts [format "handoff: bound from %s to %s kept at a required time of %.3f ps" $start $end $required]
}

set header [list \
  "# $design_top, $mode mode at the $corner corner, speed grade $::env(GRADE), written by write_sdc from the final" \
  "# netlist and parasitics." \
  "# Port delays count from the clock source and hold this corner's latency to the reference register:"]
set channel [open $sdc_file w]
puts -nonewline $channel [join [concat $header $references $lines] "\n"]
close $channel
file delete $sdc_file.written
puts "handoff: $sdc_file with $converted port delays against the clock sources"
