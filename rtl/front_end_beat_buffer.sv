// ---------------------------------------------------------------------------
// front_end_beat_buffer.sv  Two-beat input buffer for a stream
// ---------------------------------------------------------------------------
module front_end_beat_buffer
  import lintel_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // Show-ahead FIFO side
  input  logic              in_valid,
  input  logic [BEAT_W-1:0] in_data,
  input  logic              in_last,
  output logic              in_pop,

  // Fetch policy
  input  logic              fetch_allow,
  input  logic              fetch_single,
  input  logic              fetch_past_last,

  // Decoder side
  output logic              head_valid,
  output logic [BEAT_W-1:0] head_data,
  output logic              head_last,
  input  logic              head_take,

  output logic              busy
);

  logic [1:0]        count;
  logic [BEAT_W-1:0] data_0;
  logic [BEAT_W-1:0] data_1;
  logic              last_0;
  logic              last_1;
  logic              holds_last;

  // ---------------------------------------------------------------------------
  // Fetch
  // ---------------------------------------------------------------------------
  // The pop depends on flip-flops and in_valid only. Nothing is fetched past a
  // packet end until that end has been decoded, so the next packet stays in
  // the FIFO until the decoder is ready for it, unless the decoder marks the
  // head's end as one it reads on from.
  assign holds_last = (count != 2'd0 && last_0 && !fetch_past_last) || (count == 2'd2 && last_1);

  always_comb begin
    in_pop = in_valid && fetch_allow && !holds_last;
    if (fetch_single) begin
      in_pop = in_pop && count == 2'd0;
    end else begin
      in_pop = in_pop && count != 2'd2;
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, in_pop} - {1'b0, head_take};
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      data_0 <= data_1;
      last_0 <= last_1;
    end
    if (in_pop && (count == 2'd0 || (count == 2'd1 && head_take))) begin
      data_0 <= in_data;
      last_0 <= in_last;
    end
    if (in_pop && count == 2'd1 && !head_take) begin
      data_1 <= in_data;
      last_1 <= in_last;
    end
  end

  assign head_valid = count != 2'd0;
  assign head_data  = data_0;
  assign head_last  = last_0;
  assign busy       = count != 2'd0;

endmodule
