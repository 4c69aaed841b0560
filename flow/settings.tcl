# ---------------------------------------------------------------------------
# settings.tcl  Layout settings by flow stage
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Design and folders
# ---------------------------------------------------------------------------
set design_top        lintel_agg
set flow_dir          [file dirname [file normalize [info script]]]
set project_dir       [file dirname $flow_dir]
set build_dir         $::env(BUILD_DIR)
set netlist           $::env(NETLIST)
set dont_use_file     $::env(DONT_USE)
set func_sdc          $project_dir/constraints/lintel_agg_func.sdc
set shift_sdc         $project_dir/constraints/lintel_agg_shift.sdc
set thread_count      $::env(THREADS)

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
set platform_dir      $::env(FLOW_HOME)/platforms/asap7
set lib_dir           $platform_dir/lib/NLDM
set tech_lef          $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs         [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters     {fakeregfile_128x64 fakeregfile_64x64}
set site_name         asap7sc7p5t
set vt_flavors        {RVT LVT SLVT}
set corners           {ss SS ff FF}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The core is drawn for the netlist: cells and macros fill it to 52% at the
# floorplan, with a die of aspect 1.2 and the long side north, snapped to
# 3,736 sites by 620 rows (specification, Sizes). floorplan.tcl keeps it for
# a netlist that fills it within the band and stops otherwise.
set core_width        201.744
set core_height       167.400
set core_margin       2.16
set utilization       0.52
set utilization_band  0.005
set max_utilization   0.62
set aspect_ratio      1.2
set band_depth        34.0
set fifo_channel      20.0
set min_stack_gap     2.0

# Hard keep-out around each macro, and a soft strip on its pin edge that
# keeps logic away so that repair can put about five hold buffers per input.
set macro_halo        1.0
set buffer_room       5.0

# A via on a register file pin reaches the supply rail 24 nm behind it, so
# V4 is closed from one wire width outside the pin edge to the macro's own
# M4 obstruction, and the router enters the pins in plane on M4.
set pin_cut_layer     V4
set pin_cut_outside   0.024
set pin_cut_inside    0.100

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set pin_hor_layer     M4
set pin_ver_layer     M5
# Every signal pin keeps the name, layer, size, edge and order along its
# edge that release 1.0 gave it (pins.tcl placed them by interface and edge
# then), placed for this outline by scripts/pin_positions.py from release
# 1.0's positions. Empty: pins placed by interface and edge again.
set pin_positions     $flow_dir/pin_positions_derivative.tcl

# ---------------------------------------------------------------------------
# Taps and power grid
# ---------------------------------------------------------------------------
set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25

set rail_width        0.018
set m5_width          0.12
set m5_spacing        0.072
set m5_pitch          5.4
set m6_width          0.288
set m6_spacing        0.096
set m6_pitch          5.4
set macro_m5_pitch    2.0
set m7_width          0.544
set m7_pitch          10.8
set m8_width          1.6
set m8_pitch          8.0
set m9_width          1.6
set m9_pitch          8.0

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set signal_layers     M2-M7
set clock_layers      M4-M7

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Cells are packed to 75% where they stand, which shortens the switched
# wires of the data and of the gated clock trees.
set place_density     0.75
set port_buffer       BUFx2_ASAP7_75t_R
set max_fanout        64
set place_seed        1

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# Trees are built of LVT buffers only, and their wires are estimated on M5.
set cts_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root          BUFx12_ASAP7_75t_L
set cts_wire_layer    M5
# A skew goal of 40 ps, where the tree builder keeps its own balance (7 to
# 10 levels on core_clk). A tighter goal pads the early branches to the
# deepest one and brings the registers in well after release 1.1's
# insertion delay, which stronger trunk buffers cannot win back.
set cts_max_skew      40

# Sink clusters of at most 16 registers. On this core the tool's own choice
# built 2,077 leaf buffers for release 2.1's netlist where 1,472 served, and
# left 4,116 endpoints below a spare stage's cost against 1,323.
set cts_cluster_size  16

# Buffers at the root of each clock, by count, and levels below the root
# whose buffers are one size stronger, that bring its insertion delay at the
# registers near release 1.1's
set clock_root_buffer BUFx4_ASAP7_75t_L
set clock_root_delay  {noc_clk 1}
set clock_trunk_levels {core_clk 1}

# A port register further than this from the mean of its clock's port
# registers has its leaf buffer resized among these cells, and one still
# early gets a clock buffer of its own, sized among them (clocks.tcl). The
# RVT buffers give the later steps; the trees themselves stay LVT.
set port_skew_goal    6
set port_leaf_cells   {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
                       BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
                       BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R
                       BUFx8_ASAP7_75t_R}
set port_delay_cell   BUFx3_ASAP7_75t_L

set hold_margin       10
set setup_margin      20

# Setup slack that a repair on global routes aims for at each endpoint by
# threshold voltage alone, about one spare stage's cost on this layout (make
# spare-stage reports the cost), and the cells that it may not use.
set spare_setup_margin 160
set spare_setup_barred *_ASAP7_75t_SL

# Drivers whose output takes a spare stage at a far higher cost than other
# gates (the adder outputs, the weakest in the library), and the setup
# margin that the registers behind them get on top of the others' during the
# repairs on global routes.
set spare_weak_drivers {FAx1_* HAxp5_*}
set spare_weak_margin 40

set eco_setup_margin  30
set hold_barred       {HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB1xp67_ASAP7_75t_SL}

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set route_adjustment  0.25
set fill_cells        {}
foreach flavor {R L SL} {
  foreach cell {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavor
  }
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Clusters on a grid over the core, added after global placement at fixed
# sites, for fixes in metal only. Each cluster holds the gates below (LVT, for
# speed on a fix path), two flip-flops of the design's types and one clock
# gate (neither SLVT), and its tie cells. Every spare instance is named
# <prefix><column>_<row>_<kind>. Kinds starting with tie feed the cluster's
# inputs; flops and the clock gate take the dont_touch of no cell, since the
# tree builder stops on a dont_touch register.
set spare_prefix      spare_
set spare_columns     10
set spare_rows        8
set spare_row_width   4.2
set spare_cells {
  tielo TIELOx1_ASAP7_75t_R
  tiehi TIEHIx1_ASAP7_75t_R
  dff_r SDFHx1_ASAP7_75t_R
  dff_l SDFHx1_ASAP7_75t_L
  icg   ICGx2_ASAP7_75t_L
  inv_0 INVx1_ASAP7_75t_L
  inv_1 INVx1_ASAP7_75t_L
  buf_0 BUFx2_ASAP7_75t_L
  buf_1 BUFx2_ASAP7_75t_L
  nand2 NAND2xp5_ASAP7_75t_L
  nor2  NOR2xp67_ASAP7_75t_L
  and2  AND2x2_ASAP7_75t_L
  or2   OR2x2_ASAP7_75t_L
  xor2  XOR2xp5_ASAP7_75t_L
  xnor2 XNOR2xp5_ASAP7_75t_L
  aoi21 AOI21xp5_ASAP7_75t_L
  oai21 OAI21xp5_ASAP7_75t_L
}

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_enable_port  scan_en
set scan_in_port      scan_in
set scan_out_port     scan_out
set scan_chains       {core_clk {0 13} noc_clk {14 15}}
set async_ports       {core_rst_n noc_rst_n}
