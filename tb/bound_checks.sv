// ---------------------------------------------------------------------------
// bound_checks.sv  Assertions bound into engine and vector-buffer modules
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

// ---------------------------------------------------------------------------
// Bank grant wait
// ---------------------------------------------------------------------------
// A first-round request stands until it is granted, and the pointer passes
// every other lane at most once meanwhile, so the bank grants it within
// LANES of its own cycles.
module bank_wait_check
  import lintel_pkg::*;
  import lintel_tb_pkg::*;
(
  input logic             clk,
  input logic             rst,
  input logic [LANES-1:0] primary_request,
  input logic [LANES-1:0] primary_grant
);

  int waited [LANES];

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin : lanes
      if (rst !== 1'b0 || !primary_request[lane] || primary_grant[lane])
        waited[lane] = 0;
      else begin
        waited[lane]++;
        if (waited[lane] == LANES)
          fail($sformatf("%m: lane %0d requested for %0d cycles without a grant", lane, LANES));
      end
    end
  end

endmodule

// ---------------------------------------------------------------------------
// Issue order in a lane
// ---------------------------------------------------------------------------
// The older of the two issue registers makes the first-round request. Age is
// the order in which the registers were loaded from the lane buffer.
module issue_order_check
  import lintel_pkg::*;
  import lintel_tb_pkg::*;
(
  input logic                  clk,
  input logic                  rst,
  input logic [1:0]            load,
  input logic [1:0]            candidate_valid,
  input logic [1:0][NODE_W:0]  candidate,
  input logic [BANKS-1:0]      primary_request,
  input logic [NODE_W-1:0]     primary_node,
  input logic                  primary_slot
);

  longint loads = 0;
  longint loaded_at [2];
  int     oldest;

  always @(posedge clk) begin
    if (rst !== 1'b0) begin
      loads        = 0;
      loaded_at[0] = 0;
      loaded_at[1] = 0;
    end
    else begin
      if (primary_request != '0) begin
        if (candidate_valid == 2'b11)
          oldest = (loaded_at[1] < loaded_at[0]) ? 1 : 0;
        else
          oldest = candidate_valid[1] ? 1 : 0;
        if ({primary_slot, primary_node} != candidate[oldest])
          fail($sformatf("%m: first-round request for node %0d of row slot %0d, the older index is node %0d of row slot %0d",
                         primary_node, primary_slot, candidate[oldest][NODE_W-1:0],
                         candidate[oldest][NODE_W]));
      end
      for (int index = 0; index < 2; index++)
        if (load[index])
          loaded_at[index] = ++loads;
    end
  end

endmodule

// ---------------------------------------------------------------------------
// Vector-buffer enables after a halt
// ---------------------------------------------------------------------------
// halt rises at a core_clk edge H. The engines and the front end drop their
// read and write enables at once, but the write input register of the
// vector buffer still holds a write taken at H for one cycle. From H + 1
// until reset no enable may be on. sb_error is halt registered once, so it
// is 1 from H + 1 and marks exactly that window.
module vector_halt_check
  import lintel_tb_pkg::*;
(
  input logic            clk,
  input logic            rst,
  input logic            sb_error,
  input logic [3:0]      read_enable,
  input logic [3:0]      write_enable
);

  always @(posedge clk) begin
    if (rst === 1'b0 && sb_error === 1'b1) begin
      if (read_enable !== 4'b0000 || write_enable !== 4'b0000)
        fail($sformatf("%m: read enables %b, write enables %b after the halt", read_enable,
                       write_enable));
    end
  end

endmodule

// ---------------------------------------------------------------------------
// Binds
// ---------------------------------------------------------------------------
bind engine_bank_arbiter bank_wait_check u_bank_wait_check (
  .clk             (clk),
  .rst             (rst),
  .primary_request (primary_request),
  .primary_grant   (primary_grant)
);

bind engine_lane issue_order_check u_issue_order_check (
  .clk             (lane_clk),
  .rst             (rst),
  .load            (load),
  .candidate_valid (candidate_valid),
  .candidate       (candidate),
  .primary_request (primary_request),
  .primary_node    (primary_node),
  .primary_slot    (primary_slot)
);

bind vector_buffer vector_halt_check u_vector_halt_check (
  .clk          (clk),
  .rst          (rst),
  .sb_error     (lintel_agg.sb_error),
  .read_enable  (rd_en),
  .write_enable (write_en)
);
