# ---------------------------------------------------------------------------
# clocks.tcl  Clock arrival at the port registers
# ---------------------------------------------------------------------------
# The chip times each port against the mean arrival at the registers that
# face the ports, and the specification's port skew target bounds each of
# them to 10 ps of that mean at SS (Section 12).

# Late rising arrival of the clock at one clock pin at SS, as {clock ps}.
proc clock_arrival {pin_name} {
  sta::redirect_string_begin
  report_arrival -digits 4 -scene ss [get_pins $pin_name]
  set text [sta::redirect_string_end]
  if {![regexp -line {^\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text -> clock late]} {
    return {}
  }
  list $clock $late
}

# Clock pins of the registers that a data input reaches or that drive an
# output. Clock gates are left out, since the gated registers behind them
# carry their arrival.
proc port_register_pins {} {
  global scan_enable_port async_ports
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports && $name ne $scan_enable_port && $name ni $async_ports} {
      lappend inputs $port
    }
  }
  set pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -corner ss -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
      continue
    }
    set cell [get_cells -of_objects $end]
    if {![get_property [get_lib_cells -of_objects $cell] is_sequential] ||
        [string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      dict set pins [get_full_name $clock_pin] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -corner ss -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port] ||
        [string match ICG* [get_property [get_lib_cells -of_objects [get_cells -of_objects $start]] name]]} {
      continue
    }
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $start] -filter "is_clock == 1"] {
      dict set pins [get_full_name $clock_pin] 1
    }
  }
  dict keys $pins
}

# Arrivals at the port registers by clock: clock -> list of {pin ps}.
proc port_arrivals {} {
  set arrivals {}
  foreach pin [port_register_pins] {
    set arrival [clock_arrival $pin]
    if {[llength $arrival]} {
      lassign $arrival clock late
      dict lappend arrivals $clock [list $pin $late]
    }
  }
  return $arrivals
}

proc mean_arrival {entries} {
  set values [lmap entry $entries {lindex $entry 1}]
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# One line per clock: count, range, mean, and the largest distance of one
# register from the mean, which is the port skew.
proc report_port_arrivals {stage} {
  dict for {clock entries} [port_arrivals] {
    set values [lmap entry $entries {lindex $entry 1}]
    set mean [mean_arrival $entries]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%s: %d %s port registers at SS, arrival %.1f to %.1f ps, mean %.1f ps, port skew %.1f ps" \
      $stage [llength $values] $clock $low $high $mean [expr {max($mean - $low, $high - $mean)}]]
  }
}

# A port register that the tree reaches more than port_skew_goal before its
# clock's mean gets one clock buffer of its own, placed at the register,
# ahead of its clock pin. The buffer is kept only where the register then
# lies nearer the mean than before, since one buffer adds more delay than a
# register near the goal lacks; otherwise the buffer and its net are taken
# out and the pin goes back to its leaf net. Registers that come late are
# left as they are. Run on a propagated tree, ahead of the repairs behind it.
proc balance_port_registers {stage} {
  global port_skew_goal port_delay_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delayed 0
  dict for {clock entries} [port_arrivals] {
    set mean [mean_arrival $entries]
    foreach entry [lsort -real -index 1 $entries] {
      lassign $entry pin late
      set early [expr {$mean - $late}]
      if {$early <= $port_skew_goal} {
        break
      }
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      set leaf [$iterm getNet]
      lassign [[$iterm getInst] getLocation] x y
      insert_buffer -buffer_cell $port_delay_cell -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name portclk -net_name portclk
      estimate_parasitics -placement
      set now [lindex [clock_arrival $pin] 1]
      if {abs($now - $mean) < $early} {
        incr delayed
        set verdict kept
      } else {
        set own [$iterm getNet]
        set buffer {}
        foreach term [$own getITerms] {
          if {[$term isOutputSignal]} {
            set buffer [$term getInst]
          }
        }
        if {$buffer eq "" || [[$buffer getMaster] getName] ne $port_delay_cell} {
          error "$stage: no $port_delay_cell drives $pin"
        }
        $iterm disconnect
        $iterm connect $leaf
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $own
        estimate_parasitics -placement
        set verdict "taken out"
      }
      puts [format "%s: %s %.1f ps before the %s mean, %.1f ps from it behind one %s, %s" \
        $stage $pin $early $clock [expr {$now - $mean}] $port_delay_cell $verdict]
    }
  }
  puts "$stage: $delayed port registers delayed towards the mean of their clock"
}
