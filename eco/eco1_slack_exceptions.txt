# ---------------------------------------------------------------------------
# eco1_slack_exceptions.txt  Endpoints of ECO 1 excepted from the slack limit
# ---------------------------------------------------------------------------
# One line an endpoint whose slack may move by more than the limit from the
# base's: the endpoint pin, setup SS or hold FF, and the cause.
#
# Load of the patch on head_last: the spare AND2's input and about 20 um of
# wire load the QN of u_front_end.u_adj_buffer.last_0 (net _002585_), which
# delays head_last by about 45 ps at SS. The scan path from it to the next
# chain flip-flop loses 51.8 ps of setup (535.9 to 484.0 ps) and gains
# 18.2 ps of hold at FF.
#
# Port budgets count from another register: the core_clk port delays count
# from the port register nearest the mean core_clk arrival at the port
# registers (sign-off's SDC helper). In the base two registers lie almost
# equally near that mean, and the patch's coupling to the clock wiring moves
# the arrival at u_wr_fifo.last_bits[1] by 0.16 ps, so the patched layout's
# constraints count from u_nzq_0.row_array[414], 5.4 ps later. Every core_clk
# port path then moves by 5.3 ps, inputs later and outputs earlier. No clock
# net and no port path was changed.
#
# endpoint                                                check  corner  cause
sb_done                                                   setup  SS      Port budgets count from another register
sb_error                                                  setup  SS      Port budgets count from another register
scan_out[0]                                               setup  SS      Port budgets count from another register
scan_out[10]                                              setup  SS      Port budgets count from another register
scan_out[12]                                              setup  SS      Port budgets count from another register
scan_out[13]                                              setup  SS      Port budgets count from another register
scan_out[1]                                               setup  SS      Port budgets count from another register
scan_out[2]                                               setup  SS      Port budgets count from another register
scan_out[3]                                               setup  SS      Port budgets count from another register
scan_out[4]                                               setup  SS      Port budgets count from another register
scan_out[5]                                               setup  SS      Port budgets count from another register
scan_out[6]                                               setup  SS      Port budgets count from another register
scan_out[7]                                               setup  SS      Port budgets count from another register
scan_out[8]                                               setup  SS      Port budgets count from another register
scan_out[9]                                               setup  SS      Port budgets count from another register
u_adj_fifo.read_gray[0]$_DFF_P_/SI                        setup  SS      Port budgets count from another register
u_adj_fifo.u_prefetch.out_data[89]$_DFFE_PP_/SI           setup  SS      Load of the patch on head_last
u_adj_fifo.u_sync_write.stage1[4]$_DFF_P_/SI              setup  SS      Port budgets count from another register
u_col_fifo.read_gray[0]$_DFF_P_/SI                        setup  SS      Port budgets count from another register
u_col_fifo.u_prefetch.second[23]$_DFFE_PP_/SI             setup  SS      Port budgets count from another register
u_col_fifo.u_prefetch.second[48]$_DFFE_PP_/SI             setup  SS      Port budgets count from another register
u_col_fifo.u_prefetch.second[90]$_DFFE_PP_/SI             setup  SS      Port budgets count from another register
u_combine.s1_upper[55]$_DFFE_PP_/SI                       setup  SS      Port budgets count from another register
u_combine.s2_high[36]$_DFFE_PP_/SI                        setup  SS      Port budgets count from another register
u_control.u_reset.u_sync_noc_core.stage1$_DFF_P_/SI       setup  SS      Port budgets count from another register
u_engine_2.g_lane[2].u_lane.fifo_entry[118]$_DFFE_PP_/SI  setup  SS      Port budgets count from another register
u_wr_fifo.last_bits[33]$_DFFE_PP_/SI                      setup  SS      Port budgets count from another register
u_wr_fifo.stage_data[127]$_DFF_P_/SI                      setup  SS      Port budgets count from another register
u_wr_fifo.stage_data[39]$_DFF_P_/SI                       setup  SS      Port budgets count from another register
u_wr_fifo.stage_data[46]$_DFF_P_/SI                       setup  SS      Port budgets count from another register
u_adj_fifo.u_prefetch.out_data[89]$_DFFE_PP_/SI           hold   FF      Load of the patch on head_last
