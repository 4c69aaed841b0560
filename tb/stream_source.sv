// ---------------------------------------------------------------------------
// stream_source.sv  Router-side AXI4-Stream source with gaps
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

// PORT numbers the source's draw stream, which only its gaps take.
module stream_source
  import lintel_tb_pkg::*;
#(
  parameter int PORT = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_rst_n,
  input  int           close_edges,
  output logic [127:0] tdata,
  output logic         tvalid,
  output logic         tlast,
  output beat_tag_t    tag,
  input  logic         tready
);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  beat_t     pending          [$];
  beat_tag_t pending_tag      [$];
  longint    pending_sequence [$];
  longint    pushed             = 0;
  longint    accepted           = 0;
  longint    accepted_sequence  = 0;
  longint    presented_sequence = 0;
  longint    flushed            = 0;
  int        gap_percent = 0;
  int        gap_max     = 0;
  int        gap_left    = 0;
  bit        in_packet   = 0;

  // Gaps that apply while the test sets none: +gap_percent and +gap_max
  int        base_percent = 0;
  int        base_max     = 1;
  int        percent;
  int        longest;

  // Own draw stream, and the digest of every beat pushed
  longint unsigned draw_state;
  longint unsigned push_digest = DIGEST_START;

  // Unit of the pushes, open until its last beat is pushed
  int        unit_open     = 0;
  bit        unit_is_pass  = 0;
  int        unit_position = 0;
  string     unit_next     = "packet";

  // Beat on the port and the last beat taken. tvalid and tag change only
  // after the edge, so these follow the port at once.
  bit        offered       = 0;
  beat_tag_t offered_tag   = NO_TAG;
  bit        taken         = 0;
  beat_tag_t taken_tag     = NO_TAG;

  // Core reset request and the hold that follows it
  bit        core_high        = 0;
  bit        request_noted    = 0;
  realtime   request_time     = 0;
  longint    request_sequence = 0;
  bit        holding          = 0;
  int        hold_edges       = 0;
  int        interrupted      = 0;
  bit        noc_high         = 0;

  // Where each reset request fell, for the bench's ROUTER lines
  string     place_kinds [$];
  realtime   place_times [$];
  string     place_texts [$];

  initial begin
    tdata  = '0;
    tvalid = 1'b0;
    tlast  = 1'b0;
    tag    = NO_TAG;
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
  function automatic void append(beat_t beat, beat_tag_t beat_tag);
    notice_request();
    pushed++;
    push_digest = digest_beat(push_digest, beat);
    pending.push_back(beat);
    pending_tag.push_back(beat_tag);
    pending_sequence.push_back(pushed);
  endfunction

  // Tag of the next beat, in the open unit if it is of the same kind
  function automatic beat_tag_t next_tag(bit pass, bit last);
    beat_tag_t beat_tag;
    if (unit_open == 0 || unit_is_pass != pass) begin
      unit_open     = open_unit(unit_next);
      unit_is_pass  = pass;
      unit_position = 0;
      unit_next     = "packet";
    end
    beat_tag          = NO_TAG;
    beat_tag.unit     = unit_open;
    beat_tag.position = unit_position;
    beat_tag.unit_end = last;
    unit_position++;
    if (last)
      unit_open = 0;
    return beat_tag;
  endfunction

  // The next push opens a unit of this name
  function automatic void name_unit(string name);
    unit_open = 0;
    unit_next = name;
  endfunction

  // A packet pushed beat by beat ends its unit at tlast
  function automatic void push(beat_t beat);
    append(beat, next_tag(0, beat[128]));
  endfunction

  function automatic void push_all(beat_t beats [$]);
    foreach (beats[i])
      push(beats[i]);
  endfunction

  // Beat of a pass with its row, its place in the row and the row's beats
  function automatic void push_pass_beat(beat_t beat, int row, int place, int size, bit last);
    beat_tag_t beat_tag;
    beat_tag           = next_tag(1, last);
    beat_tag.row       = row;
    beat_tag.row_place = place;
    beat_tag.row_beats = size;
    beat_tag.row_end   = place == size - 1;
    append(beat, beat_tag);
  endfunction

  // Beat that continues the open unit, whatever it decodes as, and ends it
  // at its tlast
  function automatic void push_continuation(beat_t beat);
    append(beat, next_tag(unit_open != 0 && unit_is_pass, beat[128]));
  endfunction

  function automatic void set_gaps(int percent, int longest);
    gap_percent = percent;
    gap_max     = longest;
  endfunction

  function automatic bit idle();
    return !tvalid && pending.size() == 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset request
  // ---------------------------------------------------------------------------
  // A request is a fall of core_rst_n while rst_n is high. A push in the
  // same time step may run before the process of the edge, so it looks at
  // the input as well. The request takes effect at the first noc edge after
  // it, with the port as it stood at the request.
  function automatic void notice_request();
    if (core_high && core_rst_n === 1'b0) begin
      core_high = 0;
      if (rst_n === 1'b1) begin
        request_noted    = 1;
        request_time     = $realtime;
        request_sequence = pushed;
      end
    end
  endfunction

  always @(negedge core_rst_n)
    notice_request();

  always @(posedge core_rst_n)
    core_high = 1;

  always @(posedge rst_n)
    noc_high = 1;

  // Where the port stands: inside a row or packet, between them, or idle
  function automatic string place();
    beat_tag_t next;
    if (taken && !taken_tag.unit_end) begin
      if (taken_tag.row < 0)
        return $sformatf("inside a packet (%s, beat %0d)", unit_name(taken_tag.unit),
                         taken_tag.position + 1);
      if (taken_tag.row_end)
        return $sformatf("between rows (%s, after row %0d)", unit_name(taken_tag.unit), taken_tag.row);
      return $sformatf("inside a row (%s row %0d, beat %0d of %0d)", unit_name(taken_tag.unit),
                       taken_tag.row, taken_tag.row_place + 1, taken_tag.row_beats);
    end
    if (!offered && pending.size() == 0)
      return "idle";
    next = offered ? offered_tag : pending_tag[0];
    if (!taken)
      return $sformatf("between packets (before %s)", unit_name(next.unit));
    return $sformatf("between %s (after %s, before %s)", (taken_tag.row < 0) ? "packets" : "passes",
                     unit_name(taken_tag.unit), unit_name(next.unit));
  endfunction

  function automatic void record_place(string kind, realtime at);
    place_kinds.push_back(kind);
    place_times.push_back(at);
    place_texts.push_back(place());
  endfunction

  function automatic void take_request();
    record_place("core", request_time);
    request_noted = 0;
  endfunction

  function automatic bit may_offer();
    return pending.size() > 0;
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
      void'(pending_tag.pop_back());
      void'(pending_sequence.pop_back());
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Port, reset with the slice's noc_rst_n like the router's own ports
  // ---------------------------------------------------------------------------
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if (noc_high)
        record_place("noc", $realtime);
      noc_high      = 0;
      tvalid        <= 1'b0;
      tag           <= NO_TAG;
      flushed       += pending.size();
      pending.delete();
      pending_tag.delete();
      pending_sequence.delete();
      gap_left      = 0;
      in_packet     = 0;
      offered       = 0;
      taken         = 0;
      unit_open     = 0;
      request_noted = 0;
      holding       = 0;
      interrupted   = 0;
    end
    else begin
      if (request_noted && $realtime > request_time)
        take_request();

      if (tvalid && tready) begin
        accepted++;
        accepted_sequence = presented_sequence;
        in_packet = !tlast;
        taken     = 1;
        taken_tag = offered_tag;
        offered   = 0;
      end
      if (!tvalid || tready) begin
        if (gap_left > 0) begin
          gap_left--;
          tvalid <= 1'b0;
        end
        else if (may_offer()) begin
          {tlast, tdata}     <= pending.pop_front();
          offered_tag        = pending_tag.pop_front();
          tag                <= offered_tag;
          presented_sequence = pending_sequence.pop_front();
          offered            = 1;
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
