# ---------------------------------------------------------------------------
# spare_stage.tcl  Setup slack of endpoints and of one spare stage
# ---------------------------------------------------------------------------
set netlist     $::env(STAGE_NETLIST)
set spef        $::env(STAGE_SPEF)
set sdc_file    $::env(STAGE_SDC)
set step        $::env(STAGE_STEP)
set out_dir     $::env(STAGE_OUT)
set lib_dir     $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach input [list $netlist $spef $sdc_file] {
  if {![file isfile $input]} {
    error "stage: no input file $input"
  }
}
if {$step ni {endpoints stage}} {
  error "stage: STAGE_STEP must be endpoints or stage, not $step"
}

# ---------------------------------------------------------------------------
# Slow corner and design
# ---------------------------------------------------------------------------
foreach vt {RVT LVT SLVT} {
  dict for {group release} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

read_verilog $netlist
link_design lintel_agg
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file

proc ps {time} {
  return [format %.2f [sta::time_sta_ui $time]]
}

# ---------------------------------------------------------------------------
# Every setup endpoint, and the last stage of the worst core_clk paths
# ---------------------------------------------------------------------------
if {$step eq "endpoints"} {
  set path_count $::env(STAGE_PATHS)
  set channel [open $out_dir/clocks.csv w]
  puts $channel "clock,period_ns"
  foreach clock {core_clk noc_clk} {
    set period [sta::time_ui_sta [get_property [get_clocks $clock] period]]
    puts $channel "$clock,[format %.3f [expr {$period * 1e9}]]"
  }
  close $channel

  set channel [open $out_dir/endpoints.csv w]
  puts $channel "clock,endpoint,slack_ps"
  foreach clock {core_clk noc_clk} {
    set ends [find_timing_paths -path_delay max -path_group $clock -group_path_count 10000000 \
      -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      error "stage: no $clock setup endpoints"
    }
    foreach end $ends {
      puts $channel "$clock,[get_full_name [$end pin]],[ps [$end slack]]"
    }
    puts [format "stage: %d %s setup endpoints, worst slack %s ps" [llength $ends] $clock \
      [ps [[lindex $ends 0] slack]]]
    if {$clock ne "core_clk"} {
      continue
    }

    # The spare goes into the net that drives the endpoint. A path lists its
    # pins from the endpoint back, and path ends last until the next search.
    set paths [open $out_dir/paths.csv w]
    puts $paths "endpoint,driver,net,slack_ps"
    foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
      lassign [[$end path] pins] end_pin driver
      set net [get_nets -of_objects $end_pin]
      if {[get_full_name [get_nets -of_objects $driver]] ne [get_full_name $net]} {
        error "stage: [get_full_name $driver] does not drive the net of [get_full_name $end_pin]"
      }
      puts $paths [join [list [get_full_name $end_pin] [get_full_name $driver] [get_full_name $net] \
        [ps [$end slack]]] ,]
    }
    close $paths
    puts "stage: [expr {min($path_count, [llength $ends])}] worst core_clk paths written to $out_dir/paths.csv"
  }
  close $channel
  exit 0
}

# ---------------------------------------------------------------------------
# Spare gates
# ---------------------------------------------------------------------------
set settings  $::env(STAGE_SETTINGS)
set channel [open $settings]
set text [read $channel]
close $channel
if {![regexp {\nset spare_cells\s+\{([^\}]*)\}} $text -> spare_cells]} {
  error "stage: no spare_cells in $settings"
}
set gates {}
dict for {kind cell} $spare_cells {
  if {[regexp {^(tie|dff|icg)} $kind] || [dict exists $gates $cell]} {
    continue
  }
  set lib_cell [get_lib_cells -quiet */$cell]
  if {[llength $lib_cell] != 1} {
    error "stage: spare cell $cell is not in the SS libraries"
  }
  set inputs {}
  set outputs {}
  foreach port [get_lib_pins -of_objects $lib_cell] {
    switch [get_property $port direction] {
      input  { lappend inputs [get_property $port name] }
      output { lappend outputs [get_property $port name] }
    }
  }
  if {[llength $outputs] != 1 || [llength $inputs] == 0} {
    error "stage: spare cell $cell is not a gate with one output"
  }
  dict set gates $cell [list $lib_cell $inputs [lindex $outputs 0]]
}
puts "stage: spare gates [dict keys $gates]"

# ---------------------------------------------------------------------------
# RC networks as the timer reduces them
# ---------------------------------------------------------------------------
# A network edit drops the parasitics of the nets that it touches, so each
# net is given the pi model and Elmore delays of its network instead. They
# follow the timer's own reduction, and pin capacitances are included.
proc pin_object {name} {
  if {[string first / $name] < 0} {
    return [get_ports $name]
  }
  return [get_pins $name]
}

proc pin_cap {name} {
  if {[string first / $name] < 0} {
    return [sta::port_ext_pin_cap [get_ports $name] max]
  }
  set port [[get_pins $name] liberty_port]
  if {$port eq "NULL"} {
    error "stage: pin $name has no library pin"
  }
  return [$port capacitance [sta::cmd_scene] max]
}

# Returns the pi model {c2 rpi c1} and the Elmore delay of each load pin, in
# the timer's internal units.
proc reduce {network names} {
  set pins [dict map {node pin} [dict get $network pins] {string map $names $pin}]
  set adjacent {}
  foreach resistor [dict get $network resistors] {
    lassign $resistor first second ohms
    dict lappend adjacent $first [list $second $ohms]
    dict lappend adjacent $second [list $first $ohms]
  }

  # Depth first from the driver; a resistor back to a visited node closes a
  # loop and is left out.
  set root [dict get $network driver]
  set order {}
  set parent [dict create $root {{} 0.0}]
  set stack [list $root]
  while {[llength $stack]} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend order $node
    if {![dict exists $adjacent $node]} {
      continue
    }
    foreach edge [dict get $adjacent $node] {
      lassign $edge next ohms
      if {![dict exists $parent $next]} {
        dict set parent $next [list $node $ohms]
        lappend stack $next
      }
    }
  }

  # Admittance moments and downstream capacitance, leaves first
  set moments {}
  foreach node $order {
    set cap 0.0
    if {[dict exists $network caps $node]} {
      set cap [dict get $network caps $node]
    }
    if {[dict exists $pins $node]} {
      set cap [expr {$cap + [pin_cap [dict get $pins $node]]}]
    }
    dict set moments $node [list $cap 0.0 0.0 $cap]
  }
  foreach node [lreverse [lrange $order 1 end]] {
    lassign [dict get $moments $node] y1 y2 y3 down
    lassign [dict get $parent $node] up ohms
    lassign [dict get $moments $up] u1 u2 u3 udown
    dict set moments $up [list [expr {$u1 + $y1}] [expr {$u2 + $y2 - $ohms * $y1 * $y1}] \
      [expr {$u3 + $y3 - 2 * $ohms * $y1 * $y2 + $ohms * $ohms * $y1 * $y1 * $y1}] [expr {$udown + $down}]]
  }
  lassign [dict get $moments $root] y1 y2 y3
  if {$y2 == 0.0 && $y3 == 0.0} {
    set pi [list 0.0 0.0 $y1]
  } else {
    set pi [list [expr {$y1 - $y2 * $y2 / $y3}] [expr {-$y3 * $y3 / ($y2 * $y2 * $y2)}] [expr {$y2 * $y2 / $y3}]]
  }

  set elmore [dict create $root 0.0]
  set loads {}
  foreach node [lrange $order 1 end] {
    lassign [dict get $parent $node] up ohms
    dict set elmore $node [expr {[dict get $elmore $up] + $ohms * [lindex [dict get $moments $node] 3]}]
    if {[dict exists $pins $node]} {
      dict set loads [dict get $pins $node] [dict get $elmore $node]
    }
  }
  if {[dict size $loads] != [dict size $pins] - 1} {
    error "stage: [expr {[dict size $pins] - 1 - [dict size $loads]}] load pins not reached from the driver"
  }
  return [list [dict get $pins $root] $pi $loads]
}

proc apply_model {model} {
  lassign $model driver pi loads
  lassign $pi c2 rpi c1
  sta::set_pi_model $driver [sta::capacitance_sta_ui $c2] [sta::resistance_sta_ui $rpi] [sta::capacitance_sta_ui $c1]
  dict for {load delay} $loads {
    sta::set_elmore $driver $load [sta::time_sta_ui $delay]
  }
}

# The worst setup path to a pin. An endpoint that two path groups reach (a
# register behind a crossing with its own bound) has one path in each.
proc endpoint_path {pin} {
  set ends [find_timing_paths -path_delay max -to $pin -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "stage: no setup path to [get_full_name $pin]"
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}

proc close_to {first second tolerance} {
  return [expr {abs($first - $second) <= $tolerance * max(abs($first), abs($second)) + 1e-21}]
}

# ---------------------------------------------------------------------------
# One spare stage in the last net of each worst path
# ---------------------------------------------------------------------------
# Each spare gate is tried from each of its inputs. The spare instances and
# their nets are made once, before the first timing, and each trial only
# connects their pins.
package require json
set channel [open $::env(STAGE_NETWORKS)]
set paths [dict get [json::json2dict [read $channel]] paths]
close $channel
if {[llength $paths] == 0} {
  error "stage: no paths in $::env(STAGE_NETWORKS)"
}

set spares {}
dict for {cell gate} $gates {
  set instance spare_probe_[llength $spares]
  make_instance $instance [lindex $gate 0]
  make_net ${instance}_net
  dict set spares $cell $instance
}

set channel [open $out_dir/stage.csv w]
puts $channel "endpoint,gate,input,slack_ps,stage_slack_ps,cost_ps"
set tried 0
foreach path $paths {
  set endpoint [dict get $path endpoint]
  set net [dict get $path net]
  set end_pin [pin_object $endpoint]
  set base [ps [[endpoint_path $end_pin] slack]]
  if {abs($base - [dict get $path slack_ps]) > 0.5} {
    error "stage: $endpoint slack $base ps, [dict get $path slack_ps] ps in the endpoints step"
  }

  # The reduction of the SPEF network must be the timer's own. Pin caps are
  # the larger of rise and fall here, so one transition of the timer's
  # agrees, and the stage's cost is taken against the slack of this model.
  set original [reduce [dict get $path networks net] {}]
  lassign $original driver pi loads
  set ours [concat $pi [dict values $loads]]
  set agree 0
  foreach rf {rise fall} {
    set timer [sta::find_pi_elmore [pin_object $driver] $rf max]
    foreach load [dict keys $loads] {
      lappend timer [sta::find_elmore [pin_object $driver] [pin_object $load] $rf max]
    }
    if {[llength $timer] == [llength $ours] && \
        [lsearch [lmap value $ours reference $timer {close_to $value $reference 0.002}] 0] < 0} {
      set agree 1
    }
  }
  if {!$agree} {
    error "stage: net $net: pi model and Elmore delays $ours from the SPEF network differ from the timer's"
  }
  apply_model $original
  set model [ps [[endpoint_path $end_pin] slack]]
  if {abs($model - $base) > 0.5} {
    error "stage: $endpoint slack $model ps with the net's model, $base ps before"
  }
  puts "path: $endpoint slack [dict get $path slack_ps] ps on the SPEF, $model ps with the model of its net"

  dict for {cell gate} $gates {
    lassign $gate lib_cell inputs output
    set spare [dict get $spares $cell]
    foreach input $inputs {
      set names [list @spare_in $spare/$input @spare_out $spare/$output]
      disconnect_pin $net $end_pin
      connect_pin $net $spare/$input
      connect_pin ${spare}_net $spare/$output
      connect_pin ${spare}_net $end_pin
      apply_model [reduce [dict get $path networks stage] $names]
      apply_model [reduce [dict get $path networks spare] $names]

      set end [endpoint_path $end_pin]
      if {[get_full_name [lindex [[$end path] pins] 1]] ne "$spare/$output"} {
        error "stage: the worst path to $endpoint does not pass the spare $cell"
      }
      set slack [ps [$end slack]]
      puts $channel [join [list $endpoint $cell $input $model $slack [format %.2f [expr {$model - $slack}]]] ,]
      incr tried

      disconnect_pin ${spare}_net $end_pin
      disconnect_pin ${spare}_net $spare/$output
      disconnect_pin $net $spare/$input
      connect_pin $net $end_pin
    }
  }
  apply_model $original
  set restored [ps [[endpoint_path $end_pin] slack]]
  if {abs($restored - $model) > 0.01} {
    error "stage: $endpoint slack $restored ps after the spare was taken out, $model ps before"
  }
}
close $channel
puts "stage: $tried spare stages timed on [llength $paths] paths, written to $out_dir/stage.csv"
