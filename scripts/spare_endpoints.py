#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# spare_endpoints.py  Spare stage wiring and endpoints too tight for it
# ---------------------------------------------------------------------------
import argparse
import csv
import json
import math
import re
import sys
from collections import Counter, defaultdict

UNITS = {"OHM": 1.0, "KOHM": 1e3, "PF": 1e-12, "FF": 1e-15}
SPARE_IN = "@spare_in"
SPARE_OUT = "@spare_out"


def fail(text):
    sys.exit(f"FAIL spare stage: {text}")


def read_rows(path, fields):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        fail(str(error))
    if not rows or rows[0] != fields:
        fail(f"{path}: header is not {','.join(fields)}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(fields):
            fail(f"{path} line {number}: {len(row)} fields, {len(fields)} due")
    return [dict(zip(fields, row)) for row in rows[1:]]


# ---------------------------------------------------------------------------
# Wire of the spare stage
# ---------------------------------------------------------------------------
def wire_figures(rc_file, layers, vias):
    """Mean resistance (ohm/um) and capacitance (F/um) of the layers and the
    resistance of one via stack (ohm). The kit gives kohm and fF per um."""
    try:
        text = open(rc_file).read()
    except OSError as error:
        fail(str(error))
    layer_rc = {m.group(1): (float(m.group(2)), float(m.group(3))) for m in re.finditer(
        r"^set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text, re.M)}
    via_r = {m.group(1): float(m.group(2)) for m in re.finditer(
        r"^set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", text, re.M)}
    missing = [name for name in layers if name not in layer_rc] + [name for name in vias if name not in via_r]
    if missing:
        fail(f"{rc_file}: no RC line for {' '.join(missing)}")
    ohm_per_um = sum(layer_rc[name][0] for name in layers) / len(layers) * 1e3
    farad_per_um = sum(layer_rc[name][1] for name in layers) / len(layers) * 1e-15
    return ohm_per_um, farad_per_um, sum(via_r[name] for name in vias) * 1e3


# ---------------------------------------------------------------------------
# Parasitics of the last nets
# ---------------------------------------------------------------------------
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef_nets(path, wanted):
    """Units, name map and the D_NET lines of the wanted nets."""
    header, names, blocks = [], {}, {}
    in_header = True
    current = None
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for line in handle:
            if line.startswith("*D_NET"):
                in_header = False
                reference = line.split()[1]
                name = unescape(names.get(reference, reference))
                current = name if name in wanted else None
                if current:
                    blocks[current] = []
            elif current:
                if line.startswith("*END"):
                    current = None
                else:
                    blocks[current].append(line.strip())
            elif in_header:
                if line.startswith("*NAME_MAP"):
                    in_header = False
                else:
                    header.append(line)
            else:
                match = re.match(r"(\*\d+)\s+(\S+)$", line.strip())
                if match:
                    names[match.group(1)] = match.group(2)
    units = {}
    for line in header:
        match = re.match(r"\*(C|R)_UNIT\s+(\S+)\s+(\S+)", line)
        if match:
            units[match.group(1)] = float(match.group(2)) * UNITS.get(match.group(3).upper(), math.nan)
    delimiter = next((line.split()[1] for line in header if line.startswith("*DELIMITER")), None)
    if set(units) != {"C", "R"} or any(math.isnan(value) for value in units.values()) or not delimiter:
        fail(f"{path}: no SPEF header with C and R units and a delimiter")
    missing = sorted(set(wanted) - set(blocks))
    if missing:
        fail(f"{path}: no parasitics of {len(missing)} nets, first {missing[0]}")
    return names, units, delimiter, blocks


def parse_net(net, lines, names, units, delimiter):
    """RC network of one D_NET: grounded caps in F by node, resistors in ohm,
    and the timer's pin name of each connection node. Coupling caps are
    grounded on the net's own node, as the timer reads them by default."""
    def node(token):
        match = re.match(r"(\*\d+)(.*)$", token)
        return unescape(names[match.group(1)] + match.group(2)) if match and match.group(1) in names \
            else unescape(token)

    pins, caps, resistors, coupled = {}, defaultdict(float), [], []
    section = None
    for line in lines:
        fields = line.split()
        if line in ("*CONN", "*CAP", "*RES"):
            section = line
        elif not fields:
            continue
        elif section == "*CONN" and fields[0] in ("*I", "*P") and len(fields) >= 3:
            name = node(fields[1])
            instance, _, pin = name.rpartition(delimiter)
            if fields[0] == "*I" and not instance:
                fail(f"net {net}: connection {name} names no pin")
            pins[name] = f"{instance}/{pin}" if fields[0] == "*I" else name
        elif section == "*CAP" and len(fields) == 3:
            caps[node(fields[1])] += float(fields[2]) * units["C"]
        elif section == "*CAP" and len(fields) == 4:
            coupled.append((node(fields[1]), node(fields[2]), float(fields[3]) * units["C"]))
        elif section == "*RES" and len(fields) == 4:
            resistors.append((node(fields[1]), node(fields[2]), float(fields[3]) * units["R"]))
        else:
            fail(f"net {net}: unparsed SPEF line '{line}'")
    own = set(pins) | {end for resistor in resistors for end in resistor[:2]} | set(caps)
    for first, second, value in coupled:
        if first not in own and second not in own:
            fail(f"net {net}: coupling cap between {first} and {second}, neither on the net")
        caps[first if first in own else second] += value
    return {"caps": dict(caps), "resistors": resistors, "pins": pins}


def ladder(start, end, prefix, length, ohm_per_um, farad_per_um, via_ohm, segments):
    """A wire from node start to node end: a via stack at each end and the
    wire in equal segments between them."""
    nodes = [f"{prefix}{index}" for index in range(segments + 1)]
    seg_c = length * farad_per_um / segments
    caps = {name: seg_c for name in nodes}
    caps[nodes[0]] = caps[nodes[-1]] = seg_c / 2
    resistors = [(start, nodes[0], via_ohm)]
    resistors += [(nodes[index], nodes[index + 1], length * ohm_per_um / segments) for index in range(segments)]
    resistors.append((nodes[-1], end, via_ohm))
    return caps, resistors


def command_wiring(args):
    ohm_per_um, farad_per_um, via_ohm = wire_figures(args.rc, args.layers, args.vias)
    leg_ohm = args.length * ohm_per_um + 2 * via_ohm
    leg_farad = args.length * farad_per_um
    wire = {"layers": args.layers, "vias": args.vias, "ohm_per_um": ohm_per_um, "ff_per_um": farad_per_um * 1e15,
            "via_ohm": via_ohm, "length_um": args.length, "leg_ohm": leg_ohm, "leg_ff": leg_farad * 1e15}
    print(f"stage: wire {ohm_per_um:.2f} ohm/um and {farad_per_um * 1e15:.4f} fF/um (mean of "
          f"{' '.join(args.layers)}), via stack {via_ohm:.1f} ohm ({'+'.join(args.vias)}) at each end")
    print(f"stage: each way {args.length:g} um, {leg_ohm:.0f} ohm and {leg_farad * 1e15:.2f} fF")

    paths = read_rows(args.paths, ["endpoint", "driver", "net", "slack_ps"])
    if not paths:
        fail(f"{args.paths}: no paths")
    names, units, delimiter, blocks = read_spef_nets(args.spef, {path["net"] for path in paths})

    records = []
    for path in paths:
        network = parse_net(path["net"], blocks[path["net"]], names, units, delimiter)
        by_pin = {pin: node for node, pin in network["pins"].items()}
        for role in ("endpoint", "driver"):
            if path[role] not in by_pin:
                fail(f"net {path['net']}: the {role} {path[role]} is not one of its connections")
        end_node, driver_node = by_pin[path["endpoint"]], by_pin[path["driver"]]

        # The endpoint's node stays on the net as the tap of the wire to the
        # spare input, and the spare drives a wire of its own to the endpoint.
        tap = "@tap"
        rename = lambda name: tap if name == end_node else name
        stage_caps = defaultdict(float, {rename(name): value for name, value in network["caps"].items()})
        stage_resistors = [(rename(first), rename(second), value) for first, second, value in network["resistors"]]
        wire_caps, wire_resistors = ladder(tap, SPARE_IN, "@out", args.length, ohm_per_um, farad_per_um, via_ohm,
                                           args.segments)
        for name, value in wire_caps.items():
            stage_caps[name] += value
        stage_pins = {rename(name): pin for name, pin in network["pins"].items() if name != end_node}
        stage_pins[SPARE_IN] = SPARE_IN
        spare_caps, spare_resistors = ladder(SPARE_OUT, end_node, "@back", args.length, ohm_per_um, farad_per_um,
                                             via_ohm, args.segments)
        records.append({
            "endpoint": path["endpoint"], "driver": path["driver"], "net": path["net"],
            "slack_ps": float(path["slack_ps"]),
            "networks": {
                "net": dict(network, driver=driver_node),
                "stage": {"caps": dict(stage_caps), "resistors": stage_resistors + wire_resistors,
                          "pins": stage_pins, "driver": driver_node},
                "spare": {"caps": spare_caps, "resistors": spare_resistors, "driver": SPARE_OUT,
                          "pins": {SPARE_OUT: SPARE_OUT, end_node: path["endpoint"]}},
            },
        })
    with open(args.out, "w") as handle:
        json.dump({"wire": wire, "paths": records}, handle, indent=1)
    print(f"stage: networks of {len(records)} last nets written to {args.out}")


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def unit_of(endpoint):
    """First level of the endpoint's instance name, (top) for an instance of
    the top level and (ports) for a port."""
    if "/" not in endpoint:
        return "(ports)"
    parts = re.split(r"[./]", endpoint.rsplit("/", 1)[0], maxsplit=1)
    return parts[0] if len(parts) == 2 else "(top)"


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, math.ceil(share * len(ordered)) - 1))]


def stage_costs(path):
    """Slack lost by each gate on each path, the worst of the gate's inputs."""
    rows = read_rows(path, ["endpoint", "gate", "input", "slack_ps", "stage_slack_ps", "cost_ps"])
    if not rows:
        fail(f"{path}: no spare stages timed")
    costs = defaultdict(dict)
    for row in rows:
        try:
            cost = float(row["cost_ps"])
        except ValueError:
            fail(f"{path}: unparsed cost '{row['cost_ps']}'")
        costs[row["gate"]][row["endpoint"]] = max(cost, costs[row["gate"]].get(row["endpoint"], -math.inf))
    paths = list(dict.fromkeys(row["endpoint"] for row in rows))
    for gate, by_path in costs.items():
        if len(by_path) != len(paths):
            fail(f"{path}: {gate} timed on {len(by_path)} of {len(paths)} paths")
    return paths, costs


def read_grade(folder, spare_prefix):
    periods = {row["clock"]: float(row["period_ns"]) for row in read_rows(f"{folder}/clocks.csv",
                                                                           ["clock", "period_ns"])}
    ends = read_rows(f"{folder}/endpoints.csv", ["clock", "endpoint", "slack_ps"])
    for clock in ("core_clk", "noc_clk"):
        if clock not in periods or not any(row["clock"] == clock for row in ends):
            fail(f"{folder}: no {clock} period or endpoints")
    kept = []
    for row in ends:
        try:
            slack = float(row["slack_ps"])
        except ValueError:
            fail(f"{folder}/endpoints.csv: unparsed slack '{row['slack_ps']}' of {row['endpoint']}")
        if not row["endpoint"].startswith(spare_prefix):
            kept.append(dict(row, unit=unit_of(row["endpoint"]), slack=slack))
    return {"label": f"{periods['core_clk']:.3f} ns", "ends": kept, "spares": len(ends) - len(kept)}


def command_report(args):
    try:
        wire = json.load(open(args.networks))["wire"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{args.networks}: {error}")
    paths, costs = stage_costs(args.stage)
    gates = list(costs)
    worst = [max(costs[gate][path] for gate in gates) for path in paths]
    setters = Counter(max(gates, key=lambda gate: costs[gate][path]) for path in paths)
    cost = round(percentile(worst, args.share / 100), 1)

    lines = [f"Spare stage: {len(paths)} worst core_clk paths at SS on {args.netlist} and {args.spef}", ""]
    lines.append(f"Wire: {wire['length_um']:g} um each way, {wire['ohm_per_um']:.2f} ohm/um and "
                 f"{wire['ff_per_um']:.4f} fF/um (mean of {' '.join(wire['layers'])}) and a "
                 f"{'+'.join(wire['vias'])} via stack of {wire['via_ohm']:.1f} ohm at each end, so "
                 f"{wire['leg_ohm']:.0f} ohm and {wire['leg_ff']:.2f} fF each way.")
    lines.append("")
    lines.append("Slack lost to one spare stage by gate, worst input, over the paths (ps):")
    lines.append(f"  {'gate':<22} {'min':>6} {'mean':>6} {'p90':>6} {'max':>6} {'worst on':>9}")
    for gate in gates:
        values = list(costs[gate].values())
        lines.append(f"  {gate:<22} {min(values):6.1f} {sum(values) / len(values):6.1f} "
                     f"{percentile(values, 0.9):6.1f} {max(values):6.1f} {setters[gate]:>9}")
    lines.append(f"  {'worst gate':<22} {min(worst):6.1f} {sum(worst) / len(worst):6.1f} "
                 f"{percentile(worst, 0.9):6.1f} {max(worst):6.1f} {len(paths):>9}")
    lines.append("")
    lines.append(f"stage: cost of one spare stage {cost:.1f} ps, percentile {args.share:g} over {len(paths)} paths "
                 f"of the worst of {len(gates)} spare gates")

    grades = [read_grade(folder, args.spare_prefix) for folder in args.grades]
    units = sorted({row["unit"] for grade in grades for row in grade["ends"]},
                   key=lambda unit: (unit.startswith("("), unit))
    lines.append("")
    lines.append(f"Setup endpoints at SS with less slack than {cost:.1f} ps by unit, of all its endpoints, "
                 "at each core_clk period:")
    lines.append(f"  {'unit':<14}" + "".join(f" {grade['label']:>17}" for grade in grades))
    for unit in units + ["total"]:
        cells = []
        for grade in grades:
            chosen = [row for row in grade["ends"] if unit in ("total", row["unit"])]
            cells.append(f"{sum(1 for row in chosen if row['slack'] < cost):>6} of {len(chosen):>6}")
        lines.append(f"  {unit:<14}" + "".join(f" {cell:>17}" for cell in cells))
    lines.append("")
    for grade in grades:
        for clock in ("core_clk", "noc_clk"):
            chosen = [row for row in grade["ends"] if row["clock"] == clock]
            tight = sum(1 for row in chosen if row["slack"] < cost)
            lines.append(f"stage: {grade['label']}: {tight} of {len(chosen)} {clock} endpoints below {cost:.1f} ps, "
                         f"worst slack {min(row['slack'] for row in chosen):.1f} ps")
        if grade["spares"]:
            lines.append(f"stage: {grade['label']}: {grade['spares']} endpoints of spare cells left out")

    first = grades[0]
    others = [{(row["clock"], row["endpoint"]): row["slack"] for row in grade["ends"]} for grade in grades[1:]]
    tight = sorted((row for row in first["ends"] if row["slack"] < cost), key=lambda row: row["slack"])
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["clock", "unit", "endpoint"] + [f"slack_ps_{grade['label'].replace(' ', '')}"
                                                        for grade in grades])
        for row in tight:
            key = (row["clock"], row["endpoint"])
            writer.writerow([row["clock"], row["unit"], row["endpoint"], f"{row['slack']:.2f}"] +
                            [f"{other[key]:.2f}" if key in other else "" for other in others])
    lines.append(f"stage: {len(tight)} endpoints below the cost at {first['label']} written to {args.csv}")
    over = args.limit is not None and len(tight) > args.limit
    if args.limit is not None:
        lines.append(f"stage: {first['label']}: {len(tight)} endpoints below the cost, at most {args.limit} "
                     f"allowed: {'over the limit' if over else 'within the limit'}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if over:
        fail(f"{len(tight)} endpoints at {first['label']} below the cost of {cost:.1f} ps, over the limit of "
             f"{args.limit}")


def main():
    parser = argparse.ArgumentParser(description="Spare stage wiring and endpoints too tight for it")
    commands = parser.add_subparsers(dest="command", required=True)
    wiring = commands.add_parser("wiring", help="RC networks of the last nets with and without a spare stage")
    wiring.add_argument("--spef", required=True)
    wiring.add_argument("--paths", required=True, help="paths.csv of the endpoints step")
    wiring.add_argument("--rc", required=True, help="the kit's setRC.tcl")
    wiring.add_argument("--layers", nargs="+", required=True)
    wiring.add_argument("--vias", nargs="+", required=True, help="the via stack at each end of a wire")
    wiring.add_argument("--length", type=float, required=True, help="um from the net to the spare, one way")
    wiring.add_argument("--segments", type=int, default=4)
    wiring.add_argument("--out", required=True, help="JSON of the networks")
    report = commands.add_parser("report", help="cost of a spare stage and the endpoints below it")
    report.add_argument("--networks", required=True, help="JSON of the wiring step")
    report.add_argument("--stage", required=True, help="stage.csv of the stage step")
    report.add_argument("--share", type=float, default=90, help="percentile over the paths, %%")
    report.add_argument("--grades", nargs="+", required=True,
                        help="folders of the endpoints step, one for each period, the layout's first")
    report.add_argument("--spare-prefix", default="spare_")
    report.add_argument("--netlist", required=True)
    report.add_argument("--spef", required=True)
    report.add_argument("--csv", required=True)
    report.add_argument("--out", required=True)
    report.add_argument("--limit", type=int,
                        help="most endpoints of the first grade below the cost; more fails the report")
    args = parser.parse_args()
    if args.command == "wiring":
        command_wiring(args)
    else:
        command_report(args)


if __name__ == "__main__":
    main()
