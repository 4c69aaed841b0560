// ---------------------------------------------------------------------------
// handoff_top.v  Top with one slice behind ports of its names
// ---------------------------------------------------------------------------
module lintel_agg_top (core_clk, core_rst_n, noc_clk, noc_rst_n, adj_tdata, adj_tvalid, adj_tlast,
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

 lintel_agg u_slice (.core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .noc_clk(noc_clk),
    .noc_rst_n(noc_rst_n),
    .adj_tdata(adj_tdata),
    .adj_tvalid(adj_tvalid),
    .adj_tlast(adj_tlast),
    .adj_tready(adj_tready),
    .col_tdata(col_tdata),
    .col_tvalid(col_tvalid),
    .col_tlast(col_tlast),
    .col_tready(col_tready),
    .wr_tdata(wr_tdata),
    .wr_tvalid(wr_tvalid),
    .wr_tlast(wr_tlast),
    .wr_tready(wr_tready),
    .sb_done(sb_done),
    .sb_error(sb_error),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out));
endmodule
