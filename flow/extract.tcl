# ---------------------------------------------------------------------------
# extract.tcl  Parasitics of the final layout, as sign-off extracts them
# ---------------------------------------------------------------------------
# Runs in OpenROAD on the final DEF. The layout tool's own extraction gave
# 17% more wire capacitance than sign-off's on the same layout, and 10 ps
# (up to 15.7) less setup slack on the 50 worst core_clk endpoints at SS
# (runs/r11, correlation). This one uses the kit's rules and gives each cut
# layer the kit's via resistance, which its technology LEF leaves out.
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(EXTRACT_DEF)

# The kit's via resistances, set_layer_rc -via in kohm, as ohms on the cuts
set channel [open $platform_dir/setRC.tcl]
set cuts 0
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $channel
if {$cuts == 0} {
  error "extract: no via resistance in $platform_dir/setRC.tcl"
}

define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: [llength [[ord::get_db_block] getNets]] nets, $cuts cut layers with resistance,\
  written to $::env(EXTRACT_SPEF)"
