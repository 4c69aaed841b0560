# ---------------------------------------------------------------------------
# final.tcl  Patched layout of a metal fix and its views
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/libraries.tcl

set out_dir $::env(ECO_OUT)

read_def $out_dir/spliced.def
set block [ord::get_db_block]
global_connect
check_placement -verbose

# Every signal net with two or more pins must carry wiring.
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets] > 0} {
  error "eco: [llength $open_nets] nets without wiring, first [lindex $open_nets 0]"
}

write_db  $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
write_verilog -include_pwr_gnd $build_dir/6_final_pg.v
puts "eco: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, written to $build_dir/6_final"
