# ---------------------------------------------------------------------------
# handoff_abstract.tcl  Read-back of the block abstract against its model
# ---------------------------------------------------------------------------
set design     lintel_agg
set lef_file   $::env(READBACK_LEF)
set model_file $::env(READBACK_MODEL)
set pin_layers {M4 M5}
set supply_layers {M8 M9}
set blocked_layers {M1 M2 M3 M4 M5 M6 M7}

read_lef $::env(READBACK_TECH_LEF)
read_lef $lef_file
read_liberty $model_file

set failures {}
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  puts "FAIL readback lef: no macro $design in $lef_file"
  exit 1
}
set units  [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]
puts [format "readback lef: %s class %s, size %.3f x %.3f um" $design [$master getType] \
  [expr {double($width) / $units}] [expr {double($height) / $units}]]

# ---------------------------------------------------------------------------
# Pins against the timing model
# ---------------------------------------------------------------------------
set lib_cell [get_lib_cells */$design]
set model_pins {}
foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
  dict set model_pins [get_name $lib_pin] [get_property $lib_pin direction]
}

set signal_count 0
set pin_shapes {}
foreach layer_name $blocked_layers {
  dict set pin_shapes $layer_name [odb::newSetFromRect 0 0 0 0]
}
set layer_edges {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set use  [$mterm getSigType]
  if {$use in {POWER GROUND}} {
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    puts "readback lef: supply pin $name ($use) shapes by layer: $layers"
    foreach layer $supply_layers {
      if {![dict exists $layers $layer]} {
        lappend failures "supply pin $name has no shape on $layer"
      }
    }
    continue
  }
  incr signal_count
  set direction [string tolower [$mterm getIoType]]
  if {![dict exists $model_pins $name]} {
    lappend failures "pin $name is not in the model"
    continue
  }
  if {[dict get $model_pins $name] ne $direction} {
    lappend failures "pin $name is $direction in the abstract, [dict get $model_pins $name] in the model"
  }
  dict unset model_pins $name
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set edges {}
      if {[$box xMin] == 0} { lappend edges west }
      if {[$box xMax] == $width} { lappend edges east }
      if {[$box yMin] == 0} { lappend edges south }
      if {[$box yMax] == $height} { lappend edges north }
      if {$layer ni $pin_layers || [llength $edges] != 1} {
        lappend failures "pin $name on $layer at edges '$edges'"
      }
      dict incr layer_edges "$layer [join $edges]"
      if {[dict exists $pin_shapes $layer]} {
        dict set pin_shapes $layer [odb::orSet [dict get $pin_shapes $layer] \
          [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
}
puts "readback lef: $signal_count signal pins, by layer and edge: $layer_edges"
if {[dict size $model_pins]} {
  lappend failures "model pins missing from the abstract: [dict keys $model_pins]"
}

# ---------------------------------------------------------------------------
# Obstructions
# ---------------------------------------------------------------------------
# Each blocked layer is covered except for notches around its signal pins.
foreach layer_name $blocked_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pins  [dict get $pin_shapes $layer_name]
  set covered [odb::newSetFromRect 0 0 0 0]
  set count 0
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
      set covered [odb::orSet $covered [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      incr count
    }
  }
  set open [odb::subtractSet [odb::newSetFromRect 0 0 $width $height] $covered]
  set notch [expr {2 * [$layer getSpacing]}]
  set stray [odb::subtractSet $open [odb::bloatSet $pins $notch]]
  set open_area 0
  foreach rect [odb::getRectangles $open] {
    set open_area [expr {$open_area + double([$rect dx]) * [$rect dy] / $units / $units}]
  }
  set stray_count [llength [odb::getRectangles $stray]]
  set overlap [llength [odb::getRectangles [odb::andSet $covered $pins]]]
  puts [format "readback lef: %s obstructed by %d rectangles, %.3f um2 open, %d open pieces away from pins,\
    %d pin overlaps" $layer_name $count $open_area $stray_count $overlap]
  if {!$count || $stray_count || $overlap} {
    lappend failures "$layer_name is not blocked up to its pins"
  }
}

foreach failure $failures {
  puts "FAIL readback lef: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS readback lef"
