// ---------------------------------------------------------------------------
// lintel_agg_tb.sv  Self-checking top-level testbench of the slice
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module lintel_agg_tb;

  import lintel_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // The noc clock starts at an odd phase so that the two domains drift
  // against each other.
  real  core_period_ns = 0.909;
  real  time_scale     = 1.0;
  real  noc_period_ns  = 1.0;
  real  noc_phase_ns   = 0.137;
  logic core_clk       = 1'b0;
  logic noc_clk        = 1'b0;

  initial begin
    real high_ns;
    real low_ns;
    if ($value$plusargs("period_ns=%f", core_period_ns))
      note($sformatf("core_clk period %0.3f ns", core_period_ns));
    // Timeouts are set for 1.1 GHz and stretch with a slower core clock
    if (core_period_ns > 0.909)
      time_scale = core_period_ns / 0.909;
    high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = core_period_ns - high_ns;
    forever begin
      #(low_ns);
      core_clk = 1'b1;
      #(high_ns);
      core_clk = 1'b0;
    end
  end

  initial begin
    #(noc_phase_ns);
    forever begin
      noc_clk = 1'b1;
      #(noc_period_ns / 2.0);
      noc_clk = 1'b0;
      #(noc_period_ns / 2.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Slice
  // ---------------------------------------------------------------------------
  logic         core_rst_n = 1'b0;
  logic         noc_rst_n  = 1'b0;
  logic [127:0] adj_tdata;
  logic         adj_tvalid;
  logic         adj_tlast;
  logic         adj_tready;
  logic [127:0] col_tdata;
  logic         col_tvalid;
  logic         col_tlast;
  logic         col_tready;
  logic [127:0] wr_tdata;
  logic         wr_tvalid;
  logic         wr_tlast;
  logic         wr_tready;
  logic         sb_done;
  logic         sb_error;
  logic         scan_en    = 1'b0;
  logic [15:0]  scan_in    = '0;
  logic [15:0]  scan_out;

  lintel_agg dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .noc_clk    (noc_clk),
    .noc_rst_n  (noc_rst_n),
    .adj_tdata  (adj_tdata),
    .adj_tvalid (adj_tvalid),
    .adj_tlast  (adj_tlast),
    .adj_tready (adj_tready),
    .col_tdata  (col_tdata),
    .col_tvalid (col_tvalid),
    .col_tlast  (col_tlast),
    .col_tready (col_tready),
    .wr_tdata   (wr_tdata),
    .wr_tvalid  (wr_tvalid),
    .wr_tlast   (wr_tlast),
    .wr_tready  (wr_tready),
    .sb_done    (sb_done),
    .sb_error   (sb_error),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Router model and checkers
  // ---------------------------------------------------------------------------
  // The router holds new beats after a core reset request for as many noc
  // edges as the scoreboard gives the ports to close
  int        close_edges;
  logic      reset_active;
  beat_tag_t adj_tag;
  beat_tag_t col_tag;

  assign close_edges  = u_scoreboard.CLOSE_EDGES;
  assign reset_active = u_scoreboard.reset_active;

  stream_source #(.PORT(1)) u_adj_source (
    .clk         (noc_clk),
    .rst_n       (noc_rst_n),
    .core_rst_n  (core_rst_n),
    .close_edges (close_edges),
    .tdata       (adj_tdata),
    .tvalid      (adj_tvalid),
    .tlast       (adj_tlast),
    .tag         (adj_tag),
    .tready      (adj_tready)
  );

  stream_source #(.PORT(2)) u_col_source (
    .clk         (noc_clk),
    .rst_n       (noc_rst_n),
    .core_rst_n  (core_rst_n),
    .close_edges (close_edges),
    .tdata       (col_tdata),
    .tvalid      (col_tvalid),
    .tlast       (col_tlast),
    .tag         (col_tag),
    .tready      (col_tready)
  );

  write_sink #(.PORT(3)) u_write_sink (
    .clk    (noc_clk),
    .rst_n  (noc_rst_n),
    .tvalid (wr_tvalid),
    .tlast  (wr_tlast),
    .tready (wr_tready)
  );

  stream_protocol_check u_adj_check (
    .clk    (noc_clk),
    .rst_n  (noc_rst_n),
    .tdata  (adj_tdata),
    .tvalid (adj_tvalid),
    .tlast  (adj_tlast),
    .tready (adj_tready)
  );

  stream_protocol_check u_col_check (
    .clk    (noc_clk),
    .rst_n  (noc_rst_n),
    .tdata  (col_tdata),
    .tvalid (col_tvalid),
    .tlast  (col_tlast),
    .tready (col_tready)
  );

  stream_protocol_check #(.VALID_LOW_IN_RESET(1'b1)) u_wr_check (
    .clk    (noc_clk),
    .rst_n  (noc_rst_n),
    .tdata  (wr_tdata),
    .tvalid (wr_tvalid),
    .tlast  (wr_tlast),
    .tready (wr_tready)
  );

  router_reset_check #(.PORT("adj")) u_adj_reset_check (
    .clk          (noc_clk),
    .rst_n        (noc_rst_n),
    .core_rst_n   (core_rst_n),
    .close_edges  (close_edges),
    .reset_active (reset_active),
    .tvalid       (adj_tvalid),
    .tready       (adj_tready),
    .tag          (adj_tag)
  );

  router_reset_check #(.PORT("col")) u_col_reset_check (
    .clk          (noc_clk),
    .rst_n        (noc_rst_n),
    .core_rst_n   (core_rst_n),
    .close_edges  (close_edges),
    .reset_active (reset_active),
    .tvalid       (col_tvalid),
    .tready       (col_tready),
    .tag          (col_tag)
  );

  longint col_sequence;
  assign col_sequence = u_col_source.accepted_sequence;

  scoreboard u_scoreboard (
    .core_clk     (core_clk),
    .noc_clk      (noc_clk),
    .core_rst_n   (core_rst_n),
    .noc_rst_n    (noc_rst_n),
    .adj_tdata    (adj_tdata),
    .adj_tvalid   (adj_tvalid),
    .adj_tlast    (adj_tlast),
    .adj_tready   (adj_tready),
    .col_tvalid   (col_tvalid),
    .col_tready   (col_tready),
    .wr_tdata     (wr_tdata),
    .wr_tvalid    (wr_tvalid),
    .wr_tlast     (wr_tlast),
    .wr_tready    (wr_tready),
    .sb_done      (sb_done),
    .sb_error     (sb_error),
    .col_sequence (col_sequence)
  );

  // ---------------------------------------------------------------------------
  // Fall of sb_done after a configuration beat
  // ---------------------------------------------------------------------------
  // The bound is 1 noc_clk cycle plus 8 core_clk cycles from the handshake
  // (LINTEL-AGG Specification, Section 4.2). Only legal configuration beats
  // taken while sb_done is 1, sb_error is 0 and both resets are high count.
  // A reset or an error inside the window leaves the beat unchecked. A late
  // fall is reported when it comes, with its delay.
  bit      fall_packet_start = 1;
  longint  fall_taken_ps [$];
  string   fall_tile_text [$];
  int      fall_checked      = 0;
  int      fall_unchecked    = 0;
  longint  fall_worst_ps     = -1;
  longint  fall_last_ps      = -1;

  function automatic longint to_ps(real ns);
    return longint'($rtoi(ns * 1000.0 + 0.5));
  endfunction

  function automatic longint fall_bound_ps();
    return to_ps(noc_period_ns + 8.0 * core_period_ns);
  endfunction

  function automatic bit legal_size(logic [15:0] value, int limit);
    return value >= 16'd1 && value <= 16'(limit);
  endfunction

  // Tile of the beat on the adjacency port, from the router's unit or else
  // from the tile that the scoreboard expects
  function automatic string fall_tile_name(beat_t beat);
    unit_info_t info;
    info = unit_info(adj_tag.unit);
    if (info.tile != 0 && info.pass < 0)
      return $sformatf("tile %0d (N %0d, F %0d)", info.tile, beat[15:0], beat[31:16]);
    if (u_scoreboard.active != null)
      if (u_scoreboard.active.config_beat() == beat)
        return $sformatf("tile %0d (N %0d, F %0d)", u_scoreboard.active.id, beat[15:0], beat[31:16]);
    return $sformatf("an unnamed tile (N %0d, F %0d)", beat[15:0], beat[31:16]);
  endfunction

  function automatic void fall_judge(longint delay_ps, int index);
    fall_checked++;
    fall_last_ps = delay_ps;
    if (delay_ps > fall_worst_ps)
      fall_worst_ps = delay_ps;
    if (delay_ps > fall_bound_ps())
      fail($sformatf("sb_done fall: sb_done fell %0.3f ns after the configuration beat of %s was taken at the adjacency port at %0.3f ns, bound %0.3f ns (1 noc_clk cycle plus 8 core_clk cycles)",
                     delay_ps / 1000.0, fall_tile_text[index], fall_taken_ps[index] / 1000.0,
                     fall_bound_ps() / 1000.0));
  endfunction

  // Beats still waiting when a reset, an error or the end of the run comes:
  // unchecked inside their window, failed after it
  function automatic void fall_stop(string reason);
    longint now_ps;
    now_ps = to_ps($realtime);
    foreach (fall_taken_ps[i])
      if (now_ps - fall_taken_ps[i] <= fall_bound_ps())
        fall_unchecked++;
      else begin
        fall_checked++;
        if (now_ps - fall_taken_ps[i] > fall_worst_ps)
          fall_worst_ps = now_ps - fall_taken_ps[i];
        fail($sformatf("sb_done fall: sb_done still 1 %0.3f ns after the configuration beat of %s was taken at the adjacency port at %0.3f ns, at %s, bound %0.3f ns (1 noc_clk cycle plus 8 core_clk cycles)",
                       (now_ps - fall_taken_ps[i]) / 1000.0, fall_tile_text[i], fall_taken_ps[i] / 1000.0,
                       reason, fall_bound_ps() / 1000.0));
      end
    fall_taken_ps.delete();
    fall_tile_text.delete();
  endfunction

  function automatic void fall_report();
    fall_stop("the end of the run");
    note($sformatf("sb_done fall: %0d configuration beats checked, %0d unchecked, worst fall %s, bound %0.3f ns",
                   fall_checked, fall_unchecked,
                   (fall_checked > 0) ? $sformatf("%0.3f ns", fall_worst_ps / 1000.0) : "none",
                   fall_bound_ps() / 1000.0));
  endfunction

  always @(posedge noc_clk)
    if (noc_rst_n !== 1'b1)
      fall_packet_start = 1;
    else if (adj_tvalid === 1'b1 && adj_tready === 1'b1) begin
      if (fall_packet_start && adj_tlast === 1'b1 && adj_tdata[127:124] == CODE_CONFIG
          && legal_size(adj_tdata[15:0], MAX_NODES) && legal_size(adj_tdata[31:16], MAX_FEATURES)
          && sb_done === 1'b1 && sb_error === 1'b0 && core_rst_n === 1'b1) begin
        fall_taken_ps.push_back(to_ps($realtime));
        fall_tile_text.push_back(fall_tile_name({adj_tlast, adj_tdata}));
      end
      fall_packet_start = adj_tlast === 1'b1;
    end

  always @(sb_done)
    if (sb_done === 1'b0) begin
      foreach (fall_taken_ps[i])
        fall_judge(to_ps($realtime) - fall_taken_ps[i], i);
      fall_taken_ps.delete();
      fall_tile_text.delete();
    end

  always @(negedge core_rst_n or negedge noc_rst_n)
    if (fall_taken_ps.size() > 0)
      fall_stop("a reset");

  always @(posedge sb_error)
    if (sb_error === 1'b1 && fall_taken_ps.size() > 0)
      fall_stop("the rise of sb_error");

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  real watchdog_ns = 400000.0;

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns * time_scale) begin
        fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reset requests at the router
  // ---------------------------------------------------------------------------
  // The sources place a core reset request at the first noc edge after it
  // and a noc reset at once, so the next falling edge finds both placed
  always @(negedge noc_clk)
    while (u_adj_source.place_texts.size() > 0 && u_col_source.place_texts.size() > 0) begin
      if (u_adj_source.place_kinds[0] != u_col_source.place_kinds[0]
          || u_adj_source.place_times[0] != u_col_source.place_times[0])
        fail($sformatf("sources placed different requests: %s reset at %0.3f ns on adj, %s reset at %0.3f ns on col",
                       u_adj_source.place_kinds[0], u_adj_source.place_times[0], u_col_source.place_kinds[0],
                       u_col_source.place_times[0]));
      $display("ROUTER %s reset request at %0.3f ns: adj %s, col %s", u_adj_source.place_kinds[0],
               u_adj_source.place_times[0], u_adj_source.place_texts[0], u_col_source.place_texts[0]);
      void'(u_adj_source.place_kinds.pop_front());
      void'(u_adj_source.place_times.pop_front());
      void'(u_adj_source.place_texts.pop_front());
      void'(u_col_source.place_kinds.pop_front());
      void'(u_col_source.place_times.pop_front());
      void'(u_col_source.place_texts.pop_front());
    end

  // ---------------------------------------------------------------------------
  // Tile construction
  // ---------------------------------------------------------------------------
  int next_tile_id = 1;

  function automatic tile random_tile(int nodes, int features, real degree, int zero_percent,
                                      bit random_weights);
    tile t;
    t = new(next_tile_id++, nodes, features);
    t.random_graph(degree, zero_percent);
    t.degree_scales();
    t.random_features();
    if (random_weights)
      t.random_weights();
    t.compute();
    return t;
  endfunction

  // Distinct values of low..high in random order
  function automatic void pick_distinct(int low, int high, int count, ref int picked [$]);
    int pool [$];
    int index;
    for (int v = low; v <= high; v++)
      pool.push_back(v);
    for (int i = 0; i < count; i++) begin
      index = random_range(0, pool.size() - 1);
      picked.push_back(pool[index]);
      pool.delete(index);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stream helpers
  // ---------------------------------------------------------------------------
  function automatic void push_config(tile t);
    u_adj_source.name_unit($sformatf("tile %0d configuration", t.id), t.id, -1, t.pass_count());
    u_adj_source.push(t.config_beat());
  endfunction

  // The first count beats of one pass, tagged with their rows. A pass cut
  // short leaves its unit open.
  function automatic void push_pass_part(tile t, beat_t pass [$], int count);
    int row [$];
    int place [$];
    int size [$];
    t.pass_rows(row, place, size);
    if (row.size() != pass.size())
      fail($sformatf("tile %0d: pass of %0d beats, its rows hold %0d", t.id, pass.size(), row.size()));
    u_adj_source.name_unit($sformatf("tile %0d pass %0d", t.id, t.passes_pushed), t.id, t.passes_pushed,
                           t.pass_count());
    t.passes_pushed++;
    for (int i = 0; i < count; i++)
      u_adj_source.push_pass_beat(pass[i], row[i], place[i], size[i], i == pass.size() - 1);
  endfunction

  function automatic void push_passes(tile t, int count);
    beat_t pass [$];
    t.pass_packet(pass);
    repeat (count)
      push_pass_part(t, pass, pass.size());
  endfunction

  // Every pass of the tile, taking the adj_tlast modes in turn
  function automatic void push_passes_mixed(tile t, tlast_mode_t modes [$]);
    beat_t pass [$];
    for (int p = 0; p < t.features + 2; p++) begin
      pass.delete();
      t.tlast_mode = modes[p % modes.size()];
      t.pass_packet(pass);
      push_pass_part(t, pass, pass.size());
    end
  endfunction

  function automatic void push_layer0(tile t, int g);
    beat_t beats [$];
    t.layer0_packet(g, beats);
    u_col_source.name_unit($sformatf("tile %0d layer-0 column %0d", t.id, g));
    u_col_source.push_all(beats);
    t.layer0_last_beat[g] = u_col_source.pushed;
  endfunction

  function automatic void push_comb(tile t, int g);
    beat_t beats [$];
    t.comb_packet(g, beats);
    u_col_source.name_unit($sformatf("tile %0d combination packet %0d", t.id, g));
    u_col_source.push_all(beats);
  endfunction

  // Layer-0 columns with each combination packet one column behind
  function automatic void push_columns_interleaved(tile t);
    for (int g = 0; g < t.features; g++) begin
      push_layer0(t, g);
      if (g > 0)
        push_comb(t, g - 1);
    end
    push_comb(t, t.features - 1);
  endfunction

  function automatic void push_columns_early(tile t);
    for (int g = 0; g < t.features; g++)
      push_layer0(t, g);
    for (int g = 0; g < t.features; g++)
      push_comb(t, g);
  endfunction

  function automatic void start_tile_streams(tile t);
    push_config(t);
    push_passes(t, t.features + 2);
    push_columns_interleaved(t);
  endfunction

  function automatic void start_tile(tile t);
    u_scoreboard.expect_tile(t);
    start_tile_streams(t);
  endfunction

  // Position of row r's message inside one pass packet
  function automatic int row_position(tile t, int r);
    int position;
    position = 0;
    for (int i = 0; i < r; i++)
      position += 1 + (t.row_length[i] + 7) / 8;
    return position;
  endfunction

  // ---------------------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------------------
  function automatic void report_progress(tile t);
    string text;
    text = $sformatf("tile %0d (N %0d, F %0d): %0d of %0d records;", t.id, t.nodes, t.features,
                     t.records, t.expected_records);
    for (int layer = 1; layer <= 3; layer++)
      for (int f = 0; f < t.features; f++)
        text = {text, $sformatf(" L%0dF%0d=%0d", layer, f, t.layer_count[(layer - 1) * t.features + f])};
    for (int g = 0; g < t.features; g++)
      text = {text, $sformatf(" C%0d=%0d", g, t.comb_group[g])};
    text = {text, $sformatf("; adj %0d queued, col %0d queued, sb_done %b sb_error %b",
                            u_adj_source.pending.size(), u_col_source.pending.size(), sb_done,
                            sb_error)};
    note(text);
  endfunction

  task automatic wait_ns(real ns);
    #(ns);
  endtask

  task automatic wait_reopen(real timeout_ns);
    realtime deadline;
    deadline = $realtime + timeout_ns * time_scale;
    while (u_scoreboard.reset_active && $realtime < deadline)
      @(posedge noc_clk);
    if (u_scoreboard.reset_active)
      fail($sformatf("input ports did not reopen within %0.0f ns of the reset", timeout_ns));
  endtask

  task automatic wait_sources_idle(real timeout_ns);
    realtime deadline;
    deadline = $realtime + timeout_ns * time_scale;
    while (!(u_adj_source.idle() && u_col_source.idle()) && $realtime < deadline)
      @(posedge noc_clk);
    if (!(u_adj_source.idle() && u_col_source.idle()))
      fail($sformatf("input streams not taken within %0.0f ns: adj %0d queued, col %0d queued",
                     timeout_ns, u_adj_source.pending.size(), u_col_source.pending.size()));
  endtask

  task automatic wait_layer_count(tile t, int layer, int feature, int count, real timeout_ns);
    realtime deadline;
    deadline = $realtime + timeout_ns * time_scale;
    while (t.layer_count[(layer - 1) * t.features + feature] < count && $realtime < deadline)
      @(posedge noc_clk);
    if (t.layer_count[(layer - 1) * t.features + feature] < count) begin
      fail($sformatf("tile %0d: layer %0d feature %0d reached no %0d records in %0.0f ns", t.id,
                     layer, feature, count, timeout_ns));
      report_progress(t);
    end
  endtask

  // Complete tile: every record, sb_done, both input streams taken, then quiet
  task automatic wait_tile(tile t, real timeout_ns);
    realtime deadline;
    longint beats;
    deadline = $realtime + timeout_ns * time_scale;
    while (!(t.complete && sb_done) && $realtime < deadline)
      @(posedge core_clk);
    if (!t.complete) begin
      fail($sformatf("tile %0d incomplete after %0.0f ns", t.id, timeout_ns));
      report_progress(t);
      return;
    end
    if (!sb_done) begin
      fail($sformatf("tile %0d: sb_done did not rise", t.id));
      return;
    end
    if (!(u_adj_source.idle() && u_col_source.idle()))
      fail($sformatf("tile %0d done with input beats still queued: adj %0d col %0d", t.id,
                     u_adj_source.pending.size(), u_col_source.pending.size()));
    beats = u_scoreboard.beats;
    repeat (100)
      @(posedge noc_clk);
    if (u_scoreboard.beats != beats)
      fail($sformatf("tile %0d: %0d write beats after sb_done", t.id, u_scoreboard.beats - beats));
    note($sformatf("tile %0d (N %0d, F %0d, %0d nonzeros) complete, %0d records", t.id, t.nodes,
                   t.features, t.nonzeros, t.records));
  endtask

  task automatic wait_write_waiting(real timeout_ns);
    realtime deadline;
    deadline = $realtime + timeout_ns * time_scale;
    while (!(wr_tvalid && !wr_tready) && $realtime < deadline)
      @(posedge noc_clk);
    if (!(wr_tvalid && !wr_tready))
      fail("no write beat waited for wr_tready");
  endtask

  task automatic wait_ports_closed(real timeout_ns);
    realtime deadline;
    deadline = $realtime + timeout_ns * time_scale;
    while ((adj_tready || col_tready) && $realtime < deadline)
      @(posedge noc_clk);
    if (adj_tready || col_tready)
      fail($sformatf("input ports still open %0.0f ns after a reset request", timeout_ns));
  endtask

  task automatic wait_hold(real timeout_ns);
    realtime deadline;
    deadline = $realtime + timeout_ns * time_scale;
    while (!u_write_sink.hold && $realtime < deadline)
      @(posedge noc_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic startup_reset();
    core_rst_n = 1'b0;
    noc_rst_n  = 1'b0;
    wait_ns(15.3);
    if (wr_tvalid || adj_tready || col_tready || sb_done || sb_error)
      fail($sformatf("outputs not cleared by reset: wr_tvalid %b adj_tready %b col_tready %b sb_done %b sb_error %b",
                     wr_tvalid, adj_tready, col_tready, sb_done, sb_error));
    wait_ns(5.0);
    noc_rst_n = 1'b1;
    wait_ns(2.4);
    core_rst_n = 1'b1;
    wait_reopen(500.0);
  endtask

  task automatic core_reset(real low_ns);
    core_rst_n = 1'b0;
    wait_ns(low_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic noc_reset(real low_ns);
    noc_rst_n = 1'b0;
    wait_ns(low_ns);
    noc_rst_n = 1'b1;
  endtask

  // The config beat must pass at the first noc edge that finds the port open
  task automatic expect_first_access(tile t, real timeout_ns);
    realtime deadline;
    deadline = $realtime + timeout_ns * time_scale;
    do begin
      @(posedge noc_clk);
      #0.05;
    end while (!adj_tready && $realtime < deadline);
    if (!adj_tready) begin
      fail("adjacency port did not reopen");
      return;
    end
    if (!adj_tvalid || {adj_tlast, adj_tdata} != t.config_beat())
      fail($sformatf("configuration beat not offered when the port reopened: adj_tvalid %b beat %h/%b, configuration %s",
                     adj_tvalid, adj_tdata, adj_tlast, t.config_seen ? "already taken" : "not taken"));
    @(posedge noc_clk);
    #0.05;
    if (!t.config_seen)
      fail("configuration beat not accepted in the first cycle after reset");
  endtask

  // =========================================================================
  // Runs
  // =========================================================================

  // ---------------------------------------------------------------------------
  // workload
  // ---------------------------------------------------------------------------
  // Engine e works in every pass p = 2..F-1 on feature p - e. For each engine
  // the rate is nonzeros x (F - 2) over the core cycles from its first record
  // in pass 2 to its last record in pass F-1, and the figure is the slowest
  // engine's rate (finding R4). The window misses the first row latency of
  // pass 2 but holds the barrier between the passes.
  task automatic run_workload();
    tile t;
    real rate;
    real lowest;
    realtime first;
    realtime last;
    realtime start_ns;
    realtime end_ns;
    realtime config_time;

    watchdog_ns = 150000.0;
    t = random_tile(1024, 4, 16.0, 0, 0);
    if (t.tlast_mode == TLAST_ROWS)
      note("adj_tlast at every row end");
    else
      note("adj_tlast at row N-1 only");
    start_tile(t);
    while (!t.config_seen)
      @(posedge noc_clk);
    config_time = $realtime;
    wait_tile(t, 120000.0);
    if (!t.complete)
      return;

    lowest   = 1.0e9;
    start_ns = 1.0e12;
    end_ns   = 0;
    for (int e = 0; e < 3; e++) begin
      first = t.first_time[e * t.features + 2 - e];
      last  = t.last_time[e * t.features + t.features - 1 - e];
      rate  = real'(t.nonzeros) * real'(t.features - 2) / ((last - first) / core_period_ns);
      note($sformatf("engine %0d: %0.3f nonzeros per core cycle from %0.1f to %0.1f ns", e, rate,
                     first, last));
      if (rate < lowest)
        lowest = rate;
      if (first < start_ns)
        start_ns = first;
      if (last > end_ns)
        end_ns = last;
    end
    $display("FIGURE engine_nnz_per_cycle %0.3f", lowest);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    $display("FIGURE cycles %0d", longint'((t.complete_time - config_time) / core_period_ns));
  endtask

  // ---------------------------------------------------------------------------
  // idle
  // ---------------------------------------------------------------------------
  task automatic run_idle();
    realtime start_ns;
    start_ns = $realtime + 50.0;
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    repeat (3000) begin
      @(posedge noc_clk);
      if (wr_tvalid)
        fail("wr_tvalid high with empty input streams");
      if (!adj_tready || !col_tready)
        fail("an input port is closed while idle");
      if (sb_done || sb_error)
        fail("sb_done or sb_error high while idle");
      if (failures > 0)
        break;
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  // ---------------------------------------------------------------------------
  // reset_core, findings R5 and R6
  // ---------------------------------------------------------------------------
  task automatic run_reset_core();
    tile first;
    tile second;
    tile third;
    tile fourth;
    tile fifth;
    tile sixth;
    tile seventh;
    tile decoy;
    beat_t pass [$];
    beat_t column [$];
    int cut;

    // Core reset in the middle of pass 1 and of a combination packet. The
    // router finishes the pass and the packet and, once the ports have
    // closed, sends one more whole pass and combination packet of the old
    // tile, which the slice must drop.
    first = random_tile(96, 3, 6.0, 5, 1);
    u_scoreboard.expect_tile(first);
    push_config(first);
    push_passes(first, first.features + 2);
    push_layer0(first, 0);
    push_layer0(first, 1);
    push_comb(first, 0);
    push_layer0(first, 2);
    wait_layer_count(first, 1, 1, 48, 20000.0);
    push_comb(first, 1);
    push_comb(first, 2);
    wait_ns(6.37);
    core_rst_n = 1'b0;
    push_passes(first, 1);
    push_comb(first, 0);
    second = random_tile(40, 2, 4.0, 10, 1);
    wait_ns(0.05);
    u_scoreboard.expect_tile(second);
    wait_ns(20.0);
    core_rst_n = 1'b1;
    start_tile_streams(second);
    wait_reopen(2000.0);
    wait_tile(second, 20000.0);

    // Core reset at a packet boundary while the engines still work, then a
    // configuration offered in the first cycle after the ports reopen
    third = random_tile(64, 3, 5.0, 0, 1);
    u_scoreboard.expect_tile(third);
    push_config(third);
    push_passes(third, 2);
    push_layer0(third, 0);
    push_layer0(third, 1);
    push_comb(third, 0);
    wait_sources_idle(20000.0);
    // The port may take beats until the request is latched, so the new
    // configuration is offered only once the ports have closed
    core_rst_n = 1'b0;
    fourth = random_tile(24, 2, 3.0, 0, 1);
    wait_ns(8.0);
    u_scoreboard.expect_tile(fourth);
    push_config(fourth);
    push_layer0(fourth, 0);
    wait_ns(6.0);
    core_rst_n = 1'b1;
    expect_first_access(fourth, 2000.0);
    push_passes(fourth, fourth.features + 2);
    push_comb(fourth, 0);
    push_layer0(fourth, 1);
    push_comb(fourth, 1);
    wait_tile(fourth, 20000.0);

    // Minimum pulse on a finished tile clears sb_done
    core_reset(3.0);
    fifth = random_tile(8, 1, 2.0, 0, 1);
    u_scoreboard.expect_tile(fifth);
    wait_reopen(2000.0);
    start_tile_streams(fifth);
    wait_tile(fifth, 20000.0);

    // Core reset with both ports inside a packet and no beat offered. The
    // router closes each packet after the reset with beats that would decode
    // as a configuration and as a layer-0 column of feature 0 at a packet
    // start, so only the packet trackers keep them out of the next tile.
    sixth = random_tile(48, 2, 4.0, 0, 1);
    if (sixth.row_length[20] == 0) begin
      sixth.set_row(20, random_range(1, 8));
      sixth.degree_scales();
      sixth.compute();
      note($sformatf("tile %0d: row 20 given indices, so that its row message ends no packet", sixth.id));
    end
    u_scoreboard.expect_tile(sixth);
    push_config(sixth);
    push_layer0(sixth, 0);
    sixth.pass_packet(pass);
    cut = row_position(sixth, 20) + 1;
    push_pass_part(sixth, pass, cut);
    sixth.layer0_packet(1, column);
    u_col_source.name_unit($sformatf("tile %0d layer-0 column 1", sixth.id));
    for (int i = 0; i < 3; i++)
      u_col_source.push(column[i]);
    if (pass[cut - 1][128] || column[2][128])
      fail("packet cut on its last beat");
    wait_sources_idle(5000.0);
    wait_ns(300.0);

    core_rst_n = 1'b0;
    wait_ports_closed(100.0);
    seventh = random_tile(48, 2, 4.0, 0, 1);
    decoy = random_tile(48, 2, 4.0, 0, 1);
    decoy.slope = seventh.slope ^ 1;
    u_adj_source.push_continuation(decoy.config_beat());
    column.delete();
    decoy.layer0_packet(0, column);
    foreach (column[i])
      u_col_source.push_continuation(column[i]);
    u_scoreboard.expect_tile(seventh);
    wait_ns(10.0);
    core_rst_n = 1'b1;
    wait_reopen(2000.0);
    wait_sources_idle(2000.0);
    start_tile_streams(seventh);
    wait_tile(seventh, 20000.0);

    reset_in_row();

    // The beats given so far are the whole of the test before the requests
    // between passes were added, so their digests are printed here as well
    $display("DIGEST stream adj %0d %016h", u_adj_source.pushed, u_adj_source.push_digest);
    $display("DIGEST stream col %0d %016h", u_col_source.pushed, u_col_source.push_digest);
    reset_between_passes();
  endtask

  // Core resets in a pass with adj_tlast at every row end, so each row is a
  // packet of its own
  task automatic reset_in_row();
    tile cut_tile;
    tile next;
    tile decoy;
    beat_t pass [$];
    int row;
    int cut;

    // Reset inside a row of 17 or more indices, whose first index beat was
    // the last one taken. After the reset the router closes that row's
    // packet with a beat that would decode as a configuration.
    cut_tile = random_tile(64, 2, 12.0, 0, 1);
    cut_tile.tlast_mode = TLAST_ROWS;
    row = 8;
    while (row < cut_tile.nodes - 1 && cut_tile.row_length[row] < 17)
      row++;
    if (row == cut_tile.nodes - 1) begin
      row = random_range(8, cut_tile.nodes - 2);
      cut_tile.set_row(row, random_range(17, 30));
      cut_tile.degree_scales();
      cut_tile.compute();
      note($sformatf("tile %0d: row %0d of 17 or more indices built in", cut_tile.id, row));
    end
    u_scoreboard.expect_tile(cut_tile);
    push_config(cut_tile);
    push_layer0(cut_tile, 0);
    cut_tile.pass_packet(pass);
    cut = row_position(cut_tile, row) + 2;
    push_pass_part(cut_tile, pass, cut);
    if (cut_tile.row_length[row] < 17 || pass[cut - 1][128] || !pass[cut - 3][128])
      fail("pass not cut inside a long row that follows a row end with adj_tlast");
    wait_sources_idle(5000.0);
    wait_ns(300.0);

    core_rst_n = 1'b0;
    wait_ports_closed(100.0);
    next  = random_tile(48, 2, 6.0, 0, 1);
    decoy = random_tile(48, 2, 6.0, 0, 1);
    decoy.slope = next.slope ^ 1;
    u_adj_source.push_continuation(decoy.config_beat());
    u_scoreboard.expect_tile(next);
    wait_ns(10.0);
    core_rst_n = 1'b1;
    wait_reopen(2000.0);
    wait_sources_idle(2000.0);
    start_tile_streams(next);
    wait_tile(next, 20000.0);

    // Reset in pass 1 while both streams flow. The router finishes the pass
    // and, once the ports have closed, sends a whole pass of the old tile,
    // row by row, which the slice must drop.
    cut_tile = random_tile(128, 3, 10.0, 5, 1);
    cut_tile.tlast_mode = TLAST_ROWS;
    start_tile(cut_tile);
    wait_layer_count(cut_tile, 1, 1, 50, 20000.0);
    wait_ns(0.53);
    core_rst_n = 1'b0;
    push_passes(cut_tile, 1);
    next = random_tile(40, 2, 12.0, 5, 1);
    wait_ns(0.05);
    u_scoreboard.expect_tile(next);
    wait_ns(20.0);
    core_rst_n = 1'b1;
    start_tile_streams(next);
    wait_reopen(2000.0);
    wait_tile(next, 20000.0);
  endtask

  // Core resets right after a pass and a layer-0 column end, with the next
  // pass and column queued but not yet offered. The router must drop both,
  // since it sends a pass from its first row only after the ports reopen.
  // Once with adj_tlast at every row end and once per pass.
  task automatic reset_between_passes();
    tile         cut_tile;
    tile         next;
    tlast_mode_t modes [2];
    int          features [2];
    int          last_pass;
    longint      adj_queued;
    longint      col_queued;
    longint      adj_flushed;
    longint      col_flushed;

    modes    = '{TLAST_ROWS, TLAST_PASS};
    features = '{3, 2};
    foreach (modes[m]) begin
      cut_tile = random_tile(24, features[m], 3.0, 0, 1);
      cut_tile.tlast_mode = modes[m];
      last_pass = features[m] - 2;
      u_scoreboard.expect_tile(cut_tile);
      push_config(cut_tile);
      push_passes(cut_tile, last_pass + 1);
      for (int g = 0; g <= last_pass; g++)
        push_layer0(cut_tile, g);
      wait_sources_idle(5000.0);

      // Push and request off the noc edge, in one time step, so that the
      // queued pass cannot reach the port before the request
      wait_ns(0.3);
      adj_flushed = u_adj_source.flushed;
      col_flushed = u_col_source.flushed;
      adj_queued  = u_adj_source.pushed;
      col_queued  = u_col_source.pushed;
      push_passes(cut_tile, 1);
      push_layer0(cut_tile, last_pass + 1);
      adj_queued  = u_adj_source.pushed - adj_queued;
      col_queued  = u_col_source.pushed - col_queued;
      core_rst_n = 1'b0;

      wait_ports_closed(100.0);
      next = random_tile(16, 2, 3.0, 0, 1);
      u_scoreboard.expect_tile(next);
      wait_ns(10.0);
      core_rst_n = 1'b1;
      wait_reopen(2000.0);
      wait_sources_idle(2000.0);

      // Request placed between units, queued beats dropped
      if (u_adj_source.last_place.substr(0, 13) != "between passes"
          || u_col_source.last_place.substr(0, 14) != "between packets")
        fail($sformatf("tile %0d: request not between passes and packets: adj %s, col %s", cut_tile.id,
                       u_adj_source.last_place, u_col_source.last_place));
      if (u_adj_source.flushed - adj_flushed != adj_queued || u_col_source.flushed - col_flushed != col_queued)
        fail($sformatf("tile %0d: router dropped %0d of %0d queued adj beats and %0d of %0d col beats",
                       cut_tile.id, u_adj_source.flushed - adj_flushed, adj_queued,
                       u_col_source.flushed - col_flushed, col_queued));

      start_tile_streams(next);
      wait_tile(next, 20000.0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // reset_noc, findings R5 and R6
  // ---------------------------------------------------------------------------
  task automatic run_reset_noc();
    tile first;
    tile second;
    tile third;
    tile fourth;

    // Noc reset in pass 3, which also resets the router's ports (R6)
    first = random_tile(96, 4, 6.0, 5, 1);
    start_tile(first);
    wait_layer_count(first, 1, 3, 40, 40000.0);
    wait_ns(0.61);
    noc_reset(10.0);
    second = random_tile(56, 2, 5.0, 0, 1);
    u_scoreboard.expect_tile(second);
    start_tile_streams(second);
    expect_first_access(second, 2000.0);
    wait_tile(second, 20000.0);

    // Minimum noc pulse with a write beat held by the router
    third = random_tile(64, 2, 5.0, 0, 1);
    u_write_sink.stall_percent = 50;
    u_write_sink.stall_max     = 8;
    start_tile(third);
    wait_layer_count(third, 1, 1, 10, 20000.0);
    wait_write_waiting(5000.0);
    wait_ns(0.23);
    noc_reset(3.0);
    u_write_sink.stall_percent = 0;
    fourth = random_tile(24, 1, 3.0, 0, 1);
    u_scoreboard.expect_tile(fourth);
    start_tile_streams(fourth);
    expect_first_access(fourth, 2000.0);
    wait_tile(fourth, 20000.0);
  endtask

  // ---------------------------------------------------------------------------
  // reset_noc_valid
  // ---------------------------------------------------------------------------
  // A noc reset of 3 to 6 ns falls while the router holds a write beat, at a
  // point of the noc_clk cycle that each reset sets: six fixed points spread
  // over the cycle, then points drawn from the tile stream. A noc reset clears
  // wr_tvalid at once (Specification, Section 5.1; Interface, Sections 2 and
  // 7), so wr_tvalid must be 0 at every rising noc_clk edge while noc_rst_n is
  // low. adj_tready and col_tready close through the reset's synchronizer:
  // they may be 1 at the first three rising edges after the fall and must be
  // 0 from the fourth while noc_rst_n stays low. The held beat is dropped, and
  // a following tile runs to sb_done.
  localparam int NOC_VALID_FIXED      = 6;
  localparam int NOC_VALID_DRAWN      = 4;
  localparam int NOC_VALID_FREE_EDGES = 3;
  localparam int NOC_VALID_MIN_EDGES  = 3;

  bit    noc_valid_watch     = 0;
  int    noc_valid_edges     = 0;
  int    noc_valid_ready     = 0;
  bit    noc_valid_wr_bad    = 0;
  bit    noc_valid_ready_bad = 0;
  string noc_valid_text      = "";

  // Values before each rising noc_clk edge while noc_rst_n is low, from its
  // fall. Each signal fails once per reset, at its first wrong edge.
  always @(posedge noc_clk)
    if (noc_valid_watch && noc_rst_n === 1'b0) begin
      noc_valid_edges++;
      noc_valid_text = {noc_valid_text, $sformatf(" %0d:%b/%b/%b", noc_valid_edges, wr_tvalid, adj_tready,
                                                  col_tready)};
      if (wr_tvalid !== 1'b0 && !noc_valid_wr_bad) begin
        fail($sformatf("reset_noc_valid: wr_tvalid %b at rising noc_clk edge %0d after noc_rst_n fell, expected 0 while noc_rst_n is low",
                       wr_tvalid, noc_valid_edges));
        noc_valid_wr_bad = 1;
      end
      if (noc_valid_edges > NOC_VALID_FREE_EDGES) begin
        noc_valid_ready++;
        if ((adj_tready !== 1'b0 || col_tready !== 1'b0) && !noc_valid_ready_bad) begin
          fail($sformatf("reset_noc_valid: adj_tready %b col_tready %b at rising noc_clk edge %0d after noc_rst_n fell, expected 0 from edge %0d while noc_rst_n is low",
                         adj_tready, col_tready, noc_valid_edges, NOC_VALID_FREE_EDGES + 1));
          noc_valid_ready_bad = 1;
        end
      end
    end

  task automatic run_reset_noc_valid();
    tile     cut;
    tile     following;
    int      resets;
    int      nodes;
    int      features;
    int      skip_beats;
    int      held_edges;
    int      width_ps;
    int      phase_ps;
    int      ready_resets;
    string   kind;
    string   held_text;
    string   beat_text;
    longint  target;
    longint  beats_at_fall;
    realtime deadline;

    resets       = NOC_VALID_FIXED + NOC_VALID_DRAWN;
    ready_resets = 0;
    u_write_sink.stall_percent = 50;
    u_write_sink.stall_max     = 1;
    for (int r = 1; r <= resets; r++) begin
      // Every draw in a fixed order, one a statement
      nodes      = random_range(8, 47);
      features   = random_range(2, 3);
      cut        = random_tile(nodes, features, 4.0, 0, 1);
      skip_beats = random_range(0, 2 * nodes * features - 1);
      held_edges = random_range(1, 3);
      width_ps   = random_range(3000, 6000);
      if (r <= NOC_VALID_FIXED) begin
        phase_ps = 50 + 180 * (r - 1);
        kind     = "fixed";
      end
      else begin
        phase_ps = random_range(1, 999);
        kind     = "drawn";
      end
      // noc_rst_n rises between two rising edges as well
      if ((phase_ps + width_ps) % 1000 == 0)
        width_ps++;

      // The tile's write stream runs with wr_tready at 1 on about half of the
      // cycles. It has at least 3 N F beats. After skip_beats of them, the
      // first beat found waiting at a falling edge is held for held_edges
      // rising edges, and the reset falls phase_ps after the last of them,
      // inside the noc_clk cycle of 1 ns.
      start_tile(cut);
      target   = u_write_sink.beats + skip_beats;
      deadline = $realtime + 20000.0 * time_scale;
      do
        @(negedge noc_clk);
      while (!(u_write_sink.beats >= target && wr_tvalid === 1'b1 && wr_tready === 1'b0)
             && $realtime < deadline);
      if (!(wr_tvalid === 1'b1 && wr_tready === 1'b0)) begin
        fail($sformatf("reset_noc_valid reset %0d: no write beat of tile %0d waited for wr_tready", r, cut.id));
        report_progress(cut);
        return;
      end
      u_write_sink.hold = 1;
      repeat (held_edges)
        @(posedge noc_clk);
      wait_ns(phase_ps / 1000.0);
      if (!(wr_tvalid === 1'b1 && wr_tready === 1'b0))
        fail($sformatf("reset_noc_valid reset %0d: no write beat shown when noc_rst_n fell: wr_tvalid %b wr_tready %b",
                       r, wr_tvalid, wr_tready));

      // The sink is reset with noc_rst_n, so its hold ends with the pulse
      if (u_scoreboard.comb_open)
        beat_text = "the second beat of a combination record";
      else if (!wr_tlast)
        beat_text = "a combination header";
      else
        beat_text = "a layer record";
      beats_at_fall       = u_write_sink.beats;
      noc_valid_edges     = 0;
      noc_valid_ready     = 0;
      noc_valid_wr_bad    = 0;
      noc_valid_ready_bad = 0;
      noc_valid_text      = "";
      noc_valid_watch     = 1;
      u_write_sink.release_hold();
      noc_reset(width_ps / 1000.0);
      noc_valid_watch     = 0;
      if (held_edges == 1)
        held_text = "1 edge";
      else
        held_text = $sformatf("%0d edges", held_edges);
      note($sformatf("reset_noc_valid reset %0d of %0d: noc_rst_n fell %0.3f ns after a rising noc_clk edge (%s), low for %0.3f ns, while tile %0d (N %0d, F %0d) held %s for %s; %0d edges checked, readies at %0d, wr_tvalid/adj_tready/col_tready:%s",
                     r, resets, phase_ps / 1000.0, kind, width_ps / 1000.0, cut.id, cut.nodes, cut.features,
                     beat_text, held_text, noc_valid_edges, noc_valid_ready, noc_valid_text));
      // A pulse of at least 3 ns that falls inside a cycle spans 3 rising edges
      if (noc_valid_edges < NOC_VALID_MIN_EDGES)
        fail($sformatf("reset_noc_valid reset %0d: %0d rising noc_clk edges checked while noc_rst_n was low, expected at least %0d",
                       r, noc_valid_edges, NOC_VALID_MIN_EDGES));
      if (noc_valid_ready > 0)
        ready_resets++;

      // The following tile runs to sb_done, and the held beat is never taken
      nodes     = random_range(8, 47);
      features  = random_range(2, 3);
      following = random_tile(nodes, features, 4.0, 0, 1);
      u_scoreboard.expect_tile(following);
      start_tile_streams(following);
      expect_first_access(following, 2000.0);
      if (u_write_sink.beats != beats_at_fall)
        fail($sformatf("reset_noc_valid reset %0d: %0d write beats taken from the fall of noc_rst_n to the configuration of tile %0d, expected none",
                       r, u_write_sink.beats - beats_at_fall, following.id));
      wait_tile(following, 20000.0);
    end
    u_write_sink.stall_percent = 0;
    if (ready_resets == 0)
      fail("reset_noc_valid: no reset lasted to a fourth rising noc_clk edge, so the readies were never checked");
  endtask

  // ---------------------------------------------------------------------------
  // reset_stall
  // ---------------------------------------------------------------------------
  // Core reset pulse of 3 ns while the router holds the second beat of a
  // combination record for 10 us. The reset completes only after that beat.
  task automatic run_reset_stall();
    tile first;
    tile second;
    tile third;
    tile fourth;
    tile fifth;
    tile sixth;
    logic [127:0] held_data;
    longint beats;

    first = random_tile(64, 2, 5.0, 0, 1);
    u_write_sink.stall_after_first_beat = 1;
    start_tile(first);
    wait_hold(30000.0);
    if (!u_write_sink.hold) begin
      fail("no combination record reached the write port");
      return;
    end
    repeat (4)
      @(posedge noc_clk);
    if (!wr_tvalid)
      fail("second beat of the combination record not offered");
    held_data = wr_tdata;
    wait_ns(0.41);
    core_reset(3.0);
    second = random_tile(48, 2, 4.0, 0, 1);
    u_scoreboard.expect_tile(second);
    start_tile_streams(second);

    repeat (6)
      @(posedge noc_clk);
    beats = u_scoreboard.beats;
    repeat (10000) begin
      @(posedge noc_clk);
      if (adj_tready || col_tready)
        fail("input port reopened while the reset waits for the write port");
      if (!wr_tvalid || wr_tdata != held_data)
        fail("held write beat changed during the reset");
      if (sb_done)
        fail("sb_done high during the reset");
      if (failures > 0)
        break;
    end
    if (u_scoreboard.beats != beats)
      fail("write beats passed while wr_tready was low");
    u_write_sink.release_hold();
    wait_reopen(2000.0);
    if (u_scoreboard.beats != beats + 1)
      fail($sformatf("%0d write beats between the held beat and the end of the reset, expected 1",
                     u_scoreboard.beats - beats));
    wait_tile(second, 20000.0);

    // A noc reset while a core reset waits for the write port ends the wait
    third = random_tile(40, 2, 4.0, 0, 1);
    u_write_sink.stall_after_first_beat = 1;
    start_tile(third);
    wait_hold(30000.0);
    if (!u_write_sink.hold) begin
      fail("no combination record reached the write port");
      return;
    end
    wait_ns(3.3);
    core_reset(3.0);
    wait_ns(1000.0);
    noc_reset(5.0);
    fourth = random_tile(16, 1, 3.0, 0, 1);
    u_scoreboard.expect_tile(fourth);
    start_tile_streams(fourth);
    wait_reopen(2000.0);
    u_write_sink.release_hold();
    wait_tile(fourth, 20000.0);

    // Core reset while the header of a combination record waits at the port.
    // Its second beat is loaded only after the ports have closed, and must
    // still leave before the slice enters reset.
    fifth = random_tile(32, 2, 4.0, 0, 1);
    u_scoreboard.expect_tile(fifth);
    push_config(fifth);
    push_passes(fifth, fifth.features + 2);
    for (int g = 0; g < fifth.features; g++)
      push_layer0(fifth, g);
    wait_layer_count(fifth, 3, fifth.features - 1, fifth.nodes, 20000.0);
    repeat (20)
      @(posedge noc_clk);
    if (wr_tvalid)
      fail("write stream still busy after the last layer record");
    u_write_sink.hold = 1;
    repeat (2)
      @(posedge noc_clk);
    for (int g = 0; g < fifth.features; g++)
      push_comb(fifth, g);
    wait_write_waiting(5000.0);
    if (wr_tlast || wr_tdata[127:124] != CODE_COMB_REC)
      fail($sformatf("held beat %h/%b is not a combination header", wr_tdata, wr_tlast));
    held_data = wr_tdata;
    wait_ns(0.37);
    core_reset(3.0);
    sixth = random_tile(24, 1, 3.0, 0, 1);
    u_scoreboard.expect_tile(sixth);
    start_tile_streams(sixth);

    repeat (6)
      @(posedge noc_clk);
    beats = u_scoreboard.beats;
    repeat (2000) begin
      @(posedge noc_clk);
      if (adj_tready || col_tready)
        fail("input port reopened while the reset waits for a held header");
      if (!wr_tvalid || wr_tdata != held_data || wr_tlast)
        fail("held combination header changed during the reset");
      if (failures > 0)
        break;
    end
    u_write_sink.release_hold();
    wait_reopen(2000.0);
    if (u_scoreboard.beats != beats + 2)
      fail($sformatf("%0d write beats between the held header and the end of the reset, expected its 2",
                     u_scoreboard.beats - beats));
    wait_tile(sixth, 20000.0);
  endtask

  // ---------------------------------------------------------------------------
  // done_hold, finding R8
  // ---------------------------------------------------------------------------
  task automatic hold_last_beats(tile t, int held_beats);
    longint total;
    total = (t.nodes * t.features * 3) + 2 * t.features * t.group_count();
    u_write_sink.stall_at_beats = u_write_sink.beats + total - held_beats;
  endtask

  task automatic check_done_held(tile t);
    wait_hold(40000.0);
    if (!u_write_sink.hold) begin
      fail($sformatf("tile %0d: write stream never reached its last beats", t.id));
      report_progress(t);
      return;
    end
    repeat (2000) begin
      @(posedge core_clk);
      if (sb_done)
        fail($sformatf("tile %0d: sb_done high with write beats still held", t.id));
      if (failures > 0)
        break;
    end
    if (!wr_tvalid)
      fail($sformatf("tile %0d: last write beat not offered while held", t.id));
    u_write_sink.release_hold();
  endtask

  task automatic run_done_hold();
    tile first;
    tile second;
    tile third;
    tile fourth;
    tile early;
    tile recovery;
    beat_t held_beat;
    longint beats;
    realtime deadline;

    // Last beat a layer record, held in the port's output register
    first = random_tile(40, 2, 4.0, 0, 1);
    hold_last_beats(first, 1);
    start_tile(first);
    check_done_held(first);
    wait_tile(first, 5000.0);

    // Several beats held behind the port
    second = random_tile(32, 2, 4.0, 0, 1);
    hold_last_beats(second, 5);
    start_tile(second);
    check_done_held(second);
    wait_tile(second, 5000.0);

    // Combination packets after every layer record, so the tile ends inside
    // a two-beat record whose second beat is held
    third = random_tile(48, 2, 4.0, 0, 1);
    hold_last_beats(third, 1);
    u_scoreboard.expect_tile(third);
    push_config(third);
    push_passes(third, third.features + 2);
    for (int g = 0; g < third.features; g++)
      push_layer0(third, g);
    wait_layer_count(third, 3, third.features - 1, third.nodes, 20000.0);
    for (int g = 0; g < third.features; g++)
      push_comb(third, g);
    check_done_held(third);
    wait_tile(third, 5000.0);

    // Next configuration after the last pass and combination packet, while
    // the last beats wait at the write port. The tile lasts until sb_done,
    // so the configuration is an error and is discarded with the rest of its
    // tile, and the held beats still leave and raise sb_done.
    fourth = random_tile(40, 2, 4.0, 0, 1);
    early  = random_tile(16, 1, 3.0, 0, 1);
    hold_last_beats(fourth, 3);
    start_tile(fourth);
    wait_hold(40000.0);
    if (!u_write_sink.hold) begin
      fail($sformatf("tile %0d: write stream never reached its last beats", fourth.id));
      report_progress(fourth);
      return;
    end
    wait_sources_idle(5000.0);
    wait_ns(1500.0);
    if (sb_done || sb_error)
      fail($sformatf("tile %0d: sb_done %b sb_error %b with its last beats held", fourth.id, sb_done,
                     sb_error));
    held_beat = {wr_tlast, wr_tdata};
    beats     = u_scoreboard.beats;

    u_scoreboard.allow_error();
    start_tile_streams(early);
    deadline = $realtime + 2000.0 * time_scale;
    while (!sb_error && $realtime < deadline)
      @(posedge core_clk);
    if (!sb_error)
      fail($sformatf("tile %0d: sb_error did not rise on a configuration sent before sb_done of tile %0d",
                     early.id, fourth.id));

    // Keep the hold until every beat of the early tile has been discarded
    deadline = $realtime + 300.0;
    while (!(u_adj_source.idle() && u_col_source.idle()) && $realtime < deadline) begin
      @(posedge noc_clk);
      if (sb_done)
        fail($sformatf("tile %0d: sb_done high with its last beats held", fourth.id));
      if (!wr_tvalid || {wr_tlast, wr_tdata} != held_beat)
        fail($sformatf("tile %0d: held write beat changed after sb_error", fourth.id));
      if (failures > 0)
        break;
    end
    if (!(u_adj_source.idle() && u_col_source.idle()))
      fail($sformatf("tile %0d: beats not discarded after sb_error: adj %0d queued, col %0d queued",
                     early.id, u_adj_source.pending.size(), u_col_source.pending.size()));
    if (u_scoreboard.beats != beats)
      fail($sformatf("tile %0d: %0d write beats passed while held", fourth.id,
                     u_scoreboard.beats - beats));
    u_write_sink.release_hold();
    wait_tile(fourth, 5000.0);
    if (u_scoreboard.beats != beats + 3)
      fail($sformatf("tile %0d: %0d write beats after the release, expected its 3 held", fourth.id,
                     u_scoreboard.beats - beats));

    // Both outputs hold until reset, and nothing of the early tile leaves
    repeat (2000) begin
      @(posedge core_clk);
      if (!sb_done || !sb_error)
        fail($sformatf("sb_done %b sb_error %b before the reset", sb_done, sb_error));
      if (failures > 0)
        break;
    end
    if (u_scoreboard.beats != beats + 3)
      fail($sformatf("tile %0d: %0d write beats after sb_done, so its configuration was taken",
                     early.id, u_scoreboard.beats - beats - 3));

    // Reset and a full tile after it
    u_scoreboard.check_drain_end();
    core_reset(8.0);
    recovery = random_tile(32, 2, 4.0, 0, 1);
    u_scoreboard.expect_tile(recovery);
    wait_reopen(2000.0);
    start_tile_streams(recovery);
    wait_tile(recovery, 20000.0);
  endtask

  // ---------------------------------------------------------------------------
  // columns, finding R1
  // ---------------------------------------------------------------------------
  task automatic run_columns();
    tile early;
    tile late;
    tile held;
    tile after_reset;
    tile after_noc;
    beat_t column [$];
    realtime blocked_since;
    realtime deadline;

    // All layer-0 columns back to back at the start
    early = random_tile(256, 4, 8.0, 0, 1);
    u_scoreboard.expect_tile(early);
    push_config(early);
    push_passes(early, early.features + 2);
    push_columns_early(early);
    wait_tile(early, 40000.0);

    // Column 1 without its last 28 beats until pass 0 has ended and the
    // adjacency of pass 1 waits at the port
    late = random_tile(256, 3, 6.0, 0, 1);
    u_scoreboard.expect_tile(late);
    push_config(late);
    push_passes(late, late.features + 2);
    push_layer0(late, 0);
    late.layer0_packet(1, column);
    u_col_source.name_unit($sformatf("tile %0d layer-0 column 1", late.id));
    for (int i = 0; i < column.size() - 28; i++)
      u_col_source.push(column[i]);
    wait_layer_count(late, 1, 0, late.nodes, 20000.0);
    blocked_since = $realtime;
    deadline = $realtime + 20000.0;
    while ($realtime - blocked_since < 200.0 && $realtime < deadline) begin
      @(posedge noc_clk);
      if (adj_tready || u_adj_source.idle())
        blocked_since = $realtime;
    end
    if ($realtime >= deadline)
      fail("adjacency of pass 1 never waited at the port");
    wait_ns(1000.0);
    if (late.layer_count[1] != 0)
      fail("pass 1 started before its layer-0 column was complete");
    for (int i = column.size() - 28; i < column.size(); i++)
      u_col_source.push(column[i]);
    late.layer0_last_beat[1] = u_col_source.pushed;
    push_comb(late, 0);
    push_layer0(late, 2);
    push_comb(late, 1);
    push_comb(late, 2);
    wait_tile(late, 40000.0);

    // Next tile's column 0 ahead of its configuration, with another size
    held = random_tile(72, 2, 5.0, 0, 1);
    u_scoreboard.expect_tile(held);
    push_layer0(held, 0);
    wait_ns(300.0);
    if (!sb_done)
      fail("sb_done fell before the configuration of the next tile");
    push_config(held);
    push_passes(held, held.features + 2);
    push_comb(held, 0);
    push_layer0(held, 1);
    push_comb(held, 1);
    wait_tile(held, 20000.0);

    // The same right after a core reset and after a noc reset
    core_reset(15.0);
    after_reset = random_tile(200, 1, 3.0, 0, 1);
    u_scoreboard.expect_tile(after_reset);
    push_layer0(after_reset, 0);
    wait_reopen(2000.0);
    wait_ns(300.0);
    push_config(after_reset);
    push_passes(after_reset, after_reset.features + 2);
    push_comb(after_reset, 0);
    wait_tile(after_reset, 20000.0);

    noc_reset(6.0);
    after_noc = random_tile(20, 2, 3.0, 0, 1);
    u_scoreboard.expect_tile(after_noc);
    push_layer0(after_noc, 0);
    wait_reopen(2000.0);
    wait_ns(300.0);
    push_config(after_noc);
    push_passes(after_noc, after_noc.features + 2);
    push_comb(after_noc, 0);
    push_layer0(after_noc, 1);
    push_comb(after_noc, 1);
    wait_tile(after_noc, 20000.0);
  endtask

  // ---------------------------------------------------------------------------
  // small, finding R2
  // ---------------------------------------------------------------------------
  task automatic run_small();
    tile t;
    int row [$];
    int nodes;
    int features;

    t = random_tile(40, 1, 4.0, 10, 1);
    start_tile(t);
    wait_tile(t, 20000.0);

    t = random_tile(33, 2, 5.0, 10, 1);
    start_tile(t);
    wait_tile(t, 20000.0);

    // Single node with a self loop, then without
    t = new(next_tile_id++, 1, 1);
    row.push_back(0);
    t.add_row(0, row);
    t.degree_scales();
    t.random_features();
    t.random_weights();
    t.compute();
    start_tile(t);
    wait_tile(t, 20000.0);

    t = new(next_tile_id++, 1, 2);
    row.delete();
    t.add_row(0, row);
    t.random_scales();
    t.random_features();
    t.random_weights();
    t.compute();
    start_tile(t);
    wait_tile(t, 20000.0);

    // Largest tile, most rows empty
    t = random_tile(1024, 1, 2.0, 85, 1);
    start_tile(t);
    wait_tile(t, 40000.0);

    // Runs of empty rows longer than the row-message FIFO behind short rows,
    // with two or three engines active, input gaps and write stalls
    u_adj_source.set_gaps(25, 5);
    u_col_source.set_gaps(25, 5);
    u_write_sink.stall_percent = 30;
    u_write_sink.stall_max     = 6;
    repeat (3) begin
      // One draw a statement, since the order in which a simulator takes a
      // call's arguments is not defined
      nodes    = random_range(60, 140);
      features = random_range(3, 6);
      t = empty_run_tile(nodes, features);
      start_tile(t);
      wait_tile(t, 60000.0);
      check_record_counts(t);
    end
    u_adj_source.set_gaps(0, 0);
    u_col_source.set_gaps(0, 0);
    u_write_sink.stall_percent = 0;

    run_row_ends();
  endtask

  // The model case with adj_tlast at every row end (row 63 empty, hub rows of
  // 300 and 1,024 indices at N = 64), then random tiles whose passes take
  // adj_tlast at every row end, at row N-1 alone or at a random half of the
  // row ends in turn
  task automatic run_row_ends();
    tile t;

    run_model(1);

    t = random_tile(96, 4, 12.0, 10, 1);
    shape_row_ends(t, 0);
    check_row_shapes(t, 0);
    u_scoreboard.expect_tile(t);
    push_config(t);
    push_passes_mixed(t, '{TLAST_ROWS, TLAST_PASS});
    push_columns_interleaved(t);
    wait_tile(t, 40000.0);

    t = random_tile(60, 3, 12.0, 10, 1);
    shape_row_ends(t, 1);
    check_row_shapes(t, 1);
    u_scoreboard.expect_tile(t);
    push_config(t);
    push_passes_mixed(t, '{TLAST_PASS, TLAST_ROWS, TLAST_SOME});
    push_columns_interleaved(t);
    wait_tile(t, 40000.0);
  endtask

  // Builds into a random tile what the row-end test needs where the draw
  // lacks it: an empty row and a row of 17 or more indices before row N-1,
  // and row N-1 empty or not. Rows that already serve are kept, and each
  // change draws from the tile stream.
  function automatic void shape_row_ends(tile t, bit last_empty);
    int long_rows [$];
    int short_rows [$];
    int empty_rows [$];
    int pick;
    for (int i = 0; i < t.nodes - 1; i++)
      if (t.row_length[i] >= 17)
        long_rows.push_back(i);
      else if (t.row_length[i] > 0)
        short_rows.push_back(i);
      else
        empty_rows.push_back(i);
    if (long_rows.size() == 0 && short_rows.size() > 0) begin
      pick = random_range(0, short_rows.size() - 1);
      t.set_row(short_rows[pick], random_range(17, 30));
      note($sformatf("tile %0d: row %0d of 17 or more indices built in", t.id, short_rows[pick]));
      long_rows.push_back(short_rows[pick]);
      short_rows.delete(pick);
    end
    if (empty_rows.size() == 0 && short_rows.size() > 0) begin
      pick = random_range(0, short_rows.size() - 1);
      t.set_row(short_rows[pick], 0);
      note($sformatf("tile %0d: row %0d emptied", t.id, short_rows[pick]));
      empty_rows.push_back(short_rows[pick]);
    end
    if (long_rows.size() == 0 || empty_rows.size() == 0)
      fail($sformatf("tile %0d: no row left to build the row-end shapes from", t.id));
    if (last_empty)
      t.empty_last_row();
    else if (t.row_length[t.nodes - 1] == 0)
      t.set_row(t.nodes - 1, random_range(1, 12));
    t.degree_scales();
    t.compute();
  endfunction

  // Empty rows and rows of three index beats before row N-1, and row N-1
  // empty or not as the case needs
  function automatic void check_row_shapes(tile t, bit last_empty);
    int empty_rows;
    int long_rows;
    empty_rows = 0;
    long_rows  = 0;
    for (int i = 0; i < t.nodes - 1; i++) begin
      if (t.row_length[i] == 0)
        empty_rows++;
      if (t.row_length[i] >= 17)
        long_rows++;
    end
    if (empty_rows == 0 || long_rows == 0 || (t.row_length[t.nodes - 1] == 0) != last_empty)
      fail($sformatf("tile %0d: %0d empty rows, %0d rows of 17 or more, row N-1 of %0d", t.id,
                     empty_rows, long_rows, t.row_length[t.nodes - 1]));
  endfunction

  // Short rows of one to three indices, each followed by 17 to 30 empty
  // rows, with an occasional ordinary row between the groups
  function automatic tile empty_run_tile(int nodes, int features);
    tile t;
    int row [$];
    int node;
    int run;
    t = new(next_tile_id++, nodes, features);
    t.clear_rows();
    node = 0;
    while (node < nodes) begin
      row.delete();
      if (chance(20))
        pick_distinct(0, nodes - 1, random_range(4, 12), row);
      else
        pick_distinct(0, nodes - 1, random_range(1, 3), row);
      t.add_row(node++, row);
      row.delete();
      run = random_range(17, 30);
      for (int i = 0; i < run && node < nodes; i++)
        t.add_row(node++, row);
    end
    t.degree_scales();
    t.random_features();
    t.random_weights();
    t.compute();
    return t;
  endfunction

  function automatic void check_record_counts(tile t);
    for (int layer = 1; layer <= 3; layer++)
      for (int f = 0; f < t.features; f++)
        if (t.layer_count[(layer - 1) * t.features + f] != t.nodes)
          fail($sformatf("tile %0d: %0d records of layer %0d feature %0d, expected %0d", t.id,
                         t.layer_count[(layer - 1) * t.features + f], layer, f, t.nodes));
    for (int g = 0; g < t.features; g++)
      if (t.comb_group[g] != t.group_count())
        fail($sformatf("tile %0d: %0d combination records of feature %0d, expected %0d", t.id,
                       t.comb_group[g], g, t.group_count()));
    if (t.records != t.expected_records)
      fail($sformatf("tile %0d: %0d records, expected %0d", t.id, t.records, t.expected_records));
  endfunction

  // ---------------------------------------------------------------------------
  // hub_rows, finding R3
  // ---------------------------------------------------------------------------
  // Feature 0 is large and positive, feature 1 is -32768 everywhere and
  // feature 2 splits +32767 and -32768. Ordinary rows scale by b = 0xffff,
  // so later layers stay saturated and the hubs sum extremes again.
  task automatic run_hub_rows();
    tile t;
    int row [$];

    t = new(next_tile_id++, 1024, 3);
    for (int i = 0; i < 1024; i++) begin
      row.delete();
      case (i)
        3:  pick_distinct(0, 511, 257, row);
        10: pick_distinct(512, 767, 300, row);
        20: begin
          for (int j = 0; j < 1024; j++)
            row.push_back(j);
        end
        21: begin
          for (int j = 1023; j >= 0; j--)
            row.push_back(j);
        end
        40: begin
          for (int j = 0; j < 300; j++)
            row.push_back(j);
          for (int j = 512; j < 812; j++)
            row.push_back(j);
        end
        50: begin
          for (int j = 512; j < 812; j++)
            row.push_back(j);
          for (int j = 0; j < 300; j++)
            row.push_back(j);
        end
        77: pick_distinct(0, 1023, 1024, row);
        default: pick_distinct(0, 1023, random_range(1, 3), row);
      endcase
      t.add_row(i, row);
    end
    t.degree_scales();
    for (int i = 0; i < 1024; i++)
      if (t.row_length[i] <= 3)
        t.scale_b[i] = 16'hffff;
    t.random_features();
    t.random_weights();
    for (int n = 0; n < 1024; n++) begin
      t.layer0[n]        = (n < 512) ? 16'sd32767 : (n < 768) ? 16'sd28000
                                                  : shortint'(random_range(20000, 32767));
      t.layer0[1024 + n] = -16'sd32768;
      t.layer0[2048 + n] = (n < 512) ? 16'sd32767 : -16'sd32768;
    end
    t.compute();
    start_tile(t);
    wait_tile(t, 80000.0);
  endtask

  // ---------------------------------------------------------------------------
  // model
  // ---------------------------------------------------------------------------
  localparam int    HEX_DEPTH  = 1 << 18;
  localparam string MODEL_CASE = "tests/cases/model_tile";

  beat_t hex_image [HEX_DEPTH];

  // Beats until the first all-ones word, which no stream ever carries
  task automatic load_hex(string path, ref beat_t beats [$], output bit found);
    int fd;
    beats.delete();
    fd = $fopen(path, "r");
    found = fd != 0;
    if (!found) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(fd);
    foreach (hex_image[i])
      hex_image[i] = '1;
    $readmemh(path, hex_image);
    foreach (hex_image[i]) begin
      if (hex_image[i] == '1)
        break;
      beats.push_back(hex_image[i]);
    end
    if (beats.size() == 0) begin
      fail($sformatf("%s holds no beats", path));
      found = 0;
    end
  endtask

  task automatic run_model(bit row_ends = 0);
    beat_t adjacency [$];
    beat_t columns [$];
    beat_t layer_records [$];
    beat_t comb_records [$];
    bit found [4];
    tile t;
    string problem;
    int node;
    int layer;
    int feature;
    int index;
    int mismatches;
    int nodes;
    int features;
    bit seen [];

    load_hex({MODEL_CASE, "/adj.hex"}, adjacency, found[0]);
    load_hex({MODEL_CASE, "/col.hex"}, columns, found[1]);
    load_hex({MODEL_CASE, "/expected_layer.hex"}, layer_records, found[2]);
    load_hex({MODEL_CASE, "/expected_comb.hex"}, comb_records, found[3]);
    if (!(found[0] && found[1] && found[2] && found[3]))
      return;

    nodes    = field(adjacency[0], 0);
    features = field(adjacency[0], 1);
    t = new(next_tile_id++, nodes, features);
    if (t.nodes < 1 || t.nodes > MAX_NODES || t.features < 1 || t.features > 8) begin
      fail($sformatf("model case has N %0d F %0d", t.nodes, t.features));
      return;
    end
    problem = t.decode_adjacency(adjacency);
    if (problem == "")
      problem = t.decode_columns(columns);
    if (problem != "") begin
      fail({"model case: ", problem});
      return;
    end
    t.compute();

    // The reference model's records replace the bench's own after a comparison
    mismatches = 0;
    seen = new[3 * t.features * t.nodes];
    foreach (layer_records[i]) begin
      node    = field(layer_records[i], 0);
      layer   = field(layer_records[i], 2);
      feature = field(layer_records[i], 3);
      if (layer_records[i][127:124] != CODE_LAYER_REC || layer < 1 || layer > 3
          || feature >= t.features || node >= t.nodes) begin
        fail($sformatf("expected_layer.hex line %0d is not a layer record of the tile", i + 1));
        return;
      end
      index = t.layer_index(layer, feature, node);
      seen[index] = 1;
      if (shortint'(field(layer_records[i], 1)) != t.expect_layer[index]) begin
        mismatches++;
        t.expect_layer[index] = shortint'(field(layer_records[i], 1));
      end
    end
    foreach (seen[i])
      if (!seen[i]) begin
        fail("expected_layer.hex does not hold every layer record of the tile");
        return;
      end
    if (comb_records.size() != 2 * t.features * t.group_count()) begin
      fail($sformatf("expected_comb.hex holds %0d beats, expected %0d", comb_records.size(),
                     2 * t.features * t.group_count()));
      return;
    end
    for (int r = 0; r < comb_records.size(); r += 2) begin
      node    = field(comb_records[r], 0);
      feature = field(comb_records[r], 1);
      if (comb_records[r][127:124] != CODE_COMB_REC || feature >= t.features || node >= t.nodes) begin
        fail($sformatf("expected_comb.hex line %0d is not a combination header", r + 1));
        return;
      end
      for (int j = 0; j < 8 && node + j < t.nodes; j++)
        if (shortint'(field(comb_records[r + 1], j)) != t.expect_comb[feature * t.nodes + node + j]) begin
          mismatches++;
          t.expect_comb[feature * t.nodes + node + j] = shortint'(field(comb_records[r + 1], j));
        end
    end
    if (mismatches != 0)
      fail($sformatf("bench arithmetic and the reference model differ in %0d values", mismatches));

    u_scoreboard.expect_tile(t);
    if (row_ends)
      mark_row_ends(adjacency);
    u_adj_source.push_all(adjacency);
    foreach (columns[i]) begin
      u_col_source.push(columns[i]);
      if (columns[i][128] && last_header_layer0(columns, i))
        t.layer0_last_beat[last_header_feature(columns, i)] = u_col_source.pushed;
    end
    wait_tile(t, 100000.0);
  endtask

  // adj_tlast on the last beat of every row of every pass
  function automatic void mark_row_ends(ref beat_t beats [$]);
    int position;
    position = 1;
    while (position < beats.size()) begin
      position += (int'(field(beats[position], 1)) + 7) / 8;
      beats[position][128] = 1'b1;
      position++;
    end
  endfunction

  // Header of the packet that ends at beat last
  function automatic int packet_header(beat_t beats [$], int last);
    int start;
    start = last;
    while (start > 0 && !beats[start - 1][128])
      start--;
    return start;
  endfunction

  function automatic bit last_header_layer0(beat_t beats [$], int last);
    return beats[packet_header(beats, last)][127:124] == CODE_LAYER0;
  endfunction

  function automatic int last_header_feature(beat_t beats [$], int last);
    return field(beats[packet_header(beats, last)], 0);
  endfunction

  // ---------------------------------------------------------------------------
  // backpressure
  // ---------------------------------------------------------------------------
  task automatic run_backpressure();
    tile t;

    // Spare row-message fields carry noise, which is not checked
    t = random_tile(160, 3, 8.0, 5, 1);
    t.noisy_spare = 1;
    u_adj_source.set_gaps(30, 4);
    u_col_source.set_gaps(30, 6);
    u_write_sink.stall_percent = 40;
    u_write_sink.stall_max     = 6;
    start_tile(t);
    wait_tile(t, 60000.0);

    // Heavy write back-pressure reaches the engines
    t = random_tile(64, 2, 6.0, 0, 1);
    u_adj_source.set_gaps(50, 10);
    u_col_source.set_gaps(50, 10);
    u_write_sink.stall_percent = 85;
    u_write_sink.stall_max     = 20;
    start_tile(t);
    wait_tile(t, 80000.0);
    u_write_sink.stall_percent = 0;
    u_adj_source.set_gaps(0, 0);
    u_col_source.set_gaps(0, 0);
  endtask

  // ---------------------------------------------------------------------------
  // errors
  // ---------------------------------------------------------------------------
  localparam int  ERROR_CASES         = 28;
  localparam real ERROR_DRAIN_WAIT_NS = 500.0;

  function automatic beat_t junk_beat(logic last);
    beat_t beat;
    beat[128] = last;
    for (int k = 0; k < 4; k++)
      beat[32 * k +: 32] = tile_draw();
    if (beat[127:124] inside {4'h1, 4'h3})
      beat[127:124] = 4'h9;
    return beat;
  endfunction

  function automatic string error_name(int kind);
    case (kind)
      0:  return "unknown adjacency type";
      1:  return "index beat where a row message is due";
      2:  return "row message where an index beat is due";
      3:  return "configuration during a tile";
      4:  return "configuration without adj_tlast";
      5:  return "configuration with N = 0";
      6:  return "configuration with N = 1025";
      7:  return "configuration with F = 0";
      8:  return "configuration with F = 1025";
      9:  return "row index out of sequence";
      10: return "row length 1025";
      11: return "column index equal to N";
      12: return "adj_tlast on a row message with L > 0";
      13: return "adj_tlast missing on the last index beat of row N-1";
      14: return "adjacency packet after the tile";
      15: return "unknown column type";
      16: return "layer-0 column repeated";
      17: return "layer-0 column beyond F";
      18: return "combination packet out of order";
      19: return "combination packet beyond F";
      20: return "col_tlast early in a combination packet";
      21: return "col_tlast on a layer-0 header";
      22: return "col_tlast missing on a layer-0 column";
      23: return "combination packet after the tile";
      24: return "layer-0 column 1 after the tile";
      25: return "adj_tlast on the middle index beat of a row";
      26: return "adj_tlast missing on the row message of an empty row N-1";
      27: return "unknown column type with the write path full";
      default: return "?";
    endcase
  endfunction

  task automatic inject_error(int kind);
    tile t;
    beat_t pass [$];
    beat_t beats [$];
    beat_t bad;
    int position;
    int row [$];

    t = random_tile(16, (kind == 17 || kind == 19) ? 1 : 2, 3.0, 0, 1);
    // Row 3 spans two index beats, every other row is short
    if (kind == 2) begin
      t.clear_rows();
      for (int i = 0; i < t.nodes; i++) begin
        row.delete();
        pick_distinct(0, t.nodes - 1, (i == 3) ? 10 : 2, row);
        t.add_row(i, row);
      end
      t.degree_scales();
      t.compute();
    end
    // Row 5 spans three index beats and row N-1 two, or none in case 26
    if (kind inside {12, 13, 25, 26}) begin
      t.clear_rows();
      for (int i = 0; i < t.nodes; i++) begin
        row.delete();
        repeat ((i == 5) ? 20 : (i < t.nodes - 1) ? random_range(0, 3) : (kind == 26) ? 0 : 10)
          row.push_back(random_range(0, t.nodes - 1));
        t.add_row(i, row);
      end
      t.degree_scales();
      t.compute();
    end
    t.pass_packet(pass);
    position = row_position(t, 5);

    // Configuration errors: no records follow
    if (kind >= 4 && kind <= 8) begin
      u_scoreboard.expect_tile(null);
      bad = t.config_beat();
      case (kind)
        4: bad[128] = 1'b0;
        5: bad[15:0] = 16'd0;
        6: bad[15:0] = 16'd1025;
        7: bad[31:16] = 16'd0;
        8: bad[31:16] = 16'd1025;
        default: ;
      endcase
      u_adj_source.push(bad);
      u_adj_source.push_all(pass);
      push_layer0(t, 0);
      return;
    end

    // The router holds wr_tready low from the start, so the write FIFO, its
    // prefetch buffer and its output register fill before the error
    if (kind == 27) begin
      t = random_tile(128, 2, 3.0, 0, 1);
      u_write_sink.hold = 1;
      u_scoreboard.expect_tile(t);
      push_config(t);
      push_passes(t, t.features + 2);
      push_layer0(t, 0);
      push_layer0(t, 1);
      wait_ns(2000.0);
      u_col_source.push(make_beat(0, 0, 0, 0, 0, 0, 0, 16'h9000, 1'b0));
      u_col_source.push(junk_beat(1'b1));
      return;
    end

    // Errors after a finished tile
    if (kind == 14 || kind == 23 || kind == 24) begin
      start_tile(t);
      wait_tile(t, 20000.0);
      case (kind)
        14: u_adj_source.push(t.row_beat(0, 1'b1));
        23: push_comb(t, 0);
        24: push_layer0(t, 1);
        default: ;
      endcase
      return;
    end

    u_scoreboard.expect_tile(t);
    push_config(t);
    case (kind)
      0:  pass[position][127:124] = 4'h7;
      1:  pass[position] = make_beat(1, 2, 3, 0, 0, 0, 0, 0, 1'b0);
      2:  pass.delete(row_position(t, 3) + 2);
      3:  begin
        u_adj_source.push_all(pass);
        bad = t.config_beat();
        bad[15:0] = 16'd12;
        u_adj_source.push(bad);
      end
      9:  pass[position][15:0] = 16'd6;
      10: pass[position][31:16] = 16'd1025;
      11: begin
        position = 0;
        while (t.row_length[position] == 0)
          position++;
        pass[row_position(t, position) + 1][15:0] = 16'(t.nodes);
      end
      12: pass[position][128] = 1'b1;
      13: pass[pass.size() - 1][128] = 1'b0;
      25: pass[position + 2][128] = 1'b1;
      26: pass[pass.size() - 1][128] = 1'b0;
      default: ;
    endcase
    u_adj_source.push_all(pass);
    u_adj_source.push_all(pass);
    push_layer0(t, 0);

    case (kind)
      15: begin
        push_layer0(t, 1);
        u_col_source.push(make_beat(0, 0, 0, 0, 0, 0, 0, 16'h9000, 1'b0));
        u_col_source.push(junk_beat(1'b0));
        u_col_source.push(junk_beat(1'b1));
      end
      16: push_layer0(t, 0);
      17: push_layer0(t, 1);
      18: begin
        push_layer0(t, 1);
        push_comb(t, 1);
      end
      19: begin
        push_comb(t, 0);
        push_comb(t, 1);
      end
      20: begin
        push_layer0(t, 1);
        t.comb_packet(0, beats);
        beats[3][128] = 1'b1;
        u_col_source.push_all(beats);
      end
      21: begin
        t.layer0_packet(1, beats);
        beats[0][128] = 1'b1;
        u_col_source.push_all(beats);
      end
      22: begin
        t.layer0_packet(1, beats);
        beats[beats.size() - 1][128] = 1'b0;
        u_col_source.push_all(beats);
        push_comb(t, 0);
      end
      default: begin
        push_layer0(t, 1);
        push_comb(t, 0);
        push_comb(t, 1);
      end
    endcase
  endtask

  task automatic run_errors();
    tile recovery;
    realtime deadline;

    for (int kind = 0; kind < ERROR_CASES; kind++) begin
      note($sformatf("error case %0d: %s", kind, error_name(kind)));
      inject_error(kind);
      u_scoreboard.allow_error();
      deadline = $realtime + 20000.0;
      while (!sb_error && $realtime < deadline)
        @(posedge core_clk);
      if (!sb_error) begin
        fail($sformatf("error case %0d (%s): sb_error did not rise", kind, error_name(kind)));
        break;
      end

      // Both ports must take every beat, so the router is never blocked
      wait_ns(60.0);
      for (int i = 0; i < 100; i++) begin
        u_adj_source.push(junk_beat(i == 99 || chance(10)));
        u_col_source.push(junk_beat(i == 99 || chance(10)));
      end
      wait_sources_idle(3000.0);

      // Nothing leaves while held, and then the full write path drains
      if (kind == 27) begin
        if (u_scoreboard.error_beats != 0 || !wr_tvalid)
          fail($sformatf("error case %0d: %0d write beats passed while held, wr_tvalid %b", kind,
                         u_scoreboard.error_beats, wr_tvalid));
        u_write_sink.release_hold();
      end
      wait_ns(ERROR_DRAIN_WAIT_NS);
      if (kind == 27 && u_scoreboard.error_beats != u_scoreboard.ERROR_DRAIN_BEATS)
        fail($sformatf("error case %0d: %0d write beats left after sb_error, the full write path holds %0d",
                       kind, u_scoreboard.error_beats, u_scoreboard.ERROR_DRAIN_BEATS));
      u_scoreboard.check_drain_end();
      if (!sb_error)
        fail($sformatf("error case %0d: sb_error fell before reset", kind));

      if (kind % 2 == 0)
        core_reset(8.0);
      else
        noc_reset(8.0);
      wait_reopen(2000.0);

      recovery = random_tile(12, 1, 2.0, 0, 1);
      start_tile(recovery);
      wait_tile(recovery, 20000.0);
      if (failures > 0)
        break;
    end
  endtask

  // ---------------------------------------------------------------------------
  // done_fall
  // ---------------------------------------------------------------------------
  // Each configuration beat is taken while sb_done of the tile before is 1,
  // and both streams then idle for 20 to 50 core_clk cycles. The header of
  // the layer-0 column of feature 0 comes before the configuration (held,
  // LINTEL-AGG Interface, Section 5), after it (late) or with the rest of
  // the tile (plain). The idle stays under the scoreboard's own limit of 64
  // core_clk cycles on the fall, so that the sideband check judges it.
  typedef enum {FALL_HELD, FALL_PLAIN, FALL_LATE} fall_case_t;

  localparam int FALL_TILES     = 7;
  localparam int FALL_IDLE_LOW  = 20;
  localparam int FALL_IDLE_HIGH = 50;

  fall_case_t fall_cases [FALL_TILES] = '{FALL_HELD, FALL_HELD, FALL_PLAIN, FALL_LATE, FALL_HELD, FALL_LATE,
                                          FALL_HELD};
  int         fall_low   [FALL_TILES] = '{9, 1, 8, 8, 1, 1, 9};
  int         fall_high  [FALL_TILES] = '{40, 8, 40, 40, 8, 8, 40};
  int         fall_head  [FALL_TILES] = '{1, 2, 0, 1, 1, 2, 1};

  // The first count beats of the column. Gives the beats pushed.
  function automatic int push_column_head(tile t, beat_t column [$], int count);
    u_col_source.name_unit($sformatf("tile %0d layer-0 column 0", t.id));
    for (int i = 0; i < count; i++)
      u_col_source.push(column[i]);
    if (count == column.size())
      t.layer0_last_beat[0] = u_col_source.pushed;
    return count;
  endfunction

  function automatic string fall_case_name(fall_case_t kind, int count);
    case (kind)
      FALL_HELD: return (count == 2) ? "column header and data beat held" : "column header held";
      FALL_LATE: return (count == 2) ? "column header and data beat after the configuration"
                                     : "column header after the configuration";
      default:   return "no column before the idle";
    endcase
  endfunction

  task automatic run_done_fall();
    tile     previous;
    tile     t;
    beat_t   column [$];
    int      nodes;
    int      features;
    int      idle_cycles;
    int      sent;
    int      checked_start;
    int      checked_before;
    realtime deadline;
    string   fall_text;

    checked_start = fall_checked;
    nodes    = random_range(8, 40);
    features = random_range(1, 3);
    previous = random_tile(nodes, features, 3.0, 0, 1);
    start_tile(previous);

    for (int i = 0; i < FALL_TILES; i++) begin
      // Every draw in a fixed order, one a statement
      nodes       = random_range(fall_low[i], fall_high[i]);
      features    = random_range(1, 3);
      idle_cycles = random_range(FALL_IDLE_LOW, FALL_IDLE_HIGH);
      t = random_tile(nodes, features, 3.0, 0, 1);
      column.delete();
      t.layer0_packet(0, column);
      sent = 0;
      if (fall_cases[i] == FALL_HELD)
        sent = push_column_head(t, column, fall_head[i]);

      wait_tile(previous, 20000.0);
      if (!previous.complete)
        return;

      checked_before = fall_checked;
      u_scoreboard.expect_tile(t);
      push_config(t);
      deadline = $realtime + 1000.0 * time_scale;
      while (!t.config_seen && $realtime < deadline)
        @(posedge noc_clk);
      if (!t.config_seen) begin
        fail($sformatf("done_fall: configuration beat of tile %0d not taken within 1000 ns", t.id));
        return;
      end
      if (fall_cases[i] == FALL_LATE)
        sent = push_column_head(t, column, fall_head[i]);
      wait_ns(idle_cycles * core_period_ns);

      if (fall_checked > checked_before)
        fall_text = $sformatf("sb_done fell %0.3f ns after its configuration beat", fall_last_ps / 1000.0);
      else
        fall_text = $sformatf("sb_done %b", sb_done);
      note($sformatf("done_fall tile %0d (N %0d, F %0d), %s: both streams idle for %0d core_clk cycles, %s, bound %0.3f ns",
                     t.id, t.nodes, t.features, fall_case_name(fall_cases[i], fall_head[i]), idle_cycles, fall_text,
                     fall_bound_ps() / 1000.0));

      // The rest of the tile
      if (sent == 0)
        u_col_source.name_unit($sformatf("tile %0d layer-0 column 0", t.id));
      if (sent < column.size()) begin
        for (int b = sent; b < column.size(); b++)
          u_col_source.push(column[b]);
        t.layer0_last_beat[0] = u_col_source.pushed;
      end
      push_passes(t, t.features + 2);
      for (int g = 1; g < t.features; g++) begin
        push_layer0(t, g);
        push_comb(t, g - 1);
      end
      push_comb(t, t.features - 1);
      previous = t;
    end
    wait_tile(previous, 20000.0);

    if (fall_checked - checked_start < FALL_TILES)
      fail($sformatf("done_fall: %0d configuration beats checked for the fall of sb_done, expected at least %0d",
                     fall_checked - checked_start, FALL_TILES));
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------
  initial begin : main
    string test_name;
    string tlast_name;
    int seed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    tile_stream_start(seed);
    note($sformatf("run %s, seed %0d", test_name, seed));

    // Random tiles send adj_tlast at every row end, or with +adj_tlast=pass
    // at row N-1 only
    if ($value$plusargs("adj_tlast=%s", tlast_name))
      case (tlast_name)
        "row":   adj_tlast_mode = TLAST_ROWS;
        "pass":  adj_tlast_mode = TLAST_PASS;
        default: fail($sformatf("+adj_tlast=%s is neither row nor pass", tlast_name));
      endcase

    // The stimulus that the digests below follow: the test, its seed and
    // the adj_tlast choice, and nothing of the clock or of the port streams
    tlast_name = (adj_tlast_mode == TLAST_ROWS) ? "row" : "pass";
    $display("STIMULUS test=%s seed=%0d adj_tlast=%s", test_name, seed, tlast_name);

    startup_reset();
    case (test_name)
      "workload":        run_workload();
      "idle":            run_idle();
      "reset_core":      run_reset_core();
      "reset_noc":       run_reset_noc();
      "reset_noc_valid": run_reset_noc_valid();
      "errors":          run_errors();
      "done_hold":       run_done_hold();
      "columns":         run_columns();
      "small":           run_small();
      "hub_rows":        run_hub_rows();
      "model":           run_model();
      "reset_stall":     run_reset_stall();
      "backpressure":    run_backpressure();
      "done_fall":       run_done_fall();
      default:           fail($sformatf("unknown run %s", test_name));
    endcase

    fall_report();

    $display("DIGEST stream adj %0d %016h", u_adj_source.pushed, u_adj_source.push_digest);
    $display("DIGEST stream col %0d %016h", u_col_source.pushed, u_col_source.push_digest);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  end

endmodule
