# ---------------------------------------------------------------------------
# abstract_lef.tcl  Supply pins and obstructions of the block abstract
# ---------------------------------------------------------------------------
# The written abstract gives the supplies their M9 pins only and blocks every
# layer over the whole die, the signal pins and the M8 and M9 straps
# included. Its signal pins stay. The supplies get a pin shape on each strap
# of the supply layers, and the layers from M1 to the top signal layer are
# blocked except for one spacing around each signal pin.
set supply_layers    {M8 M9}
set top_signal_layer [lindex [split $signal_layers -] 1]

set tech  [ord::get_db_tech]
set units [$block getDefUnits]
set die   [$block getDieArea]

proc lef_rect {box units} {
  format "        RECT %.3f %.3f %.3f %.3f ;" \
    [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
    [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]
}

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------
set supply_nets {}
set supply_text {}
foreach net [$block getNets] {
  set use [$net getSigType]
  if {$use ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  lappend supply_nets $name
  lappend supply_text "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  foreach layer $supply_layers {
    set shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend shapes [lef_rect $box $units]
        }
      }
    }
    if {![llength $shapes]} {
      error "abstract: $name has no strap on $layer"
    }
    lappend supply_text "      LAYER $layer ;" {*}$shapes
    dict set strap_count $name $layer [llength $shapes]
  }
  lappend supply_text "    END" "  END $name"
}

# ---------------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------------
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set obstruction_text [list "  OBS"]
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {[$layer getType] ne "ROUTING" || $level < 1 || $level > $top_level} {
    continue
  }
  set spacing [$layer getSpacing]
  set blocked [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          set keep_out [odb::newSetFromRect [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                                            [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
          set blocked [odb::subtractSet $blocked $keep_out]
        }
      }
    }
  }
  lappend obstruction_text "    LAYER [$layer getName] ;"
  foreach rect [odb::getRectangles $blocked] {
    lappend obstruction_text [lef_rect $rect $units]
  }
}
lappend obstruction_text "  END"

# ---------------------------------------------------------------------------
# Abstract with both
# ---------------------------------------------------------------------------
set channel [open $view.raw.lef]
set raw_lines [split [read $channel] "\n"]
close $channel

set lines {}
set skip ""
set signal_pins 0
foreach line $raw_lines {
  set words [regexp -inline -all {\S+} $line]
  if {$skip ne ""} {
    if {$words eq $skip} {
      set skip ""
    }
    continue
  }
  if {[lindex $words 0] eq "PIN"} {
    if {[lindex $words 1] in $supply_nets} {
      set skip [list END [lindex $words 1]]
      continue
    }
    incr signal_pins
  } elseif {$words eq "OBS"} {
    set skip END
    continue
  } elseif {$words eq [list END $design_top]} {
    lappend lines {*}$supply_text {*}$obstruction_text
  }
  lappend lines $line
}
if {$skip ne ""} {
  error "abstract: $view.raw.lef ends inside a group that ends with '$skip'"
}

set channel [open $view.lef w]
puts -nonewline $channel [join $lines "\n"]
close $channel
file delete $view.raw.lef
puts "abstract: $signal_pins signal pins, supply straps $strap_count,\
  obstructions on M1 to $top_signal_layer"
