#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gds_pair.py  Small layouts for the GDS comparison's self-test
# ---------------------------------------------------------------------------
# Writes three GDS files of a top cell with a child cell placed twice:
# base.gds; later.gds, the same layout written with other header dates; and
# moved.gds, in which one box of the child cell lies 10 nm to the east.
# Run with the Python that has the klayout module: gds_pair.py OUT_DIR
import os
import struct
import sys

import klayout.db as db


def build(shift):
    layout = db.Layout()
    layout.dbu = 0.001
    child = layout.create_cell("unit")
    top = layout.create_cell("top")
    metal = layout.layer(19, 0)
    via = layout.layer(21, 0)
    child.shapes(metal).insert(db.Box(0, 0, 1000, 72))
    child.shapes(metal).insert(db.Box(0 + shift, 144, 1000 + shift, 216))
    child.shapes(via).insert(db.Box(100, 0, 172, 72))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(0, 0)))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(2000, 0)))
    top.shapes(metal).insert(db.Box(-500, -500, 3500, -428))
    return layout


def set_dates(path, year):
    """Rewrites the dates of every BGNLIB and BGNSTR record."""
    with open(path, "rb") as channel:
        data = bytearray(channel.read())
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if kind in (0x0102, 0x0502):
            data[position + 4:position + length] = struct.pack(">12H", year, 1, 2, 3, 4, 5, year, 1, 2, 3, 4, 5)
        position += length
        if kind == 0x0400:
            break
    with open(path, "wb") as channel:
        channel.write(data)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for name, shift, year in (("base", 0, 2025), ("later", 0, 2026), ("moved", 10, 2025)):
        path = os.path.join(out, f"{name}.gds")
        build(shift).write(path)
        set_dates(path, year)
    print(f"gds_pair: base.gds, later.gds and moved.gds written to {out}")


if __name__ == "__main__":
    main()
