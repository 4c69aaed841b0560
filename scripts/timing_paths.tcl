# ---------------------------------------------------------------------------
# timing_paths.tcl  Worst setup paths of one clock at one corner, as JSON
# ---------------------------------------------------------------------------
# Loads the slice one of three ways and writes the worst path to each of the
# N worst endpoints of a clock, with every point, the clock paths and CRPR,
# so that timers and extractions can be compared endpoint by endpoint.
#
#   PATHS_DESIGN   db:FILE.odb (layout tool or OpenROAD) or netlist:FILE.v (sta)
#   PATHS_PARASITICS  FILE.spef to read, or "extract" to extract in the
#                  session with the kit's rules (layout databases only)
#   PATHS_CUTS     optional: LAYER OHMS ... set on the cut layers before
#                  extraction (the kit's technology LEF gives them none)
#   PATHS_SDC      constraints; PATHS_FREE_SCAN=1 removes the case analysis on
#                  scan_en, as the flow's own stages time it
#   PATHS_CORNER   SS, TT or FF; PATHS_CLOCK; PATHS_COUNT; PATHS_OUT (JSON)
#   PATHS_TO       optional: a file of endpoint pins, one a line, to report
#                  instead of the clock's worst endpoints
set design    $::env(PATHS_DESIGN)
set rc        $::env(PATHS_PARASITICS)
set sdc_file  $::env(PATHS_SDC)
set tag       $::env(PATHS_CORNER)
set clock     $::env(PATHS_CLOCK)
set count     $::env(PATHS_COUNT)
set out_file  $::env(PATHS_OUT)
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM

foreach vt {RVT LVT SLVT} {
  dict for {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

lassign [split $design :] kind file
if {$kind eq "db"} {
  read_db $file
} elseif {$kind eq "netlist"} {
  read_verilog $file
  link_design lintel_agg
} else {
  error "paths: PATHS_DESIGN must start with db: or netlist:, not $design"
}

if {$rc eq "extract"} {
  if {$kind ne "db"} {
    error "paths: extraction needs a layout database"
  }
  if {[info exists ::env(PATHS_CUTS)]} {
    foreach {layer ohms} $::env(PATHS_CUTS) {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # The timer takes extracted parasitics only as a SPEF that it reads.
  set spef_file [file rootname $out_file].spef
  write_spef $spef_file
  read_spef $spef_file
} else {
  read_spef $rc
}

set ::clock_tree_built 1
read_sdc $sdc_file
if {[info exists ::env(PATHS_FREE_SCAN)] && $::env(PATHS_FREE_SCAN)} {
  unset_case_analysis [get_ports scan_en]
}

set to {}
if {[info exists ::env(PATHS_TO)]} {
  set channel [open $::env(PATHS_TO)]
  set names [lsearch -all -inline -not -regexp [split [read $channel] "\n"] {^\s*$}]
  close $channel
  set to [list -to [get_pins $names]]
  if {[llength [lindex $to 1]] != [llength $names]} {
    error "paths: [llength $names] endpoints asked, [llength [lindex $to 1]] found"
  }
  set count [llength $names]
}
set ends [find_timing_paths -path_delay max -path_group $clock -group_path_count $count -endpoint_path_count 1 {*}$to]
if {[llength $ends] < $count} {
  error "paths: only [llength $ends] $clock endpoints, $count asked"
}
report_checks -path_delay max -path_group $clock -group_path_count $count -endpoint_path_count 1 {*}$to \
  -format json > $out_file
puts [format "paths: %d %s endpoints at %s written to %s" [llength $ends] $clock $tag $out_file]
