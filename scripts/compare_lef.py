#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_lef.py  Outline, pins and supply straps of two abstracts
# ---------------------------------------------------------------------------
# The speed grades are one part to a chip floorplan: their LEF abstracts must
# have the same macro size and the same pins, each with the same direction,
# use, layers and rectangles, supply pins and their straps included.
# Obstructions may differ. Exit 1 on any difference or an unparsed abstract.
import argparse
import re
import sys


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL lef grades: {error}")
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"FAIL lef grades: {path} has no MACRO")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        sys.exit(f"FAIL lef grades: {path} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION (\S+) ;", pin)
        use = re.search(r"USE (\S+) ;", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    sys.exit(f"FAIL lef grades: {path}: pin {name} has a RECT before any LAYER")
                shapes.append((layer,) + tuple(round(float(value), 4) for value in words[1:5]))
        if not shapes:
            sys.exit(f"FAIL lef grades: {path}: pin {name} has no shape")
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        sys.exit(f"FAIL lef grades: {path} has no pins")
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


def main():
    parser = argparse.ArgumentParser(description="Compare the outline and pins of two LEF abstracts")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    name_a, size_a, pins_a = read_abstract(args.first)
    name_b, size_b, pins_b = read_abstract(args.second)
    faults = []
    if name_a != name_b:
        faults.append(f"macro {name_a} against {name_b}")
    if size_a != size_b:
        faults.append(f"size {size_a[0]} x {size_a[1]} against {size_b[0]} x {size_b[1]}")
    for name in sorted(set(pins_a) ^ set(pins_b)):
        faults.append(f"pin {name} only in {args.first if name in pins_a else args.second}")
    for name in sorted(set(pins_a) & set(pins_b)):
        if pins_a[name][:2] != pins_b[name][:2]:
            faults.append(f"pin {name}: direction or use {pins_a[name][:2]} against {pins_b[name][:2]}")
        elif pins_a[name][2] != pins_b[name][2]:
            faults.append(f"pin {name}: shapes differ ({len(pins_a[name][2])} against {len(pins_b[name][2])})")
    supply = [name for name in pins_a if pins_a[name][1] in ("POWER", "GROUND")]
    straps = sum(len(pins_a[name][2]) for name in supply)
    print(f"lef grades: {name_a} {size_a[0]} x {size_a[1]} um, {len(pins_a)} pins of which {len(supply)} "
          f"supply pins with {straps} shapes, in {args.first}")
    for fault in faults[:20]:
        print(f"lef grades: {fault}")
    if faults:
        print(f"FAIL lef grades: {len(faults)} differences between {args.first} and {args.second}")
        return 1
    print(f"PASS lef grades: outline, every pin and every supply strap equal in {args.second}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
