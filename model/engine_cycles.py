# ---------------------------------------------------------------------------
# engine_cycles.py  Cycle model of one layer engine
# ---------------------------------------------------------------------------
import argparse
import collections
import multiprocessing
import os
import random
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lintel_model as model

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
BANKS           = 4
SCHEMES         = ("staged", "parallel", "first")
WORD_INDICES    = 4
QUEUE_WORDS     = 128
ROW_FIFO        = 16
STAGING         = 12
CROSSING_DEPTH  = 64
CROSSING_DELAY  = 3
QUEUE_DELAY     = 2
GATHER_LATENCY  = 6
WRAP_DELAY      = 1
MULTIPLY_CYCLES = 2
CANDIDATES      = 2
ROW_STARTS      = 1

# clock periods in a common time unit: core_clk is 10 units, noc_clk 1.0 ns;
# the default is the 1.1 GHz grade (units of 1/11 ns), --core-ghz sets another
CORE_PERIOD     = 10
NOC_PERIOD      = 11
NOC_GHZ         = 1.0

TILE_NODES      = 1024
TILE_DEGREE     = 16.0
FLOOR_TARGET    = 3.3
WATCHDOG        = 200000


# ---------------------------------------------------------------------------
# Lane state
# ---------------------------------------------------------------------------
class Row:
    def __init__(self, length):
        self.length = length
        self.issued = 0
        self.ready = None


class Lane:
    def __init__(self):
        self.buffer = collections.deque()
        self.rows = []


# ---------------------------------------------------------------------------
# Engine
# ---------------------------------------------------------------------------
class Engine:
    def __init__(self, lanes, buffer_size, row_slots, scheme):
        self.lane_count = lanes
        self.buffer_size = buffer_size
        self.row_slots = row_slots
        self.scheme = scheme

    def bank_of(self, lanes, number, position):
        return lanes[number].buffer[position][1] % BANKS

    def grant(self, lanes, candidates, bank_pointer):
        granted = [None] * self.lane_count
        if self.scheme == "parallel":
            # A lane granted by both of its banks takes its first index, and
            # the other bank stays idle for the cycle.
            for bank in range(BANKS):
                for step in range(self.lane_count):
                    number = (bank_pointer[bank] + step) % self.lane_count
                    hits = [p for p in candidates[number] if self.bank_of(lanes, number, p) == bank]
                    if hits:
                        if granted[number] is None or hits[0] < granted[number]:
                            granted[number] = hits[0]
                        bank_pointer[bank] = (number + 1) % self.lane_count
                        break
            return granted

        # first choices, then second choices of lanes still without a grant
        stages = 1 if self.scheme == "first" else CANDIDATES
        bank_taken = [False] * BANKS
        for stage in range(stages):
            for bank in range(BANKS):
                if bank_taken[bank]:
                    continue
                for step in range(self.lane_count):
                    number = (bank_pointer[bank] + step) % self.lane_count
                    choice = candidates[number]
                    if granted[number] is not None or len(choice) <= stage:
                        continue
                    if self.bank_of(lanes, number, choice[stage]) != bank:
                        continue
                    granted[number] = choice[stage]
                    bank_taken[bank] = True
                    bank_pointer[bank] = (number + 1) % self.lane_count
                    break
        return granted

    def choose_lane(self, lanes):
        best = None
        for number, lane in enumerate(lanes):
            if len(lane.rows) >= self.row_slots:
                continue
            if best is None or len(lane.buffer) < len(lanes[best].buffer):
                best = number
        return best

    def run(self, beats, nodes):
        lanes = [Lane() for _ in range(self.lane_count)]

        # crossing FIFO, full at pass start
        crossing = collections.deque()
        next_beat = 0
        while next_beat < len(beats) and len(crossing) < CROSSING_DEPTH:
            crossing.append((beats[next_beat], 0))
            next_beat += 1
        noc_time = 0

        # front end
        staging = []
        row_left = 0
        popped = 0
        queue = collections.deque()
        row_fifo = collections.deque()

        # dispatcher
        current = None
        word_position = 0

        # arbiters and multiplier
        bank_pointer = [0] * BANKS
        multiply_pointer = 0
        multiply_free = 0
        finished = 0
        end = 0
        cycle = 0

        # Stages run from the stream down, so each one sees the space and the
        # counts that the stages below it left at the end of the last cycle.
        while finished < nodes:
            if cycle > WATCHDOG:
                raise RuntimeError("engine did not finish the pass")

            # noc side
            while noc_time <= cycle * CORE_PERIOD:
                if next_beat < len(beats) and len(crossing) < CROSSING_DEPTH:
                    crossing.append((beats[next_beat], cycle + CROSSING_DELAY))
                    next_beat += 1
                noc_time += NOC_PERIOD

            # front end word write
            stream_done = popped == len(beats)
            if len(queue) < QUEUE_WORDS and (len(staging) >= WORD_INDICES or (stream_done and staging)):
                queue.append((staging[:WORD_INDICES], cycle + QUEUE_DELAY))
                del staging[:WORD_INDICES]

            # front end beat decode
            if crossing and crossing[0][1] <= cycle:
                data = crossing[0][0][0]
                if model.beat_type(data) == model.TYPE_ROW:
                    if len(row_fifo) < ROW_FIFO:
                        row_left = model.field(data, 1)
                        row_fifo.append((row_left, cycle + 1))
                        crossing.popleft()
                        popped += 1
                else:
                    count = min(model.INDEX_BEAT, row_left)
                    if len(staging) + count <= STAGING:
                        staging.extend(model.field(data, k) for k in range(count))
                        row_left -= count
                        crossing.popleft()
                        popped += 1

            # dispatcher
            starts = 0
            word_taken = False
            while True:
                if current is None:
                    if starts == ROW_STARTS or not row_fifo or row_fifo[0][1] > cycle:
                        break
                    number = self.choose_lane(lanes)
                    if number is None:
                        break
                    length = row_fifo.popleft()[0]
                    starts += 1
                    row = Row(length)
                    lanes[number].rows.append(row)
                    if length == 0:
                        row.ready = cycle + 1
                        continue
                    current = [number, row, length]
                if word_taken or not queue or queue[0][1] > cycle:
                    break
                number, row, left = current
                word = queue[0][0]
                lane = lanes[number]
                take = min(len(word) - word_position, left, self.buffer_size - len(lane.buffer))
                if take == 0:
                    break
                for k in range(take):
                    lane.buffer.append((row, word[word_position + k], cycle + 1))
                word_position += take
                current[2] -= take
                if current[2] == 0:
                    current = None
                if word_position == len(word):
                    queue.popleft()
                    word_position = 0
                    word_taken = True

            # lane candidates
            candidates = []
            for lane in lanes:
                choice = []
                buffer = lane.buffer
                if buffer and buffer[0][2] <= cycle:
                    choice.append(0)
                    if len(buffer) > 1 and buffer[1][2] <= cycle and buffer[1][0] is buffer[0][0]:
                        choice.append(1)
                candidates.append(choice)

            granted = self.grant(lanes, candidates, bank_pointer)

            # issue
            for number, position in enumerate(granted):
                if position is None:
                    continue
                buffer = lanes[number].buffer
                row = buffer[position][0]
                del buffer[position]
                row.issued += 1
                if row.issued == row.length:
                    row.ready = cycle + GATHER_LATENCY + WRAP_DELAY

            # row-end multiplier
            if cycle >= multiply_free:
                for step in range(self.lane_count):
                    number = (multiply_pointer + step) % self.lane_count
                    rows = lanes[number].rows
                    ready = [row for row in rows if row.ready is not None and row.ready <= cycle]
                    if not ready:
                        continue
                    rows.remove(ready[0])
                    finished += 1
                    multiply_free = cycle + MULTIPLY_CYCLES
                    multiply_pointer = (number + 1) % self.lane_count
                    end = cycle + MULTIPLY_CYCLES + 1
                    break

            cycle += 1

        return end


# ---------------------------------------------------------------------------
# Bench
# ---------------------------------------------------------------------------
def bench_tile(seed):
    rng = random.Random(seed)
    rows = model.random_rows(rng, TILE_NODES, TILE_DEGREE)
    return model.Tile(TILE_NODES, 1, rows, [0] * (model.LAYERS + 1), 0, [[0] * TILE_NODES])


def set_clocks(core_ghz):
    """Sets noc_clk's period in units of a tenth of core_clk's period."""
    global NOC_PERIOD
    units = CORE_PERIOD * core_ghz / NOC_GHZ
    if abs(units - round(units)) > 1e-9:
        raise SystemExit("engine_cycles.py: core_clk of %g GHz is no whole number of tenths of noc_clk" % core_ghz)
    NOC_PERIOD = int(round(units))


def measure(job):
    scheme, lanes, buffer_size, row_slots, seed, core_ghz = job
    set_clocks(core_ghz)
    tile = bench_tile(seed)
    cycles = Engine(lanes, buffer_size, row_slots, scheme).run(model.adjacency_pass(tile), tile.nodes)
    return job[:5], tile.nonzeros() / cycles


def column_head(scheme, buffer_size, row_slots, schemes):
    text = "%d idx, %d slot%s" % (buffer_size, row_slots, "s" if row_slots > 1 else "")
    return scheme + ", " + text if len(schemes) > 1 else text


def print_table(heads, lines):
    widths = [max(len(cells[k]) for cells in [heads] + lines) for k in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for cells in [heads, None] + lines + [None]:
        if cells is None:
            print(rule)
        else:
            print("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())


def main(argv):
    parser = argparse.ArgumentParser(prog="engine_cycles.py")
    parser.add_argument("--lanes", type=int, nargs="+", default=list(range(6, 13)))
    parser.add_argument("--buffers", type=int, nargs="+", default=[24, 16])
    parser.add_argument("--slots", type=int, nargs="+", default=[2, 1])
    parser.add_argument("--grant", nargs="+", choices=SCHEMES, default=["staged"])
    parser.add_argument("--seeds", type=int, nargs="+", default=list(range(1, 9)))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--core-ghz", type=float, default=1.1, help="core_clk frequency; noc_clk is 1.0 GHz")
    args = parser.parse_args(argv)
    set_clocks(args.core_ghz)

    columns = [(scheme, size, slots) for scheme in args.grant for size in args.buffers for slots in args.slots]
    jobs = [(scheme, lanes, size, slots, seed, args.core_ghz)
            for scheme, size, slots in columns for lanes in args.lanes for seed in args.seeds]
    with multiprocessing.Pool(args.jobs) as pool:
        results = dict(pool.map(measure, jobs))

    # mean and lowest figure per cell, floor per column
    heads = ["LANES"] + [column_head(scheme, size, slots, args.grant) for scheme, size, slots in columns]
    lines = []
    floors = [None] * len(columns)
    for lanes in args.lanes:
        cells = [str(lanes)]
        for k, (scheme, size, slots) in enumerate(columns):
            figures = [results[(scheme, lanes, size, slots, seed)] for seed in args.seeds]
            cells.append("%.2f (%.2f)" % (statistics.mean(figures), min(figures)))
            if floors[k] is None and min(figures) >= FLOOR_TARGET:
                floors[k] = lanes
        lines.append(cells)
    lines.append(["floor"] + [str(floor) if floor is not None else "none" for floor in floors])

    print_table(heads, lines)
    print("mean (lowest) nonzeros per core cycle, %d-node tiles of mean degree %g, seeds %s, "
          "core_clk %g GHz, noc_clk %g GHz"
          % (TILE_NODES, TILE_DEGREE, " ".join(str(seed) for seed in args.seeds), args.core_ghz, NOC_GHZ))
    print("floor: smallest LANES whose lowest figure is at least %.1f" % FLOOR_TARGET)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
