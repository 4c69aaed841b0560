#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# handoff_readback.py  Read-back checks and comparisons of the hand-off views
# ---------------------------------------------------------------------------
import argparse
import re
import sys


def read_figures(path):
    """Header values, clock slacks and port slacks of one timing session."""
    figures = {"clock": {}, "port": {}, "end": {}, "reference": []}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL readback: {error}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "clock" and len(words) == 4:
            figures["clock"][(words[1], words[2])] = slack(words[3])
        elif words[0] == "port" and len(words) == 6:
            figures["port"][(words[1], words[3])] = slack(words[4])
            figures["end"][(words[1], words[3])] = words[5]
        elif words[0] == "reference" and len(words) == 5:
            figures["reference"].append((words[1], words[2], float(words[3]), float(words[4])))
        elif len(words) == 2 and words[0] not in ("clock", "port", "reference"):
            figures[words[0]] = words[1]
        else:
            sys.exit(f"FAIL readback: unparsed line '{line}' in {path}")
    for key in ("kind", "corner", "sdc", "sdc_warnings"):
        if key not in figures:
            sys.exit(f"FAIL readback: {path} has no {key}")
    if not figures["clock"] or not figures["port"]:
        sys.exit(f"FAIL readback: {path} has no clock or no port slacks")
    return figures


def slack(word):
    return None if word == "none" else float(word)


def show(value):
    return "none" if value is None else f"{value:.3f}"


CHECK = {"max": "setup", "min": "hold"}


def stated_references(path):
    """Reference registers that a stand-alone constraints file names in its header."""
    try:
        text = open(path).read()
    except OSError:
        return []
    return [(clock, pin, float(early), float(late)) for clock, early, late, pin in
            re.findall(r"^# (\S+) latency (\S+) to (\S+) ps at (\S+)$", text, re.M)]


def compare_sdc(args, label, out):
    """Worst slack per clock and per port, flow constraints against the stand-alone file."""
    flow, alone = read_figures(args.flow), read_figures(args.standalone)
    misses = 0
    for name, figures in (("flow", flow), ("stand-alone", alone)):
        line = f"{label}: {name} constraints {figures['sdc']} read with {figures['sdc_warnings']} warning(s)"
        print(line, file=out)
    for clock, pin, early, late in flow["reference"]:
        print(f"{label}: the flow's constraints count {clock} port delays from {pin}, "
              f"{early:.3f} to {late:.3f} ps", file=out)
    for clock, pin, early, late in stated_references(alone["sdc"]):
        print(f"{label}: the stand-alone figures hold {clock} latency {early:.3f} to {late:.3f} ps at {pin}", file=out)
    if alone["sdc_warnings"] != "0":
        print(f"MISS {label}: the stand-alone constraints gave warnings", file=out)
        misses += 1
    for key in sorted(flow["clock"]):
        ours, theirs = flow["clock"][key], alone["clock"].get(key)
        difference = None if ours is None or theirs is None else theirs - ours
        same = difference is not None and abs(difference) <= args.clock_limit
        print(f"{label}: {key[0]} {CHECK[key[1]]} WNS flow {show(ours)} ps, stand-alone {show(theirs)} ps, "
              f"difference {show(difference)} ps: {'same' if same else 'DIFFERENT'} (limit {args.clock_limit} ps)",
              file=out)
        misses += not same
    worst, where = 0.0, None
    for key, ours in flow["port"].items():
        theirs = alone["port"].get(key)
        if (ours is None) != (theirs is None):
            print(f"MISS {label}: port {key[0]} {CHECK[key[1]]} flow {show(ours)}, stand-alone {show(theirs)}",
                  file=out)
            misses += 1
        elif ours is not None and abs(theirs - ours) >= abs(worst):
            worst, where = theirs - ours, key
    if where is not None:
        fits = abs(worst) <= args.port_limit
        print(f"{label}: {len(flow['port'])} port slacks, largest difference {worst:.3f} ps at {where[0]} "
              f"{CHECK[where[1]]}: {'within' if fits else 'OVER'} {args.port_limit} ps", file=out)
        misses += not fits
    return misses


def compare_model(args, label, out):
    """Port slacks of the top with the block's model against the flat block."""
    flat, model = read_figures(args.flat), read_figures(args.model)
    misses = 0
    print(f"{label}: top read {model['sdc']} with {model['sdc_warnings']} warning(s)", file=out)
    port = args.port
    if not port:
        setups = [(value, key[0]) for key, value in flat["port"].items()
                  if key[1] == "max" and value is not None and flat["end"][key] == "check"]
        port = min(setups)[1] if setups else None
    if port:
        for side in ("max", "min"):
            key = (port, side)
            if key not in flat["port"] or key not in model["port"]:
                print(f"MISS {label}: port {port} has no {CHECK[side]} figure", file=out)
                misses += 1
                continue
            ours, theirs = flat["port"][key], model["port"][key]
            difference = None if ours is None or theirs is None else theirs - ours
            print(f"{label}: {port} {CHECK[side]} slack flat {show(ours)} ps, through the model "
                  f"{show(theirs)} ps, difference {show(difference)} ps", file=out)
    worst, where, compared, bounded = 0.0, None, 0, []
    for key, ours in sorted(flat["port"].items()):
        theirs = model["port"].get(key)
        if flat["end"][key] == "path_delay":
            bounded.append(f"{key[0]} {CHECK[key[1]]} flat {show(ours)} model {show(theirs)}")
            continue
        if (ours is None) != (theirs is None):
            print(f"MISS {label}: port {key[0]} {CHECK[key[1]]} flat {show(ours)}, model {show(theirs)}", file=out)
            misses += 1
            continue
        if ours is None:
            continue
        compared += 1
        if abs(theirs - ours) >= abs(worst):
            worst, where = theirs - ours, key
    for item in bounded:
        print(f"{label}: not compared, bounded by set_max_delay in the flat design: {item}", file=out)
    if where is None:
        print(f"MISS {label}: no port slack to compare", file=out)
        return misses + 1
    fits = abs(worst) <= args.port_limit
    print(f"{label}: {compared} clocked port slacks compared, largest difference {worst:.3f} ps at {where[0]} "
          f"{CHECK[where[1]]}: {'within' if fits else 'OVER'} {args.port_limit} ps", file=out)
    return misses + (not fits)


def groups(text, keyword):
    """(name, body) of every group 'keyword(name) { ... }' at any depth."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*{{", text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield match.group(1), text[match.end():index]


def summarize_liberty(args, label, out):
    """Cell, pins, arcs and clock insertion delays of one timing model."""
    try:
        text = open(args.lib).read()
    except OSError as error:
        print(f"MISS {label}: {error}", file=out)
        return 1
    cells = list(groups(text, "cell"))
    if len(cells) != 1:
        print(f"MISS {label}: {len(cells)} cells in {args.lib}", file=out)
        return 1
    cell, body = cells[0]
    directions, arcs, clocks, insertion = {}, {}, set(), {}
    for pin, pin_body in groups(body, "pin"):
        direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
        directions[pin] = direction.group(1) if direction else "none"
        for _, timing in groups(pin_body, "timing"):
            kind = re.search(r"\btiming_type\s*:\s*(\w+)", timing)
            kind = kind.group(1) if kind else "combinational"
            arcs[kind] = arcs.get(kind, 0) + 1
            related = re.search(r"\brelated_pin\s*:\s*\"?(\w+)", timing)
            if kind in ("setup_rising", "hold_rising", "rising_edge") and related:
                clocks.add(related.group(1))
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                values = re.search(r"cell_rise\s*\([^)]*\)\s*{\s*values\s*\(\s*\"([^\"]+)\"", timing)
                if values:
                    insertion[(pin, kind[:3])] = float(values.group(1).split(",")[0])
    inputs = sum(1 for direction in directions.values() if direction == "input")
    outputs = sum(1 for direction in directions.values() if direction == "output")
    print(f"{label}: cell {cell}, {len(directions)} pins ({inputs} inputs, {outputs} outputs), arcs: "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(arcs.items())), file=out)
    misses = 0
    for kind in ("setup_rising", "hold_rising", "rising_edge"):
        if not arcs.get(kind):
            print(f"MISS {label}: no {kind} arc", file=out)
            misses += 1
    for clock in sorted(clocks):
        low, high = insertion.get((clock, "min")), insertion.get((clock, "max"))
        if low is None or high is None:
            print(f"MISS {label}: no insertion delay of {clock}", file=out)
            misses += 1
            continue
        print(f"{label}: {clock} insertion delay {low:.1f} to {high:.1f} ps (rising, at 0 ps input slew)", file=out)
    return misses


def compare_arrival(args, label, out):
    """Clock arrival at the register that the port delays count from, against a reference."""
    flat = read_figures(args.flat)
    if flat["corner"] != args.corner:
        print(f"MISS {label}: {args.flat} is timed at {flat['corner']}, the reference at {args.corner}", file=out)
        return 1
    misses = 0
    for item in args.reference:
        clock, _, value = item.partition("=")
        try:
            reference = float(value)
        except ValueError:
            sys.exit(f"FAIL readback: unparsed reference '{item}', give CLOCK=PS")
        found = [entry for entry in flat["reference"] if entry[0] == clock]
        if len(found) != 1:
            print(f"MISS {label}: {len(found)} reference registers of {clock} in {args.flat}, not one", file=out)
            misses += 1
            continue
        _, pin, early, late = found[0]
        arrival = (early + late) / 2
        difference = arrival - reference
        fits = abs(difference) <= args.limit
        print(f"{label}: {clock} at {args.corner.upper()} {arrival:.1f} ps at the port registers ({pin}, "
              f"{early:.3f} to {late:.3f} ps), reference {reference:.1f} ps ({args.source}), "
              f"difference {difference:+.1f} ps: {'within' if fits else 'OVER'} {args.limit:g} ps", file=out)
        misses += not fits
    return misses


def compare_base_arrival(args, label, out):
    """Clock arrival at the port registers against the same figures of the base layout."""
    flat, base = read_figures(args.flat), read_figures(args.base)
    misses = 0
    for path, figures in ((args.flat, flat), (args.base, base)):
        if figures["corner"] != args.corner:
            print(f"MISS {label}: {path} is timed at {figures['corner']}, not at {args.corner}", file=out)
            misses += 1
    if misses:
        return misses
    if not base["reference"]:
        print(f"MISS {label}: no reference registers in {args.base}", file=out)
        return 1
    clocks = sorted({entry[0] for entry in base["reference"] + flat["reference"]})
    for clock in clocks:
        ours = [entry for entry in flat["reference"] if entry[0] == clock]
        theirs = [entry for entry in base["reference"] if entry[0] == clock]
        if len(ours) != 1 or len(theirs) != 1:
            print(f"MISS {label}: {clock} has {len(ours)} reference registers in {args.flat} and "
                  f"{len(theirs)} in {args.base}, not one each", file=out)
            misses += 1
            continue
        _, pin, early, late = ours[0]
        _, base_pin, base_early, base_late = theirs[0]
        arrival, base_arrival = (early + late) / 2, (base_early + base_late) / 2
        difference = arrival - base_arrival
        fits = abs(difference) <= args.limit
        print(f"{label}: {clock} at {args.corner.upper()} {arrival:.3f} ps at the port registers ({pin}, "
              f"{early:.3f} to {late:.3f} ps), {args.source} {base_arrival:.3f} ps ({base_pin}, {base_early:.3f} "
              f"to {base_late:.3f} ps), difference {difference:+.3f} ps: {'within' if fits else 'OVER'} "
              f"{args.limit:g} ps", file=out)
        misses += not fits
        if pin != base_pin:
            print(f"{label}: {clock} port delays count from another register than in {args.source}, so the "
                  f"stand-alone constraints' {clock} latencies differ by {early - base_early:+.3f} ps early and "
                  f"{late - base_late:+.3f} ps late", file=out)
    return misses


def check_spef(args, label, out):
    """Annotation of the flat netlist by the SPEF, as the timer read them."""
    flat = read_figures(args.flat)
    loaded, dangling = flat.get("unannotated_loaded", "-1"), flat.get("dangling_drivers", "-1")
    print(f"{label}: {flat.get('nets', '?')} nets read with the SPEF, {loaded} loaded nets unannotated, "
          f"{dangling} drivers without a load and so without a wire", file=out)
    if loaded != "0":
        print(f"MISS {label}: loaded nets without parasitics, or no count", file=out)
        return 1
    return 0


def check_slack(args, label, out):
    """No negative clock or port slack in flat timing with the hand-off SPEF."""
    misses = 0
    for path in args.flat:
        flat = read_figures(path)
        if flat["kind"] != "flat":
            sys.exit(f"FAIL readback: {path} is no flat timing session")
        slacks = [(value, f"clock {clock} {CHECK[side]}") for (clock, side), value in flat["clock"].items()
                  if value is not None]
        slacks += [(value, f"port {port} {CHECK[side]}") for (port, side), value in flat["port"].items()
                   if value is not None]
        if not slacks:
            sys.exit(f"FAIL readback: {path} has no slack")
        for side in ("max", "min"):
            worst = min((value, name) for value, name in slacks if name.endswith(CHECK[side]))
            print(f"{label}: {flat['corner']} {path.rsplit('/', 1)[-1]}: worst {CHECK[side]} slack "
                  f"{worst[0]:.3f} ps ({worst[1].rsplit(' ', 1)[0]})", file=out)
        negative = sorted((value, name) for value, name in slacks if value < 0)
        if negative:
            print(f"MISS {label}: {len(negative)} negative slacks in {path}, worst {negative[0][0]:.3f} ps "
                  f"({negative[0][1]})", file=out)
            misses += 1
    return misses


def main():
    parser = argparse.ArgumentParser(description="Hand-off read-back comparisons")
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True, help="report to append to")
    parser.add_argument("--port-limit", type=float, default=10.0)
    parser.add_argument("--clock-limit", type=float, default=1.0)
    commands = parser.add_subparsers(dest="command", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--flow", required=True)
    sdc.add_argument("--standalone", required=True)
    model = commands.add_parser("model")
    model.add_argument("--flat", required=True)
    model.add_argument("--model", required=True)
    model.add_argument("--port", help="input port whose slacks are printed; default the one of least setup slack")
    spef = commands.add_parser("spef")
    spef.add_argument("--flat", required=True)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--lib", required=True)
    arrival = commands.add_parser("arrival")
    arrival.add_argument("--flat", required=True, help="flat timing figures with the flow's constraints")
    arrival.add_argument("--corner", required=True)
    arrival.add_argument("--reference", required=True, action="append", metavar="CLOCK=PS")
    arrival.add_argument("--source", required=True, help="where the reference arrivals come from")
    arrival.add_argument("--limit", type=float, required=True, help="largest difference (ps)")
    base_arrival = commands.add_parser("base-arrival")
    base_arrival.add_argument("--flat", required=True, help="flat timing figures with the flow's constraints")
    base_arrival.add_argument("--base", required=True, help="the same figures of the base layout")
    base_arrival.add_argument("--corner", required=True)
    base_arrival.add_argument("--source", required=True, help="where the base figures come from")
    base_arrival.add_argument("--limit", type=float, required=True, help="largest difference (ps)")
    flat = commands.add_parser("slack")
    flat.add_argument("--flat", required=True, nargs="+", help="flat timing figures with the hand-off SPEF")
    args = parser.parse_args()

    with open(args.out, "a") as out:
        check = {"sdc": compare_sdc, "model": compare_model, "liberty": summarize_liberty, "spef": check_spef,
                 "slack": check_slack, "arrival": compare_arrival,
                 "base-arrival": compare_base_arrival}
        misses = check[args.command](args, args.label, out)
        if misses:
            print(f"MISS {args.label}: {misses} of its checks failed", file=out)
    with open(args.out) as out:
        lines = [line for line in out.read().splitlines() if line.startswith(args.label) or
                 line.startswith(f"MISS {args.label}")]
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
