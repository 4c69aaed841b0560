// ---------------------------------------------------------------------------
// scoreboard.sv  Write-stream, status and reset checks at the ports
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scoreboard (
  input  logic         core_clk,
  input  logic         noc_clk,
  input  logic         core_rst_n,
  input  logic         noc_rst_n,
  input  logic [127:0] adj_tdata,
  input  logic         adj_tvalid,
  input  logic         adj_tlast,
  input  logic         adj_tready,
  input  logic         col_tvalid,
  input  logic         col_tready,
  input  logic [127:0] wr_tdata,
  input  logic         wr_tvalid,
  input  logic         wr_tlast,
  input  logic         wr_tready,
  input  logic         sb_done,
  input  logic         sb_error,
  input  longint       col_sequence
);

  import lintel_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------
  // Edges follow the two-flop synchronizers of the reset inputs. A request
  // is seen after two noc edges, latched on the third and closes the ports
  // on the fourth, so no beat may pass from the fifth edge on.
  localparam int  CLOSE_EDGES        = 5;
  localparam int  REOPEN_EARLIEST    = 2;
  localparam int  REOPEN_LATEST      = 400;
  localparam int  DONE_FALL_CYCLES   = 64;
  localparam real DONE_RISE_NS       = 300.0;
  localparam real ERROR_SETTLE_NS    = 50.0;

  // Beats that may leave after sb_error rises: the write FIFO's 64 words, the
  // three words of its prefetch buffer and its output register. Time is not
  // bounded, because wr_tready governs. +error_drain_beats=N sets another
  // bound, so that the check can be seen to fail.
  localparam int  ERROR_DRAIN_BEATS  = 68;

  int      drain_limit    = ERROR_DRAIN_BEATS;

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------
  // previous is a tile cut by a core reset, which may still finish a packet
  tile     active     = null;
  tile     previous   = null;
  bit      old_any    = 0;
  bit      old_finish = 0;

  bit      comb_open  = 0;
  beat_t   comb_head  = '0;
  tile     comb_owner = null;

  longint  beats      = 0;
  bit      last_tlast = 1;

  // ---------------------------------------------------------------------------
  // Status outputs
  // ---------------------------------------------------------------------------
  bit      done_allowed   = 0;
  int      done_grace     = 0;
  realtime done_deadline  = 0;
  bit      done_late      = 0;
  bit      done_previous  = 0;

  bit      error_allowed  = 0;
  bit      error_seen     = 0;
  realtime error_time     = 0;
  int      error_beats    = 0;
  bit      error_previous = 0;

  // ---------------------------------------------------------------------------
  // Reset sequence
  // ---------------------------------------------------------------------------
  bit      startup            = 1;
  bit      reset_active       = 1;
  bit      reset_by_core      = 0;
  int      edges_since_fall   = 0;
  int      edges_since_rise   = 0;
  int      edges_waiting      = 0;
  int      edges_since_reopen = 0;

  // ---------------------------------------------------------------------------
  // Test interface
  // ---------------------------------------------------------------------------
  function automatic void expect_tile(tile next);
    active = next;
  endfunction

  function automatic void allow_error();
    error_allowed = 1;
  endfunction

  // The port must be idle, and its last beat must end a packet
  function automatic void check_drain_end();
    if (!error_seen)
      return;
    if (wr_tvalid)
      fail("write beat still offered at the end of the drain after sb_error");
    if (!last_tlast)
      fail($sformatf("write stream stopped inside a packet, %0d beats after sb_error",
                     error_beats));
  endfunction

  initial
    if ($value$plusargs("error_drain_beats=%d", drain_limit))
      note($sformatf("write beats allowed after sb_error: %0d", drain_limit));

  // ---------------------------------------------------------------------------
  // Reset entry
  // ---------------------------------------------------------------------------
  // A core-only reset lets the write port finish its packet, so the cut tile
  // keeps its place for a few edges. A noc reset also clears the router's
  // port, and nothing of the old tile may follow it.
  function automatic void enter_reset(bit by_core);
    if (by_core) begin
      if (!reset_active) begin
        previous   = active;
        old_any    = previous != null;
        old_finish = 0;
      end
    end
    else begin
      previous   = null;
      old_any    = 0;
      old_finish = 0;
      comb_open  = 0;
      last_tlast = 1;
    end
    active           = null;
    reset_active     = 1;
    reset_by_core    = by_core;
    edges_since_fall = 0;
    edges_since_rise = 0;
    edges_waiting    = 0;
    done_allowed     = 0;
    done_grace       = 0;
  endfunction

  always @(negedge core_rst_n)
    if (noc_rst_n)
      enter_reset(1);

  always @(negedge noc_rst_n)
    enter_reset(0);

  // ---------------------------------------------------------------------------
  // Layer record
  // ---------------------------------------------------------------------------
  function automatic void layer_record(tile t, beat_t beat);
    int node;
    int layer;
    int feature;
    int index;
    int slot;
    shortint value;

    node    = field(beat, 0);
    value   = shortint'(field(beat, 1));
    layer   = field(beat, 2);
    feature = field(beat, 3);

    if (!beat[128] || field(beat, 4) != 0 || field(beat, 5) != 0 || field(beat, 6) != 0
        || field(beat, 7) != 16'h5000) begin
      fail($sformatf("tile %0d: malformed layer record %h", t.id, beat));
      return;
    end
    if (layer < 1 || layer > 3 || feature >= t.features || node >= t.nodes) begin
      fail($sformatf("tile %0d: layer record outside the tile (N %0d, F %0d): layer %0d feature %0d node %0d",
                     t.id, t.nodes, t.features, layer, feature, node));
      return;
    end

    index = t.layer_index(layer, feature, node);
    slot  = (layer - 1) * t.features + feature;
    if (t.got_layer[index]) begin
      fail($sformatf("tile %0d: second record of layer %0d feature %0d node %0d", t.id, layer,
                     feature, node));
      return;
    end
    if (value != t.expect_layer[index])
      fail($sformatf("tile %0d: layer %0d feature %0d node %0d is %0d, expected %0d", t.id, layer,
                     feature, node, value, t.expect_layer[index]));
    if (feature != t.layer_cursor[layer - 1])
      fail($sformatf("tile %0d: layer %0d record of feature %0d while feature %0d is incomplete",
                     t.id, layer, feature, t.layer_cursor[layer - 1]));
    if (layer == 1 && col_sequence < t.layer0_last_beat[feature])
      fail($sformatf("tile %0d: layer 1 record of feature %0d before its layer-0 column was complete",
                     t.id, feature));

    t.got_layer[index] = 1;
    if (t.layer_count[slot] == 0)
      t.first_time[slot] = $realtime;
    t.last_time[slot] = $realtime;
    t.layer_count[slot]++;
    while (t.layer_cursor[layer - 1] < t.features
           && t.layer_count[(layer - 1) * t.features + t.layer_cursor[layer - 1]] == t.nodes)
      t.layer_cursor[layer - 1]++;
    record_done(t);
  endfunction

  // ---------------------------------------------------------------------------
  // Combination record
  // ---------------------------------------------------------------------------
  function automatic void comb_record(tile t, beat_t head, beat_t values);
    int first;
    int g;
    int node;
    shortint expected;

    first = field(head, 0);
    g     = field(head, 1);
    if (!values[128])
      fail($sformatf("tile %0d: combination record without tlast on its second beat", t.id));
    if (g >= t.features || first >= t.nodes || first % 8 != 0) begin
      fail($sformatf("tile %0d: combination record outside the tile: feature %0d node %0d", t.id,
                     g, first));
      return;
    end
    if (g != t.comb_cursor || first != 8 * t.comb_group[g]) begin
      fail($sformatf("tile %0d: combination record feature %0d node %0d, expected feature %0d node %0d",
                     t.id, g, first, t.comb_cursor,
                     (t.comb_cursor < t.features) ? 8 * t.comb_group[t.comb_cursor] : -1));
      return;
    end
    for (int j = 0; j < 8; j++) begin
      node = first + j;
      expected = (node < t.nodes) ? t.expect_comb[g * t.nodes + node] : 16'sd0;
      if (shortint'(field(values, j)) != expected)
        fail($sformatf("tile %0d: combination feature %0d node %0d is %0d, expected %0d", t.id, g,
                       node, shortint'(field(values, j)), expected));
    end
    t.comb_group[g]++;
    if (t.comb_group[g] == t.group_count())
      t.comb_cursor++;
    record_done(t);
  endfunction

  function automatic void record_done(tile t);
    t.records++;
    if (t.records == t.expected_records) begin
      t.complete      = 1;
      t.complete_time = $realtime;
      if (t == active) begin
        done_allowed  = 1;
        done_deadline = $realtime + DONE_RISE_NS;
        done_late     = 0;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Write stream
  // ---------------------------------------------------------------------------
  function automatic void write_beat(beat_t beat);
    tile owner;

    beats++;
    last_tlast = beat[128];
    if (error_seen) begin
      error_beats++;
      if (error_beats > drain_limit)
        fail($sformatf("write beat %0d after sb_error rose %0.1f ns ago, at most %0d may leave",
                       error_beats, $realtime - error_time, drain_limit));
    end

    if (comb_open) begin
      comb_open = 0;
      if (comb_owner == previous && old_finish) begin
        old_finish = 0;
        previous   = null;
      end
      comb_record(comb_owner, comb_head, beat);
      return;
    end

    // Nested tests: the simulator may evaluate both sides of && on a handle
    owner = null;
    if (old_any)
      owner = previous;
    else if (old_finish) begin
      owner = previous;
      if (beat[127:124] != CODE_COMB_REC || beat[128]) begin
        old_finish = 0;
        previous   = null;
      end
    end
    else if (active != null) begin
      if (active.config_seen)
        owner = active;
    end
    if (owner == null) begin
      fail($sformatf("write beat %h/%b with no tile in progress (cut by a reset, or finished)",
                     beat[127:0], beat[128]));
      return;
    end

    case (beat[127:124])
      CODE_LAYER_REC: begin
        layer_record(owner, beat);
      end
      CODE_COMB_REC: begin
        if (beat[128] || field(beat, 2) != 0 || field(beat, 3) != 0 || field(beat, 4) != 0
            || field(beat, 5) != 0 || field(beat, 6) != 0 || field(beat, 7) != 16'h6000)
          fail($sformatf("tile %0d: malformed combination header %h/%b", owner.id, beat[127:0],
                         beat[128]));
        else begin
          comb_open  = 1;
          comb_head  = beat;
          comb_owner = owner;
        end
      end
      default: begin
        fail($sformatf("tile %0d: write beat of unknown type %h", owner.id, beat[127:0]));
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Noc-side handshakes and reset sequence
  // ---------------------------------------------------------------------------
  always @(posedge noc_clk) begin
    bit raw_low;
    raw_low = !core_rst_n || !noc_rst_n;

    if (noc_rst_n && wr_tvalid && wr_tready)
      write_beat({wr_tlast, wr_tdata});

    if (noc_rst_n && adj_tvalid && adj_tready) begin
      if (active != null) begin
        if (!active.config_seen && {adj_tlast, adj_tdata} == active.config_beat()) begin
          active.config_seen = 1;
          if (done_allowed) begin
            done_allowed = 0;
            done_grace   = DONE_FALL_CYCLES;
          end
        end
      end
    end

    if (reset_active) begin
      edges_since_fall++;
      if (raw_low)
        edges_since_rise = 0;
      else
        edges_since_rise++;
      if (!(wr_tvalid && !wr_tready))
        edges_waiting++;

      // A beat still waiting at the port belongs to the cut tile, and so does
      // the second beat of a combination record it starts
      if (old_any && edges_since_fall >= CLOSE_EDGES) begin
        old_any    = 0;
        old_finish = (comb_open && comb_owner == previous) || (wr_tvalid && !wr_tready);
        if (!old_finish)
          previous = null;
      end

      if (!reset_by_core && edges_since_fall >= CLOSE_EDGES && wr_tvalid)
        fail("wr_tvalid still high after a noc reset");

      if (edges_since_fall >= CLOSE_EDGES && (raw_low || edges_since_rise <= REOPEN_EARLIEST)) begin
        if (adj_tready || col_tready)
          fail($sformatf("input port open during reset (%0d edges after assertion): adj_tready %b col_tready %b",
                         edges_since_fall, adj_tready, col_tready));
      end
      else if (!raw_low && edges_since_rise > REOPEN_EARLIEST && adj_tready) begin
        reset_active       = 0;
        startup            = 0;
        error_allowed      = 0;
        error_seen         = 0;
        error_beats        = 0;
        edges_since_reopen = 0;
        if (sb_done || sb_error)
          fail($sformatf("sb_done %b sb_error %b when the ports reopened after reset", sb_done,
                         sb_error));
      end
      else if (!raw_low && edges_waiting > REOPEN_LATEST) begin
        fail("reset sequence did not end: input ports still closed");
        edges_waiting = 0;
      end
    end
    else begin
      if (edges_since_reopen < 1000)
        edges_since_reopen++;
      if (edges_since_reopen == 8 && !col_tready)
        fail("col_tready still low 8 edges after adj_tready reopened");
      if (error_seen && $realtime - error_time > ERROR_SETTLE_NS && !raw_low
          && (!adj_tready || !col_tready))
        fail($sformatf("input port blocked after sb_error: adj_tready %b col_tready %b", adj_tready,
                       col_tready));
    end
  end

  // ---------------------------------------------------------------------------
  // Core-side status checks
  // ---------------------------------------------------------------------------
  // Power-up values are not judged before the first reset has ended
  always @(posedge core_clk) begin
    if (startup) begin
      done_previous  = 0;
      error_previous = 0;
    end
    else begin
      core_checks();
      done_previous  = sb_done;
      error_previous = sb_error;
    end
  end

  function automatic void core_checks();
    if (sb_done && !done_previous && !done_allowed)
      fail("sb_done rose while no tile was complete");
    if (sb_done && done_previous && !done_allowed && done_grace == 0 && !reset_active)
      fail("sb_done still high after the next configuration was accepted");
    if (!sb_done && done_previous && done_allowed && !reset_active)
      fail("sb_done fell before the next configuration was accepted");
    if (done_grace > 0)
      done_grace--;
    if (done_allowed && !sb_done && !done_late && $realtime > done_deadline) begin
      fail($sformatf("sb_done low %0.1f ns after the last write beat", $realtime - done_deadline
                     + DONE_RISE_NS));
      done_late = 1;
    end

    if (sb_error && !error_previous) begin
      if (!error_allowed)
        fail("sb_error rose in a run without an injected error");
      else if (!error_seen) begin
        error_seen  = 1;
        error_time  = $realtime;
        error_beats = 0;
      end
    end
    if (sb_error && error_previous && !error_allowed && !reset_active)
      fail("sb_error high without an injected error");
  endfunction

endmodule
