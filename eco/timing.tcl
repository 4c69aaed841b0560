# ---------------------------------------------------------------------------
# timing.tcl  Timing at the pins of the patch, one corner a session
# ---------------------------------------------------------------------------
# Runs on the base's and on the patched layout with their extracted
# parasitics. Each pin of the edit list that the layout connects gets its
# latest and earliest arrival and its setup and hold slack.
source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/libraries.tcl

set corner $::env(TIMING_CORNER)
set edits_file $::env(ECO_EDITS)

read_db $::env(TIMING_DB)
read_sdc $func_sdc
read_spef -corner $corner $::env(TIMING_SPEF)
set block [ord::get_db_block]

set pins {}
set channel [open $edits_file]
foreach line [split [read $channel] "\n"] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {[llength $line] == 4} {
    lassign $line kind name pin
    lappend pins $name/$pin
  }
}
close $channel

set out [open $::env(TIMING_OUT) w]
puts $out "pin,corner,net,arrival_max_ps,arrival_min_ps,slack_max_ps,slack_min_ps"
foreach name $pins {
  lassign [split $name /] inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    puts $out "$name,$corner,open,,,,"
    continue
  }
  if {[string match "${spare_prefix}*_tielo_net" [$net getName]]} {
    puts $out "$name,$corner,[$net getName],,,,"
    continue
  }
  set pin [get_pins $name]
  set late  [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  puts $out [format "%s,%s,%s,%.1f,%.1f,%.1f,%.1f" $name $corner [$net getName] $late $early \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $out
puts "timing: [llength $pins] pins at $corner written to $::env(TIMING_OUT)"
