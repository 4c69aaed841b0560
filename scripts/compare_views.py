#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_views.py  Hand-off views of two builds: equal, or what differs
# ---------------------------------------------------------------------------
# Compares each named view file of a reference hand-off folder with the same
# file of another. A file is equal byte for byte, or equal apart from the
# lines that only give the time it was written (SPEF *DATE, the date line of
# write_sdc, a Liberty date attribute), or it differs, with its count of
# differing lines. GDS files are compared as scripts/gds_compare.py does.
# Every file must be equal, at most apart from dates, for the check to pass.
import argparse
import difflib
import hashlib
import os
import re
import sys

import gds_compare

DATE_LINES = [
    re.compile(r"^\*DATE "),
    re.compile(r"^# (Mon|Tue|Wed|Thu|Fri|Sat|Sun) [A-Z][a-z]{2} +\d+ \d\d:\d\d:\d\d \d{4}$"),
    re.compile(r"^\s*date\s*:"),
]


def without_dates(lines):
    return [line for line in lines if not any(pattern.match(line) for pattern in DATE_LINES)]


def compare_text(first, second):
    with open(first, "rb") as channel:
        one = channel.read()
    with open(second, "rb") as channel:
        two = channel.read()
    if one == two:
        return "equal", ""
    lines_one = without_dates(one.decode(errors="replace").splitlines())
    lines_two = without_dates(two.decode(errors="replace").splitlines())
    if lines_one == lines_two:
        return "dates", ""
    changed = sum(1 for line in difflib.unified_diff(lines_one, lines_two, lineterm="", n=0)
                  if line[:1] in "+-" and not line.startswith(("+++", "---")))
    return "differs", f"{changed} lines added or removed"


def main():
    parser = argparse.ArgumentParser(description="Compare two hand-off view folders")
    parser.add_argument("--ref", required=True, help="reference hand-off folder")
    parser.add_argument("--this", required=True, help="hand-off folder to compare")
    parser.add_argument("files", nargs="+", help="view files, relative to both folders")
    args = parser.parse_args()

    counts = {"equal": 0, "dates": 0, "differs": 0, "missing": 0}
    for name in args.files:
        first = os.path.join(args.ref, name)
        second = os.path.join(args.this, name)
        missing = [path for path in (first, second) if not os.path.isfile(path)]
        if missing:
            verdict, detail = "missing", ", ".join(missing)
        elif name.endswith(".gds"):
            raw_one, dateless_one = gds_compare.digests(first)
            raw_two, dateless_two = gds_compare.digests(second)
            _, counts_xor = gds_compare.xor_layers(first, second)
            left = sum(counts_xor.values())
            if raw_one == raw_two and left == 0:
                verdict, detail = "equal", f"XOR of {len(counts_xor)} layers empty"
            elif dateless_one == dateless_two and left == 0:
                verdict, detail = "dates", f"XOR of {len(counts_xor)} layers empty"
            else:
                verdict, detail = "differs", f"{left} shapes left by the XOR"
        else:
            verdict, detail = compare_text(first, second)
        counts[verdict] += 1
        text = {"equal": "equal", "dates": "equal apart from the date it was written",
                "differs": "DIFFERS", "missing": "MISSING"}[verdict]
        print(f"view {name}: {text}" + (f" ({detail})" if detail else ""))
        if verdict in ("differs", "missing"):
            print(f"FAIL views: {name}: {text.lower()}" + (f" ({detail})" if detail else ""))
    summary = (f"{counts['equal']} equal, {counts['dates']} equal apart from dates, {counts['differs']} differ, "
               f"{counts['missing']} missing, of {len(args.files)}")
    if counts["differs"] or counts["missing"]:
        print(f"views: {summary}")
        sys.exit(1)
    print(f"PASS views: {summary}")


if __name__ == "__main__":
    main()
