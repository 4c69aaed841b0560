#!/usr/bin/env python3
"""Compare setup paths of the same endpoints between timing sessions.

Each input is LABEL=FILE, a JSON path report of scripts/timing_paths.tcl.
The first is the reference. For every endpoint of the reference the slack
difference of each other session is split into launch clock latency,
clock-to-output and data cell delays, wire delays, capture clock latency,
CRPR and the setup time of the capture register. With --limit, the run
fails where an endpoint's slack differs from the reference's by more.
"""
import argparse
import json
import sys

PS = 1e12
PARTS = ("launch", "cells", "wires", "capture", "crpr", "setup", "slack")


def split(check):
    """Delays of one path, in ps, by kind."""
    launch = check["source_clock_path"][-1]["arrival"]
    cells = wires = 0.0
    previous = launch
    for point in check["source_path"]:
        step = point["arrival"] - previous
        # A driver pin carries its load; the arc into it is a cell arc,
        # from the clock pin too. Arcs into load pins are wire arcs.
        if "capacitance" in point:
            cells += step
        else:
            wires += step
        previous = point["arrival"]
    if abs(previous - check["data_arrival_time"]) > 1e-14:
        raise ValueError(f"{check['endpoint']}: points end at {previous}, arrival {check['data_arrival_time']}")
    return {
        "launch": launch * PS,
        "cells": cells * PS,
        "wires": wires * PS,
        "capture": check["target_clock_path"][-1]["arrival"] * PS,
        "crpr": check["crpr"] * PS,
        "setup": check["margin"] * PS,
        "slack": check["slack"] * PS,
        "start": check["startpoint"],
        "depth": sum(1 for point in check["source_path"] if "capacitance" in point),
    }


def load(spec):
    label, _, name = spec.partition("=")
    if not name:
        raise SystemExit(f"correlate: {spec}: give LABEL=FILE")
    try:
        with open(name) as handle:
            checks = json.load(handle)["checks"]
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit(f"FAIL correlate: {name}: {error}")
    if not checks:
        raise SystemExit(f"correlate: {name}: no paths")
    return label, {check["endpoint"]: split(check) for check in checks}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("sessions", nargs="+", help="LABEL=FILE, the reference first")
    parser.add_argument("--limit", type=float, help="largest slack difference allowed, ps")
    parser.add_argument("--table", action="store_true", help="one line per endpoint")
    args = parser.parse_args()

    sessions = [load(spec) for spec in args.sessions]
    ref_label, ref = sessions[0]
    ends = sorted(ref, key=lambda end: ref[end]["slack"])
    print(f"correlate: {len(ends)} endpoints of {ref_label}, worst {ref[ends[0]]['slack']:.1f} ps")
    failed = False
    for label, paths in sessions[1:]:
        missing = [end for end in ends if end not in paths]
        if missing:
            print(f"FAIL correlate: {label} lacks {len(missing)} endpoints, first {missing[0]}")
            failed = True
            continue
        diffs = {part: [paths[end][part] - ref[end][part] for end in ends] for part in PARTS}
        same_start = sum(1 for end in ends if paths[end]["start"] == ref[end]["start"])
        worst = min(paths[end]["slack"] for end in ends)
        print(f"correlate: {label} against {ref_label}: worst {worst:.1f} ps, same startpoint on "
              f"{same_start} of {len(ends)}")
        print("  part      mean      min      max   (ps, a positive slack difference is optimistic)")
        for part in PARTS:
            values = diffs[part]
            print(f"  {part:<7} {sum(values) / len(values):7.1f} {min(values):8.1f} {max(values):8.1f}")
        if args.table:
            print("  endpoint  slack  d_slack  d_launch  d_cells  d_wires  d_capture  d_crpr  d_setup")
            for index, end in enumerate(ends):
                line = "  ".join(f"{diffs[part][index]:7.1f}" for part in
                                 ("slack", "launch", "cells", "wires", "capture", "crpr", "setup"))
                print(f"  {end}  {ref[end]['slack']:6.1f}  {line}")
        if args.limit is not None:
            over = [end for index, end in enumerate(ends) if abs(diffs["slack"][index]) > args.limit]
            if over:
                print(f"FAIL correlate: {label}: {len(over)} endpoints differ by more than {args.limit} ps, "
                      f"first {over[0]}")
                failed = True
            else:
                print(f"correlate: {label}: every endpoint within {args.limit} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
