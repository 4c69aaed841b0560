# ---------------------------------------------------------------------------
# lintel_agg_shift.sdc  Scan shift mode constraints
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# Both clocks shift at 200 MHz in every speed grade, whose settings give the
# crossing bound of the common constraints.
source [file join [file dirname [info script]] lintel_agg_grade.tcl]
set shift_period 5000

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name noc_clk  -period $shift_period [get_ports noc_clk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks noc_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk noc_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Case analysis
# ---------------------------------------------------------------------------
# The tester holds noc_rst_n released while it shifts and captures. Its gate
# to wr_tvalid is timed in functional mode, since no bound of one core cycle
# can meet this mode's output budget of 1.5 ns.
set_case_analysis 1 [get_ports noc_rst_n]

source [file join [file dirname [info script]] lintel_agg_common.sdc]

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
# The tester drives both clocks from one 200 MHz source in this mode, so the
# paths between them are timed for setup as synchronous paths of one shift
# period. That includes scan_en, whose delay against each clock reaches the
# other clock's registers as well.

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set noc_arrival  [at_mean_arrival noc_clk]
set port_budget  [expr {0.3 * $shift_period}]

# noc_clk, stream ports
set noc_inputs  [get_ports {adj_tdata[*] adj_tvalid adj_tlast col_tdata[*] col_tvalid col_tlast wr_tready}]
set noc_outputs [get_ports {adj_tready col_tready wr_tdata[*] wr_tvalid wr_tlast}]

set_input_delay  {*}$noc_arrival -max $port_budget $noc_inputs
set_input_delay  {*}$noc_arrival -min 0            $noc_inputs
set_output_delay {*}$noc_arrival -max $port_budget $noc_outputs
set_output_delay {*}$noc_arrival -min 0            $noc_outputs

# core_clk, sideband
set_output_delay {*}$core_arrival -max $port_budget [get_ports {sb_done sb_error}]
set_output_delay {*}$core_arrival -min 0            [get_ports {sb_done sb_error}]

# Scan ports, by the clock of each chain
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                              scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                              scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set noc_scan_in   [get_ports {scan_in[14] scan_in[15]}]
set noc_scan_out  [get_ports {scan_out[14] scan_out[15]}]

# scan_en stays free in this mode, because the tester switches it between
# shift and capture at the shift period. Its budget then times it to every
# scan enable and clock-gate test enable.
set_input_delay  {*}$core_arrival -max $port_budget [get_ports scan_en]
set_input_delay  {*}$core_arrival -min 0            [get_ports scan_en]
set_input_delay  {*}$noc_arrival  -max $port_budget -add_delay [get_ports scan_en]
set_input_delay  {*}$noc_arrival  -min 0            -add_delay [get_ports scan_en]

set_input_delay  {*}$core_arrival -max $port_budget $core_scan_in
set_input_delay  {*}$core_arrival -min 0            $core_scan_in
set_output_delay {*}$core_arrival -max $port_budget $core_scan_out
set_output_delay {*}$core_arrival -min 0            $core_scan_out
set_input_delay  {*}$noc_arrival  -max $port_budget $noc_scan_in
set_input_delay  {*}$noc_arrival  -min 0            $noc_scan_in
set_output_delay {*}$noc_arrival  -max $port_budget $noc_scan_out
set_output_delay {*}$noc_arrival  -min 0            $noc_scan_out
