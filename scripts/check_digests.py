#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_digests.py  The bench's stimulus digests, equal across runs
# ---------------------------------------------------------------------------
# The bench prints one STIMULUS line (test, seed and adj_tlast choice) and a
# DIGEST line for every tile that it builds and for the beats given to each
# source. Runs of one stimulus must print the same digests in the same order,
# whatever the clock period, the netlist, the build or the port streams' gaps
# and stalls. Logs come in named sets (one folder of runs each); every set
# must hold a log of every expected stimulus, every log must parse, and all
# logs of one stimulus are compared with the first of them.
import argparse
import glob
import re
import sys

STIMULUS = re.compile(r"^STIMULUS (test=\S+ seed=-?\d+ adj_tlast=(?:row|pass))$")
DIGEST = re.compile(r"^DIGEST (tile \d+ N \d+ F \d+|stream (?:adj|col) \d+) [0-9a-f]{16}$")


def read_log(path, failures):
    """Stimulus key and digest lines of one log, or None after a failure."""
    try:
        with open(path, errors="replace") as channel:
            lines = channel.read().splitlines()
    except OSError as error:
        failures.append(f"{path}: cannot be read ({error})")
        return None
    keys = []
    digests = []
    for number, line in enumerate(lines, 1):
        if line.startswith("STIMULUS"):
            match = STIMULUS.match(line)
            if not match:
                failures.append(f"{path} line {number}: unparsed line '{line}'")
                return None
            keys.append(match.group(1))
        elif line.startswith("DIGEST"):
            if not DIGEST.match(line):
                failures.append(f"{path} line {number}: unparsed line '{line}'")
                return None
            digests.append(line)
    if len(keys) != 1:
        failures.append(f"{path}: {len(keys)} STIMULUS lines, needs exactly one")
        return None
    if not digests:
        failures.append(f"{path}: no DIGEST line")
        return None
    return keys[0], digests


def compare(key, logs, extended, failures):
    """Every log of one stimulus against the first. A reference log of an
    extended stimulus must equal the start of the first log."""
    reference_path, reference, _ = logs[0]
    for path, digests, name in logs[1:]:
        prefix = extended and name.startswith("reference_")
        for index, (want, got) in enumerate(zip(reference, digests), 1):
            if want != got:
                failures.append(f"{key}: {path} differs from {reference_path} at digest {index}: "
                                f"'{got}' against '{want}'")
                break
        else:
            if prefix and len(digests) > len(reference):
                failures.append(f"{key}: {path} has {len(digests)} digests, more than {reference_path} "
                                f"({len(reference)})")
            elif not prefix and len(digests) != len(reference):
                failures.append(f"{key}: {path} has {len(digests)} digests, {reference_path} "
                                f"{len(reference)}")


def main():
    parser = argparse.ArgumentParser(description="Compare the bench's stimulus digests across runs")
    parser.add_argument("--set", nargs=2, action="append", metavar=("NAME", "PATTERN"), required=True,
                        help="a named set of logs, as a glob pattern; repeat the name to add patterns")
    parser.add_argument("--expect", action="append", required=True,
                        help="a stimulus that every set must hold, as 'test=T seed=S adj_tlast=row'")
    parser.add_argument("--extended", action="append", default=[],
                        help="a stimulus whose runs go on after the end of an earlier release's: in sets "
                             "named reference_*, its logs are compared with the start of the others")
    args = parser.parse_args()

    failures = []
    sets = {}
    for name, pattern in args.set:
        sets.setdefault(name, []).extend(sorted(glob.glob(pattern)))

    runs = {}
    table = {}
    for name, paths in sets.items():
        if not paths:
            failures.append(f"set {name}: no log")
            continue
        for path in paths:
            result = read_log(path, failures)
            if result is None:
                continue
            key, digests = result
            runs.setdefault(key, []).append((path, digests, name))
            table.setdefault(key, {}).setdefault(name, 0)
            table[key][name] += 1

    for key in args.expect:
        for name in sets:
            if table.get(key, {}).get(name, 0) == 0:
                failures.append(f"set {name}: no log of {key}")

    for key in sorted(runs):
        if len(runs[key]) < 2:
            failures.append(f"{key}: one log, compared with nothing ({runs[key][0][0]})")
            continue
        compare(key, runs[key], key in args.extended, failures)

    names = list(sets)
    width = max([len(key) for key in runs] + [9])
    print(f"{'stimulus':<{width}}  digests  " + "  ".join(names))
    for key in sorted(runs):
        counts = "  ".join(f"{table[key].get(name, 0):>{len(name)}}" for name in names)
        print(f"{key:<{width}}  {len(runs[key][0][1]):>7}  {counts}")

    for key in args.extended:
        if key not in runs:
            failures.append(f"extended stimulus {key}: no log")
        else:
            print(f"digests: {key}: logs of the earlier release compared with the start of this release's")
    for failure in failures:
        print(f"FAIL digests: {failure}")
    logs = sum(len(logs) for logs in runs.values())
    if failures:
        print(f"digests: {len(failures)} failures over {len(runs)} stimuli and {logs} logs")
        sys.exit(1)
    print(f"PASS digests: {len(runs)} stimuli, {logs} logs in {len(names)} sets, every log of a stimulus "
          "prints the same digests")


if __name__ == "__main__":
    main()
