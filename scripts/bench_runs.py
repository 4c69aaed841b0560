#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bench_runs.py  Bench runs side by side, with a pass table
# ---------------------------------------------------------------------------
# A run passes when its command exits 0 within the time-out and its log holds
# exactly one BENCH PASS line and no BENCH FAIL line. Every other ending,
# a time-out or a command that can't start included, fails the run.
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import time

RUN_LINE = re.compile(r"^(\S+)\s+(\+\S.*)$")


def read_runs(path):
    runs = []
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = RUN_LINE.match(line)
            if not match:
                sys.exit(f"FAIL runs: {path} line {number}: unparsed line '{line}'")
            runs.append((match.group(1), match.group(2)))
    names = [name for name, _ in runs]
    twice = sorted({name for name in names if names.count(name) > 1})
    if twice:
        sys.exit(f"FAIL runs: {path}: run names given twice: {' '.join(twice)}")
    if not runs:
        sys.exit(f"FAIL runs: {path} lists no run")
    return runs


def run_one(command, name, plusargs, out_dir, timeout):
    log = os.path.join(out_dir, f"{name}.log")
    argv = shlex.split(command) + shlex.split(plusargs)
    start = time.monotonic()
    with open(log, "w") as channel:
        try:
            status = subprocess.run(argv, stdout=channel, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
            ending = f"exit {status}"
        except subprocess.TimeoutExpired:
            status = None
            ending = f"time-out after {timeout} s"
        except OSError as error:
            status = None
            ending = f"could not start: {error}"
    seconds = time.monotonic() - start
    with open(log, errors="replace") as channel:
        lines = channel.read().splitlines()
    passes = sum(line.startswith("BENCH PASS") for line in lines)
    failures = [line for line in lines if line.startswith("BENCH FAIL") or line.startswith("FAIL")]
    passed = status == 0 and passes == 1 and not any(line.startswith("BENCH FAIL") for line in lines)
    if passed:
        reason = ""
    elif failures:
        reason = failures[0]
    elif status != 0:
        reason = ending
    else:
        reason = f"{passes} BENCH PASS lines"
    return name, plusargs, passed, seconds, reason, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, help="file of runs, a name and its plusargs a line")
    parser.add_argument("--command", required=True, help="simulation command, given each run's plusargs")
    parser.add_argument("--out", required=True, help="folder of the logs and the table")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=60)
    parser.add_argument("--collect", default="", help="prefix of log lines gathered into collected.txt")
    parser.add_argument("--label", default="runs", help="name of the group in the messages")
    args = parser.parse_args()

    runs = read_runs(args.runs)
    os.makedirs(args.out, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: run_one(args.command, run[0], run[1], args.out, args.timeout),
                                runs))

    failed = [result for result in results if not result[2]]
    with open(os.path.join(args.out, "results.txt"), "w") as table:
        table.write(f"{'run':44s} {'result':6s} {'seconds':>8s}  first failure\n")
        for name, _, passed, seconds, reason, _ in results:
            table.write(f"{name:44s} {'pass' if passed else 'FAIL':6s} {seconds:8.1f}  {reason}\n")
    if args.collect:
        with open(os.path.join(args.out, "collected.txt"), "w") as collected:
            for name, _, _, _, _, lines in results:
                for line in lines:
                    if line.startswith(args.collect):
                        collected.write(f"{name} {line}\n")

    for name, plusargs, _, _, reason, _ in failed:
        print(f"FAIL {args.label}: {name} ({plusargs}): {reason}")
    print(f"{args.label}: {len(results) - len(failed)} of {len(results)} runs passed, "
          f"table in {os.path.join(args.out, 'results.txt')}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
