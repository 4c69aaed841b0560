# ---------------------------------------------------------------------------
# handoff_timing.tcl  Port and clock slacks of a hand-off netlist
# ---------------------------------------------------------------------------
# Reads either the block's routed netlist with its SPEF (flat) or a top that
# holds the block as its Liberty model with the abstract (model), and writes
# the worst slack of each clock and of each port at one corner.
set kind     $::env(READBACK_KIND)
set corner   $::env(READBACK_CORNER)
set sdc_file $::env(READBACK_SDC)
set figures  $::env(READBACK_FIGURES)
set top      $::env(READBACK_TOP)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag      [string toupper $corner]

# ---------------------------------------------------------------------------
# Libraries of the corner
# ---------------------------------------------------------------------------
define_corners $corner
foreach vt {RVT LVT SLVT} {
  dict for {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_${release}.lib.gz
  }
  read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty -corner $corner $lib_dir/$macro.lib
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
if {$kind eq "flat"} {
  read_verilog $::env(READBACK_NETLIST)
  link_design $top
} else {
  foreach lef $::env(READBACK_LEFS) {
    read_lef $lef
  }
  read_liberty -corner $corner $::env(READBACK_MODEL)
  read_verilog $::env(READBACK_NETLIST)
  link_design $top
}

# The port budgets of the flow's constraints pick their reference register
# from the routed clock arrivals, so the parasitics come first. They are read
# again behind the output loads, which the timer would otherwise miss.
if {$kind eq "flat"} {
  read_spef $::env(READBACK_SPEF)
}

# The flow's constraints need the tree flag; the stand-alone ones ignore it.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set sdc_text [sta::redirect_string_end]
puts -nonewline $sdc_text
if {$failed} {
  error "readback: $sdc_file: $message"
}
set sdc_warnings [regexp -all -line -nocase {^\[?warning} $sdc_text]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# A driver whose net has no load has nothing to annotate.
set unannotated_loaded -1
set dangling -1
if {$kind eq "flat"} {
  read_spef $::env(READBACK_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp -line {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "readback: no annotation count in '$annotation'"
  }
  set unannotated_loaded 0
  set dangling 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      error "readback: unannotated driver $name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                          [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      incr unannotated_loaded
      puts "readback: unannotated loaded net at $name"
    } else {
      incr dangling
    }
  }
  if {$unannotated != $unannotated_loaded + $dangling} {
    error "readback: $unannotated unannotated drivers reported, [expr {$unannotated_loaded + $dangling}] listed"
  }
}

# ---------------------------------------------------------------------------
# Slacks
# ---------------------------------------------------------------------------
set channel [open $figures w]
puts $channel "kind $kind"
puts $channel "corner $corner"
puts $channel "sdc $sdc_file"
puts $channel "sdc_warnings $sdc_warnings"
puts $channel "nets [llength [get_nets -hierarchical *]]"
puts $channel "unannotated_loaded $unannotated_loaded"
puts $channel "dangling_drivers $dangling"

# Reference registers of the port delays, as the constraints set them
write_sdc $figures.sdc
set sdc_channel [open $figures.sdc]
set written [read $sdc_channel]
close $sdc_channel
file delete $figures.sdc
foreach {-> clock_name pin_name} [regexp -all -inline \
    {get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $written] {
  if {[info exists reference($clock_name,$pin_name)]} {
    continue
  }
  sta::redirect_string_begin
  report_arrival -digits 3 [get_pins $pin_name]
  set arrival [sta::redirect_string_end]
  if {![regexp -line "^\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival -> early late]} {
    error "readback: no arrival of $clock_name at $pin_name"
  }
  set reference($clock_name,$pin_name) 1
  puts $channel "reference $clock_name $pin_name $early $late"
}

# Clocks
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach side {max min} {
    set paths [find_timing_paths -path_group $name -path_delay $side -corner $corner]
    set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
    puts $channel "clock $name $side $slack"
  }
}

# Ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    set paths [find_timing_paths $through $port -path_delay $side -corner $corner]
    set slack none
    set end none
    if {[llength $paths]} {
      set path [lindex $paths 0]
      set slack [format %.3f [get_property $path slack]]
      set end [expr {[$path is_path_delay] ? "path_delay" : [$path is_output_delay] ? "output_delay" : "check"}]
    }
    puts $channel "port $name $direction $side $slack $end"
  }
}
close $channel
puts "readback: $kind slacks at $corner from $sdc_file in $figures"
