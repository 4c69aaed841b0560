// ---------------------------------------------------------------------------
// eco_slack_small.v  Small netlist with endpoints on both clocks
// ---------------------------------------------------------------------------
module lintel_agg (core_clk, core_rst_n, noc_clk, noc_rst_n, adj_tdata, adj_tvalid, adj_tlast,
    adj_tready, col_tdata, col_tvalid, col_tlast, col_tready, wr_tdata, wr_tvalid, wr_tlast,
    wr_tready, sb_done, sb_error, scan_en, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input noc_clk;
 input noc_rst_n;
 input [127:0] adj_tdata;
 input adj_tvalid;
 input adj_tlast;
 output adj_tready;
 input [127:0] col_tdata;
 input col_tvalid;
 input col_tlast;
 output col_tready;
 output [127:0] wr_tdata;
 output wr_tvalid;
 output wr_tlast;
 input wr_tready;
 output sb_done;
 output sb_error;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire core_q;
 wire core_d;
 wire noc_q;
 wire noc_d;
 wire sync_q;
 wire zero;

 // Toggle registers, one on each clock
 DFFHQNx1_ASAP7_75t_R core_reg (.CLK(core_clk), .D(core_d), .QN(core_q));
 INVx1_ASAP7_75t_R core_step (.A(core_q), .Y(core_d));
 DFFHQNx1_ASAP7_75t_R noc_reg (.CLK(noc_clk), .D(noc_d), .QN(noc_q));
 INVx1_ASAP7_75t_R noc_step (.A(noc_q), .Y(noc_d));

 // Crossing into noc_clk
 DFFHQNx1_ASAP7_75t_R sync_reg (.CLK(noc_clk), .D(core_q), .QN(sync_q));

 // Outputs
 BUFx2_ASAP7_75t_R done_out (.A(core_q), .Y(sb_done));
 BUFx2_ASAP7_75t_R adj_out (.A(noc_q), .Y(adj_tready));
 BUFx2_ASAP7_75t_R col_out (.A(sync_q), .Y(col_tready));
 TIELOx1_ASAP7_75t_R tie (.L(zero));
 BUFx2_ASAP7_75t_R error_out (.A(zero), .Y(sb_error));
 BUFx2_ASAP7_75t_R valid_out (.A(zero), .Y(wr_tvalid));
 BUFx2_ASAP7_75t_R last_out (.A(zero), .Y(wr_tlast));

endmodule
