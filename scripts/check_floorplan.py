#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_floorplan.py  Floorplan and scan rules of a placed DEF
# ---------------------------------------------------------------------------
import argparse
import collections
import pathlib
import re
import sys

from spare_map import read_uses

REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeregfile_")
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

# Port groups: (pattern, edge, span of that edge)
PORT_SIDES = [
    (r"^col_", "north", "west third"),
    (r"^adj_", "north", "centre third"),
    (r"^wr_", "north", "east third"),
    (r"^(noc_clk|noc_rst_n)$", "north", "whole"),
    (r"^(sb_|scan_|core_clk$|core_rst_n$)", "west", "band"),
]


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def tcl_list(text):
    return re.findall(r"\{([^{}]*)\}|(\S+)", text)


def read_lefs(folder):
    sizes = {}
    pins = collections.defaultdict(dict)
    for lef in sorted(pathlib.Path(folder).glob("*.lef")):
        macro = None
        pin = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


def read_def(path):
    text = pathlib.Path(path).read_text()
    design = {}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / design["units"] for value in die.groups())

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.S | re.M):
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if not place:
            components[match.group(1)] = (match.group(2), None, None, None)
            continue
        components[match.group(1)] = (match.group(2), int(place.group(2)) / design["units"],
                                      int(place.group(3)) / design["units"], place.group(4))
    design["components"] = components

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*- (\S+) (.*?);", section, re.S | re.M):
        body = match.group(2)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
        layers = re.findall(r"LAYER (\S+)", body)
        use = re.search(r"\+ USE (\S+)", body)
        direction = re.search(r"\+ DIRECTION (\S+)", body)
        pins[match.group(1)] = {
            "place": (int(place.group(2)) / design["units"], int(place.group(3)) / design["units"]) if place else None,
            "layers": set(layers),
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else None,
        }
    design["pins"] = pins

    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["rows"].append((match.group(1), int(match.group(2)) / design["units"],
                               int(match.group(3)) / design["units"], int(match.group(5)), int(match.group(7)) / design["units"]))

    design["soft"] = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for match in re.finditer(r"- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            design["soft"].append(tuple(int(value) / design["units"] for value in match.groups()))

    nets = {}
    routed_layers = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.S | re.M):
        body = match.group(2)
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", body))
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    return design


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = False

    def result(self, name, problems, summary):
        if problems:
            self.failed = True
            for problem in problems[:20]:
                print(f"FAIL {name}: {problem}")
            if len(problems) > 20:
                print(f"FAIL {name}: {len(problems) - 20} more")
        else:
            print(f"PASS {name}: {summary}")


def boxes(design, sizes):
    placed = {}
    for name, (master, x, y, orient) in design["components"].items():
        if x is None:
            continue
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        placed[name] = (x, y, x + width, y + height)
    return placed


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def core_box(design, settings):
    margin = float(settings["core_margin"])
    x0, y0, x1, y1 = design["die"]
    return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)


def utilization(design, sizes, settings):
    core = core_box(design, settings)
    area = 0.0
    for master, x, y, orient in design["components"].values():
        if not PHYSICAL.match(master):
            width, height = sizes[master]
            area += width * height
    return area / ((core[2] - core[0]) * (core[3] - core[1]))


def check_outline(design, settings, report):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = float(settings["aspect_ratio"])
    problems = []
    if width <= height:
        problems.append(f"long side is not north: {width:.2f} x {height:.2f} um")
    if abs(width / height - aspect) > 0.005 * aspect:
        problems.append(f"aspect {width / height:.3f}, expected {aspect}")
    margin = float(settings["core_margin"])
    fixed = (float(settings["core_width"]) + 2 * margin, float(settings["core_height"]) + 2 * margin)
    if abs(width - fixed[0]) > 0.001 or abs(height - fixed[1]) > 0.001:
        problems.append(f"die {width:.3f} x {height:.3f} um, fixed outline {fixed[0]:.3f} x {fixed[1]:.3f} um")
    report.result("outline", problems, f"die {width:.2f} x {height:.2f} um, aspect {width / height:.3f}")


def check_utilization(label, value, low, high, report):
    problems = []
    if not low <= value <= high:
        problems.append(f"{label} utilization {100 * value:.1f}% outside {100 * low:.1f} to {100 * high:.1f}%")
    report.result("utilization", problems, f"{label} {100 * value:.1f}% of the core")


def check_pins(design, settings, report):
    x0, y0, x1, y1 = design["die"]
    core = core_box(design, settings)
    third = (core[2] - core[0]) / 3.0
    band = (core[3] - float(settings["band_depth"]), core[3])
    spans = {
        "west third": (core[0], core[0] + third),
        "centre third": (core[0] + third, core[0] + 2 * third),
        "east third": (core[0] + 2 * third, core[2]),
        "whole": (x0, x1),
    }
    problems = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] != {"M9"}:
                problems.append(f"supply pin {name} on {sorted(pin['layers'])}, not M9")
            continue
        if pin["place"] is None:
            problems.append(f"{name} is not placed")
            continue
        x, y = pin["place"]
        if y >= y1 - 1.0:
            edge = "north"
        elif x <= x0 + 1.0:
            edge = "west"
        elif x >= x1 - 1.0:
            edge = "east"
        else:
            edge = "south"
        rule = next((rule for rule in PORT_SIDES if re.match(rule[0], name)), None)
        if rule is None:
            problems.append(f"{name} belongs to no port group")
            continue
        counted += 1
        if edge != rule[1]:
            problems.append(f"{name} on the {edge} edge, expected {rule[1]}")
        elif rule[2] == "band" and not band[0] <= y <= band[1]:
            problems.append(f"{name} at y {y:.2f}, outside the north band {band[0]:.2f} to {band[1]:.2f}")
        elif rule[2] in spans and not spans[rule[2]][0] <= x <= spans[rule[2]][1]:
            problems.append(f"{name} at x {x:.2f}, outside the {rule[2]}")
    report.result("pins", problems, f"{counted} signal pins on their edges, supplies on M9")


def check_macros(design, sizes, settings, report):
    placed = boxes(design, sizes)
    core = core_box(design, settings)
    halo = float(settings["macro_halo"])
    room = float(settings["buffer_room"])
    macros = {name: placed[name] for name, item in design["components"].items()
              if MACRO.match(item[0]) and name in placed}
    problems = []
    if len(macros) != 21:
        problems.append(f"{len(macros)} placed register files, expected 21")
    for name, box in macros.items():
        orient = design["components"][name][3]
        if ORIENTATIONS.get(orient) not in ("R0", "MY"):
            problems.append(f"{name} is {ORIENTATIONS.get(orient, orient)}, only R0 or MY allowed")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            problems.append(f"{name} lies outside the core")
        for other, other_box in macros.items():
            if other > name and overlap(box, other_box):
                problems.append(f"{name} overlaps {other}")
    report.result("macros", problems, f"{len(macros)} register files, R0 or MY, inside the core")

    problems = []
    grown = {name: (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
             for name, box in macros.items()}
    for name, box in placed.items():
        if name in macros:
            continue
        for macro, keep_out in grown.items():
            if overlap(box, keep_out):
                problems.append(f"{name} lies in the halo of {macro}")
                break
    for site, x, y, count, step in design["rows"]:
        row = (x, y, x + count * step, y + 0.27)
        for macro, keep_out in grown.items():
            if overlap(row, keep_out):
                problems.append(f"row at ({x:.2f}, {y:.2f}) enters the halo of {macro}")
                break
    for name, box in macros.items():
        pin_west = ORIENTATIONS.get(design["components"][name][3]) == "R0"
        edge = box[0] - halo if pin_west else box[2] + halo
        found = False
        for low_x, low_y, high_x, high_y in design["soft"]:
            near = abs((high_x if pin_west else low_x) - edge) < 0.01
            if near and high_x - low_x >= room - 0.01 and low_y <= box[1] + 0.01 and high_y >= box[3] - 0.01:
                found = True
        if not found:
            problems.append(f"{name} has no {room} um soft strip on its pin edge")
    report.result("keep-outs", problems, f"{halo} um halos clear, {room} um buffer strips on every pin edge")


def check_chains(design, pins_of, settings, report, uses=None, map_path=None):
    components = design["components"]
    nets = design["nets"]
    net_of = {}
    driver = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
            elif pins_of[components[inst][0]].get(pin) == "OUTPUT":
                driver[net] = (inst, pin)

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            master = components[source][0]
            if master.startswith("ICG"):
                net = net_of.get((source, "CLK"))
            elif REPEATER.match(master):
                net = net_of.get((source, "A"))
            else:
                return None
        return None

    def data_source(inst):
        net = net_of.get((inst, "D"))
        for _ in range(16):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return ("port", pin)
            master = components[source][0]
            if SCAN_FLOP.match(master):
                return ("flop", source)
            if not REPEATER.match(master):
                return None
            net = net_of.get((source, "A"))
        return None

    def reached(net, seen):
        """Scan inputs and output ports that a net reaches through repeaters."""
        found_flops = []
        found_ports = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if pin.startswith(settings["scan_out_port"] + "["):
                    found_ports.append(pin)
                continue
            master = components[inst][0]
            if SCAN_FLOP.match(master) and pin == "SI":
                found_flops.append(inst)
            elif REPEATER.match(master) and pin == "A" and inst not in seen:
                seen.add(inst)
                more_flops, more_ports = reached(net_of.get((inst, "Y")), seen)
                found_flops += more_flops
                found_ports += more_ports
        return found_flops, found_ports

    async_ports = settings["async_ports"].strip("{}").split()
    chain_spec = {}
    words = [a or b for a, b in tcl_list(settings["scan_chains"].strip()[1:-1])]
    for clock, span in zip(words[0::2], words[1::2]):
        first, last = (int(value) for value in span.split())
        for index in range(first, last + 1):
            chain_spec[index] = clock

    # Spare flip-flops of the DEF stay out of the chains and off the enable,
    # on a patched layout only those that its map marks unused.
    scan_flops = {name for name, item in components.items() if SCAN_FLOP.match(item[0])}
    spares = {name for name in scan_flops if name.startswith(settings["spare_prefix"])}
    held = set()
    if uses is not None:
        held = {name for name in spares if uses.get(name) != "unused"}
        spares -= held
    plain = [name for name, item in components.items() if PLAIN_FLOP.match(item[0])]
    problems = [f"{name} is a plain flip-flop" for name in plain[:5]]
    clocks = {name: clock_of(name) for name in scan_flops}
    first_stages = set()
    for name in scan_flops:
        source = data_source(name)
        if source and ((source[0] == "port" and source[1] in async_ports)
                       or (source[0] == "flop" and clocks[source[1]] != clocks[name])):
            first_stages.add(name)

    in_chain = collections.Counter()
    lengths = []
    for index, clock in sorted(chain_spec.items()):
        port = f"{settings['scan_in_port']}[{index}]"
        net = net_of.get(("PIN", port))
        chain = []
        ports = []
        while net is not None:
            flops, ports = reached(net, set())
            if len(flops) > 1:
                problems.append(f"chain {index} forks after {chain[-1] if chain else port}")
                break
            if not flops:
                break
            chain.append(flops[0])
            if len(chain) > len(scan_flops):
                problems.append(f"chain {index} loops")
                break
            net = net_of.get((flops[0], "QN"))
        if ports != [f"{settings['scan_out_port']}[{index}]"]:
            problems.append(f"chain {index} ends at {ports or 'no scan output'}")
        if not chain:
            problems.append(f"chain {index} holds no flip-flop")
            continue
        for name in chain:
            in_chain[name] += 1
            if clocks[name] != clock:
                problems.append(f"chain {index} ({clock}) holds {name} on {clocks[name]}")
        if chain[-1] in first_stages:
            problems.append(f"chain {index} ends on synchronizer stage {chain[-1]}")
        for here, after in zip(chain, chain[1:]):
            if here in first_stages and data_source(after) != ("flop", here):
                problems.append(f"chain {index} leaves synchronizer stage {here} for {after}")
        lengths.append(len(chain))
    missing = sorted(scan_flops - spares - set(in_chain))
    if missing:
        problems.insert(0, f"{len(missing)} scan flip-flops in no chain: {', '.join(missing[:5])}"
                        + (", ..." if len(missing) > 5 else ""))
    twice = [name for name, count in in_chain.items() if count > 1]
    if twice:
        problems.append(f"{len(twice)} flip-flops in more than one chain")
    summary = (f"{len(lengths)} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} "
               f"flip-flops, each on one clock, {len(first_stages)} synchronizer first stages inside chains")
    print(f"chains: {len(spares)} spare flip-flops ({settings['spare_prefix']}*) exempted from the chain "
          f"and scan enable rules")
    if uses is not None:
        print(f"chains: {len(held)} spare flip-flops that {map_path} does not mark unused stay checked"
              + (f": {', '.join(sorted(held)[:5])}" + (", ..." if len(held) > 5 else "") if held else ""))
    report.result("chains", problems, summary)

    # Scan enable tree: every scan flip-flop's SE pin is reached from the
    # port through repeaters alone, and no net of the tree drives too much.
    problems = []
    enable = settings["scan_enable_port"]
    front = [net_of.get(("PIN", enable))]
    enabled = set()
    widest = 0
    levels = 0
    fanout_limit = int(settings["max_fanout"])
    while front and front[0] is not None:
        following = []
        for net in front:
            loads = [(inst, pin) for inst, pin in nets.get(net, [])
                     if inst != "PIN" and pins_of[components[inst][0]].get(pin) != "OUTPUT"]
            widest = max(widest, len(loads))
            for inst, pin in loads:
                master = components[inst][0]
                if REPEATER.match(master) and pin == "A":
                    following.append(net_of.get((inst, "Y")))
                elif SCAN_FLOP.match(master) and pin == "SE":
                    enabled.add(inst)
        front = [net for net in following if net is not None]
        levels += 1
    if scan_flops - spares - enabled:
        problems.append(f"{len(scan_flops - spares - enabled)} scan flip-flops not on the {enable} tree")
    if widest > fanout_limit:
        problems.append(f"a net of the {enable} tree drives {widest} pins, over {fanout_limit}")
    report.result("scan enable", problems, f"{len(enabled)} SE pins behind {levels} levels, at most {widest} loads a net")


def check_layers(design, settings, report):
    problems = []
    for key in ("signal_layers", "clock_layers"):
        low, high = (int(layer[1:]) for layer in settings[key].split("-"))
        if low < 1 or high > 7:
            problems.append(f"{key} {settings[key]} leave M1 to M7")
    for key in ("pin_hor_layer", "pin_ver_layer"):
        if int(settings[key][1:]) > 7:
            problems.append(f"{key} {settings[key]} is above M7")
    high = [layer for layer in design["routed_layers"] if int(layer[1:]) > 7]
    if high:
        problems.append(f"signal wires on {sorted(high)}")
    report.result("layers", problems, f"signals {settings['signal_layers']}, clocks {settings['clock_layers']}")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan rules of a placed DEF")
    parser.add_argument("--settings", required=True, nargs="+",
                        help="flow settings, then the speed grade's, whose values win")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--floorplan", help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--spare-map", help="spare map of a patched layout, whose spare flip-flops not marked "
                                            "unused stay checked")
    parser.add_argument("placed")
    args = parser.parse_args()

    settings = {}
    for path in args.settings:
        settings.update(read_settings(path))
    sizes, pins_of = read_lefs(args.lef_dir)
    report = Report()
    try:
        design = read_def(args.placed)
        uses = read_uses(args.spare_map) if args.spare_map else None
        unknown = sorted({item[0] for item in design["components"].values() if item[0] not in sizes})
        if unknown:
            raise ValueError(f"masters without LEF: {unknown[:5]}")
        check_outline(design, settings, report)
        target = float(settings["utilization"])
        if args.floorplan:
            start = read_def(args.floorplan)
            check_utilization("floorplan", utilization(start, sizes, settings), target - 0.005, target + 0.005, report)
        check_utilization("placed", utilization(design, sizes, settings), target - 0.005,
                          float(settings["max_utilization"]), report)
        check_pins(design, settings, report)
        check_macros(design, sizes, settings, report)
        check_chains(design, pins_of, settings, report, uses, args.spare_map)
        check_layers(design, settings, report)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL input: {type(error).__name__} {error}")
        sys.exit(1)
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
