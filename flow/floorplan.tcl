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
# The outline is drawn for the netlist: cells, with each flip-flop counted
# at the size of its scan twin, which replaces it below, and the macros fill
# the core to the settings' starting utilization. The die has the settings'
# aspect with the long side north, and the core is snapped to whole rows and
# sites. The settings hold the core, so that the checks read it. A netlist
# that derives another core keeps it, so that pins and abstract stay, while
# it fills that core within the band around the starting utilization, and
# stops here otherwise.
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

set site "NULL"
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} {
    set site $found
  }
}
if {$site eq "NULL"} {
  error "floorplan: no site $site_name"
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
# Die height h solves (aspect * h - 2 margin) (h - 2 margin) = core area.
set core_goal [expr {($cell_area + $macro_area) / $utilization}]
set quad_b    [expr {-2.0 * $core_margin * ($aspect_ratio + 1.0)}]
set quad_c    [expr {4.0 * $core_margin * $core_margin - $core_goal}]
set die_goal  [expr {(-$quad_b + sqrt($quad_b * $quad_b - 4.0 * $aspect_ratio * $quad_c)) / (2.0 * $aspect_ratio)}]
set core_rows  [expr {round(($die_goal - 2 * $core_margin) / $row_height)}]
set derived_height [expr {$core_rows * $row_height}]
set core_sites [expr {round(($aspect_ratio * ($derived_height + 2 * $core_margin) - 2 * $core_margin) / $site_width)}]
set derived_width [expr {$core_sites * $site_width}]
puts [format "floorplan: core derived for %.1f%% of %.1f um2 is %d sites by %d rows, %.3f x %.3f um" \
  [expr {100 * $utilization}] [expr {$cell_area + $macro_area}] $core_sites $core_rows $derived_width $derived_height]
if {abs($derived_width - $core_width) > 0.001 || abs($derived_height - $core_height) > 0.001} {
  set filled [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  if {abs($filled - $utilization) > $utilization_band} {
    error [format "floorplan: the netlist derives a core of %.3f x %.3f um and fills the settings' %.3f x %.3f um to %.2f%%, outside %.1f%% +/- %.1f" \
      $derived_width $derived_height $core_width $core_height [expr {100 * $filled}] \
      [expr {100 * $utilization}] [expr {100 * $utilization_band}]]
  }
  puts [format "floorplan: the settings' core of %.3f x %.3f um is kept, filled to %.2f%% (the netlist derives %.3f x %.3f um)" \
    $core_width $core_height [expr {100 * $filled}] $derived_width $derived_height]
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
