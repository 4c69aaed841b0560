// ---------------------------------------------------------------------------
// write_sink.sv  Router-side write stream sink with stalls
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

// PORT numbers the sink's draw stream, which only its stalls take.
module write_sink #(
  parameter int PORT = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic tvalid,
  input  logic tlast,
  output logic tready
);

  import lintel_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Controls
  // ---------------------------------------------------------------------------
  // stall_percent starts a stall of 1..stall_max cycles before a ready cycle.
  // hold forces tready low. stall_at_beats and stall_after_first_beat set it
  // at the handshake that reaches them, so the next beat is the one held.
  longint beats                  = 0;
  int     stall_percent          = 0;
  int     stall_max              = 1;
  int     stall_left             = 0;
  bit     hold                   = 0;
  longint stall_at_beats         = -1;
  bit     stall_after_first_beat = 0;

  // Stalls that apply while the test sets none: +stall_percent and +stall_max
  int     base_percent = 0;
  int     base_max     = 1;
  int     percent;
  int     longest;

  // Own draw stream
  longint unsigned draw_state;

  initial begin
    tready     = 1'b0;
    draw_state = stream_start(PORT);
    void'($value$plusargs("stall_percent=%d", base_percent));
    void'($value$plusargs("stall_max=%d", base_max));
    if (base_percent > 0)
      $display("%m: stalls of 1 to %0d cycles before %0d%% of the ready cycles, where the test sets none",
               base_max, base_percent);
  end

  function automatic int draw_range(int low, int high);
    draw_state += STREAM_STEP;
    return low + int'(stream_value(draw_state) % (high - low + 1));
  endfunction

  function automatic void release_hold();
    hold = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Ready generation, reset with noc_rst_n like the router's port
  // ---------------------------------------------------------------------------
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tready     <= 1'b0;
      stall_left = 0;
    end
    else begin
      if (tvalid && tready) begin
        beats++;
        if (stall_after_first_beat && !tlast) begin
          stall_after_first_beat = 0;
          hold = 1;
        end
        if (beats == stall_at_beats) begin
          stall_at_beats = -1;
          hold = 1;
        end
      end
      if (hold) begin
        tready <= 1'b0;
      end
      else if (stall_left > 0) begin
        stall_left--;
        tready <= 1'b0;
      end
      else begin
        percent = (stall_percent > 0) ? stall_percent : base_percent;
        longest = (stall_percent > 0) ? stall_max : base_max;
        if (percent > 0 && draw_range(0, 99) < percent) begin
          stall_left = draw_range(0, longest - 1);
          tready <= 1'b0;
        end
        else begin
          tready <= 1'b1;
        end
      end
    end
  end

endmodule
