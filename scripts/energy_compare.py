#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# energy_compare.py  Workload energy of the standard cells against a reference
# ---------------------------------------------------------------------------
# Reads two folders of the power check (make check-idle-power): the cells'
# workload power from power.log and the workload window from the FIGURE lines
# of workload.log, gives each energy as power times window, and requires this
# layout's energy to lie at least --cut-pct below the reference's. Both runs
# must have drawn the same workload tile, shown by equal DIGEST lines.
import argparse
import os
import re
import sys

POWER = re.compile(r"^power: workload +cells (\d+\.\d+) mW ")
FIGURE = re.compile(r"^FIGURE (workload_start_ns|workload_end_ns) (\d+(?:\.\d+)?)$")


def read(folder):
    """Power in mW, window in ns and digest lines of one power check folder."""
    with open(os.path.join(folder, "power.log"), errors="replace") as channel:
        powers = [float(match.group(1)) for line in channel for match in [POWER.match(line)] if match]
    if len(powers) != 1:
        raise ValueError(f"{folder}/power.log: {len(powers)} workload power lines, needs exactly one")
    figures = {}
    digests = []
    with open(os.path.join(folder, "workload.log"), errors="replace") as channel:
        lines = channel.read().splitlines()
    if "BENCH PASS" not in lines:
        raise ValueError(f"{folder}/workload.log: no BENCH PASS")
    for line in lines:
        match = FIGURE.match(line)
        if match:
            if match.group(1) in figures:
                raise ValueError(f"{folder}/workload.log: {match.group(1)} given twice")
            figures[match.group(1)] = float(match.group(2))
        if line.startswith("DIGEST ") or line.startswith("STIMULUS "):
            digests.append(line)
    if len(figures) != 2:
        raise ValueError(f"{folder}/workload.log: no workload window")
    window = figures["workload_end_ns"] - figures["workload_start_ns"]
    if window <= 0:
        raise ValueError(f"{folder}/workload.log: the window ends before it starts")
    if not digests:
        raise ValueError(f"{folder}/workload.log: no STIMULUS or DIGEST line")
    return powers[0], window, digests


def main():
    parser = argparse.ArgumentParser(description="Compare the workload energy of two power checks")
    parser.add_argument("--this", required=True, help="power check folder of this layout")
    parser.add_argument("--ref", required=True, help="power check folder of the reference layout")
    parser.add_argument("--cut-pct", type=float, required=True, help="least cut against the reference, in %%; a negative cut allows a rise")
    parser.add_argument("--label", default="", help="added to the verdict")
    args = parser.parse_args()

    try:
        this_mw, this_ns, this_digests = read(args.this)
        ref_mw, ref_ns, ref_digests = read(args.ref)
    except (OSError, ValueError) as error:
        print(f"FAIL energy: {error}")
        sys.exit(1)
    this_nj = this_mw * this_ns / 1000.0
    ref_nj = ref_mw * ref_ns / 1000.0
    change = 100.0 * (this_nj - ref_nj) / ref_nj
    suffix = f" [{args.label}]" if args.label else ""
    print(f"energy: this {this_mw:.3f} mW over {this_ns:,.1f} ns, {this_nj:.1f} nJ ({args.this})")
    print(f"energy: reference {ref_mw:.3f} mW over {ref_ns:,.1f} ns, {ref_nj:.1f} nJ ({args.ref})")
    failures = []
    if this_digests != ref_digests:
        failures.append("the two workload runs drew different stimulus (STIMULUS or DIGEST lines differ)")
    if change > -args.cut_pct:
        failures.append(f"{change:+.1f}% against the reference, needs at most {-args.cut_pct:+g}%")
    for failure in failures:
        print(f"FAIL energy: {failure}{suffix}")
    if failures:
        sys.exit(1)
    print(f"PASS energy: {change:+.1f}% against the reference, at most {-args.cut_pct:+g}%, same stimulus{suffix}")


if __name__ == "__main__":
    main()
