#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_slack.py  Endpoint slacks of a patch against its base
# ---------------------------------------------------------------------------
import argparse
import math
import re
import sys

LIMIT_PS       = 5.0
SETUP_FLOOR_PS = 20.0
HOLD_FLOOR_PS  = 10.0
HEADER         = "endpoint,check,corner,slack_ps"
CHECKS         = {"setup": "SS", "hold": "FF"}
CLOCKS         = ("core_clk", "noc_clk")
SHOWN          = 20


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_slacks(paths):
    """Slack of each (endpoint, check, corner) over a side's files, and the
    clock periods that the files give."""
    slacks = {}
    periods = {}
    for path in paths:
        header = False
        clocks = {}
        with open(path) as channel:
            for number, line in enumerate(channel, 1):
                text = line.rstrip("\n")
                clock = re.fullmatch(r"# clock (\S+) (-?[0-9.]+) ps", text)
                if clock:
                    clocks[clock.group(1)] = float(clock.group(2))
                    continue
                if text.startswith("#") and not header:
                    continue
                if not header:
                    if text != HEADER:
                        raise InputError(f"{path} line {number}: unparsed line '{text}', expected the header {HEADER}")
                    header = True
                    continue
                fields = text.rsplit(",", 3)
                if len(fields) != 4 or not fields[0] or CHECKS.get(fields[1]) != fields[2]:
                    raise InputError(f"{path} line {number}: unparsed line '{text}'")
                try:
                    slack = float(fields[3])
                except ValueError:
                    raise InputError(f"{path} line {number}: unparsed line '{text}'") from None
                if not math.isfinite(slack):
                    raise InputError(f"{path} line {number}: unparsed line '{text}'")
                key = tuple(fields[:3])
                if key in slacks:
                    raise InputError(f"{path} line {number}: {' '.join(key)} is listed twice")
                slacks[key] = slack
        if not header:
            raise InputError(f"{path}: no header {HEADER}")
        missing = [clock for clock in CLOCKS if clock not in clocks]
        if missing:
            raise InputError(f"{path}: no period of {' '.join(missing)}")
        for clock, period in clocks.items():
            if periods.setdefault(clock, period) != period:
                raise InputError(f"{path}: {clock} at {period:.3f} ps, another file of its side at "
                                 f"{periods[clock]:.3f} ps")
    for check, corner in CHECKS.items():
        if not any(key[1] == check for key in slacks):
            raise InputError(f"no {check} endpoints at {corner} in {' '.join(paths)}")
    return slacks, periods


def read_exceptions(path):
    """Cause of each excepted (endpoint, check, corner)."""
    causes = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split(None, 3)
            if len(words) != 4 or CHECKS.get(words[1]) != words[2]:
                raise InputError(f"{path} line {number}: unparsed exception '{line.strip()}', expected "
                                 f"ENDPOINT CHECK CORNER CAUSE")
            key = tuple(words[:3])
            if key in causes:
                raise InputError(f"{path} line {number}: {' '.join(key)} is listed twice")
            causes[key] = words[3]
    return causes


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------
def compare(base, eco, periods, patched, causes, exceptions_path):
    lines = []
    problems = []

    for clock in CLOCKS:
        if periods["base"][clock] != periods["eco"][clock]:
            problems.append(f"{clock} is timed at {periods['base'][clock]:.3f} ps in the base and "
                            f"{periods['eco'][clock]:.3f} ps in the patch")
    lines.append("slack: periods " + ", ".join(f"{clock} {periods['eco'][clock]:.3f} ps" for clock in CLOCKS))
    for side, slacks in (("base", base), ("patch", eco)):
        counts = [f"{sum(key[1] == check for key in slacks)} {check} at {corner}" for check, corner in CHECKS.items()]
        lines.append(f"slack: {side} {len(slacks)} endpoints ({', '.join(counts)})")

    # Patched endpoints
    floors = {"setup": SETUP_FLOOR_PS, "hold": HOLD_FLOOR_PS}
    for pin in patched:
        for check, corner in CHECKS.items():
            key = (pin, check, corner)
            if key not in eco:
                problems.append(f"patched {pin} has no {check} slack at {corner} in the patch")
                continue
            before = f"{base[key]:.3f} ps" if key in base else "none"
            lines.append(f"slack: patched {pin} {check} at {corner} {eco[key]:.3f} ps (base {before}), "
                         f"floor {floors[check]:.1f} ps")
            if eco[key] < floors[check]:
                problems.append(f"patched {pin} {check} at {corner} {eco[key]:.3f} ps, under the "
                                f"{floors[check]:.1f} ps floor")

    # Every other endpoint against the base
    others = [key for key in base if key[0] not in patched]
    missing = sorted(key for key in others if key not in eco)
    added = sorted(key for key in eco if key not in base and key[0] not in patched)
    for keys, side in ((missing, "the patch"), (added, "the base")):
        if keys:
            problems.append(f"{len(keys)} endpoints missing from {side}, first "
                            + ", ".join(" ".join(key) for key in keys[:5]))
    differences = sorted(((abs(eco[key] - base[key]), key) for key in others if key in eco), reverse=True)
    beyond = [(gap, key) for gap, key in differences if gap > LIMIT_PS]
    excepted = [(gap, key) for gap, key in beyond if key in causes]
    failed = [(gap, key) for gap, key in beyond if key not in causes]
    for gap, key in failed[:SHOWN]:
        problems.append(f"{' '.join(key)} {eco[key] - base[key]:+.3f} ps from the base ({base[key]:.3f} to "
                        f"{eco[key]:.3f} ps), over {LIMIT_PS:.1f} ps")
    if len(failed) > SHOWN:
        problems.append(f"{len(failed) - SHOWN} more endpoints over {LIMIT_PS:.1f} ps")
    for gap, key in excepted:
        lines.append(f"slack: excepted {' '.join(key)} {eco[key] - base[key]:+.3f} ps ({causes[key]})")
    unknown = sorted(key for key in causes if key not in base and key not in eco)
    for key in unknown:
        problems.append(f"exception {' '.join(key)} of {exceptions_path} names no endpoint")
    needed = {key for _, key in excepted}
    idle = sorted(key for key in causes if key not in unknown and key not in needed)
    if idle:
        lines.append(f"slack: {len(idle)} exceptions of {exceptions_path} are within {LIMIT_PS:.1f} ps and not "
                     f"needed, first {' '.join(idle[0])}")

    changed = sum(gap > 0 for gap, _ in differences)
    largest = (f", the largest {differences[0][0]:.3f} ps at {' '.join(differences[0][1])}"
               if differences and differences[0][0] > 0 else "")
    lines.append(f"slack: {len(differences)} endpoints compared, {changed} differ from the base{largest}, "
                 f"{len(beyond)} by more than {LIMIT_PS:.1f} ps ({len(excepted)} excepted)")
    lines.append(f"  {'difference':<16s} {'endpoints':>9s}")
    for label, low, high in (("0", -1.0, 0.0), ("up to 1 ps", 0.0, 1.0), ("1 to 5 ps", 1.0, LIMIT_PS),
                             (f"over {LIMIT_PS:.0f} ps", LIMIT_PS, math.inf)):
        lines.append(f"  {label:<16s} {sum(low < gap <= high for gap, _ in differences):9d}")
    return lines, problems


def main():
    parser = argparse.ArgumentParser(description="Endpoint slacks of a patch against its base")
    parser.add_argument("--base", nargs="+", required=True, help="slack tables of the base")
    parser.add_argument("--eco", nargs="+", required=True, help="slack tables of the patch")
    parser.add_argument("--patched", action="append", required=True, help="endpoint pin that the patch changes")
    parser.add_argument("--exceptions", required=True, help="endpoints excepted from the limit, with their causes")
    args = parser.parse_args()

    try:
        base, base_periods = read_slacks(args.base)
        eco, eco_periods = read_slacks(args.eco)
        causes = read_exceptions(args.exceptions)
        lines, problems = compare(base, eco, {"base": base_periods, "eco": eco_periods}, args.patched, causes,
                                  args.exceptions)
    except (OSError, UnicodeDecodeError, InputError) as error:
        lines, problems = [], [f"input: {error}"]

    for problem in problems:
        lines.append(f"FAIL slack: {problem}")
    lines.append(f"slack: {'FAIL, ' + str(len(problems)) + ' problems' if problems else 'PASS'}")
    print("\n".join(lines))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
