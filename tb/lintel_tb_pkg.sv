// ---------------------------------------------------------------------------
// lintel_tb_pkg.sv  Testbench reference arithmetic and tile model
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

package lintel_tb_pkg;

  // ---------------------------------------------------------------------------
  // Beats and type codes
  // ---------------------------------------------------------------------------
  // Bit 128 carries tlast, as in the reference model's hex files
  typedef logic [128:0] beat_t;

  localparam logic [3:0] CODE_CONFIG    = 4'h1;
  localparam logic [3:0] CODE_ROW       = 4'h2;
  localparam logic [3:0] CODE_LAYER0    = 4'h3;
  localparam logic [3:0] CODE_COMBINE   = 4'h4;
  localparam logic [3:0] CODE_LAYER_REC = 4'h5;
  localparam logic [3:0] CODE_COMB_REC  = 4'h6;

  localparam int MAX_NODES    = 1024;
  localparam int MAX_FEATURES = 1024;

  // Row ends of a pass that carry adj_tlast besides row N-1's: none, every
  // one, or a random half
  typedef enum {TLAST_PASS, TLAST_ROWS, TLAST_SOME} tlast_mode_t;

  tlast_mode_t adj_tlast_mode = TLAST_ROWS;

  // ---------------------------------------------------------------------------
  // Beat tags
  // ---------------------------------------------------------------------------
  // A unit is what the router sends whole once it has started it: a pass on
  // adj, whatever its row ends, or a packet. Units are numbered from 1 over
  // both sources, and 0 stands for none. Row fields are -1 outside a pass.
  typedef struct packed {
    int unit;
    int position;
    int row;
    int row_place;
    int row_beats;
    bit row_end;
    bit unit_end;
  } beat_tag_t;

  localparam beat_tag_t NO_TAG = '{unit: 0, position: 0, row: -1, row_place: 0, row_beats: 0,
                                   row_end: 1'b0, unit_end: 1'b1};

  // Tile of an adjacency unit, 0 for none, and the unit's pass, -1 for the
  // configuration, out of the tile's passes
  typedef struct {
    string name;
    int    tile;
    int    pass;
    int    passes;
  } unit_info_t;

  localparam unit_info_t NO_UNIT = '{name: "packet", tile: 0, pass: -1, passes: 0};

  int         unit_count = 0;
  unit_info_t units [int];

  function automatic int open_unit(unit_info_t info);
    unit_count++;
    units[unit_count] = info;
    return unit_count;
  endfunction

  function automatic string unit_name(int unit);
    return units.exists(unit) ? units[unit].name : "none";
  endfunction

  function automatic unit_info_t unit_info(int unit);
    return units.exists(unit) ? units[unit] : NO_UNIT;
  endfunction

  // ---------------------------------------------------------------------------
  // Failure reporting
  // ---------------------------------------------------------------------------
  int failures     = 0;
  int failure_stop = 20;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= failure_stop) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Field access
  // ---------------------------------------------------------------------------
  function automatic logic [15:0] field(beat_t beat, int index);
    return beat[16*index +: 16];
  endfunction

  function automatic beat_t make_beat(logic [15:0] f0, logic [15:0] f1, logic [15:0] f2,
                                      logic [15:0] f3, logic [15:0] f4, logic [15:0] f5,
                                      logic [15:0] f6, logic [15:0] f7, logic last);
    return {last, f7, f6, f5, f4, f3, f2, f1, f0};
  endfunction

  // ---------------------------------------------------------------------------
  // Reference arithmetic
  // ---------------------------------------------------------------------------
  function automatic shortint sat16(longint value);
    if (value > 32767)
      return 16'sd32767;
    if (value < -32768)
      return -16'sd32768;
    return shortint'(value);
  endfunction

  // sat16((s * scale + 2^14) >>> 15), scale unsigned with 15 fraction bits
  function automatic shortint row_end(longint sum, int unsigned scale);
    longint product;
    product = sum * longint'(scale) + 64'sd16384;
    return sat16(product >>> 15);
  endfunction

  function automatic shortint leaky(shortint value, int unsigned slope);
    longint product;
    if (value >= 0)
      return value;
    product = longint'(value) * longint'(slope) + 64'sd32768;
    return shortint'(product >>> 16);
  endfunction

  function automatic shortint combine(shortint e0, shortint e1, shortint e2, shortint e3,
                                      shortint w0, shortint w1, shortint w2, shortint w3,
                                      int unsigned slope);
    longint sum;
    sum = longint'(leaky(e0, slope)) * longint'(w0)
        + longint'(leaky(e1, slope)) * longint'(w1)
        + longint'(leaky(e2, slope)) * longint'(w2)
        + longint'(leaky(e3, slope)) * longint'(w3);
    return sat16((sum + 64'sd8192) >>> 14);
  endfunction

  // ---------------------------------------------------------------------------
  // Random helpers
  // ---------------------------------------------------------------------------
  // Helpers of the tile stream
  function automatic int random_range(int low, int high);
    longint span;
    span = longint'(high) - longint'(low) + 1;
    return low + int'(longint'(tile_draw()) % span);
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic real random_unit();
    return (real'(tile_draw()) + 0.5) / 4294967296.0;
  endfunction

  function automatic int poisson(real mean);
    real limit;
    real product;
    int count;
    limit   = $exp(-mean);
    product = random_unit();
    count   = 0;
    while (product > limit) begin
      count++;
      product = product * random_unit();
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Draw streams
  // ---------------------------------------------------------------------------
  // The tiles (graph, features, weights, scales, configuration values,
  // adj_tlast choices and the noise in unused fields) draw from the tile
  // stream, which the main process starts from the test's seed. The stream
  // sources' gaps and the write sink's stalls draw from streams of their own,
  // one for each port, started from the test's seed, +stream_seed (0 unless
  // given) and the port's number. The simulator's own $urandom is not used:
  // under Verilator it is one generator for every process, so the tiles that
  // it gave followed the sources' gaps and the sink's stalls, and sign-off's
  // build of the bench drew another workload tile from the same seed than
  // the project's build. Each stream is a SplitMix64 sequence, which gives
  // the same values in every simulator. A statement takes at most one draw,
  // since the order in which a simulator evaluates a call's arguments or a
  // concatenation's operands is not defined.
  localparam longint unsigned STREAM_STEP = 64'h9E3779B97F4A7C15;

  longint unsigned tile_state = 64'h0;

  function automatic void tile_stream_start(int seed);
    tile_state = {32'(seed), 32'h0000_0000};
  endfunction

  function automatic longint unsigned stream_start(int port);
    int seed;
    int extra;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("stream_seed=%d", extra))
      extra = 0;
    return {32'(seed), 24'(extra), 8'(port)};
  endfunction

  // Output of a stream whose state the caller has advanced by STREAM_STEP
  function automatic int unsigned stream_value(longint unsigned state);
    longint unsigned z;
    z = (state ^ (state >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    z = z ^ (z >> 31);
    return z[63:32];
  endfunction

  function automatic int unsigned tile_draw();
    tile_state += STREAM_STEP;
    return stream_value(tile_state);
  endfunction

  // ---------------------------------------------------------------------------
  // Digests
  // ---------------------------------------------------------------------------
  // The bench prints a digest of every tile that it builds and of every beat
  // that each source was given, so that two runs of one test and seed can be
  // shown to send the same stimulus. The digest is a 64-bit FNV-1a step on
  // each value, which any single changed value alters.
  localparam longint unsigned DIGEST_START = 64'hCBF29CE484222325;

  function automatic longint unsigned digest_add(longint unsigned digest, longint unsigned value);
    return (digest ^ value) * 64'h00000100000001B3;
  endfunction

  function automatic longint unsigned digest_beat(longint unsigned digest, beat_t beat);
    return digest_add(digest_add(digest_add(digest, beat[63:0]), beat[127:64]), 64'(beat[128]));
  endfunction

  // Mostly moderate values with a share of full-range and extreme ones
  function automatic shortint random_feature();
    int pick;
    pick = random_range(0, 99);
    if (pick < 70)
      return shortint'(random_range(-8192, 8191));
    if (pick < 90)
      return shortint'(tile_draw());
    if (pick < 95)
      return 16'sd32767;
    return -16'sd32768;
  endfunction

  // ---------------------------------------------------------------------------
  // Tile: graph, features, stream encoding, expected records, receive state
  // ---------------------------------------------------------------------------
  class tile;

    // Configuration
    int          id;
    int          nodes;
    int          features;
    shortint     weight [4];
    int unsigned slope;
    bit          noisy_spare;
    tlast_mode_t tlast_mode;

    // Graph, one row per node
    int          row_length [];
    int          row_offset [];
    int          column     [$];
    int unsigned scale_a    [];
    int unsigned scale_b    [];
    longint      nonzeros;

    // Inputs: layer-0 columns and combination packets
    shortint     layer0     [];
    shortint     comb_input [];

    // Expected outputs
    shortint     expect_layer [];
    shortint     expect_comb  [];

    // Receive state
    bit          got_layer    [];
    int          layer_count  [];
    int          layer_cursor [3];
    int          comb_group   [];
    int          comb_cursor;
    longint      records;
    longint      expected_records;
    realtime     first_time   [];
    realtime     last_time    [];
    bit          config_seen;
    bit          complete;
    realtime     complete_time;

    // Column stream sequence numbers of each layer-0 packet's last beat
    longint      layer0_last_beat [];

    // Passes given to the adjacency source, which name them
    int          passes_pushed;

    function new(int id, int nodes, int features);
      this.id          = id;
      this.nodes       = nodes;
      this.features    = features;
      this.slope       = 16'h3333;
      this.noisy_spare = 0;
      this.tlast_mode  = adj_tlast_mode;
      foreach (weight[k])
        weight[k] = 16'sh1000;
      row_length = new[nodes];
      row_offset = new[nodes];
      scale_a    = new[nodes];
      scale_b    = new[nodes];
      layer0     = new[features * nodes];
      comb_input = new[features * nodes * 4];
      layer0_last_beat = new[features];
      foreach (layer0_last_beat[g])
        layer0_last_beat[g] = 0;
      nonzeros      = 0;
      passes_pushed = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Indexing
    // -------------------------------------------------------------------------
    function int layer_index(int layer, int feature, int node);
      return ((layer - 1) * features + feature) * nodes + node;
    endfunction

    function int group_count();
      return (nodes + 7) / 8;
    endfunction

    // -------------------------------------------------------------------------
    // Graph construction
    // -------------------------------------------------------------------------
    function void clear_rows();
      column.delete();
      foreach (row_length[i])
        row_length[i] = 0;
      nonzeros = 0;
    endfunction

    // Rows are added in node order
    function void add_row(int node, int indices [$]);
      row_offset[node] = column.size();
      row_length[node] = indices.size();
      foreach (indices[j])
        column.push_back(indices[j]);
      nonzeros += indices.size();
    endfunction

    // Row `node` replaced by `length` distinct random columns, every other
    // row kept
    function void set_row(int node, int length);
      int old_column [$];
      int old_offset [];
      int old_length [];
      int indices [$];
      old_column = column;
      old_offset = row_offset;
      old_length = row_length;
      clear_rows();
      for (int i = 0; i < nodes; i++) begin
        if (i == node) begin
          random_row(i, length);
        end
        else begin
          indices.delete();
          for (int j = 0; j < old_length[i]; j++)
            indices.push_back(old_column[old_offset[i] + j]);
          add_row(i, indices);
        end
      end
    endfunction

    // The indices of row N-1 are the last ones held
    function void empty_last_row();
      repeat (row_length[nodes - 1])
        void'(column.pop_back());
      nonzeros -= row_length[nodes - 1];
      row_length[nodes - 1] = 0;
    endfunction

    // Distinct uniform random columns
    function void random_row(int node, int length);
      int indices [$];
      bit used [];
      int pick;
      if (length > nodes)
        length = nodes;
      used = new[nodes];
      while (indices.size() < length) begin
        pick = random_range(0, nodes - 1);
        if (!used[pick]) begin
          used[pick] = 1;
          indices.push_back(pick);
        end
      end
      add_row(node, indices);
    endfunction

    // Poisson row lengths, with zero_percent of the rows forced empty
    function void random_graph(real mean_degree, int zero_percent);
      int length;
      clear_rows();
      for (int i = 0; i < nodes; i++) begin
        length = poisson(mean_degree);
        if (chance(zero_percent))
          length = 0;
        random_row(i, length);
      end
    endfunction

    // a = d^-1/2 and b = d^-1 with 15 fraction bits, clamped to 16 bits
    function void degree_scales();
      real degree;
      int unsigned value;
      for (int i = 0; i < nodes; i++) begin
        degree = (row_length[i] == 0) ? 1.0 : real'(row_length[i]);
        value = int'($floor(32768.0 / $sqrt(degree) + 0.5));
        scale_a[i] = (value > 65535) ? 65535 : value;
        value = int'($floor(32768.0 / degree + 0.5));
        scale_b[i] = (value > 65535) ? 65535 : value;
      end
    endfunction

    function void random_scales();
      for (int i = 0; i < nodes; i++) begin
        scale_a[i] = random_range(0, 65535);
        scale_b[i] = random_range(0, 65535);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Features and combination inputs
    // -------------------------------------------------------------------------
    function void random_features();
      foreach (layer0[i])
        layer0[i] = random_feature();
      foreach (comb_input[i])
        comb_input[i] = random_feature();
    endfunction

    function void random_weights();
      foreach (weight[k])
        if (chance(50))
          weight[k] = shortint'(tile_draw());
        else
          weight[k] = shortint'(random_range(-16384, 16384));
      slope = random_range(0, 65535);
    endfunction

    // -------------------------------------------------------------------------
    // Expected records with exact row sums
    // -------------------------------------------------------------------------
    function void compute();
      shortint x [];
      shortint x_next [];
      longint sum;
      int layer_total;

      expect_layer = new[3 * features * nodes];
      expect_comb  = new[features * nodes];
      x      = new[nodes];
      x_next = new[nodes];

      for (int f = 0; f < features; f++) begin
        for (int n = 0; n < nodes; n++)
          x[n] = layer0[f * nodes + n];
        for (int layer = 1; layer <= 3; layer++) begin
          for (int i = 0; i < nodes; i++) begin
            sum = 0;
            for (int j = 0; j < row_length[i]; j++)
              sum += longint'(x[column[row_offset[i] + j]]);
            expect_layer[layer_index(layer, f, i)] = row_end(sum, scale_a[i]);
            x_next[i] = row_end(sum, scale_b[i]);
          end
          x = x_next;
          x_next = new[nodes];
        end
        for (int n = 0; n < nodes; n++)
          expect_comb[f * nodes + n] = combine(comb_input[(f * nodes + n) * 4 + 0],
                                               comb_input[(f * nodes + n) * 4 + 1],
                                               comb_input[(f * nodes + n) * 4 + 2],
                                               comb_input[(f * nodes + n) * 4 + 3],
                                               weight[0], weight[1], weight[2], weight[3],
                                               slope);
      end

      layer_total = 3 * features * nodes;
      got_layer   = new[layer_total];
      layer_count = new[3 * features];
      first_time  = new[3 * features];
      last_time   = new[3 * features];
      comb_group  = new[features];
      foreach (layer_count[i]) begin
        layer_count[i] = 0;
        first_time[i]  = 0;
        last_time[i]   = 0;
      end
      foreach (comb_group[g])
        comb_group[g] = 0;
      foreach (layer_cursor[k])
        layer_cursor[k] = 0;
      comb_cursor      = 0;
      records          = 0;
      expected_records = longint'(layer_total) + longint'(features) * group_count();
      config_seen      = 0;
      complete         = 0;
      $display("DIGEST tile %0d N %0d F %0d %016h", id, nodes, features, digest());
    endfunction

    // Everything drawn for the tile that its streams and results follow
    function longint unsigned digest();
      longint unsigned value;
      value = DIGEST_START;
      value = digest_add(value, 64'(id));
      value = digest_add(value, 64'(nodes));
      value = digest_add(value, 64'(features));
      foreach (weight[k])
        value = digest_add(value, 64'(weight[k]));
      value = digest_add(value, 64'(slope));
      value = digest_add(value, 64'(noisy_spare));
      value = digest_add(value, 64'(tlast_mode));
      for (int i = 0; i < nodes; i++) begin
        value = digest_add(value, 64'(row_length[i]));
        value = digest_add(value, 64'(scale_a[i]));
        value = digest_add(value, 64'(scale_b[i]));
      end
      foreach (column[j])
        value = digest_add(value, 64'(column[j]));
      foreach (layer0[i])
        value = digest_add(value, 64'(layer0[i]));
      foreach (comb_input[i])
        value = digest_add(value, 64'(comb_input[i]));
      return value;
    endfunction

    // -------------------------------------------------------------------------
    // Stream encoding
    // -------------------------------------------------------------------------
    function beat_t config_beat();
      return make_beat(16'(nodes), 16'(features), weight[0], weight[1], weight[2], weight[3],
                       16'(slope), 16'h1000, 1'b1);
    endfunction

    function beat_t row_beat(int node, logic last);
      logic [15:0] spare [3];
      foreach (spare[k])
        spare[k] = noisy_spare ? 16'(tile_draw()) : 16'h0000;
      return make_beat(16'(node), 16'(row_length[node]), 16'(scale_a[node]), 16'(scale_b[node]),
                       spare[0], spare[1], spare[2], 16'h2000, last);
    endfunction

    // One pass: row messages and index beats, tlast on the last beat of row
    // N-1 and of the other rows that tlast_mode picks
    function void pass_packet(ref beat_t beats [$]);
      logic [15:0] slot [8];
      int remaining;
      int position;
      bit row_last;
      for (int i = 0; i < nodes; i++) begin
        row_last = (i == nodes - 1) || tlast_mode == TLAST_ROWS
                   || (tlast_mode == TLAST_SOME && chance(50));
        beats.push_back(row_beat(i, row_last && (row_length[i] == 0)));
        remaining = row_length[i];
        position  = row_offset[i];
        while (remaining > 0) begin
          foreach (slot[k])
            slot[k] = (k < remaining) ? 16'(column[position + k]) : 16'h0000;
          beats.push_back(make_beat(slot[0], slot[1], slot[2], slot[3], slot[4], slot[5], slot[6],
                                    slot[7], row_last && (remaining <= 8)));
          position  += 8;
          remaining -= (remaining > 8) ? 8 : remaining;
        end
      end
    endfunction

    // Engine e takes feature p - e in pass p, so the three engines need F + 2
    // passes
    function int pass_count();
      return features + 2;
    endfunction

    // Row of each beat of a pass, its place in the row and the row's beats
    function void pass_rows(ref int row [$], ref int place [$], ref int size [$]);
      int beats;
      for (int i = 0; i < nodes; i++) begin
        beats = 1 + (row_length[i] + 7) / 8;
        for (int b = 0; b < beats; b++) begin
          row.push_back(i);
          place.push_back(b);
          size.push_back(beats);
        end
      end
    endfunction

    // Fields beyond node N-1 carry noise, which the slice must ignore
    function void layer0_packet(int g, ref beat_t beats [$]);
      logic [15:0] slot [8];
      int node;
      beats.push_back(make_beat(16'(g), 0, 0, 0, 0, 0, 0, 16'h3000, 1'b0));
      for (int b = 0; b < group_count(); b++) begin
        foreach (slot[j]) begin
          node = 8 * b + j;
          slot[j] = (node < nodes) ? 16'(layer0[g * nodes + node]) : 16'(tile_draw());
        end
        beats.push_back(make_beat(slot[0], slot[1], slot[2], slot[3], slot[4], slot[5], slot[6],
                                  slot[7], b == group_count() - 1));
      end
    endfunction

    function void comb_packet(int g, ref beat_t beats [$]);
      logic [15:0] slot [8];
      int node;
      beats.push_back(make_beat(16'(g), 0, 0, 0, 0, 0, 0, 16'h4000, 1'b0));
      for (int m = 0; m < group_count(); m++) begin
        for (int k = 0; k < 4; k++) begin
          foreach (slot[j]) begin
            node = 8 * m + j;
            slot[j] = (node < nodes) ? 16'(comb_input[(g * nodes + node) * 4 + k]) : 16'(tile_draw());
          end
          beats.push_back(make_beat(slot[0], slot[1], slot[2], slot[3], slot[4], slot[5], slot[6],
                                    slot[7], (m == group_count() - 1) && (k == 3)));
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Decoding a stream written elsewhere (reference model cases)
    // -------------------------------------------------------------------------
    // Configuration and first pass, giving an error text or ""
    function string decode_adjacency(beat_t beats [$]);
      int position;
      int length;
      int indices [$];
      beat_t beat;
      if (beats.size() == 0)
        return "adjacency stream is empty";
      beat = beats[0];
      if (beat[127:124] != CODE_CONFIG || !beat[128])
        return "adjacency stream does not start with a configuration packet";
      weight[0] = shortint'(field(beat, 2));
      weight[1] = shortint'(field(beat, 3));
      weight[2] = shortint'(field(beat, 4));
      weight[3] = shortint'(field(beat, 5));
      slope     = field(beat, 6);
      clear_rows();
      position = 1;
      for (int i = 0; i < nodes; i++) begin
        if (position >= beats.size())
          return $sformatf("adjacency stream ends before row %0d", i);
        beat = beats[position++];
        if (beat[127:124] != CODE_ROW || int'(field(beat, 0)) != i)
          return $sformatf("beat %0d is not the row message of row %0d", position - 1, i);
        length = field(beat, 1);
        scale_a[i] = field(beat, 2);
        scale_b[i] = field(beat, 3);
        indices.delete();
        while (indices.size() < length) begin
          if (position >= beats.size())
            return $sformatf("adjacency stream ends inside row %0d", i);
          beat = beats[position++];
          for (int k = 0; k < 8 && indices.size() < length; k++)
            indices.push_back(int'(field(beat, k)));
        end
        add_row(i, indices);
      end
      return "";
    endfunction

    function string decode_columns(beat_t beats [$]);
      int position;
      int g;
      beat_t beat;
      position = 0;
      while (position < beats.size()) begin
        beat = beats[position++];
        g = field(beat, 0);
        if (g >= features)
          return $sformatf("column packet of feature %0d beyond F", g);
        if (beat[127:124] == CODE_LAYER0) begin
          for (int b = 0; b < group_count(); b++) begin
            if (position >= beats.size())
              return "column stream ends inside a layer-0 packet";
            beat = beats[position++];
            for (int j = 0; j < 8; j++)
              if (8 * b + j < nodes)
                layer0[g * nodes + 8 * b + j] = shortint'(field(beat, j));
          end
        end
        else if (beat[127:124] == CODE_COMBINE) begin
          for (int m = 0; m < group_count(); m++)
            for (int k = 0; k < 4; k++) begin
              if (position >= beats.size())
                return "column stream ends inside a combination packet";
              beat = beats[position++];
              for (int j = 0; j < 8; j++)
                if (8 * m + j < nodes)
                  comb_input[(g * nodes + 8 * m + j) * 4 + k] = shortint'(field(beat, j));
            end
        end
        else
          return $sformatf("column beat %0d is not a packet header", position - 1);
      end
      return "";
    endfunction

  endclass

endpackage
