# ---------------------------------------------------------------------------
# endpoint_slacks.tcl  Slack of every endpoint at one corner, as CSV
# ---------------------------------------------------------------------------
set netlist   $::env(SLACKS_NETLIST)
set spef      $::env(SLACKS_SPEF)
set sdc_file  $::env(SLACKS_SDC)
set corner    $::env(SLACKS_CORNER)
set out_file  $::env(SLACKS_OUT)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach input [list $netlist $spef $sdc_file] {
  if {![file isfile $input]} {
    error "slacks: no input file $input"
  }
}

# Setup is timed at the slow corner and hold at the fast one.
switch -- $corner {
  SS      { set check setup; set delay max }
  FF      { set check hold;  set delay min }
  default { error "slacks: SLACKS_CORNER must be SS or FF, not $corner" }
}

# ---------------------------------------------------------------------------
# Corner and design
# ---------------------------------------------------------------------------
set start [clock seconds]
foreach vt {RVT LVT SLVT} {
  dict for {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

read_verilog $netlist
link_design lintel_agg
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file

# ---------------------------------------------------------------------------
# Parasitics on every loaded net
# ---------------------------------------------------------------------------
# A net that the SPEF misses is timed without wire, so one such net with a
# load stops the run. Drivers without a load (open spare outputs, unused
# ports) are listed by the report and skipped.
proc load_count {driver} {
  if {[get_ports -quiet $driver] ne ""} {
    set net [get_nets -quiet $driver]
  } elseif {[get_pins -quiet $driver] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $driver]]
  } else {
    error "slacks: driver $driver of the annotation report is not in the netlist"
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  set port [get_ports -quiet [get_full_name $net]]
  if {$port ne "" && [get_property $port direction] eq "output"} {
    incr loads
  }
  return $loads
}

set report_file [file rootname $out_file].parasitics.rpt
report_parasitic_annotation -report_unannotated > $report_file
set channel [open $report_file]
set sections 0
set unannotated {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
    incr sections
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {[load_count $driver] > 0} {
      lappend unannotated $driver
    }
  } elseif {$line ne "" && ![regexp {^  \S+$} $line]} {
    error "slacks: unparsed line in $report_file: $line"
  }
}
close $channel
if {$sections != 2} {
  error "slacks: the annotation report of $spef has $sections of its 2 sections"
}
if {[llength $unannotated] > 0} {
  error [format "slacks: %d loaded nets without parasitics from %s, first %s" \
    [llength $unannotated] $spef [lrange $unannotated 0 4]]
}
puts "slacks: parasitics from $spef on every loaded net"

# ---------------------------------------------------------------------------
# Endpoints
# ---------------------------------------------------------------------------
# The groups are those of the two clocks and, for setup, the crossing bounds
# between them (set_max_delay without clock latency, group "path delay"). The
# timer drops a group name that it does not know and then returns every
# path, so each name is checked first and passed as a one-element list. An
# endpoint in two groups keeps its worst slack.
set groups {core_clk noc_clk}
if {$check eq "setup"} {
  lappend groups "path delay"
}
foreach group $groups {
  if {![sta::is_path_group_name $group]} {
    error "slacks: no path group '$group' in the design, only [sta::path_group_names]"
  }
}

set slacks [dict create]
set counts {}
set shared 0
foreach group $groups {
  set ends [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 10000000 \
    -endpoint_path_count 1]
  if {[llength $ends] == 0 && $group ne "path delay"} {
    error "slacks: no $check endpoints of $group"
  }
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e12}]
    if {[dict exists $slacks $pin]} {
      incr shared
      set slack [expr {min($slack, [dict get $slacks $pin])}]
    }
    dict set slacks $pin $slack
  }
  lappend counts "[llength $ends] $group"
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
set channel [open $out_file w]
puts $channel "# endpoint_slacks.tcl: $check at $corner of $netlist with $spef and $sdc_file"
foreach clock {core_clk noc_clk} {
  set period [expr {[sta::time_ui_sta [get_property [get_clocks $clock] period]] * 1e12}]
  puts $channel [format "# clock %s %.3f ps" $clock $period]
}
puts $channel "endpoint,check,corner,slack_ps"
foreach pin [lsort [dict keys $slacks]] {
  puts $channel [format "%s,%s,%s,%.3f" $pin $check $corner [dict get $slacks $pin]]
}
close $channel

set worst [tcl::mathfunc::min {*}[dict values $slacks]]
puts [format "slacks: %d %s endpoints at %s (%s, %d in two groups), worst %.3f ps, in %d s, written to %s" \
  [dict size $slacks] $check $corner [join $counts ", "] $shared $worst [expr {[clock seconds] - $start}] $out_file]
