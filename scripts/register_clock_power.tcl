# ---------------------------------------------------------------------------
# register_clock_power.tcl  Register power with the data side held
# ---------------------------------------------------------------------------
set netlist    $::env(POWER_NETLIST)
set sdc        $::env(POWER_SDC)
set spef       $::env(POWER_SPEF)
set scope      $::env(POWER_SCOPE)
set saif       $::env(POWER_WORKLOAD)
set table_path $::env(POWER_CLOCK_PINS)
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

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
# Design and workload activity
# ---------------------------------------------------------------------------
read_verilog $netlist
link_design lintel_agg
read_sdc $sdc
if {$spef eq "" || ![file exists $spef]} {
  error "clock pins: no parasitics for $netlist"
}
read_spef $spef
if {![file exists $saif]} {
  error "clock pins: no workload activity $saif"
}
read_saif -scope $scope $saif

# Every pin entry of the file must land on a pin of the netlist
set channel [open $saif]
set entries [regexp -all -line {^\(\S+ \(T0 } [read $channel]]
close $channel
set report_path [file rootname $table_path].annotation.rpt
report_activity_annotation > $report_path
set channel [open $report_path]
set report [read $channel]
close $channel
if {![regexp -line {^saif\s+(\d+)$} $report -> annotated]} {
  error "clock pins: no saif line in $report_path"
}
if {$entries == 0 || $annotated != $entries} {
  error "clock pins: $annotated pins annotated from $entries entries of $saif"
}
puts "clock pins: $annotated pins annotated from $saif"

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
# Spare cells are tied off and form a class of their own in the breakdown.
set flops {}
set gates {}
foreach inst [get_cells -hierarchical *] {
  set name [get_full_name $inst]
  if {[string match spare_* $name]} {
    continue
  }
  set cell [get_property $inst ref_name]
  if {[string match SDF* $cell] || [string match DFF* $cell]} {
    lappend flops $inst
  } elseif {[string match ICG* $cell]} {
    lappend gates $inst
  }
}
if {[llength $flops] == 0 || [llength $gates] == 0} {
  error "clock pins: [llength $flops] flip-flops and [llength $gates] clock gates in $netlist"
}

proc group_power {insts} {
  set sums {0.0 0.0 0.0 0.0}
  foreach inst $insts {
    set sums [lmap sum $sums value [sta::instance_power $inst [sta::cmd_scene]] {expr {$sum + $value}}]
  }
  return $sums
}

# A held pin keeps its duty from the workload, because the when conditions
# of the clock pin's internal power read the state of the data pins. Every
# duty is read before the first pin is set, because each read after a set
# propagates the activity of the whole design again.
proc hold_pins {insts names} {
  set duties {}
  foreach inst $insts {
    foreach name $names {
      set pin [get_pins -quiet [get_full_name $inst]/$name]
      if {$pin ne ""} {
        lappend duties $pin [lindex [get_property $pin activity] 1]
      }
    }
  }
  foreach {pin duty} $duties {
    set_power_activity -pins $pin -activity 0 -duty $duty
  }
  return [expr {[llength $duties] / 2}]
}

# ---------------------------------------------------------------------------
# Power with the data side held
# ---------------------------------------------------------------------------
set rows {}
lappend rows [list flip-flops workload [llength $flops] {*}[group_power $flops]]
lappend rows [list clock-gates workload [llength $gates] {*}[group_power $gates]]

set held [hold_pins $flops {D SI SE}]
puts "clock pins: D, SI and SE held on $held pins of [llength $flops] flip-flops"
lappend rows [list flip-flops inputs-held [llength $flops] {*}[group_power $flops]]

# Held inputs leave the workload's output toggles annotated, so the outputs
# are held as well to leave only the clock pin's internal power.
set held [hold_pins $flops {Q QN}]
puts "clock pins: Q and QN held on $held pins"
lappend rows [list flip-flops all-held [llength $flops] {*}[group_power $flops]]

set held [hold_pins $gates {ENA SE}]
puts "clock pins: ENA and SE held on $held pins of [llength $gates] clock gates"
lappend rows [list clock-gates inputs-held [llength $gates] {*}[group_power $gates]]

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
set channel [open $table_path w]
puts $channel [join {group activity cells internal_w switching_w leakage_w total_w} \t]
foreach row $rows {
  puts $channel [join $row \t]
  lassign $row group activity count internal switching leakage total
  puts [format "clock pins: %-11s %-11s %6d cells  internal %.4f  switching %.4f  leakage %.4f  total %.4f mW" \
    $group $activity $count [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] \
    [expr {1e3 * $total}]]
}
close $channel
puts "clock pins: wrote $table_path"
