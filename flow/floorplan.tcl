# ---------------------------------------------------------------------------
# floorplan.tcl  Outline, macros, pins, taps, grid and scan swap
# ---------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/libraries.tcl
source $flow_dir/scan.tcl
source $flow_dir/checks.tcl

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
read_verilog $netlist
link_design $design_top
read_checked_sdc floorplan $func_sdc

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The outline is fixed at RTL freeze, so a late netlist change moves the
# utilization and not the die. Flip-flops count at the size of their scan
# twins, which replace them below.
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
  -site      $site_name
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um (aspect %.3f), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
source $flow_dir/macros.tcl
check_macros floorplan

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
source $flow_dir/pins.tcl

# ---------------------------------------------------------------------------
# Taps
# ---------------------------------------------------------------------------
tapcell \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -distance       $tap_distance \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
source $flow_dir/power_grid.tcl

# ---------------------------------------------------------------------------
# Scan flip-flops
# ---------------------------------------------------------------------------
swap_scan_flops $scan_enable_port

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
check_supplies floorplan -floorplanning

# ---------------------------------------------------------------------------
# Save
# ---------------------------------------------------------------------------
write_db  $build_dir/2_floorplan.odb
write_def $build_dir/2_floorplan.def
