# ---------------------------------------------------------------------------
# edit.tcl  Gate-level patch of a metal fix on the base's final layout
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/libraries.tcl

set base_def   $::env(ECO_BASE_DEF)
set edits_file $::env(ECO_EDITS)
set out_dir    $::env(ECO_OUT)

# ---------------------------------------------------------------------------
# Base layout
# ---------------------------------------------------------------------------
read_def $base_def
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
read_sdc $func_sdc
source $platform_dir/setRC.tcl

# ---------------------------------------------------------------------------
# Edit list
# ---------------------------------------------------------------------------
set edits {}
set channel [open $edits_file]
foreach line [split [read $channel] "\n"] {
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  lassign $line kind name pin net_name
  switch -- $kind {
    spare - move {
      if {[llength $line] != 4} {
        error "eco: edit '$line' needs an instance, a pin and a net"
      }
    }
    replace {
      if {[llength $line] != 2} {
        error "eco: edit '$line' names one instance"
      }
    }
    default {
      error "eco: unknown edit '$kind' in $edits_file"
    }
  }
  if {[$block findInst $name] eq "NULL"} {
    error "eco: no instance $name in $base_def"
  }
  lappend edits $line
}
close $channel
if {[llength $edits] == 0} {
  error "eco: no edit in $edits_file"
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_input {iterm} {
  expr {[$iterm getIoType] eq "INPUT"}
}

proc is_supply {iterm} {
  expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}
}

# A spare is unused while every signal input sits on its cluster's tie net
# and no output is connected.
proc spare_unused {inst} {
  set cluster [regsub {_[a-z0-9]+(_[0-9])?$} [$inst getName] ""]
  foreach iterm [$inst getITerms] {
    if {[is_supply $iterm]} {
      continue
    }
    set net [$iterm getNet]
    if {[is_input $iterm]} {
      if {$net eq "NULL" || [$net getName] ne "${cluster}_tielo_net"} {
        return 0
      }
    } elseif {$net ne "NULL"} {
      return 0
    }
  }
  return 1
}

# ---------------------------------------------------------------------------
# Timing of the base, placement-estimated wire
# ---------------------------------------------------------------------------
# The patch is timed on estimated wire, before and after the edits, so that
# the stage on its actual spare is seen before anything is routed.
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement

proc endpoint_report {tag pins} {
  global out_dir
  set channel [open $out_dir/timing_$tag.txt w]
  foreach corner {ss ff} side {max min} {
    foreach pin $pins {
      set path [find_timing_paths -through [get_pins $pin] -path_delay $side -corner $corner]
      if {[llength $path] == 0} {
        error "eco: no $side path through $pin at $corner"
      }
      set slack [get_property $path slack]
      set endpoint [get_full_name [get_property $path endpoint]]
      puts $channel [format "%-6s %-3s %-30s %8.1f ps  %s" $tag $corner $pin $slack $endpoint]
      puts [format "eco: %-6s %-3s %s slack %.1f ps at %s" $tag $corner $pin $slack $endpoint]
    }
  }
  close $channel
}

set probe_pins {}
foreach edit $edits {
  lassign $edit kind name pin net_name
  if {$kind eq "move"} {
    lappend probe_pins $name/$pin
  }
}
endpoint_report before $probe_pins

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
set touched {}
set report [open $out_dir/edits.txt w]
puts $report [format "%-8s %-20s %-5s %-24s %-24s %s" edit instance pin from to "distance um"]

foreach edit $edits {
  lassign $edit kind name pin net_name
  set inst [$block findInst $name]

  if {$kind eq "replace"} {
    # Inputs to the nearest cluster's tie cell, output open
    lassign [inst_center $inst] x y
    set best ""
    set best_distance 0
    foreach tie [$block getInsts] {
      if {![string match "${spare_prefix}*_tielo" [$tie getName]]} {
        continue
      }
      lassign [inst_center $tie] tx ty
      set distance [expr {abs($tx - $x) + abs($ty - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $tie
        set best_distance $distance
      }
    }
    set tie_net [[$best findITerm L] getNet]
    foreach iterm [$inst getITerms] {
      if {[is_supply $iterm] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set old [$iterm getNet]
      lappend touched [$old getName]
      $iterm disconnect
      if {[is_input $iterm]} {
        $iterm connect $tie_net
        lappend touched [$tie_net getName]
        set to [$tie_net getName]
      } else {
        set to open
      }
      puts $report [format "%-8s %-20s %-5s %-24s %-24s %.1f" replace $name [[$iterm getMTerm] getName] \
        [$old getName] $to [expr {double($best_distance) / $dbu}]]
    }
    continue
  }

  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  if {$kind eq "spare"} {
    if {![string match "${spare_prefix}*" $name]} {
      error "eco: $name is not a spare"
    }
    if {![info exists used($name)] && ![spare_unused $inst]} {
      error "eco: spare $name is already in use in $base_def"
    }
    set used($name) 1
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  set old [$iterm getNet]
  set from open
  if {$old ne "NULL"} {
    set from [$old getName]
    lappend touched $from
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched $net_name
  set distance ""
  puts $report [format "%-8s %-20s %-5s %-24s %-24s %s" $kind $name $pin $from $net_name $distance]
}

# ---------------------------------------------------------------------------
# Spare choice
# ---------------------------------------------------------------------------
# Each used spare must be the unused one of its cell nearest to the cells it
# joins (Manhattan distance from the spare's centre to the mean of their
# centres).
foreach name [lsort [array names used]] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[is_supply $iterm] || $net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lassign [inst_center [$other getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  lassign [inst_center $inst] x y
  set chosen [expr {(abs($x - $cx) + abs($y - $cy)) / $dbu}]
  set nearest $name
  set nearest_distance $chosen
  foreach other [$block getInsts] {
    if {[[$other getMaster] getName] ne $master || ![string match "${spare_prefix}*" [$other getName]]} {
      continue
    }
    if {[info exists used([$other getName])] || ![spare_unused $other]} {
      continue
    }
    lassign [inst_center $other] ox oy
    set distance [expr {(abs($ox - $cx) + abs($oy - $cy)) / $dbu}]
    if {$distance < $nearest_distance} {
      set nearest [$other getName]
      set nearest_distance $distance
    }
  }
  puts $report [format "%-8s %-20s %-5s %-24s %-24s %.1f" nearest $name - - $master $chosen]
  puts [format "eco: spare %s (%s) at %.1f um from the mean of the cells it joins" $name $master $chosen]
  if {$nearest ne $name} {
    error [format "eco: %s at %.1f um is nearer than %s at %.1f um" $nearest $nearest_distance $name $chosen]
  }
}
close $report

# ---------------------------------------------------------------------------
# Touched nets
# ---------------------------------------------------------------------------
# Every net that gained or lost a pin is routed again, so its wires go here.
set touched [lsort -unique $touched]
set channel [open $out_dir/touched_nets.txt w]
foreach net_name $touched {
  set net [$block findNet $net_name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $channel $net_name
}
close $channel
puts "eco: [llength $edits] edits, [llength [array names used]] spares used, [llength $touched] nets to route:\
  [join $touched { }]"

# ---------------------------------------------------------------------------
# Timing of the patch, placement-estimated wire
# ---------------------------------------------------------------------------
estimate_parasitics -placement
endpoint_report after $probe_pins

write_def $out_dir/edit.def
