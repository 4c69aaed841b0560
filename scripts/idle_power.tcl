# ---------------------------------------------------------------------------
# idle_power.tcl  Standard-cell power of the idle and workload runs
# ---------------------------------------------------------------------------
package require json

set netlist       $::env(POWER_NETLIST)
set sdc           $::env(POWER_SDC)
set spef          $::env(POWER_SPEF)
set scope         $::env(POWER_SCOPE)
set report_dir    $::env(POWER_REPORTS)
set limit_pct     $::env(POWER_LIMIT_PCT)
set min_share_pct 95.0
set activities    [list idle $::env(POWER_IDLE) workload $::env(POWER_WORKLOAD)]
set lib_dir       $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ---------------------------------------------------------------------------
# Typical corner
# ---------------------------------------------------------------------------
# The register files' Liberty has other units, so it is read last.
foreach vt {RVT LVT SLVT} {
  dict for {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_${release}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
read_verilog $netlist
link_design lintel_agg
read_sdc $sdc
if {$spef eq "" || ![file exists $spef]} {
  error "power: no parasitics for $netlist"
}
read_spef $spef

# ---------------------------------------------------------------------------
# Parasitics on every loaded net
# ---------------------------------------------------------------------------
# A net whose name misses the parasitics carries no wire load in either run,
# so one unannotated net with a load fails the check. Drivers of nets without
# a load, such as unused input ports, are listed by the report and skipped.
proc load_count {driver} {
  if {[get_ports -quiet $driver] ne ""} {
    set net [get_nets -quiet $driver]
  } elseif {[get_pins -quiet $driver] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $driver]]
  } else {
    error "power: driver $driver of the annotation report is not in the netlist"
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

report_parasitic_annotation -report_unannotated > $report_dir/parasitics.rpt
set channel [open $report_dir/parasitics.rpt]
set section ""
set sections 0
set unannotated {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
    set section whole
    incr sections
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} {
    set section partial
    incr sections
  } elseif {[regexp {^ (\S+)$} $line -> driver]} {
    if {$section eq "partial" || [load_count $driver] > 0} {
      lappend unannotated $driver
    }
  } elseif {$line ne "" && ![regexp {^  \S+$} $line]} {
    error "power: unparsed line in $report_dir/parasitics.rpt: $line"
  }
}
close $channel
if {$sections != 2} {
  error "power: the annotation report of $spef has $sections of its 2 sections"
}
if {[llength $unannotated] > 0} {
  error [format "power: %d loaded nets without parasitics from %s, first %s" \
    [llength $unannotated] $spef [lrange $unannotated 0 4]]
}
puts "power: parasitics from $spef on every loaded net"

# ---------------------------------------------------------------------------
# Power of each run
# ---------------------------------------------------------------------------
proc report_value {path pattern} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line $pattern $text -> value]} {
    error "power: no match of '$pattern' in $path"
  }
  return $value
}

set cell_mw {}
foreach {run saif} $activities {
  read_saif -scope $scope $saif

  # Every pin entry of the file must land on a pin of the netlist
  set channel [open $saif]
  set entries [regexp -all -line {^\(\S+ \(T0 } [read $channel]]
  close $channel
  report_activity_annotation > $report_dir/$run.annotation.rpt
  set annotated [report_value $report_dir/$run.annotation.rpt {^saif\s+(\d+)$}]
  if {$entries == 0 || $annotated != $entries} {
    error "power: $annotated pins annotated from $entries entries of $saif"
  }

  # The power engine uses a pin's activity only where its propagation
  # reaches the pin, so count the pins whose activity is really the run's.
  report_power > $report_dir/$run.power.rpt
  set pins 0
  set covered 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "internal"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] in {saif clock constant}} {
      incr covered
    }
  }
  set share [expr {$pins ? 100.0 * $covered / $pins : 0.0}]
  if {$share < $min_share_pct} {
    error [format "power: the %s run's activity reaches %.1f%% of %d pins, below %s%%" $run $share $pins $min_share_pct]
  }

  report_power -format json -digits 6 > $report_dir/$run.power.json
  set channel [open $report_dir/$run.power.json]
  set groups [json::json2dict [read $channel]]
  close $channel
  foreach group {Total Macro Pad Sequential Combinational Clock} {
    set $group [expr {1000.0 * [dict get $groups $group total]}]
  }

  # Standard cells are everything but the register files and pads
  set cells [expr {$Total - $Macro - $Pad}]
  dict set cell_mw $run $cells
  puts [format "power: %-8s cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW, activity on %.1f%% of %d pins" \
    $run $cells $Sequential $Combinational $Clock $Macro $share $pins]
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
set idle     [dict get $cell_mw idle]
set workload [dict get $cell_mw workload]
if {$workload <= 0.0} {
  error "power: workload power is not positive"
}
set ratio [expr {100.0 * $idle / $workload}]
set verdict [expr {$ratio <= $limit_pct ? "PASS" : "FAIL"}]
puts [format "%s idle power: idle %.3f mW is %.1f%% of workload %.3f mW (limit %s%%), standard cells at TT" \
  $verdict $idle $ratio $workload $limit_pct]
