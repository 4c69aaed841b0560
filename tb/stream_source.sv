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

  // Gaps that apply while the test sets none: +gap_percent and +gap_max
  int        base_percent = 0;
  int        base_max     = 1;
  int        percent;
  int        longest;

  // Own draw stream, and the digest of every beat pushed
  longint unsigned draw_state;
  longint unsigned push_digest = DIGEST_START;

  // Unit being pushed
  int         unit_open     = 0;
  bit         unit_is_pass  = 0;
  int         unit_position = 0;
  unit_info_t unit_next     = NO_UNIT;

  // Beat on the port and the last beat taken. tvalid and tag change only
  // after the edge, so these follow the port at once.
  bit        offered       = 0;
  beat_tag_t offered_tag   = NO_TAG;
  bit        taken         = 0;
  beat_tag_t taken_tag     = NO_TAG;

  // Core reset request and hold
  bit        core_high        = 0;
  bit        request_noted    = 0;
  realtime   request_time     = 0;
  longint    request_sequence = 0;
  bit        holding          = 0;
  int        hold_edges       = 0;
  int        interrupted      = 0;
  bit        noc_high         = 0;

  // Places of the requests, for the ROUTER lines
  string     place_kinds [$];
  realtime   place_times [$];
  string     place_texts [$];
  string     last_place = "";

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

  // Tag of the next beat pushed
  function automatic beat_tag_t next_tag(bit pass, bit last);
    beat_tag_t beat_tag;
    if (unit_open == 0 || unit_is_pass != pass) begin
      unit_open     = open_unit(unit_next);
      unit_is_pass  = pass;
      unit_position = 0;
      unit_next     = NO_UNIT;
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

  // The next push opens a unit of this name. Units of a tile's adjacency
  // stream also give the tile, the pass (-1 for the configuration) and the
  // tile's passes.
  function automatic void name_unit(string name, int tile_id = 0, int pass = -1, int passes = 0);
    unit_open        = 0;
    unit_next.name   = name;
    unit_next.tile   = tile_id;
    unit_next.pass   = pass;
    unit_next.passes = passes;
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
  // Place of a request
  // ---------------------------------------------------------------------------
  // The place follows the last beat taken. After a tile's configuration or a
  // pass with passes to come, the port is between packets or passes even
  // with nothing queued, and the next pass is named. It is idle only with
  // nothing queued after a tile's last pass or a packet of no tile, or with
  // nothing taken since the noc reset. Beats pushed after sequence limit do
  // not count as queued.
  function automatic string place(longint limit);
    beat_tag_t  next;
    bit         queued;
    unit_info_t last;
    string      last_name;
    string      next_name;

    if (taken && !taken_tag.unit_end) begin
      if (taken_tag.row < 0)
        return $sformatf("inside a packet (%s, beat %0d)", unit_name(taken_tag.unit),
                         taken_tag.position + 1);
      if (taken_tag.row_end)
        return $sformatf("between rows (%s, after row %0d)", unit_name(taken_tag.unit), taken_tag.row);
      return $sformatf("inside a row (%s row %0d, beat %0d of %0d)", unit_name(taken_tag.unit),
                       taken_tag.row, taken_tag.row_place + 1, taken_tag.row_beats);
    end

    queued    = offered || (pending.size() > 0 && pending_sequence[0] <= limit);
    next      = offered ? offered_tag : (pending.size() > 0) ? pending_tag[0] : NO_TAG;
    next_name = queued ? unit_name(next.unit) : "";
    if (!taken)
      return queued ? $sformatf("idle (nothing taken since the noc reset, before %s)", next_name)
                    : "idle (nothing taken since the noc reset)";

    last      = unit_info(taken_tag.unit);
    last_name = unit_name(taken_tag.unit);
    if (last.tile != 0 && last.pass + 1 < last.passes) begin
      if (!queued)
        next_name = $sformatf("tile %0d pass %0d, not yet queued", last.tile, last.pass + 1);
      if (last.pass < 0)
        return $sformatf("between packets (after %s, before %s)", last_name, next_name);
      return $sformatf("between passes (after %s, before %s)", last_name, next_name);
    end
    if (queued)
      return $sformatf("between packets (after %s, before %s)", last_name, next_name);
    if (last.tile != 0)
      return $sformatf("idle (after %s, no pass to come)", last_name);
    return $sformatf("idle (after %s, nothing queued)", last_name);
  endfunction

  function automatic void record_place(string kind, realtime at, longint limit);
    last_place = place(limit);
    place_kinds.push_back(kind);
    place_times.push_back(at);
    place_texts.push_back(last_place);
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

  // The interrupted unit is the one on the port, or the one whose last beat
  // taken did not end it. Its rest, which leads the queue, stays in order,
  // every other beat queued at the request is dropped, and later beats wait
  // for the close bound.
  function automatic void take_request();
    beat_t     kept          [$];
    beat_tag_t kept_tag      [$];
    longint    kept_sequence [$];
    int        rest;
    if (offered)
      interrupted = offered_tag.unit;
    else if (taken && !taken_tag.unit_end)
      interrupted = taken_tag.unit;
    else
      interrupted = 0;
    record_place("core", request_time, request_sequence);

    rest = 0;
    while (interrupted != 0 && rest < pending.size() && pending_tag[rest].unit == interrupted)
      rest++;
    foreach (pending[i])
      if (i < rest || pending_sequence[i] > request_sequence) begin
        kept.push_back(pending[i]);
        kept_tag.push_back(pending_tag[i]);
        kept_sequence.push_back(pending_sequence[i]);
      end
    flushed += pending.size() - kept.size();
    pending          = kept;
    pending_tag      = kept_tag;
    pending_sequence = kept_sequence;
    request_noted    = 0;
    holding          = 1;
    hold_edges       = 0;
  endfunction

  // Only what was queued before a request waits for it to take effect, and
  // only the interrupted unit passes during the hold
  function automatic bit may_offer();
    if (pending.size() == 0)
      return 0;
    if (request_noted)
      return pending_sequence[0] <= request_sequence;
    if (holding)
      return interrupted != 0 && pending_tag[0].unit == interrupted;
    return 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Port, reset with the slice's noc_rst_n like the router's own ports
  // ---------------------------------------------------------------------------
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if (noc_high)
        record_place("noc", $realtime, pushed);
      noc_high      = 0;
      tvalid        <= 1'b0;
      tag           <= NO_TAG;
      flushed       += pending.size();
      pending.delete();
      pending_tag.delete();
      pending_sequence.delete();
      gap_left      = 0;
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
      if (holding) begin
        hold_edges++;
        if (hold_edges >= close_edges) begin
          holding     = 0;
          interrupted = 0;
        end
      end

      if (tvalid && tready) begin
        accepted++;
        accepted_sequence = presented_sequence;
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
