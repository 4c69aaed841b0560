--- a/tb/lintel_agg_tb.sv
+++ b/tb/lintel_agg_tb.sv
@@ -234,6 +234,17 @@
       u_adj_source.push_all(pass);
   endfunction
 
+  // Every pass of the tile, taking the adj_tlast modes in turn
+  function automatic void push_passes_mixed(tile t, tlast_mode_t modes [$]);
+    beat_t pass [$];
+    for (int p = 0; p < t.features + 2; p++) begin
+      pass.delete();
+      t.tlast_mode = modes[p % modes.size()];
+      t.pass_packet(pass);
+      u_adj_source.push_all(pass);
+    end
+  endfunction
+
   function automatic void push_layer0(tile t, int g);
     beat_t beats [$];
     t.layer0_packet(g, beats);
@@ -464,6 +475,10 @@
 
     watchdog_ns = 150000.0;
     t = random_tile(1024, 4, 16.0, 0, 0);
+    if (t.tlast_mode == TLAST_ROWS)
+      note("adj_tlast at every row end");
+    else
+      note("adj_tlast at row N-1 only");
     start_tile(t);
     while (!t.config_seen)
       @(posedge noc_clk);
@@ -631,6 +646,74 @@
     wait_sources_idle(2000.0);
     start_tile_streams(seventh);
     wait_tile(seventh, 20000.0);
+
+    reset_in_row();
+  endtask
+
+  // Core resets in a pass with adj_tlast at every row end, so each row is a
+  // packet of its own
+  task automatic reset_in_row();
+    tile cut_tile;
+    tile next;
+    tile decoy;
+    beat_t pass [$];
+    int row;
+    int cut;
+
+    // Reset inside a row of 17 or more indices, whose first index beat was
+    // the last one taken. After the reset the router closes that row's
+    // packet with a beat that would decode as a configuration.
+    cut_tile = random_tile(64, 2, 12.0, 0, 1);
+    cut_tile.tlast_mode = TLAST_ROWS;
+    row = 8;
+    while (row < cut_tile.nodes - 1 && cut_tile.row_length[row] < 17)
+      row++;
+    u_scoreboard.expect_tile(cut_tile);
+    push_config(cut_tile);
+    push_layer0(cut_tile, 0);
+    cut_tile.pass_packet(pass);
+    cut = row_position(cut_tile, row) + 2;
+    for (int i = 0; i < cut; i++)
+      u_adj_source.push(pass[i]);
+    if (cut_tile.row_length[row] < 17 || pass[cut - 1][128] || !pass[cut - 3][128])
+      fail("pass not cut inside a long row that follows a row end with adj_tlast");
+    wait_sources_idle(5000.0);
+    wait_ns(300.0);
+
+    core_rst_n = 1'b0;
+    wait_ports_closed(100.0);
+    next  = random_tile(48, 2, 6.0, 0, 1);
+    decoy = random_tile(48, 2, 6.0, 0, 1);
+    decoy.slope = next.slope ^ 1;
+    u_adj_source.push(decoy.config_beat());
+    u_scoreboard.expect_tile(next);
+    wait_ns(10.0);
+    core_rst_n = 1'b1;
+    wait_reopen(2000.0);
+    wait_sources_idle(2000.0);
+    start_tile_streams(next);
+    wait_tile(next, 20000.0);
+
+    // Reset in pass 1 while both streams flow. The router ends the row in
+    // flight and then sends a whole pass of the old tile, row by row, which
+    // the slice must drop.
+    cut_tile = random_tile(128, 3, 10.0, 5, 1);
+    cut_tile.tlast_mode = TLAST_ROWS;
+    start_tile(cut_tile);
+    wait_layer_count(cut_tile, 1, 1, 50, 20000.0);
+    wait_ns(0.53);
+    core_rst_n = 1'b0;
+    u_adj_source.finish_packet_only();
+    u_col_source.finish_packet_only();
+    push_passes(cut_tile, 1);
+    next = random_tile(40, 2, 12.0, 5, 1);
+    wait_ns(0.05);
+    u_scoreboard.expect_tile(next);
+    wait_ns(20.0);
+    core_rst_n = 1'b1;
+    start_tile_streams(next);
+    wait_reopen(2000.0);
+    wait_tile(next, 20000.0);
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1096,8 +1179,57 @@
     u_adj_source.set_gaps(0, 0);
     u_col_source.set_gaps(0, 0);
     u_write_sink.stall_percent = 0;
+
+    run_row_ends();
   endtask
 
+  // The model case with adj_tlast at every row end (row 63 empty, hub rows of
+  // 300 and 1,024 indices at N = 64), then random tiles whose passes take
+  // adj_tlast at every row end, at row N-1 alone or at a random half of the
+  // row ends in turn
+  task automatic run_row_ends();
+    tile t;
+
+    run_model(1);
+
+    t = random_tile(96, 4, 12.0, 10, 1);
+    check_row_shapes(t, 0);
+    u_scoreboard.expect_tile(t);
+    push_config(t);
+    push_passes_mixed(t, '{TLAST_ROWS, TLAST_PASS});
+    push_columns_interleaved(t);
+    wait_tile(t, 40000.0);
+
+    t = random_tile(60, 3, 12.0, 10, 1);
+    t.empty_last_row();
+    t.degree_scales();
+    t.compute();
+    check_row_shapes(t, 1);
+    u_scoreboard.expect_tile(t);
+    push_config(t);
+    push_passes_mixed(t, '{TLAST_PASS, TLAST_ROWS, TLAST_SOME});
+    push_columns_interleaved(t);
+    wait_tile(t, 40000.0);
+  endtask
+
+  // Empty rows and rows of three index beats before row N-1, and row N-1
+  // empty or not as the case needs
+  function automatic void check_row_shapes(tile t, bit last_empty);
+    int empty_rows;
+    int long_rows;
+    empty_rows = 0;
+    long_rows  = 0;
+    for (int i = 0; i < t.nodes - 1; i++) begin
+      if (t.row_length[i] == 0)
+        empty_rows++;
+      if (t.row_length[i] >= 17)
+        long_rows++;
+    end
+    if (empty_rows == 0 || long_rows == 0 || (t.row_length[t.nodes - 1] == 0) != last_empty)
+      fail($sformatf("tile %0d: %0d empty rows, %0d rows of 17 or more, row N-1 of %0d", t.id,
+                     empty_rows, long_rows, t.row_length[t.nodes - 1]));
+  endfunction
+
   // Short rows of one to three indices, each followed by 17 to 30 empty
   // rows, with an occasional ordinary row between the groups
   function automatic tile empty_run_tile(int nodes, int features);
@@ -1232,7 +1364,7 @@
     end
   endtask
 
-  task automatic run_model();
+  task automatic run_model(bit row_ends = 0);
     beat_t adjacency [$];
     beat_t columns [$];
     beat_t layer_records [$];
@@ -1318,6 +1450,8 @@
       fail($sformatf("bench arithmetic and the reference model differ in %0d values", mismatches));
 
     u_scoreboard.expect_tile(t);
+    if (row_ends)
+      mark_row_ends(adjacency);
     u_adj_source.push_all(adjacency);
     foreach (columns[i]) begin
       u_col_source.push(columns[i]);
@@ -1327,6 +1461,17 @@
     wait_tile(t, 100000.0);
   endtask
 
+  // adj_tlast on the last beat of every row of every pass
+  function automatic void mark_row_ends(ref beat_t beats [$]);
+    int position;
+    position = 1;
+    while (position < beats.size()) begin
+      position += (int'(field(beats[position], 1)) + 7) / 8;
+      beats[position][128] = 1'b1;
+      position++;
+    end
+  endfunction
+
   // Header of the packet that ends at beat last
   function automatic int packet_header(beat_t beats [$], int last);
     int start;
@@ -1376,7 +1521,7 @@
   // ---------------------------------------------------------------------------
   // errors
   // ---------------------------------------------------------------------------
-  localparam int  ERROR_CASES         = 26;
+  localparam int  ERROR_CASES         = 28;
   localparam real ERROR_DRAIN_WAIT_NS = 500.0;
 
   function automatic beat_t junk_beat(logic last);
@@ -1401,8 +1546,8 @@
       9:  return "row index out of sequence";
       10: return "row length 1025";
       11: return "column index equal to N";
-      12: return "adj_tlast before the last row";
-      13: return "adj_tlast missing on the last row";
+      12: return "adj_tlast on a row message with L > 0";
+      13: return "adj_tlast missing on the last index beat of row N-1";
       14: return "adjacency packet after the tile";
       15: return "unknown column type";
       16: return "layer-0 column repeated";
@@ -1414,7 +1559,9 @@
       22: return "col_tlast missing on a layer-0 column";
       23: return "combination packet after the tile";
       24: return "layer-0 column 1 after the tile";
-      25: return "unknown column type with the write path full";
+      25: return "adj_tlast on the middle index beat of a row";
+      26: return "adj_tlast missing on the row message of an empty row N-1";
+      27: return "unknown column type with the write path full";
       default: return "?";
     endcase
   endfunction
@@ -1439,6 +1586,18 @@
       t.degree_scales();
       t.compute();
     end
+    // Row 5 spans three index beats and row N-1 two, or none in case 26
+    if (kind inside {12, 13, 25, 26}) begin
+      t.clear_rows();
+      for (int i = 0; i < t.nodes; i++) begin
+        row.delete();
+        repeat ((i == 5) ? 20 : (i < t.nodes - 1) ? random_range(0, 3) : (kind == 26) ? 0 : 10)
+          row.push_back(random_range(0, t.nodes - 1));
+        t.add_row(i, row);
+      end
+      t.degree_scales();
+      t.compute();
+    end
     t.pass_packet(pass);
     position = row_position(t, 5);
 
@@ -1462,7 +1621,7 @@
 
     // The router holds wr_tready low from the start, so the write FIFO, its
     // prefetch buffer and its output register fill before the error
-    if (kind == 25) begin
+    if (kind == 27) begin
       t = random_tile(128, 2, 3.0, 0, 1);
       u_write_sink.hold = 1;
       u_scoreboard.expect_tile(t);
@@ -1511,6 +1670,8 @@
       end
       12: pass[position][128] = 1'b1;
       13: pass[pass.size() - 1][128] = 1'b0;
+      25: pass[position + 2][128] = 1'b1;
+      26: pass[pass.size() - 1][128] = 1'b0;
       default: ;
     endcase
     u_adj_source.push_all(pass);
@@ -1584,14 +1745,14 @@
       wait_sources_idle(3000.0);
 
       // Nothing leaves while held, and then the full write path drains
-      if (kind == 25) begin
+      if (kind == 27) begin
         if (u_scoreboard.error_beats != 0 || !wr_tvalid)
           fail($sformatf("error case %0d: %0d write beats passed while held, wr_tvalid %b", kind,
                          u_scoreboard.error_beats, wr_tvalid));
         u_write_sink.release_hold();
       end
       wait_ns(ERROR_DRAIN_WAIT_NS);
-      if (kind == 25 && u_scoreboard.error_beats != u_scoreboard.ERROR_DRAIN_BEATS)
+      if (kind == 27 && u_scoreboard.error_beats != u_scoreboard.ERROR_DRAIN_BEATS)
         fail($sformatf("error case %0d: %0d write beats left after sb_error, the full write path holds %0d",
                        kind, u_scoreboard.error_beats, u_scoreboard.ERROR_DRAIN_BEATS));
       u_scoreboard.check_drain_end();
@@ -1617,6 +1778,7 @@
   // ---------------------------------------------------------------------------
   initial begin : main
     string test_name;
+    string tlast_name;
     int seed;
 
     if (!$value$plusargs("test=%s", test_name))
@@ -1626,6 +1788,15 @@
     void'($urandom(seed));
     note($sformatf("run %s, seed %0d", test_name, seed));
 
+    // Random tiles send adj_tlast at every row end, or with +adj_tlast=pass
+    // at row N-1 only
+    if ($value$plusargs("adj_tlast=%s", tlast_name))
+      case (tlast_name)
+        "row":   adj_tlast_mode = TLAST_ROWS;
+        "pass":  adj_tlast_mode = TLAST_PASS;
+        default: fail($sformatf("+adj_tlast=%s is neither row nor pass", tlast_name));
+      endcase
+
     startup_reset();
     case (test_name)
       "workload":     run_workload();
--- a/tb/lintel_tb_pkg.sv
+++ b/tb/lintel_tb_pkg.sv
@@ -21,6 +21,12 @@
   localparam int MAX_NODES    = 1024;
   localparam int MAX_FEATURES = 1024;
 
+  // Row ends of a pass that carry adj_tlast besides row N-1's: none, every
+  // one, or a random half
+  typedef enum {TLAST_PASS, TLAST_ROWS, TLAST_SOME} tlast_mode_t;
+
+  tlast_mode_t adj_tlast_mode = TLAST_ROWS;
+
   // ---------------------------------------------------------------------------
   // Failure reporting
   // ---------------------------------------------------------------------------
@@ -144,6 +150,7 @@
     shortint     weight [4];
     int unsigned slope;
     bit          noisy_spare;
+    tlast_mode_t tlast_mode;
 
     // Graph, one row per node
     int          row_length [];
@@ -184,6 +191,7 @@
       this.features    = features;
       this.slope       = 16'h3333;
       this.noisy_spare = 0;
+      this.tlast_mode  = adj_tlast_mode;
       foreach (weight[k])
         weight[k] = 16'sh1000;
       row_length = new[nodes];
@@ -228,6 +236,14 @@
       nonzeros += indices.size();
     endfunction
 
+    // The indices of row N-1 are the last ones held
+    function void empty_last_row();
+      repeat (row_length[nodes - 1])
+        void'(column.pop_back());
+      nonzeros -= row_length[nodes - 1];
+      row_length[nodes - 1] = 0;
+    endfunction
+
     // Distinct uniform random columns
     function void random_row(int node, int length);
       int indices [$];
@@ -369,20 +385,24 @@
                        spare[0], spare[1], spare[2], 16'h2000, last);
     endfunction
 
-    // One pass: row messages and index beats, tlast on the last beat of row N-1
+    // One pass: row messages and index beats, tlast on the last beat of row
+    // N-1 and of the other rows that tlast_mode picks
     function void pass_packet(ref beat_t beats [$]);
       logic [15:0] slot [8];
       int remaining;
       int position;
+      bit row_last;
       for (int i = 0; i < nodes; i++) begin
-        beats.push_back(row_beat(i, (i == nodes - 1) && (row_length[i] == 0)));
+        row_last = (i == nodes - 1) || tlast_mode == TLAST_ROWS
+                   || (tlast_mode == TLAST_SOME && chance(50));
+        beats.push_back(row_beat(i, row_last && (row_length[i] == 0)));
         remaining = row_length[i];
         position  = row_offset[i];
         while (remaining > 0) begin
           foreach (slot[k])
             slot[k] = (k < remaining) ? 16'(column[position + k]) : 16'h0000;
           beats.push_back(make_beat(slot[0], slot[1], slot[2], slot[3], slot[4], slot[5], slot[6],
-                                    slot[7], (i == nodes - 1) && (remaining <= 8)));
+                                    slot[7], row_last && (remaining <= 8)));
           position  += 8;
           remaining -= (remaining > 8) ? 8 : remaining;
         end
