# ---------------------------------------------------------------------------
# test_lintel_model.py  Hand-computed checks of the slice model
# ---------------------------------------------------------------------------
import math
import os
import shutil
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lintel_model as model


# ---------------------------------------------------------------------------
# Row arithmetic
# ---------------------------------------------------------------------------
class RowTest(unittest.TestCase):

    def loop(self, values):
        loop = model.LoopSum()
        for value in values:
            loop.add(value)
        return loop

    def test_scales(self):
        self.assertEqual(model.degree_scales(0), (0, 0))
        self.assertEqual(model.degree_scales(1), (32768, 32768))
        self.assertEqual(model.degree_scales(4), (16384, 8192))
        self.assertEqual(model.degree_scales(257), (2044, 128))
        self.assertEqual(model.degree_scales(300), (1892, 109))
        for length in range(1, model.MAX_ROW_LENGTH + 1):
            scale_a = math.floor(32768 / math.sqrt(length) + 0.5)
            scale_b = math.floor(32768 / length + 0.5)
            self.assertEqual(model.degree_scales(length), (scale_a, scale_b), length)

    def test_hub_300_positive(self):
        loop = self.loop([28000] * 300)
        self.assertEqual(loop.sum24, -8377216)
        self.assertEqual(loop.wrap, 1)
        self.assertEqual(loop.total(), 8400000)
        self.assertEqual(model.row_end(loop.total(), 1892, 109), (32767, 27942))

        # the 24-bit sum alone would saturate the wrong way
        self.assertEqual(model.row_end(loop.sum24, 1892, 109), (-32768, -27866))

    def test_row_257_full_scale(self):
        loop = self.loop([32767] * 257)
        self.assertEqual(loop.sum24, -8356097)
        self.assertEqual(loop.wrap, 1)
        self.assertEqual(loop.total(), 8421119)
        self.assertEqual(model.row_end(loop.total(), 2044, 128), (32767, 32767))

    def test_row_1024_wrap_two(self):
        loop = self.loop([32767] * 1024)
        self.assertEqual(loop.sum24, -1024)
        self.assertEqual(loop.wrap, -2)
        self.assertEqual(loop.total(), 33553408)
        self.assertEqual(model.row_end(loop.total(), 1024, 32), (32767, 32767))

        loop = self.loop([-32768] * 1024)
        self.assertEqual(loop.sum24, 0)
        self.assertEqual(loop.wrap, -2)
        self.assertEqual(loop.total(), -33554432)
        self.assertEqual(model.row_end(loop.total(), 1024, 32), (-32768, -32768))

    def test_wrap_returns(self):
        loop = self.loop([32767] * 300 + [-32768] * 300)
        self.assertEqual(loop.wrap, 0)
        self.assertEqual(loop.total(), -300)

    def test_empty_row(self):
        scale_a, scale_b = model.degree_scales(0)
        self.assertEqual(model.row_sum([], [5, 6]), 0)
        self.assertEqual(model.row_end(0, scale_a, scale_b), (0, 0))

    def test_exact_halves(self):
        self.assertEqual(model.row_end(1, 16384, 16384), (1, 1))
        self.assertEqual(model.row_end(-1, 16384, 16384), (0, 0))
        self.assertEqual(model.row_end(3, 16384, 16384), (2, 2))
        self.assertEqual(model.row_end(-3, 16384, 16384), (-1, -1))

        # 257 / 2 = 128.5 rounds up, 257 / 4 = 64.25 rounds down
        total = model.row_sum([0, 1, 2, 3], [100, 200, -50, 7])
        self.assertEqual(total, 257)
        self.assertEqual(model.row_end(total, 16384, 8192), (129, 64))


# ---------------------------------------------------------------------------
# Combination
# ---------------------------------------------------------------------------
class CombineTest(unittest.TestCase):

    def test_leaky(self):
        self.assertEqual(model.leaky(100, 13107), 100)
        self.assertEqual(model.leaky(0, 13107), 0)
        self.assertEqual(model.leaky(-100, 13107), -20)
        self.assertEqual(model.leaky(-1, 65535), -1)
        self.assertEqual(model.leaky(-32768, 65535), -32767)
        self.assertEqual(model.leaky(-1, 0), 0)

    def test_leaky_halves(self):
        self.assertEqual(model.leaky(-1, 32768), 0)
        self.assertEqual(model.leaky(-3, 32768), -1)
        self.assertEqual(model.leaky(-4, 32768), -2)

    def test_combine(self):
        values = [1000, -2000, 300, -4]
        weights = [8192, 4096, -16384, 16384]
        self.assertEqual(model.combine(values, weights, 32768), -52)

    def test_combine_halves(self):
        self.assertEqual(model.combine([1, 0, 0, 0], [8192, 0, 0, 0], 0), 1)
        self.assertEqual(model.combine([1, 0, 0, 0], [-8192, 0, 0, 0], 0), 0)

    def test_combine_saturates(self):
        self.assertEqual(model.combine([32767] * 4, [16384] * 4, 0), 32767)
        self.assertEqual(model.combine([-32768] * 4, [16384] * 4, 65535), -32768)


# ---------------------------------------------------------------------------
# Streams and files
# ---------------------------------------------------------------------------
class StreamTest(unittest.TestCase):

    def tile(self, rows):
        return model.Tile(len(rows), 1, rows, [16384, -1, 2, -3], 13107, [[0] * len(rows)])

    def test_config(self):
        data, last = model.config_beat(self.tile([[0]]))
        self.assertEqual(last, 1)
        self.assertEqual(data, 0x1000_3333_FFFD_0002_FFFF_4000_0001_0001)

    def test_pass_layout(self):
        tile = self.tile([[], [0, 1, 2, 0, 1, 2, 0, 1, 2], [2] * 8])
        beats = model.adjacency_pass(tile)
        self.assertEqual([last for _, last in beats], [0, 0, 0, 0, 0, 1])
        self.assertEqual(beats[0][0], 0x2000_0000_0000_0000_0000_0000_0000_0000)
        self.assertEqual(beats[1][0], 0x2000_0000_0000_0000_0E39_2AAB_0009_0001)
        self.assertEqual(beats[3][0], 0x0000_0000_0000_0000_0000_0000_0000_0002)

    def test_last_row_empty(self):
        beats = model.adjacency_pass(self.tile([[1], []]))
        self.assertEqual(len(beats), 3)
        self.assertEqual(beats[2], (0x2000_0000_0000_0000_0000_0000_0000_0001, 1))

    def test_tile_beat_counts(self):
        tile = self.tile([[0], [1, 0]])
        tile.features = 2
        self.assertEqual(len(model.adjacency_stream(tile)), 1 + 4 * 4)
        self.assertEqual(model.column_order(1), [("layer0", 0), ("combine", 0)])
        self.assertEqual(model.column_order(3), [("layer0", 0), ("layer0", 1), ("layer0", 2),
                                                 ("combine", 0), ("combine", 1), ("combine", 2)])

    def test_line_format(self):
        self.assertEqual(model.format_beat(0xABC, 1), "1" + "0" * 29 + "ABC")
        self.assertEqual(len(model.format_beat((1 << 128) - 1, 0)), 33)

    def test_row_tlast_layout(self):
        tile = self.tile([[], [0, 1, 2, 0, 1, 2, 0, 1, 2], [2] * 8])
        beats = model.adjacency_pass(tile, row_tlast=True)
        self.assertEqual([last for _, last in beats], [1, 0, 0, 1, 0, 1])
        self.assertEqual([data for data, _ in beats], [data for data, _ in model.adjacency_pass(tile)])

    def test_case_round_trip(self):
        directory = tempfile.mkdtemp()
        try:
            tile = model.generate_tile(20, 3, 4.0, 7, positive_hub=300, empty_rows=1)
            model.write_case(tile, directory, "test")
            self.assertEqual(model.check_case(directory)[:2], (20, 3))

            # one wrong record value
            path = os.path.join(directory, "expected_layer.hex")
            lines = open(path).read().splitlines()
            lines[5] = lines[5][:-5] + ("0" if lines[5][-5] != "0" else "1") + lines[5][-4:]
            open(path, "w").write("\n".join(lines) + "\n")
            with self.assertRaises(model.StreamError):
                model.check_case(directory)

            # a line that does not parse
            open(path, "a").write("1 5000\n")
            with self.assertRaises(ValueError):
                model.check_case(directory)
        finally:
            shutil.rmtree(directory)


# ---------------------------------------------------------------------------
# adj_tlast placement
# ---------------------------------------------------------------------------
class TlastTest(unittest.TestCase):

    # Beats of a pass: 0 and 1 row 0, 2 to 5 row 1 (three index beats), 6 row 2
    # (empty), 7 to 9 row 3 (two index beats), 10 row 4 (empty)
    ROWS = [[1], [0, 1, 2, 3] * 5, [], [0, 1, 2, 3, 0, 1, 2, 3, 0], []]

    def tile(self, rows):
        tile = model.Tile(len(rows), 2, rows, [16384, -1, 2, -3], 13107, [])
        for i, columns in enumerate(rows):
            tile.scale_a[i] = 100 + i
            tile.scale_b[i] = 200 + i
        return tile

    def stream(self, tile, passes):
        beats = [model.config_beat(tile)]
        for one_pass in passes:
            beats.extend(one_pass)
        return beats

    def decode(self, tile, passes):
        return model.decode_adjacency(self.stream(tile, passes))

    def rows(self, tile):
        return [(columns, tile.scale_a[i], tile.scale_b[i]) for i, columns in enumerate(tile.rows)]

    def test_every_row_end(self):
        tile = self.tile(self.ROWS)
        row_pass = model.adjacency_pass(tile, row_tlast=True)
        self.assertEqual([last for _, last in row_pass], [0, 1, 0, 0, 0, 1, 1, 0, 0, 1, 1])
        self.assertEqual(self.decode(tile, [row_pass] * 4)[4], self.rows(tile))

    def test_modes_mixed(self):
        tile = self.tile(self.ROWS)
        row_pass = model.adjacency_pass(tile, row_tlast=True)
        end_pass = model.adjacency_pass(tile)
        self.assertEqual(self.decode(tile, [row_pass, end_pass, row_pass, end_pass])[4], self.rows(tile))

    def test_some_row_ends(self):
        tile = self.tile(self.ROWS)
        some = [list(beat) for beat in model.adjacency_pass(tile)]
        some[1][1] = 1
        some[6][1] = 1
        self.assertEqual(self.decode(tile, [[tuple(beat) for beat in some]] * 4)[4], self.rows(tile))

    def test_last_row_full(self):
        tile = self.tile(self.ROWS[:4])
        row_pass = model.adjacency_pass(tile, row_tlast=True)
        self.assertEqual(row_pass[-1][1], 1)
        self.assertEqual(self.decode(tile, [row_pass] * 4)[4], self.rows(tile))

    def bad_pass(self, rows, beat, last):
        tile = self.tile(rows)
        good = model.adjacency_pass(tile, row_tlast=True)
        bad = list(good)
        bad[beat] = (bad[beat][0], last)
        return tile, good, bad

    def assert_rejected(self, rows, beat, last, text):
        tile, good, bad = self.bad_pass(rows, beat, last)
        for passes in ([bad, good, good, good], [good, good, good, bad]):
            with self.assertRaisesRegex(model.StreamError, text):
                self.decode(tile, passes)

    def test_row_message_with_indices(self):
        self.assert_rejected(self.ROWS, 2, 1, "adj_tlast inside row 1 at beat")

    def test_middle_index_beat(self):
        self.assert_rejected(self.ROWS, 4, 1, "adj_tlast inside row 1 at beat")

    def test_first_index_beat(self):
        self.assert_rejected(self.ROWS, 8, 1, "adj_tlast inside row 3 at beat")

    def test_missing_on_empty_last_row(self):
        self.assert_rejected(self.ROWS, 10, 0, "adj_tlast missing at the end of the pass")

    def test_missing_on_last_index_beat(self):
        self.assert_rejected(self.ROWS[:4], 9, 0, "adj_tlast missing at the end of the pass")

    def test_hub_rows_beyond_n(self):
        tile = self.tile([[0] * 300, [1] * 1024, []])
        row_pass = model.adjacency_pass(tile, row_tlast=True)
        self.assertEqual(len(row_pass), 3 + 38 + 128)
        self.assertEqual(self.decode(tile, [row_pass] * 4)[4], self.rows(tile))


if __name__ == "__main__":
    unittest.main()
