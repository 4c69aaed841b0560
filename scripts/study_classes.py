#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# study_classes.py  Worst setup endpoints by unit and path class
# ---------------------------------------------------------------------------
import argparse
import csv
import re
import sys

COLUMNS = ("slack_ps", "group", "start_clock", "end_clock", "startpoint", "endpoint",
           "start_cell", "end_cell", "depth")
RESET_PORTS = ("core_rst_n", "noc_rst_n")
ACCUMULATOR = re.compile(r"\.u_lane\.(sum|overflow_up|overflow_down|wrap)\[")
CROSSBAR = re.compile(r"\.(u_dispatch|g_bank\[\d+\]|u_return_xbar)\.")
LANE = re.compile(r"^(u_engine_\d+)\.g_lane\[(\d+)\]\.")

# Classes in the order of the study's table
CLASSES = (
    "register file to flip-flop",
    "flip-flop to register file",
    "lane accumulator loop",
    "lane issue and buffer",
    "crossbars (dispatch/return)",
    "row-end multiply",
    "stream front end",
    "layer combination",
    "clock-domain crossings",
    "reset inputs",
    "scan and clock gating",
    "sideband and stream ports",
    "other logic",
)


def instance(pin):
    """Instance of a pin, or the port itself."""
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def unit(row):
    """Unit of the endpoint, or of the startpoint where the endpoint has no unit name."""
    for pin in (row["endpoint"], row["startpoint"]):
        name = instance(pin)
        match = re.match(r"(u_engine_\d+)\.(g_lane|g_bank|u_\w+)", name)
        if match:
            part = {"g_lane": "lanes", "g_bank": "banks"}.get(match.group(2), match.group(2))
            return f"{match.group(1)}.{part}"
        match = re.match(r"(u_\w+)", name)
        if match:
            return match.group(1)
    return "top"


def path_class(row):
    start, end = row["startpoint"], row["endpoint"]
    start_port = row["start_cell"] == "port"
    end_port = row["end_cell"] == "port"
    if start_port and start in RESET_PORTS:
        return "reset inputs"
    if row["group"] == "path delay" or (row["start_clock"] != row["end_clock"]
                                        and "-" not in (row["start_clock"], row["end_clock"])):
        return "clock-domain crossings"
    if (start.startswith("scan_") or end.startswith("scan_") or end.endswith(("/SI", "/SE"))
            or row["end_cell"].startswith("ICG")):
        return "scan and clock gating"
    if row["start_cell"].startswith("fakeregfile"):
        return "register file to flip-flop"
    if row["end_cell"].startswith("fakeregfile"):
        return "flip-flop to register file"
    if start_port or end_port:
        return "sideband and stream ports"
    if ".u_row_end." in end:
        return "row-end multiply"
    if ACCUMULATOR.search(end):
        return "lane accumulator loop"
    if CROSSBAR.search(end):
        return "crossbars (dispatch/return)"
    end_lane = LANE.match(end)
    if end_lane:
        start_lane = LANE.match(start)
        if start_lane and start_lane.groups() == end_lane.groups():
            return "lane issue and buffer"
        return "crossbars (dispatch/return)"
    if end.startswith("u_front_end."):
        return "stream front end"
    if end.startswith("u_combine."):
        return "layer combination"
    return "other logic"


def read_endpoints(path):
    try:
        channel = open(path, newline="")
    except OSError as error:
        sys.exit(f"FAIL classes: cannot read {path}: {error}")
    with channel:
        reader = csv.DictReader(channel, delimiter="\t")
        if tuple(reader.fieldnames or ()) != COLUMNS:
            sys.exit(f"FAIL classes: {path} has columns {reader.fieldnames}, not {list(COLUMNS)}")
        rows = []
        for number, row in enumerate(reader, start=2):
            try:
                row["slack"] = float(row["slack_ps"])
                row["cells"] = int(row["depth"])
            except (TypeError, ValueError):
                sys.exit(f"FAIL classes: {path} line {number} is not an endpoint row: {row}")
            row["class"] = path_class(row)
            row["unit"] = unit(row)
            rows.append(row)
    if not rows:
        sys.exit(f"FAIL classes: {path} holds no endpoint")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="endpoint table of scripts/study_period.tcl")
    parser.add_argument("--count", type=int, default=50, help="worst endpoints to list")
    args = parser.parse_args()

    rows = read_endpoints(args.endpoints)
    rows.sort(key=lambda row: row["slack"])
    if len(rows) < args.count:
        sys.exit(f"FAIL classes: {len(rows)} endpoints, {args.count} asked")
    worst = rows[:args.count]

    # Summary
    failing = {row["endpoint"] for row in rows if row["slack"] < 0}
    total = sum(row["slack"] for row in rows if row["slack"] < 0)
    print(f"classes: {len(rows)} endpoint paths, worst {rows[0]['slack']:.1f} ps, "
          f"total {total:.1f} ps over {len(failing)} failing endpoints")

    # Worst endpoints
    print()
    print(f"{'slack':>7}  {'depth':>5}  {'class':<28}  {'unit':<22}  startpoint -> endpoint")
    for row in worst:
        print(f"{row['slack']:7.1f}  {row['cells']:5d}  {row['class']:<28}  {row['unit']:<22}  "
              f"{row['startpoint']} -> {row['endpoint']}")

    # Classes
    print()
    print(f"{'class':<28}  {'in worst':>8}  {'worst':>7}  {'depth':>5}  {'depths in worst':>15}  "
          f"{'failing':>7}  worst endpoint")
    for name in CLASSES:
        members = [row for row in rows if row["class"] == name]
        if not members:
            continue
        listed = [row for row in worst if row["class"] == name]
        depths = f"{min(r['cells'] for r in listed)}-{max(r['cells'] for r in listed)}" if listed else "-"
        first = members[0]
        count = len({row["endpoint"] for row in members if row["slack"] < 0})
        print(f"{name:<28}  {len(listed):8d}  {first['slack']:7.1f}  {first['cells']:5d}  {depths:>15}  "
              f"{count:7d}  {first['endpoint']}")

    # Units
    print()
    print(f"{'unit':<22}  {'in worst':>8}  {'worst':>7}  {'failing':>7}")
    units = {}
    for row in rows:
        units.setdefault(row["unit"], []).append(row)
    for name, members in sorted(units.items(), key=lambda item: item[1][0]["slack"]):
        listed = sum(1 for row in worst if row["unit"] == name)
        count = len({row["endpoint"] for row in members if row["slack"] < 0})
        if listed or count:
            print(f"{name:<22}  {listed:8d}  {members[0]['slack']:7.1f}  {count:7d}")


if __name__ == "__main__":
    main()
