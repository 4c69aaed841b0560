# ---------------------------------------------------------------------------
# route.tcl  Routing of the touched nets, all else held
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow settings.tcl]

set out_dir $::env(ECO_OUT)
set top_layer $::env(ECO_TOP_LAYER)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $out_dir/edit.def
set block [ord::get_db_block]
set_thread_count $thread_count

set channel [open $out_dir/touched_nets.txt]
set touched [lsort [lsearch -all -inline -not [split [read $channel] "\n"] {}]]
close $channel

# ---------------------------------------------------------------------------
# Held wiring
# ---------------------------------------------------------------------------
# A detailed router may move routed neighbours and clock trunks, whatever
# their wire type. Every routed net but the touched ones therefore becomes a
# special net whose shapes are the same rectangles and vias, which the
# router only avoids. This session's database is a scratch copy: only the touched nets'
# new wiring leaves it.
set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $touched [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as $held_shapes fixed shapes, [llength $touched] nets to route"

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set bottom_layer [lindex [split $signal_layers -] 0]
set_routing_layers -signal $bottom_layer-$top_layer
global_route -verbose
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc $out_dir/route_drc.rpt \
  -verbose 1

write_def $out_dir/route.def
