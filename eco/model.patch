--- a/model/lintel_model.py
+++ b/model/lintel_model.py
@@ -279,13 +279,15 @@
     return header(TYPE_CONFIG, [tile.nodes, tile.features] + tile.weights + [tile.slope]), 1
 
 
-def adjacency_pass(tile):
+def adjacency_pass(tile, row_tlast=False):
     beats = []
     for i, columns in enumerate(tile.rows):
         beats.append([header(TYPE_ROW, [i, len(columns), tile.scale_a[i], tile.scale_b[i]]), 0])
         for start in range(0, len(columns), INDEX_BEAT):
             chunk = columns[start:start + INDEX_BEAT]
             beats.append([pack(chunk + [0] * (INDEX_BEAT - len(chunk))), 0])
+        if row_tlast:
+            beats[-1][1] = 1
     beats[-1][1] = 1
     return [tuple(beat) for beat in beats]
 
@@ -467,7 +469,7 @@
         # index beats
         columns = []
         for start in range(0, length, INDEX_BEAT):
-            expect(last == 0, "adj_tlast inside a pass at beat %d" % (position - 1))
+            expect(last == 0, "adj_tlast inside row %d at beat %d" % (i, position - 1))
             expect(position < len(beats), "adjacency ends inside a row")
             data, last = beats[position]
             expect(beat_type(data) == 0, "index beat expected at beat %d" % position)
@@ -476,7 +478,9 @@
                 columns.append(field(data, k))
             position += 1
 
-        expect(last == (1 if i == nodes - 1 else 0), "adj_tlast misplaced at beat %d" % (position - 1))
+        # Any row may end its packet, and row N - 1 must
+        if i == nodes - 1:
+            expect(last == 1, "adj_tlast missing at the end of the pass at beat %d" % (position - 1))
         rows.append((columns, scale_a, scale_b))
     return rows, position
 
--- a/model/test_lintel_model.py
+++ b/model/test_lintel_model.py
@@ -157,6 +157,12 @@
         self.assertEqual(model.format_beat(0xABC, 1), "1" + "0" * 29 + "ABC")
         self.assertEqual(len(model.format_beat((1 << 128) - 1, 0)), 33)
 
+    def test_row_tlast_layout(self):
+        tile = self.tile([[], [0, 1, 2, 0, 1, 2, 0, 1, 2], [2] * 8])
+        beats = model.adjacency_pass(tile, row_tlast=True)
+        self.assertEqual([last for _, last in beats], [1, 0, 0, 1, 0, 1])
+        self.assertEqual([data for data, _ in beats], [data for data, _ in model.adjacency_pass(tile)])
+
     def test_case_round_trip(self):
         directory = tempfile.mkdtemp()
         try:
@@ -180,5 +186,93 @@
             shutil.rmtree(directory)
 
 
+# ---------------------------------------------------------------------------
+# adj_tlast placement
+# ---------------------------------------------------------------------------
+class TlastTest(unittest.TestCase):
+
+    # Beats of a pass: 0 and 1 row 0, 2 to 5 row 1 (three index beats), 6 row 2
+    # (empty), 7 to 9 row 3 (two index beats), 10 row 4 (empty)
+    ROWS = [[1], [0, 1, 2, 3] * 5, [], [0, 1, 2, 3, 0, 1, 2, 3, 0], []]
+
+    def tile(self, rows):
+        tile = model.Tile(len(rows), 2, rows, [16384, -1, 2, -3], 13107, [])
+        for i, columns in enumerate(rows):
+            tile.scale_a[i] = 100 + i
+            tile.scale_b[i] = 200 + i
+        return tile
+
+    def stream(self, tile, passes):
+        beats = [model.config_beat(tile)]
+        for one_pass in passes:
+            beats.extend(one_pass)
+        return beats
+
+    def decode(self, tile, passes):
+        return model.decode_adjacency(self.stream(tile, passes))
+
+    def rows(self, tile):
+        return [(columns, tile.scale_a[i], tile.scale_b[i]) for i, columns in enumerate(tile.rows)]
+
+    def test_every_row_end(self):
+        tile = self.tile(self.ROWS)
+        row_pass = model.adjacency_pass(tile, row_tlast=True)
+        self.assertEqual([last for _, last in row_pass], [0, 1, 0, 0, 0, 1, 1, 0, 0, 1, 1])
+        self.assertEqual(self.decode(tile, [row_pass] * 4)[4], self.rows(tile))
+
+    def test_modes_mixed(self):
+        tile = self.tile(self.ROWS)
+        row_pass = model.adjacency_pass(tile, row_tlast=True)
+        end_pass = model.adjacency_pass(tile)
+        self.assertEqual(self.decode(tile, [row_pass, end_pass, row_pass, end_pass])[4], self.rows(tile))
+
+    def test_some_row_ends(self):
+        tile = self.tile(self.ROWS)
+        some = [list(beat) for beat in model.adjacency_pass(tile)]
+        some[1][1] = 1
+        some[6][1] = 1
+        self.assertEqual(self.decode(tile, [[tuple(beat) for beat in some]] * 4)[4], self.rows(tile))
+
+    def test_last_row_full(self):
+        tile = self.tile(self.ROWS[:4])
+        row_pass = model.adjacency_pass(tile, row_tlast=True)
+        self.assertEqual(row_pass[-1][1], 1)
+        self.assertEqual(self.decode(tile, [row_pass] * 4)[4], self.rows(tile))
+
+    def bad_pass(self, rows, beat, last):
+        tile = self.tile(rows)
+        good = model.adjacency_pass(tile, row_tlast=True)
+        bad = list(good)
+        bad[beat] = (bad[beat][0], last)
+        return tile, good, bad
+
+    def assert_rejected(self, rows, beat, last, text):
+        tile, good, bad = self.bad_pass(rows, beat, last)
+        for passes in ([bad, good, good, good], [good, good, good, bad]):
+            with self.assertRaisesRegex(model.StreamError, text):
+                self.decode(tile, passes)
+
+    def test_row_message_with_indices(self):
+        self.assert_rejected(self.ROWS, 2, 1, "adj_tlast inside row 1 at beat")
+
+    def test_middle_index_beat(self):
+        self.assert_rejected(self.ROWS, 4, 1, "adj_tlast inside row 1 at beat")
+
+    def test_first_index_beat(self):
+        self.assert_rejected(self.ROWS, 8, 1, "adj_tlast inside row 3 at beat")
+
+    def test_missing_on_empty_last_row(self):
+        self.assert_rejected(self.ROWS, 10, 0, "adj_tlast missing at the end of the pass")
+
+    def test_missing_on_last_index_beat(self):
+        self.assert_rejected(self.ROWS[:4], 9, 0, "adj_tlast missing at the end of the pass")
+
+    def test_hub_rows_beyond_n(self):
+        tile = self.tile([[0] * 300, [1] * 1024, []])
+        row_pass = model.adjacency_pass(tile, row_tlast=True)
+        self.assertEqual(len(row_pass), 3 + 38 + 128)
+        self.assertEqual(self.decode(tile, [row_pass] * 4)[4], self.rows(tile))
+
+
 if __name__ == "__main__":
     unittest.main()
