// ---------------------------------------------------------------------------
// fetch_checks.sv  Fetch stop of the front end's beat buffers
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

// ---------------------------------------------------------------------------
// Adjacency beat buffer
// ---------------------------------------------------------------------------
// The buffer may read past a buffered adj_tlast only when the head beat ends
// a row other than row N-1 in row or index decode. That row end is found
// here from the decoder's state, expected row and indices left and from the
// head beat, never from fetch_past_last, so a fault in the mark shows.
// Every other pop that the buffer can make must be made.
module adj_fetch_check
  import lintel_pkg::*;
  import lintel_tb_pkg::*;
(
  input logic               clk,
  input logic               rst,
  input logic               in_valid,
  input logic               in_pop,
  input logic               fetch_allow,
  input logic [1:0]         count,
  input logic               last_0,
  input logic               last_1,
  input logic [BEAT_W-1:0]  head_data,
  input logic               row_state,
  input logic               index_state,
  input logic [NODE_W-1:0]  row_next,
  input logic [COUNT_W-1:0] tile_size,
  input logic [COUNT_W-1:0] remaining
);

  logic head_end;
  logic row_end;
  logic index_end;
  logic final_row;
  logic head_hold;
  logic can_pop;

  // Row end of the head beat
  assign head_end  = count != 2'd0 && last_0;
  assign row_end   = row_state && head_data[31:16] == 16'd0;
  assign index_end = index_state && remaining <= COUNT_W'(8);
  assign final_row = {1'b0, row_next} == tile_size - 1'b1;

  assign head_hold = head_end && !((row_end || index_end) && !final_row);
  assign can_pop   = in_valid && fetch_allow && count != 2'd2;

  longint row_message_pops = 0;
  longint index_beat_pops  = 0;
  longint pass_end_holds   = 0;
  longint other_holds      = 0;

  always @(posedge clk) begin
    if (rst === 1'b0) begin

      // Reads past a row end
      if (in_pop && head_end && row_end && !final_row)
        row_message_pops++;
      if (in_pop && head_end && index_end && !final_row)
        index_beat_pops++;

      // Stops at adj_tlast
      if (can_pop && head_hold && (row_end || index_end))
        pass_end_holds++;
      if (can_pop && head_hold && !(row_end || index_end))
        other_holds++;

      if (in_pop && head_hold && (row_end || index_end))
        fail($sformatf("%m: read past the adj_tlast of the pass end, row %0d, N = %0d", row_next, tile_size));
      else if (in_pop && head_hold)
        fail($sformatf("%m: read past an adj_tlast outside a row end, state row %b index %b, %0d indices left",
                       row_state, index_state, remaining));
      else if (in_pop && !can_pop)
        fail($sformatf("%m: read with adj_valid %b, fetch_allow %b and %0d beats held", in_valid,
                       fetch_allow, count));
      else if (!in_pop && can_pop && head_end && !head_hold)
        fail($sformatf("%m: no read past the adj_tlast that ends row %0d, N = %0d", row_next, tile_size));
      else if (!in_pop && can_pop && !head_hold)
        fail($sformatf("%m: no read with %0d beats held and no adj_tlast among them", count));
    end
  end

  final
    $display("FETCH COVER adjacency row_message_pops %0d index_beat_pops %0d pass_end_holds %0d other_holds %0d",
             row_message_pops, index_beat_pops, pass_end_holds, other_holds);

endmodule

// ---------------------------------------------------------------------------
// Column beat buffer
// ---------------------------------------------------------------------------
// The column buffer never reads past a buffered col_tlast before the decoder
// has taken it.
module col_fetch_check
  import lintel_tb_pkg::*;
(
  input logic       clk,
  input logic       rst,
  input logic       in_valid,
  input logic       in_pop,
  input logic       fetch_allow,
  input logic [1:0] count,
  input logic       last_0,
  input logic       last_1
);

  logic   held;
  longint holds = 0;

  assign held = (count != 2'd0 && last_0) || (count == 2'd2 && last_1);

  always @(posedge clk) begin
    if (rst === 1'b0) begin
      if (held && in_valid && fetch_allow)
        holds++;
      if (held && in_pop)
        fail($sformatf("%m: read past a col_tlast, %0d beats held", count));
    end
  end

  final
    $display("FETCH COVER column column_holds %0d", holds);

endmodule

// ---------------------------------------------------------------------------
// Binds
// ---------------------------------------------------------------------------
// fetch_allow is read inside the decoder, so that a swapped or open port
// does not reach the check.
bind front_end adj_fetch_check u_adj_fetch_check (
  .clk         (gated_clk),
  .rst         (rst),
  .in_valid    (adj_valid),
  .in_pop      (adj_pop),
  .fetch_allow (u_adjacency.fetch_allow),
  .count       (u_adj_buffer.count),
  .last_0      (u_adj_buffer.last_0),
  .last_1      (u_adj_buffer.last_1),
  .head_data   (u_adj_buffer.head_data),
  .row_state   (u_adjacency.state == u_adjacency.ST_ROW),
  .index_state (u_adjacency.state == u_adjacency.ST_INDEX),
  .row_next    (u_adjacency.row_next),
  .tile_size   (u_adjacency.tile_size),
  .remaining   (u_adjacency.remaining)
);

bind front_end col_fetch_check u_col_fetch_check (
  .clk         (gated_clk),
  .rst         (rst),
  .in_valid    (col_valid),
  .in_pop      (col_pop),
  .fetch_allow (col_fetch_allow),
  .count       (u_col_buffer.count),
  .last_0      (u_col_buffer.last_0),
  .last_1      (u_col_buffer.last_1)
);
