# ---------------------------------------------------------------------------
# lintel_model.py  Bit-exact slice model and vector files
# ---------------------------------------------------------------------------
import argparse
import math
import os
import random
import re
import sys

# ---------------------------------------------------------------------------
# Sizes and type codes
# ---------------------------------------------------------------------------
VALUE_MIN      = -32768
VALUE_MAX      = 32767
SCALE_MAX      = 65535
FIELD_MASK     = 0xFFFF
FIELDS         = 8
LOOP_BITS      = 24
WRAP_BITS      = 2
SUM_BITS       = 26
LAYERS         = 3
MAX_NODES      = 1024
MAX_FEATURES   = 1024
MAX_ROW_LENGTH = 1024
INDEX_BEAT     = 8
MAX_MEAN       = 100.0

TYPE_CONFIG    = 0x1
TYPE_ROW       = 0x2
TYPE_LAYER0    = 0x3
TYPE_COMBINE   = 0x4
TYPE_LAYER_REC = 0x5
TYPE_COMB_REC  = 0x6

LOOP_MIN       = -(1 << (LOOP_BITS - 1))
LOOP_MAX       = (1 << (LOOP_BITS - 1)) - 1

HOT_NODES      = 4
HOT_LOW        = 28000
HOT_HIGH       = 32767

MODEL_PATH     = "model/lintel_model.py"
HEX_LINE       = re.compile(r"^[01][0-9A-Fa-f]{32}$")


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------
def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(VALUE_MIN, min(VALUE_MAX, value))


def degree_scales(length):
    if length == 0:
        return 0, 0

    # round(2^15 / sqrt(d)) = floor((isqrt(2^32 / d) + 1) / 2), exact in integers
    scale_a = (math.isqrt((1 << 32) // length) + 1) // 2
    scale_b = ((1 << 16) + length) // (2 * length)
    return min(scale_a, SCALE_MAX), min(scale_b, SCALE_MAX)


class LoopSum:
    def __init__(self):
        self.sum24 = 0
        self.wrap = 0
        self.exact = 0

    def add(self, value):
        total = self.sum24 + value
        self.sum24 = to_signed(total, LOOP_BITS)

        # wrap count follows the signed overflow of the 24-bit add
        step = 0
        if total > LOOP_MAX:
            step = 1
        elif total < LOOP_MIN:
            step = -1
        self.wrap = to_signed(self.wrap + step, WRAP_BITS)
        self.exact += value

    def total(self):
        # The count itself reaches +-2 on long rows and is kept modulo 4, so
        # the sum is rebuilt in 26-bit arithmetic rather than by concatenation.
        sum26 = to_signed(self.sum24 + self.wrap * (1 << LOOP_BITS), SUM_BITS)
        assert sum26 == self.exact, (sum26, self.exact)
        return sum26


def row_sum(columns, x_values):
    loop = LoopSum()
    for column in columns:
        loop.add(x_values[column])
    return loop.total()


def row_end(total, scale_a, scale_b):
    value = sat16((total * scale_a + (1 << 14)) >> 15)
    x_value = sat16((total * scale_b + (1 << 14)) >> 15)
    return value, x_value


def leaky(value, slope):
    if value >= 0:
        return value
    return (value * slope + (1 << 15)) >> 16


def combine(values, weights, slope):
    total = 0
    for value, weight in zip(values, weights):
        total += leaky(value, slope) * weight
    return sat16((total + (1 << 13)) >> 14)


# ---------------------------------------------------------------------------
# Tile
# ---------------------------------------------------------------------------
class Tile:
    def __init__(self, nodes, features, rows, weights, slope, layer0):
        self.nodes = nodes
        self.features = features
        self.rows = rows
        self.weights = weights
        self.slope = slope
        self.layer0 = layer0
        self.scale_a = []
        self.scale_b = []
        for columns in rows:
            scale_a, scale_b = degree_scales(len(columns))
            self.scale_a.append(scale_a)
            self.scale_b.append(scale_b)

    def nonzeros(self):
        return sum(len(columns) for columns in self.rows)


def layer0_x(tile, feature):
    values = tile.layer0[feature]
    return [sat16((values[n] * tile.scale_a[n] + (1 << 14)) >> 15) for n in range(tile.nodes)]


def propagate(tile, x_values):
    values = []
    next_x = []
    for i, columns in enumerate(tile.rows):
        total = row_sum(columns, x_values)
        value, x_value = row_end(total, tile.scale_a[i], tile.scale_b[i])
        values.append(value)
        next_x.append(x_value)
    return values, next_x


def run_tile(tile):
    embeddings = []
    for feature in range(tile.features):
        layers = [list(tile.layer0[feature])]
        x_values = layer0_x(tile, feature)
        for layer in range(LAYERS):
            values, x_values = propagate(tile, x_values)
            layers.append(values)
        embeddings.append(layers)
    return embeddings


def combine_tile(tile, embeddings):
    outputs = []
    for layers in embeddings:
        outputs.append([combine([layers[k][n] for k in range(LAYERS + 1)], tile.weights, tile.slope)
                        for n in range(tile.nodes)])
    return outputs


# ---------------------------------------------------------------------------
# Tile generator
# ---------------------------------------------------------------------------
def poisson(rng, mean):
    limit = math.exp(-mean)
    count = 0
    product = rng.random()
    while product > limit:
        count += 1
        product *= rng.random()
    return count


def random_rows(rng, nodes, mean_degree):
    rows = []
    for _ in range(nodes):
        length = min(poisson(rng, mean_degree), MAX_ROW_LENGTH)
        rows.append([rng.randrange(nodes) for _ in range(length)])
    return rows


def generate_tile(nodes, features, mean_degree, seed, positive_hub=0, negative_hub=0, empty_rows=0):
    if not 1 <= nodes <= MAX_NODES:
        raise ValueError("node count must be 1..%d" % MAX_NODES)
    if not 1 <= features <= MAX_FEATURES:
        raise ValueError("feature count must be 1..%d" % MAX_FEATURES)
    if not 0.0 <= mean_degree <= MAX_MEAN:
        raise ValueError("mean degree must be 0..%g" % MAX_MEAN)
    for length in (positive_hub, negative_hub):
        if not 0 <= length <= MAX_ROW_LENGTH:
            raise ValueError("hub length must be 0..%d" % MAX_ROW_LENGTH)
    if empty_rows < 0:
        raise ValueError("empty row count must not be negative")

    rng = random.Random(seed)
    rows = random_rows(rng, nodes, mean_degree)
    layer0 = [[rng.randint(VALUE_MIN, VALUE_MAX) for _ in range(nodes)] for _ in range(features)]

    # special rows
    hubs = [(length, sign) for length, sign in ((positive_hub, 1), (negative_hub, -1)) if length]
    special = len(hubs) * (1 + HOT_NODES) + max(0, empty_rows - 1)
    if special + 1 > nodes:
        raise ValueError("tile too small for the requested hub and empty rows")
    picked = rng.sample(range(nodes - 1), special)

    # A hub reads only hot nodes, each a self-loop of length 1 (so a = b = 1.0),
    # so its sum stays large in every layer and its loop add overflows each time.
    for length, sign in hubs:
        hub = picked.pop()
        hot = [picked.pop() for _ in range(HOT_NODES)]
        for node in hot:
            rows[node] = [node]
            for feature in range(features):
                layer0[feature][node] = sign * rng.randint(HOT_LOW, HOT_HIGH)
        rows[hub] = [rng.choice(hot) for _ in range(length)]

    # empty rows, the last row first
    if empty_rows:
        rows[nodes - 1] = []
        for _ in range(empty_rows - 1):
            rows[picked.pop()] = []

    weights = [rng.randint(-(1 << 14), 1 << 14) for _ in range(LAYERS + 1)]
    slope = rng.randint(0, SCALE_MAX)
    return Tile(nodes, features, rows, weights, slope, layer0)


# ---------------------------------------------------------------------------
# Beats
# ---------------------------------------------------------------------------
def pack(fields):
    data = 0
    for k, value in enumerate(fields):
        data |= (value & FIELD_MASK) << (16 * k)
    return data


def field(data, k):
    return (data >> (16 * k)) & FIELD_MASK


def signed_field(data, k):
    return to_signed(field(data, k), 16)


def header(type_code, fields):
    return pack(list(fields) + [0] * (FIELDS - 1 - len(fields)) + [type_code << 12])


def beat_type(data):
    return data >> 124


# ---------------------------------------------------------------------------
# Adjacency stream
# ---------------------------------------------------------------------------
def config_beat(tile):
    return header(TYPE_CONFIG, [tile.nodes, tile.features] + tile.weights + [tile.slope]), 1


def adjacency_pass(tile, row_tlast=False):
    beats = []
    for i, columns in enumerate(tile.rows):
        beats.append([header(TYPE_ROW, [i, len(columns), tile.scale_a[i], tile.scale_b[i]]), 0])
        for start in range(0, len(columns), INDEX_BEAT):
            chunk = columns[start:start + INDEX_BEAT]
            beats.append([pack(chunk + [0] * (INDEX_BEAT - len(chunk))), 0])
        if row_tlast:
            beats[-1][1] = 1
    beats[-1][1] = 1
    return [tuple(beat) for beat in beats]


def adjacency_stream(tile):
    beats = [config_beat(tile)]
    one_pass = adjacency_pass(tile)
    for _ in range(tile.features + 2):
        beats.extend(one_pass)
    return beats


# ---------------------------------------------------------------------------
# Column stream
# ---------------------------------------------------------------------------
def node_beat(values, first, nodes):
    return pack([values[n] if n < nodes else 0 for n in range(first, first + INDEX_BEAT)])


def layer0_packet(tile, feature):
    x_values = layer0_x(tile, feature)
    beats = [(header(TYPE_LAYER0, [feature]), 0)]
    for first in range(0, tile.nodes, INDEX_BEAT):
        beats.append((node_beat(x_values, first, tile.nodes), 0))
    beats[-1] = (beats[-1][0], 1)
    return beats


def combination_packet(tile, feature, layers):
    beats = [(header(TYPE_COMBINE, [feature]), 0)]
    for first in range(0, tile.nodes, INDEX_BEAT):
        for k in range(LAYERS + 1):
            beats.append((node_beat(layers[k], first, tile.nodes), 0))
    beats[-1] = (beats[-1][0], 1)
    return beats


def column_order(features):
    # layer-0 columns two ahead, then a combination packet after each later column
    order = [("layer0", g) for g in range(min(2, features))]
    for g in range(2, features):
        order.append(("layer0", g))
        order.append(("combine", g - 2))
    for g in range(max(0, features - 2), features):
        order.append(("combine", g))
    return order


def column_stream(tile, embeddings):
    beats = []
    for kind, feature in column_order(tile.features):
        if kind == "layer0":
            beats.extend(layer0_packet(tile, feature))
        else:
            beats.extend(combination_packet(tile, feature, embeddings[feature]))
    return beats


# ---------------------------------------------------------------------------
# Write stream
# ---------------------------------------------------------------------------
def layer_record(node, value, layer, feature):
    return header(TYPE_LAYER_REC, [node, value, layer, feature]), 1


def layer_records(tile, embeddings):
    records = []
    for pass_index in range(tile.features + 2):
        for engine in range(LAYERS):
            feature = pass_index - engine
            if not 0 <= feature < tile.features:
                continue
            values = embeddings[feature][engine + 1]
            for node in range(tile.nodes):
                records.append(layer_record(node, values[node], engine + 1, feature))
    return records


def combination_records(tile, outputs):
    beats = []
    for feature, values in enumerate(outputs):
        for first in range(0, tile.nodes, INDEX_BEAT):
            beats.append((header(TYPE_COMB_REC, [first, feature]), 0))
            beats.append((node_beat(values, first, tile.nodes), 1))
    return beats


# ---------------------------------------------------------------------------
# Vector files
# ---------------------------------------------------------------------------
def format_beat(data, last):
    return "%X%032X" % (last, data)


def write_vectors(path, beats, command):
    with open(path, "w") as handle:
        handle.write("// generated by %s\n" % command)
        for data, last in beats:
            handle.write(format_beat(data, last) + "\n")


def read_vectors(path):
    beats = []
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("//"):
                continue
            if not HEX_LINE.match(text):
                raise ValueError("%s:%d: unparsed line %r" % (path, line_number, text))
            beats.append((int(text[1:], 16), int(text[0])))
    return beats


def write_params(path, tile):
    values = [tile.nodes, tile.features] + tile.weights + [tile.slope]
    with open(path, "w") as handle:
        handle.write(" ".join(str(value) for value in values) + "\n")


def read_params(path):
    with open(path) as handle:
        words = handle.read().split()
    if len(words) != 7:
        raise ValueError("%s: expected 7 numbers, found %d" % (path, len(words)))
    return [int(word) for word in words]


def write_case(tile, directory, command):
    embeddings = run_tile(tile)
    outputs = combine_tile(tile, embeddings)
    os.makedirs(directory, exist_ok=True)
    write_vectors(os.path.join(directory, "adj.hex"), adjacency_stream(tile), command)
    write_vectors(os.path.join(directory, "col.hex"), column_stream(tile, embeddings), command)
    write_vectors(os.path.join(directory, "expected_layer.hex"), layer_records(tile, embeddings), command)
    write_vectors(os.path.join(directory, "expected_comb.hex"), combination_records(tile, outputs), command)
    write_params(os.path.join(directory, "params.txt"), tile)
    return embeddings, outputs


# ---------------------------------------------------------------------------
# Stream decoders
# ---------------------------------------------------------------------------
class StreamError(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise StreamError(message)


def decode_config(beat):
    data, last = beat
    expect(beat_type(data) == TYPE_CONFIG and field(data, 7) == TYPE_CONFIG << 12,
           "first adjacency beat is no configuration")
    expect(last == 1, "configuration without adj_tlast")
    nodes = field(data, 0)
    features = field(data, 1)
    expect(1 <= nodes <= MAX_NODES and 1 <= features <= MAX_FEATURES, "configuration out of range")
    weights = [signed_field(data, 2 + k) for k in range(LAYERS + 1)]
    return nodes, features, weights, field(data, 6)


def decode_pass(beats, position, nodes):
    rows = []
    for i in range(nodes):
        expect(position < len(beats), "adjacency ends inside a pass")
        data, last = beats[position]
        expect(beat_type(data) == TYPE_ROW and field(data, 7) == TYPE_ROW << 12,
               "row message expected at beat %d" % position)
        expect(field(data, 0) == i, "row %d out of order at beat %d" % (field(data, 0), position))
        length = field(data, 1)
        expect(length <= MAX_ROW_LENGTH, "row length %d too long" % length)
        scale_a = field(data, 2)
        scale_b = field(data, 3)
        position += 1

        # index beats
        columns = []
        for start in range(0, length, INDEX_BEAT):
            expect(last == 0, "adj_tlast inside row %d at beat %d" % (i, position - 1))
            expect(position < len(beats), "adjacency ends inside a row")
            data, last = beats[position]
            expect(beat_type(data) == 0, "index beat expected at beat %d" % position)
            for k in range(min(INDEX_BEAT, length - start)):
                expect(field(data, k) < nodes, "column index out of the tile at beat %d" % position)
                columns.append(field(data, k))
            position += 1

        # Any row may end its packet, and row N - 1 must
        if i == nodes - 1:
            expect(last == 1, "adj_tlast missing at the end of the pass at beat %d" % (position - 1))
        rows.append((columns, scale_a, scale_b))
    return rows, position


def decode_adjacency(beats):
    expect(beats, "adjacency stream is empty")
    nodes, features, weights, slope = decode_config(beats[0])
    position = 1
    first_pass = None
    for _ in range(features + 2):
        rows, position = decode_pass(beats, position, nodes)
        if first_pass is None:
            first_pass = rows
        expect(rows == first_pass, "a pass differs from pass 0")
    expect(position == len(beats), "adjacency beats after the last pass")
    return nodes, features, weights, slope, first_pass


def decode_columns(beats, nodes, features):
    group = (nodes + INDEX_BEAT - 1) // INDEX_BEAT
    layer0 = []
    packets = []
    position = 0
    while position < len(beats):
        data, last = beats[position]
        kind = beat_type(data)
        expect(kind in (TYPE_LAYER0, TYPE_COMBINE) and last == 0,
               "column header expected at beat %d" % position)
        feature = field(data, 0)
        length = group if kind == TYPE_LAYER0 else group * (LAYERS + 1)
        body = beats[position + 1:position + 1 + length]
        expect(len(body) == length, "column packet cut short at beat %d" % position)
        expect([beat[1] for beat in body] == [0] * (length - 1) + [1],
               "col_tlast misplaced in packet at beat %d" % position)
        values = [[field(beat[0], j) for j in range(INDEX_BEAT)] for beat in body]
        if kind == TYPE_LAYER0:
            expect(feature == len(layer0), "layer-0 feature %d out of order" % feature)
            layer0.append([to_signed(v, 16) for row in values for v in row][:nodes])
        else:
            expect(feature == len(packets), "combination feature %d out of order" % feature)
            layers = [[] for _ in range(LAYERS + 1)]
            for index, row in enumerate(values):
                layers[index % (LAYERS + 1)].extend(to_signed(v, 16) for v in row)
            packets.append([layer[:nodes] for layer in layers])
        position += 1 + length
    expect(len(layer0) == features and len(packets) == features,
           "column stream does not hold every feature once")
    return layer0, packets


# ---------------------------------------------------------------------------
# Case check
# ---------------------------------------------------------------------------
def check_case(directory):
    adjacency = read_vectors(os.path.join(directory, "adj.hex"))
    columns = read_vectors(os.path.join(directory, "col.hex"))
    layer_file = read_vectors(os.path.join(directory, "expected_layer.hex"))
    comb_file = read_vectors(os.path.join(directory, "expected_comb.hex"))
    params = read_params(os.path.join(directory, "params.txt"))

    nodes, features, weights, slope, rows = decode_adjacency(adjacency)
    expect(params == [nodes, features] + weights + [slope],
           "params.txt disagrees with the configuration packet")
    layer0, packets = decode_columns(columns, nodes, features)

    # layers from the streams
    records = []
    outputs = []
    for feature in range(features):
        x_values = layer0[feature]
        for layer in range(1, LAYERS + 1):
            values = []
            next_x = []
            for row, scale_a, scale_b in rows:
                value, x_value = row_end(row_sum(row, x_values), scale_a, scale_b)
                values.append(value)
                next_x.append(x_value)
            expect(values == packets[feature][layer],
                   "E(%d) of feature %d differs from its combination packet" % (layer, feature))
            records.extend(layer_record(n, values[n], layer, feature) for n in range(nodes))
            x_values = next_x
        layers = packets[feature]
        outputs.append([combine([layers[k][n] for k in range(LAYERS + 1)], weights, slope)
                        for n in range(nodes)])

    # expected files
    expect(sorted(layer_file) == sorted(records), "expected_layer.hex differs from the streams")
    tile = Tile(nodes, features, [row for row, _, _ in rows], weights, slope, [])
    expect(comb_file == combination_records(tile, outputs), "expected_comb.hex differs from the streams")
    return nodes, features, sum(len(row) for row, _, _ in rows), len(layer_file), len(comb_file) // 2


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------
def generate_command(args):
    return ("python3 %s gen --out %s --seed %d --nodes %d --features %d --mean-degree %g"
            " --positive-hub %d --negative-hub %d --empty-rows %d"
            % (MODEL_PATH, args.out, args.seed, args.nodes, args.features, args.mean_degree,
               args.positive_hub, args.negative_hub, args.empty_rows))


def wide_sums(tile):
    count = 0
    for feature in range(tile.features):
        x_values = layer0_x(tile, feature)
        for layer in range(LAYERS):
            for columns in tile.rows:
                loop = LoopSum()
                for column in columns:
                    loop.add(x_values[column])
                if loop.total() != loop.sum24:
                    count += 1
            x_values = propagate(tile, x_values)[1]
    return count


def main(argv):
    parser = argparse.ArgumentParser(prog="lintel_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    generate = commands.add_parser("gen", help="write a tile's vector files")
    generate.add_argument("--out", required=True)
    generate.add_argument("--seed", type=int, required=True)
    generate.add_argument("--nodes", type=int, default=64)
    generate.add_argument("--features", type=int, default=3)
    generate.add_argument("--mean-degree", type=float, default=6.0)
    generate.add_argument("--positive-hub", type=int, default=0, help="length of a hub row over large positive x")
    generate.add_argument("--negative-hub", type=int, default=0, help="length of a hub row over large negative x")
    generate.add_argument("--empty-rows", type=int, default=0, help="forced empty rows, the last row first")

    check = commands.add_parser("check", help="decode a case and recompute its expected files")
    check.add_argument("--dir", required=True)

    args = parser.parse_args(argv)

    if args.command == "gen":
        tile = generate_tile(args.nodes, args.features, args.mean_degree, args.seed,
                             args.positive_hub, args.negative_hub, args.empty_rows)
        write_case(tile, args.out, generate_command(args))
        print("wrote %s: %d nodes, %d features, %d nonzeros, %d row sums past 24 bits"
              % (args.out, tile.nodes, tile.features, tile.nonzeros(), wide_sums(tile)))
        return 0

    try:
        nodes, features, nonzeros, layer_count, comb_count = check_case(args.dir)
    except (StreamError, ValueError, OSError) as error:
        print("check FAILED: %s" % error)
        return 1
    print("check passed: %s, %d nodes, %d features, %d nonzeros, %d layer records, %d combination records"
          % (args.dir, nodes, features, nonzeros, layer_count, comb_count))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
