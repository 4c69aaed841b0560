# ---------------------------------------------------------------------------
# eco.tcl  Last electrical and hold repairs on the routed design
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/libraries.tcl
source $flow_dir/reports.tcl
source $flow_dir/modes.tcl
source $flow_dir/clocks.tcl

# ---------------------------------------------------------------------------
# Routed design and its parasitics
# ---------------------------------------------------------------------------
read_db $build_dir/6_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
unset_case_analysis [get_ports $scan_enable_port]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers

# The routed database's parasitics come from the extraction stage
# (extract.tcl), with sign-off's rules and the kit's via resistances, the
# same extractor as the final report's and the views'.
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/6_route.spef
}

report_check_types -max_slew -max_capacitance -violators
foreach corner [dict keys $corners] {
  foreach clock {core_clk noc_clk} {
    report_clock_slack eco_before $clock $corner max
    report_clock_slack eco_before $clock $corner min
  }
}

# ---------------------------------------------------------------------------
# Repairs
# ---------------------------------------------------------------------------
set block [ord::get_db_block]

# Port registers
# Their arrivals on the routed parasitics, ahead of the repairs.
report_port_arrivals eco

# Fill and decap cells go, so that repair buffers find room.
set fill_removed 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco: $fill_removed fill cells removed"

# Only new and resized cells may move, so every placed cell is locked first.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set nets_before [llength [$block getNets]]
global_route -start_incremental

# A tree that comes in late has the buffers of its first levels below the
# root one size stronger, which moves every register of that clock alike.
# This is done here, on the routed tree, because the same change ahead of
# the repairs behind the tree gave them other paths to work on and cost
# 14 ps of setup. The resized buffers may move, and their nets are routed
# again.
dict for {clock levels} $clock_trunk_levels {
  set root_net [$block findNet $clock]
  set frontier {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend frontier [$iterm getInst]
    }
  }
  set resized 0
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in $cts_buffers} {
          lappend next [$iterm getInst]
        }
      }
    }
    foreach inst $next {
      set index [lsearch -exact $cts_buffers [[$inst getMaster] getName]]
      if {$index + 1 < [llength $cts_buffers]} {
        replace_cell [$inst getName] [lindex $cts_buffers [expr {$index + 1}]]
        $inst setPlacementStatus PLACED
        incr resized
      }
    }
    set frontier $next
  }
  puts "eco: $resized buffers of the first $levels levels of $clock one size stronger"
}

# The port registers are balanced again on the routed parasitics, where
# routing has moved their arrivals from the estimates behind the tree, by
# leaf buffer sizes alone.
balance_port_registers eco 1
report_port_arrivals eco-balanced


set_dont_use $hold_barred

# Repairs in every stage clone clock gates onto the scan enable's tree, so
# its fanout is repaired here, after the last stage that adds loads.
set_max_fanout $max_fanout [current_design]
repair_design

# Routing took up to 9 ps of setup from paths that repair behind the tree
# had left at its margin (a weak driver of two clock-gate enables among
# them), so setup is repaired again on the routed parasitics, in functional
# mode, with the margin that a metal-only fix needs kept above sign-off's.
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $eco_setup_margin
repair_shift_setup eco $eco_setup_margin
unset_case_analysis [get_ports $scan_enable_port]

# Routing takes a few ps of the hold margin that global routing left, and
# flat timing at the chip level reads hold inside a block 4 to 6 ps worse,
# so the margin is restored on the routed parasitics.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts [format "eco: %d nets before, %d after" $nets_before [llength [$block getNets]]]

# ---------------------------------------------------------------------------
# Routing of what changed
# ---------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer    [lindex [split $signal_layers -] 1] \
  -output_drc $build_dir/7_eco_drc.rpt \
  -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Final views, written before any extraction
# ---------------------------------------------------------------------------
write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# The parasitics of the final database come from the DEF above, in the
# extraction stage that follows (extract.tcl), so that every net name matches.
