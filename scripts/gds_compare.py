#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_compare.py  Two GDS files of one layout: equal bytes, or equal shapes
# ---------------------------------------------------------------------------
# A GDS file carries the time it was written in its library and structure
# headers, so two writes of one layout differ in those bytes alone. The
# comparison gives, in turn: the SHA-256 of each file; the SHA-256 of each
# with the dates of every BGNLIB and BGNSTR record set to zero; and the XOR
# of every layer of the top cells, hierarchically, which must leave nothing.
# It passes when the bytes or the dated-free bytes are equal and the XOR is
# empty on every layer. Run with the Python that has the klayout module.
import argparse
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def digests(path):
    """SHA-256 of the file and of the file with its header dates zeroed."""
    with open(path, "rb") as channel:
        data = bytearray(channel.read())
    raw = hashlib.sha256(data).hexdigest()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record at byte {position} has length {length}")
        if kind in (BGNLIB, BGNSTR):
            data[position + 4:position + length] = bytes(length - 4)
        position += length
        if kind == 0x0400:  # ENDLIB
            break
    return raw, hashlib.sha256(data).hexdigest()


def xor_layers(first, second):
    """Shapes left by the XOR of each layer, as {(layer, datatype): count}."""
    import klayout.db as db

    layouts = []
    for path in (first, second):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    tops = [layout.top_cell() for layout in layouts]
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    store = db.DeepShapeStore()
    counts = {}
    for layer, datatype in sorted(keys):
        regions = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        counts[(layer, datatype)] = (regions[0] ^ regions[1]).count()
    return [top.name for top in tops], counts


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of one layout")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    try:
        first_raw, first_dateless = digests(args.first)
        second_raw, second_dateless = digests(args.second)
    except (OSError, ValueError) as error:
        print(f"FAIL gds: {error}")
        sys.exit(1)
    print(f"sha256 {first_raw}  {args.first}")
    print(f"sha256 {second_raw}  {args.second}")
    failures = []
    if first_raw == second_raw:
        print("gds: the files are equal byte for byte")
    else:
        print(f"sha256 without header dates {first_dateless}  {args.first}")
        print(f"sha256 without header dates {second_dateless}  {args.second}")
        if first_dateless == second_dateless:
            print("gds: the files differ only in the dates of their library and structure headers")
        else:
            failures.append("the files differ beyond their header dates")

    names, counts = xor_layers(args.first, args.second)
    if names[0] != names[1]:
        failures.append(f"top cells {names[0]} and {names[1]}")
    left = {key: count for key, count in counts.items() if count}
    print(f"gds: XOR of {len(counts)} layers of {names[0]}: "
          + (", ".join(f"{layer}/{datatype} {count}" for (layer, datatype), count in sorted(left.items()))
             if left else "nothing left on any layer"))
    if not counts:
        failures.append("no layer to compare")
    if left:
        failures.append(f"{len(left)} layers differ")
    for failure in failures:
        print(f"FAIL gds: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS gds: {args.second} holds the layout of {args.first}")


if __name__ == "__main__":
    main()
