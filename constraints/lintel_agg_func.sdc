# ---------------------------------------------------------------------------
# lintel_agg_func.sdc  Functional mode constraints
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# The speed grade sets the core_clk period; noc_clk is the same in every grade.
source [file join [file dirname [info script]] lintel_agg_grade.tcl]
set noc_period  1000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name noc_clk  -period $noc_period  [get_ports noc_clk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks noc_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk noc_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Case analysis
# ---------------------------------------------------------------------------
# Scan shift is off in functional mode. The shift mode times the chains and
# scan_en.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lintel_agg_common.sdc]

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
# core_clk and noc_clk are asynchronous. Every crossing is a Gray pointer or a
# flag into a two-stage synchronizer, so its data path is bounded by the
# shorter period instead of being cut, to keep pointer bits skewed by less
# than one capture cycle. The bound, crossing_bound, is the speed grade's
# core_clk period (lintel_agg_grade.tcl).
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks noc_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks noc_clk]  -to [get_clocks core_clk]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set noc_arrival  [at_mean_arrival noc_clk]

# noc_clk, adjacency stream
set_input_delay  {*}$noc_arrival -max 400 [get_ports {adj_tdata[*] adj_tvalid adj_tlast}]
set_input_delay  {*}$noc_arrival -min 0   [get_ports {adj_tdata[*] adj_tvalid adj_tlast}]
set_output_delay {*}$noc_arrival -max 400 [get_ports adj_tready]
set_output_delay {*}$noc_arrival -min 0   [get_ports adj_tready]

# noc_clk, column stream
set_input_delay  {*}$noc_arrival -max 450 [get_ports {col_tdata[*] col_tvalid col_tlast}]
set_input_delay  {*}$noc_arrival -min 0   [get_ports {col_tdata[*] col_tvalid col_tlast}]
set_output_delay {*}$noc_arrival -max 450 [get_ports col_tready]
set_output_delay {*}$noc_arrival -min 0   [get_ports col_tready]

# noc_clk, write stream
set_output_delay {*}$noc_arrival -max 400 [get_ports {wr_tdata[*] wr_tvalid wr_tlast}]
set_output_delay {*}$noc_arrival -min 0   [get_ports {wr_tdata[*] wr_tvalid wr_tlast}]
set_input_delay  {*}$noc_arrival -max 400 [get_ports wr_tready]
set_input_delay  {*}$noc_arrival -min 0   [get_ports wr_tready]

# core_clk, sideband
set_output_delay {*}$core_arrival -max 500 [get_ports {sb_done sb_error}]
set_output_delay {*}$core_arrival -min 0   [get_ports {sb_done sb_error}]

# Scan ports, 30% of the period of the chain's clock
set core_scan_budget [expr {0.3 * $core_period}]
set noc_scan_budget  [expr {0.3 * $noc_period}]
set core_scan_in     [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                                 scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                                 scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set noc_scan_in      [get_ports {scan_in[14] scan_in[15]}]
set noc_scan_out     [get_ports {scan_out[14] scan_out[15]}]

# scan_en is held at 0 above, so its delays bind in shift mode only.
set_input_delay  {*}$core_arrival -max $core_scan_budget [get_ports scan_en]
set_input_delay  {*}$core_arrival -min 0                 [get_ports scan_en]
set_input_delay  {*}$noc_arrival  -max $noc_scan_budget  -add_delay [get_ports scan_en]
set_input_delay  {*}$noc_arrival  -min 0                 -add_delay [get_ports scan_en]
set_input_delay  {*}$core_arrival -max $core_scan_budget $core_scan_in
set_input_delay  {*}$core_arrival -min 0                 $core_scan_in
set_output_delay {*}$core_arrival -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_arrival -min 0                 $core_scan_out
set_input_delay  {*}$noc_arrival  -max $noc_scan_budget  $noc_scan_in
set_input_delay  {*}$noc_arrival  -min 0                 $noc_scan_in
set_output_delay {*}$noc_arrival  -max $noc_scan_budget  $noc_scan_out
set_output_delay {*}$noc_arrival  -min 0                 $noc_scan_out
