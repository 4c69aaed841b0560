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

# Largest distance from the mean of the given clock pins' arrivals.
proc port_deviation {pins mean} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, abs([lindex [clock_arrival $pin] 1] - $mean))}]
  }
  return $worst
}

# Driver of the net on a clock pin, or an empty string.
proc net_driver_inst {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return {}
}

# The tree is balanced over all its registers, not over the port registers,
# so each port register further than port_skew_goal from its clock's mean is
# brought towards it, the farthest first, in two steps, the mean being taken
# again before each register:
# - the leaf buffer that drives it takes the size of port_leaf_cells that
#   brings the port registers on that leaf nearest the mean (a smaller one
#   is later, a larger one earlier);
# - a register still early by more than the goal gets a clock buffer of its
#   own (port_delay_cell) at the register, sized among port_leaf_cells to
#   bring it nearest the mean, kept only where the register then lies nearer
#   the mean than before, and taken out otherwise.
# Run on a propagated tree, ahead of the repairs behind it. With parasitics
# read from the extraction of the routed database (routed 1), only the leaf
# buffers are resized, since a resized cell keeps its nets and their
# parasitics, and no buffer is added; a resized leaf buffer is left free to
# move for the placement and routing of what changed.
proc balance_port_registers {stage {routed 0}} {
  global port_skew_goal port_delay_cell port_leaf_cells
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set resized 0
  set delayed 0
  dict for {clock entries} [port_arrivals] {
    set mean [mean_arrival $entries]
    set pins [lmap entry $entries {lindex $entry 0}]
    set terms {}
    foreach pin $pins {
      dict set terms $pin [sta::sta_to_db_pin [get_pins $pin]]
    }
    set order [lsort -real -decreasing -index 1 [lmap entry $entries {
      list [lindex $entry 0] [expr {abs([lindex $entry 1] - $mean)}]}]]
    foreach item $order {
      set pin [lindex $item 0]
      set mean [expr {[tcl::mathop::+ {*}[lmap other $pins {lindex [clock_arrival $other] 1}]] / double([llength $pins])}]
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      set leaf [$iterm getNet]
      set before [expr {[lindex [clock_arrival $pin] 1] - $mean}]
      if {abs($before) <= $port_skew_goal} {
        continue
      }

      # Leaf buffer size
      set driver [net_driver_inst $leaf]
      if {$driver ne "" && [[$driver getMaster] getName] in $port_leaf_cells} {
        set mates {}
        foreach other $pins {
          if {[[dict get $terms $other] getNet] eq $leaf} {
            lappend mates $other
          }
        }
        set original [[$driver getMaster] getName]
        set best $original
        set best_cost [port_deviation $mates $mean]
        foreach cell $port_leaf_cells {
          if {$cell eq $original} {
            continue
          }
          replace_cell [$driver getName] $cell
          if {!$routed} {
            estimate_parasitics -placement
          }
          set cost [port_deviation $mates $mean]
          if {$cost < $best_cost - 0.05} {
            set best $cell
            set best_cost $cost
          }
        }
        replace_cell [$driver getName] $best
        if {!$routed} {
          estimate_parasitics -placement
        }
        if {$best ne $original} {
          incr resized
          if {[$driver getPlacementStatus] eq "LOCKED"} {
            $driver setPlacementStatus PLACED
          }
          puts [format "%s: %s %+.1f ps from the %s mean, leaf buffer %s from %s to %s, %d port registers on it within %.1f ps" \
            $stage $pin $before $clock [$driver getName] $original $best [llength $mates] $best_cost]
        }
      }

      # Clock buffer of its own
      set early [expr {$mean - [lindex [clock_arrival $pin] 1]}]
      if {$routed || $early <= $port_skew_goal} {
        continue
      }
      set leaf [$iterm getNet]
      lassign [[$iterm getInst] getLocation] x y
      insert_buffer -buffer_cell $port_delay_cell -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name portclk -net_name portclk
      set own [$iterm getNet]
      set buffer [net_driver_inst $own]
      if {$buffer eq "" || [[$buffer getMaster] getName] ne $port_delay_cell} {
        error "$stage: no $port_delay_cell drives $pin"
      }
      set size $port_delay_cell
      set now {}
      foreach cell [concat [list $port_delay_cell] $port_leaf_cells] {
        replace_cell [$buffer getName] $cell
        estimate_parasitics -placement
        set offset [expr {[lindex [clock_arrival $pin] 1] - $mean}]
        if {$now eq "" || abs($offset) < abs($now) - 0.05} {
          set now $offset
          set size $cell
        }
      }
      replace_cell [$buffer getName] $size
      estimate_parasitics -placement
      if {abs($now) < $early} {
        incr delayed
        set verdict "kept as $size"
      } else {
        $iterm disconnect
        $iterm connect $leaf
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $own
        estimate_parasitics -placement
        set verdict "taken out"
      }
      puts [format "%s: %s %.1f ps before the %s mean, %+.1f ps from it behind a clock buffer of its own, %s" \
        $stage $pin $early $clock $now $verdict]
    }
  }
  puts "$stage: $resized leaf buffers resized and $delayed port registers given a clock buffer of their own"
}
