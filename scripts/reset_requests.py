#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# reset_requests.py  Where the bench's reset requests fell
# ---------------------------------------------------------------------------
# Reads the ROUTER lines gathered from bench runs (make check-reset-seeds)
# and counts each request by its place in the adjacency and column streams,
# for every test and period. Each test named by --cover must see a core
# reset request in every place of --places at each period.
import argparse
import collections
import re
import sys

ADJ_PLACES = ("inside a row", "between rows", "between passes", "between packets", "inside a packet", "idle")
COL_PLACES = ("inside a packet", "between packets", "idle")
SHORT = {"inside a row": "R", "between rows": "B", "between passes": "P", "between packets": "K",
         "inside a packet": "I", "idle": "-"}


def place_pattern(places):
    return "(" + "|".join(re.escape(place) for place in places) + r")(?: \(.*?\))?"


LINE = re.compile(r"^(\S+) ROUTER (core|noc) reset request at (\d+\.\d+) ns: adj " + place_pattern(ADJ_PLACES)
                  + ", col " + place_pattern(COL_PLACES) + "$")
RUN = re.compile(r"^test=(\w+),seed=(\d+),period=([0-9.]+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("collected", help="ROUTER lines, each after its run's name")
    parser.add_argument("--cover", action="append", default=[], help="a test that must see every place")
    parser.add_argument("--places", default="inside a row,between rows,between passes",
                        help="places of the adjacency stream that each covered test must see, comma-separated")
    parser.add_argument("--seeds", default="", help="file to write each run's requests into, one run a line")
    args = parser.parse_args()

    failures = []
    counts = collections.defaultdict(collections.Counter)
    by_run = collections.defaultdict(list)
    with open(args.collected) as channel:
        lines = channel.read().splitlines()
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        run = RUN.match(line.split(" ", 1)[0])
        if not match or not run:
            failures.append(f"{args.collected} line {number}: unparsed line '{line}'")
            continue
        _, kind, _, adj, col = match.groups()
        test, seed, period = run.groups()
        counts[(test, period, kind)][("adj", adj)] += 1
        counts[(test, period, kind)][("col", col)] += 1
        by_run[(test, period, int(seed))].append(f"{kind[0]}:{SHORT[adj]}{SHORT[col]}")
    if not lines:
        failures.append(f"{args.collected}: no ROUTER line")

    print(f"{'test':12s} {'period':>6s} {'reset':5s} {'requests':>8s}  adjacency stream / column stream")
    for (test, period, kind), counter in sorted(counts.items()):
        total = sum(value for (port, _), value in counter.items() if port == "adj")
        adj = ", ".join(f"{place} {counter[('adj', place)]}" for place in ADJ_PLACES if counter[("adj", place)])
        col = ", ".join(f"{place} {counter[('col', place)]}" for place in COL_PLACES if counter[("col", place)])
        print(f"{test:12s} {period:>6s} {kind:5s} {total:8d}  {adj} / {col}")

    wanted = [place.strip() for place in args.places.split(",") if place.strip()]
    periods = sorted({period for _, period, _ in counts})
    for test in args.cover:
        for period in periods or ["(none)"]:
            counter = counts.get((test, period, "core"), collections.Counter())
            for place in wanted:
                if counter[("adj", place)] == 0:
                    failures.append(f"{test} at {period} ns: no core reset request {place} on the adjacency stream")

    if args.seeds:
        with open(args.seeds, "w") as table:
            table.write("# Requests of each run in order: c core, n noc; adjacency place then column place,\n")
            table.write("# R inside a row, B between rows, P between passes, K between packets,\n")
            table.write("# I inside a packet, - idle\n")
            for (test, period, seed), requests in sorted(by_run.items()):
                table.write(f"{test:12s} {period:>6s} seed {seed:2d}  {' '.join(requests)}\n")

    for failure in failures[:20]:
        print(f"FAIL reset requests: {failure}")
    if len(failures) > 20:
        print(f"FAIL reset requests: {len(failures) - 20} more failures")
    if failures:
        sys.exit(1)
    print(f"reset requests: {sum(len(requests) for requests in by_run.values())} requests in {len(by_run)} runs, "
          f"{', '.join(args.cover) or 'no test'} seeing every place of {', '.join(wanted)} at each period")


if __name__ == "__main__":
    main()
