// ---------------------------------------------------------------------------
// small.v  Small placed netlist for the power breakdown self-test
// ---------------------------------------------------------------------------
module lintel_agg (core_clk, d_in, q_out);
 input core_clk;
 input d_in;
 output q_out;

 wire clk_root;
 wire clk_copy;
 wire gclk;
 wire d_hold;
 wire d_late;
 wire q_n;
 wire q_n1;
 wire tie_low;
 wire spare_y;

 // Tree: a named buffer and an unnamed one that feeds only a clock pin
 BUFx4_ASAP7_75t_L clkbuf_0_core_clk (.A(core_clk), .Y(clk_root));
 BUFx2_ASAP7_75t_R clock_copy (.A(clk_root), .Y(clk_copy));
 ICGx2_ASAP7_75t_L clockgate_0 (.CLK(clk_root), .ENA(d_in), .SE(tie_low), .GCLK(gclk));

 // Registers and data path
 SDFHx1_ASAP7_75t_R flop_0 (.CLK(gclk), .D(d_late), .SE(tie_low), .SI(tie_low), .QN(q_n));
 SDFHx1_ASAP7_75t_R flop_1 (.CLK(clk_copy), .D(q_n), .SE(tie_low), .SI(q_n), .QN(q_n1));
 BUFx2_ASAP7_75t_R hold1 (.A(d_in), .Y(d_hold));
 HB1xp67_ASAP7_75t_R delay_0 (.A(d_hold), .Y(d_late));
 INVx1_ASAP7_75t_R out_inv (.A(q_n1), .Y(q_out));
 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 BUFx2_ASAP7_75t_R spare_0_0_buf_0 (.A(tie_low), .Y(spare_y));
 fakeregfile_64x64 u_ram (.rclk(clk_root), .wclk(gclk));

 // Physical cells
 DECAPx10_ASAP7_75t_R FILLER_0_0 ();
 TAPCELL_ASAP7_75t_R PHY_EDGE_ROW_0_Left_0 ();
endmodule
