# ---------------------------------------------------------------------------
# synth.tcl  Synthesis of lintel_agg at the slow corner
# ---------------------------------------------------------------------------
lassign $argv top file_list sdc_file dont_use_file netlist

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set_thread_count 4

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# RVT comes first and sets the units. The register files come last, because
# their Liberty is in ns and pF.
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# ---------------------------------------------------------------------------
# Cell choice
# ---------------------------------------------------------------------------
set channel [open $dont_use_file]
set barred [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^(#|\s*$)}]
close $channel

# DFFHQx4 has no scan twin, and latches and set/reset flops have none either.
lappend barred DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
lappend barred DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
set_dont_use -quiet $barred

set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

# SLVT only where a path needs it: the leakiest twin counts as much larger.
set_layout_estimate -figures {leak_price 0.5}

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
set channel [open $file_list]
set sources [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*$}]
close $channel

read_rtl -top $top {*}$sources
link_design $top

# Clock gates stay as instantiated, also where their enable is constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff -read_dir [file dirname $sdc_file] $sdc_file

# ---------------------------------------------------------------------------
# Build and write
# ---------------------------------------------------------------------------
# Register enables of eight bits or more become clock gates, for the idle
# power target and for area. Left to the gate's drive, each enable was split
# over gates of five to eight registers, and the gates' clock pins (2.19 fF
# each, 2,734 of them) were the largest load on the free-running tree. Up to
# 128 registers now share a gate, and the layout builds a tree behind it that
# toggles only while the enable is on.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -max_bits 128

# The inner stages guide eqcheck from the RTL to this netlist and to the
# layout's netlists that follow from it. write_hints adds the job keys that
# the inferred clock gates need.
set hints_dir [file rootname $netlist]_hints
file delete -force $hints_dir
synthesize -stages $hints_dir
report_results
report_cell_usage
report_design_area
report_checks -path_count 5 -format end
write_netlist $netlist
write_hints $hints_dir
