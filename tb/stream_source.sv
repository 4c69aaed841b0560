// ---------------------------------------------------------------------------
// stream_source.sv  Router-side AXI4-Stream source with gaps
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

// PORT numbers the source's draw stream, which only its gaps take.
module stream_source #(
  parameter int PORT = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  output logic [127:0] tdata,
  output logic         tvalid,
  output logic         tlast,
  input  logic         tready
);

  import lintel_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  beat_t  pending          [$];
  longint pending_sequence [$];
  longint pushed             = 0;
  longint accepted           = 0;
  longint accepted_sequence  = 0;
  longint presented_sequence = 0;
  longint flushed            = 0;
  int     gap_percent = 0;
  int     gap_max     = 0;
  int     gap_left    = 0;
  bit     in_packet   = 0;

  // Gaps that apply while the test sets none: +gap_percent and +gap_max
  int     base_percent = 0;
  int     base_max     = 1;
  int     percent;
  int     longest;

  // Own draw stream, and the digest of every beat pushed
  longint unsigned draw_state;
  longint unsigned push_digest = DIGEST_START;

  initial begin
    tdata  = '0;
    tvalid = 1'b0;
    tlast  = 1'b0;
    draw_state  = stream_start(PORT);
    push_digest = DIGEST_START;
    void'($value$plusargs("gap_percent=%d", base_percent));
    void'($value$plusargs("gap_max=%d", base_max));
    if (base_percent > 0)
      $display("%m: gaps after %0d%% of the beats, of 1 to %0d cycles, where the test sets none",
               base_percent, base_max);
  end

  function automatic int draw_range(int low, int high);
    draw_state += STREAM_STEP;
    return low + int'(stream_value(draw_state) % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Queue access
  // ---------------------------------------------------------------------------
  function automatic void push(beat_t beat);
    pushed++;
    push_digest = digest_beat(push_digest, beat);
    pending.push_back(beat);
    pending_sequence.push_back(pushed);
  endfunction

  function automatic void push_all(beat_t beats [$]);
    foreach (beats[i])
      push(beats[i]);
  endfunction

  function automatic void set_gaps(int percent, int longest);
    gap_percent = percent;
    gap_max     = longest;
  endfunction

  function automatic bit idle();
    return !tvalid && pending.size() == 0;
  endfunction

  // Keep only the rest of the packet in flight, as a router does after the
  // slice's core-only reset, since AXI4-Stream forbids withdrawing a beat.
  function automatic void finish_packet_only();
    int keep;
    if (tvalid ? tlast : !in_packet) begin
      keep = 0;
    end
    else begin
      keep = pending.size();
      foreach (pending[i])
        if (pending[i][128] && keep == pending.size())
          keep = i + 1;
    end
    flushed += pending.size() - keep;
    while (pending.size() > keep) begin
      void'(pending.pop_back());
      void'(pending_sequence.pop_back());
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Port, reset with the slice's noc_rst_n like the router's own ports
  // ---------------------------------------------------------------------------
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tvalid    <= 1'b0;
      flushed   += pending.size();
      pending.delete();
      pending_sequence.delete();
      gap_left  = 0;
      in_packet = 0;
    end
    else begin
      if (tvalid && tready) begin
        accepted++;
        accepted_sequence = presented_sequence;
        in_packet = !tlast;
      end
      if (!tvalid || tready) begin
        if (gap_left > 0) begin
          gap_left--;
          tvalid <= 1'b0;
        end
        else if (pending.size() > 0) begin
          {tlast, tdata}     <= pending.pop_front();
          presented_sequence = pending_sequence.pop_front();
          tvalid             <= 1'b1;
          percent = (gap_percent > 0) ? gap_percent : base_percent;
          longest = (gap_percent > 0) ? gap_max : base_max;
          if (percent > 0 && draw_range(0, 99) < percent)
            gap_left = draw_range(1, longest);
        end
        else begin
          tvalid <= 1'b0;
        end
      end
    end
  end

endmodule
