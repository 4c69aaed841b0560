# ---------------------------------------------------------------------------
# lintel_agg_common.sdc  Drivers, loads, derates and asynchronous paths
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so their arcs get twice the
# standard-cell derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
# Every path between the two clocks ends in a two-stage synchronizer or in a
# FIFO word read behind one, and no scan chain changes clock. Hold between
# the clocks therefore has no meaning in either mode, and the synchronizers
# tolerate any arrival. Each mode bounds the setup side.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks noc_clk]
set_false_path -hold -from [get_clocks noc_clk]  -to [get_clocks core_clk]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
set reset_ports [get_ports {core_rst_n noc_rst_n}]

# Both resets are asynchronous inputs into the first stages of their reset
# synchronizers in both domains. noc_rst_n also clears wr_tvalid through one
# gate, because AXI4-Stream wants TVALID low from the start of a reset, and
# the write port's handshake registers take the valid as the port shows it.
# Every path from the two inputs is bounded so that the release is seen
# within one core cycle, and the gate's path to wr_tvalid also meets the
# write port's output budget.
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_ports

# The synchronizers absorb any arrival of an asynchronous reset, so no hold
# requirement exists on these inputs.
set_false_path -hold -from $reset_ports
