#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_spares.py  Spare-cell map and coverage of a final DEF
# ---------------------------------------------------------------------------
import argparse
import collections
import gzip
import math
import pathlib
import re
import sys

GATE_REACH_UM   = 20.0
FLOP_REACH_UM   = 30.0
UNIT_MIN_GATES  = 50
UNIT_MIN_FLOPS  = 8
BIN_UM          = 5.0

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FILL     = re.compile(r"^(FILLER|DECAP)")

# Types by master, in report order: the gates first, then the rest
TYPES = [
    ("inverter",   re.compile(r"^(INV|CKINV)")),
    ("buffer",     re.compile(r"^(BUF|HB)")),
    ("NAND2",      re.compile(r"^NAND2")),
    ("NOR2",       re.compile(r"^NOR2")),
    ("AND2",       re.compile(r"^AND2")),
    ("OR2",        re.compile(r"^OR2")),
    ("XOR2",       re.compile(r"^XOR2")),
    ("XNOR2",      re.compile(r"^XNOR2")),
    ("AOI",        re.compile(r"^AOI")),
    ("OAI",        re.compile(r"^OAI")),
    ("flip-flop",  re.compile(r"^(SDF|DFF)")),
    ("clock gate", re.compile(r"^ICG")),
    ("tie",        re.compile(r"^TIE")),
]
GATE_TYPES = [name for name, _ in TYPES[:10]]


class InputError(Exception):
    pass


def type_of(master):
    return next((name for name, pattern in TYPES if pattern.match(master)), "other")


def unit_of(name):
    """First hierarchy level of an instance name, or None at the top."""
    parts = re.split(r"\\?[./]", name.lstrip("\\"), maxsplit=1)
    return parts[0] if len(parts) == 2 else None


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    lines = iter(pathlib.Path(path).read_text().splitlines())
    for line in lines:
        match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        value = match.group(2)
        while value.count("{") > value.count("}"):
            following = next(lines, None)
            if following is None:
                raise InputError(f"{path}: unbalanced braces in {match.group(1)}")
            value += " " + following
        settings[match.group(1)] = value.strip()
    for key in ("spare_prefix", "spare_cells", "core_margin"):
        if key not in settings:
            raise InputError(f"{path} sets no {key}")
    words = settings["spare_cells"].strip("{} ").split()
    if not words or len(words) % 2:
        raise InputError(f"spare_cells of {path} is not a list of kind and master pairs")
    settings["spare_kinds"] = dict(zip(words[0::2], words[1::2]))
    return settings


def read_lefs(paths):
    """Sizes, pin directions and uses, and the names of the block macros."""
    sizes = {}
    pins = collections.defaultdict(dict)
    blocks = set()
    for path in paths:
        macro = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and not pin and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(macro)
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                pins[macro][pin] = ["INPUT", "SIGNAL"]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin][0] = words[1]
            elif macro and pin and words[0] == "USE":
                pins[macro][pin][1] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    if not sizes:
        raise InputError("no MACRO in the LEF files")
    return sizes, pins, blocks


def read_leakage(paths, masters):
    """Leakage of the given masters and the library unit.

    The kit's libraries give no cell_leakage_power, so a cell without one
    takes the sum over its supply pins of the leakage_power groups that
    have no when condition, the kit's state-independent figure.
    """
    leakage = {}
    units = set()
    sources = collections.Counter()
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        unit = re.search(r'leakage_power_unit\s*:\s*"?([0-9.]+\s*[a-zA-Z]+)"?\s*;', text)
        if not unit:
            raise InputError(f"{path} has no leakage_power_unit")
        units.add(unit.group(1).replace(" ", ""))
        starts = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
        for match, following in zip(starts, starts[1:] + [None]):
            if match.group(1) not in masters or match.group(1) in leakage:
                continue
            body = text[match.end():following.start() if following else len(text)]
            value = re.search(r"\bcell_leakage_power\s*:\s*([-0-9.eE+]+)\s*;", body)
            if value:
                leakage[match.group(1)] = float(value.group(1))
                sources["cell_leakage_power"] += 1
            else:
                groups = [group for group in re.findall(r"\bleakage_power\s*\(\s*\)\s*\{([^{}]*)\}", body)
                          if not re.search(r"\bwhen\s*:", group)]
                values = [re.search(r"\bvalue\s*:\s*([-0-9.eE+]+)", group) for group in groups]
                if not groups or not all(values):
                    raise InputError(f"{path}: cell {match.group(1)} has no cell_leakage_power and no "
                                     f"unconditional leakage_power")
                leakage[match.group(1)] = sum(float(value.group(1)) for value in values)
                sources["unconditional leakage_power"] += 1
    missing = sorted(set(masters) - set(leakage))
    if missing:
        raise InputError(f"no TT leakage for {missing}")
    if len(units) != 1:
        raise InputError(f"the libraries give leakage in {sorted(units)}")
    return leakage, units.pop(), sources


def plain(name):
    return name.replace("\\", "") if name else name


def read_edits(path):
    """Pins of used spares and moved pins with their nets, and replaced gates."""
    edits = {"path": path, "spare": {}, "move": {}, "replace": []}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] in ("spare", "move") and len(words) == 4:
                key = (plain(words[1]), words[2])
                if key in edits["spare"] or key in edits["move"]:
                    raise InputError(f"{path} line {number}: pin {key[0]}/{key[1]} is edited twice")
                edits[words[0]][key] = words[3]
            elif words[0] == "replace" and len(words) == 2:
                if plain(words[1]) in edits["replace"]:
                    raise InputError(f"{path} line {number}: {words[1]} is replaced twice")
                edits["replace"].append(plain(words[1]))
            else:
                raise InputError(f"{path} line {number}: unparsed edit '{line.strip()}'")
    if not (edits["spare"] or edits["move"] or edits["replace"]):
        raise InputError(f"no edit in {path}")
    pinned = {inst for inst, _ in list(edits["spare"]) + list(edits["move"])}
    both = sorted(pinned & set(edits["replace"]))
    if both:
        raise InputError(f"{path}: {both[0]} is replaced and has a pin moved too")
    return edits


def read_def(path, sizes, prefix, watched=frozenset()):
    """Components with their centres, and the connections of every net
    that touches a spare or a watched instance."""
    design = {"components": {}, "nets": {}, "spare_pins": {}, "watched_pins": {}, "net_count": 0}
    section = None
    statement = ""
    units = None
    counts = {}
    with open(path) as channel:
        for line in channel:
            if section is None:
                words = line.split()
                if not words:
                    continue
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = tuple(int(value) for value in re.findall(r"-?\d+", line)[:4])
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                    counts[section] = int(words[1])
                elif words[:2] == ["END", "DESIGN"]:
                    design["complete"] = True
                continue
            if line.startswith("END " + section):
                if statement.strip():
                    raise InputError(f"{section}: statement without ';': {statement[:80]}")
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                component(design, statement, sizes)
            else:
                net(design, statement, prefix, watched)
            statement = ""
    if section or "complete" not in design:
        raise InputError(f"{path} ends {'in its ' + section + ' section' if section else 'without END DESIGN'}")
    if units is None or "die" not in design:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    for section in ("COMPONENTS", "NETS"):
        if section not in counts:
            raise InputError(f"{path}: no {section} section")
    if len(design["components"]) != counts["COMPONENTS"]:
        raise InputError(f"{path}: {len(design['components'])} components read, {counts['COMPONENTS']} declared")
    if design["net_count"] != counts["NETS"]:
        raise InputError(f"{path}: {design['net_count']} nets read, {counts['NETS']} declared")
    scale = 1.0 / units
    design["die"] = tuple(value * scale for value in design["die"])
    for name, item in design["components"].items():
        width, height = sizes[item["master"]]
        if item["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        item["x"] = item["x"] * scale + width / 2
        item["y"] = item["y"] * scale + height / 2
        item["area"] = width * height
    return design


def component(design, statement, sizes):
    match = re.match(r"\s*- (\S+) (\S+)", statement)
    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
    if not match or not place:
        raise InputError(f"unplaced or unparsed component: {' '.join(statement.split())[:100]}")
    name, master = match.groups()
    if master not in sizes:
        raise InputError(f"component {name}: master {master} is in no LEF")
    design["components"][name] = {"master": master, "status": place.group(1), "x": int(place.group(2)),
                                  "y": int(place.group(3)), "orient": place.group(4)}


def net(design, statement, prefix, watched=frozenset()):
    match = re.match(r"\s*- (\S+)", statement)
    if not match:
        raise InputError(f"unparsed net: {' '.join(statement.split())[:100]}")
    design["net_count"] += 1
    if prefix not in statement:
        if not watched:
            return
        flat = plain(statement)
        if not any(name in flat for name in watched):
            return
    name = match.group(1)
    head = re.split(r"\s\+\s", statement[match.end():], maxsplit=1)[0]
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    design["nets"][name] = connections
    for inst, pin in connections:
        if inst.startswith(prefix):
            if (inst, pin) in design["spare_pins"]:
                raise InputError(f"pin {inst}/{pin} is on nets {design['spare_pins'][(inst, pin)]} and {name}")
            design["spare_pins"][(inst, pin)] = name
        if watched and plain(inst) in watched:
            if (plain(inst), pin) in design["watched_pins"]:
                raise InputError(f"pin {inst}/{pin} is on nets {design['watched_pins'][(plain(inst), pin)]} and {name}")
            design["watched_pins"][(plain(inst), pin)] = name


# ---------------------------------------------------------------------------
# Nearness on bins
# ---------------------------------------------------------------------------
def binned(points):
    bins = collections.defaultdict(list)
    for point in points:
        bins[(int(point[0] // BIN_UM), int(point[1] // BIN_UM))].append(point)
    return bins


def nearest(cells, spares, limit):
    """The cell farthest from its nearest spare, its distance and the count
    of cells farther than the limit.

    A spare can be nearest to a point of a bin only if its distance from
    the bin's centre is within that of the closest spare plus the bin's
    diagonal, so each bin is compared with those few spares alone.
    """
    half = BIN_UM * math.sqrt(2) / 2
    worst = (-1.0, None)
    beyond = 0
    for (bx, by), members in binned(cells).items():
        centre = ((bx + 0.5) * BIN_UM, (by + 0.5) * BIN_UM)
        ranked = sorted((math.hypot(sx - centre[0], sy - centre[1]), sx, sy) for sx, sy, _ in spares)
        reach = ranked[0][0] + 2 * half
        candidates = [(sx, sy) for distance, sx, sy in ranked if distance <= reach]
        for x, y, name in members:
            distance = min(math.hypot(x - sx, y - sy) for sx, sy in candidates)
            beyond += distance > limit
            if distance > worst[0]:
                worst = (distance, name)
    return worst[0], worst[1], beyond


def spares_near_units(cells, spares, reach):
    """The spares within reach of some cell of each unit."""
    found = collections.defaultdict(set)
    half = BIN_UM * math.sqrt(2) / 2
    spare_bins = binned(spares)
    span = int(math.ceil(reach / BIN_UM)) + 1
    by_unit = collections.defaultdict(list)
    for x, y, unit in cells:
        by_unit[unit].append((x, y, unit))
    for unit, members in by_unit.items():
        for (bx, by), here in binned(members).items():
            centre = ((bx + 0.5) * BIN_UM, (by + 0.5) * BIN_UM)
            for dx in range(-span, span + 1):
                for dy in range(-span, span + 1):
                    for sx, sy, name in spare_bins.get((bx + dx, by + dy), ()):
                        if name in found[unit]:
                            continue
                        gap = math.hypot(sx - centre[0], sy - centre[1])
                        if gap > reach + half:
                            continue
                        if gap <= reach - half or any(math.hypot(sx - x, sy - y) <= reach for x, y, _ in here):
                            found[unit].add(name)
    return found


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
def analyse(design, settings, lefs, library, margin, edits=None):
    prefix = settings["spare_prefix"]
    kinds = settings["spare_kinds"]
    sizes, pins, blocks = lefs
    leakage, leakage_unit, leakage_sources = library
    components = design["components"]
    lines = []
    problems = []

    spares = {name: item for name, item in components.items() if name.startswith(prefix)}
    clusters = collections.defaultdict(dict)
    pattern = re.compile(rf"^({re.escape(prefix)}\d+_\d+)_(\w+)$")
    for name, item in sorted(spares.items()):
        match = pattern.match(name)
        if not match or match.group(2) not in kinds:
            problems.append(f"{name} is no <prefix><column>_<row>_<kind> of a known kind")
            continue
        clusters[match.group(1)][match.group(2)] = name
        item["cluster"] = match.group(1)
        item["kind"] = match.group(2)
        item["type"] = type_of(item["master"])
        if item["master"] != kinds[match.group(2)]:
            problems.append(f"{name} is {item['master']}, the settings give {kinds[match.group(2)]}")
    if not spares:
        problems.append(f"no instance named {prefix}* in the DEF")
    for cluster, members in sorted(clusters.items()):
        missing = [kind for kind in kinds if kind not in members]
        if missing:
            problems.append(f"cluster {cluster} lacks {' '.join(missing)}")

    # Placement status and threshold voltage
    for name, item in sorted(spares.items()):
        if item["status"] != "FIXED":
            problems.append(f"{name} is {item['status']}, not FIXED")
        if type_of(item["master"]) in ("flip-flop", "clock gate") and item["master"].endswith("_SL"):
            problems.append(f"{name} is SLVT ({item['master']})")

    # Connections: inputs on the cluster's tie net, outputs open
    tie_nets = 0
    for name, item in sorted(spares.items()):
        if "cluster" not in item:
            continue
        tie_net = f"{item['cluster']}_tielo_net"
        if edits is not None:
            item["use"] = "unused"
            listed = {pin: net_name for (inst, pin), net_name in edits["spare"].items() if inst == name}
            if listed:
                item["use"] = "used"
                problems += used_spare(name, item, listed, pins[item["master"]], design, tie_net)
                continue
        count = len(problems)
        for pin, (direction, use) in pins[item["master"]].items():
            if use in ("POWER", "GROUND"):
                continue
            net_name = design["spare_pins"].get((name, pin))
            if item["kind"] == "tielo" and direction == "OUTPUT":
                if net_name != tie_net:
                    problems.append(f"{name}/{pin} drives {net_name or 'no net'}, not {tie_net}")
                else:
                    tie_nets += 1
            elif direction == "INPUT" and net_name != tie_net:
                problems.append(f"{name}/{pin} is on {net_name or 'no net'}, not {tie_net}")
            elif direction == "OUTPUT" and net_name is not None:
                problems.append(f"{name}/{pin} is connected to {net_name}")
        if edits is not None and len(problems) > count:
            item["use"] = "used"
            problems.append(f"{name} is connected, and {edits['path']} does not list it")

    # Edits: moved pins and replaced gates
    allowed = set()
    if edits is not None:
        lines_edits, problems_edits, allowed = check_edits(design, settings, pins, edits)
        lines += lines_edits
        problems += problems_edits
    for net_name, connections in design["nets"].items():
        match = re.match(rf"^({re.escape(prefix)}\d+_\d+)_tielo_net$", net_name)
        if not match:
            continue
        strangers = [f"{inst}/{pin}" for inst, pin in connections
                     if components.get(inst, {}).get("cluster") != match.group(1)
                     and (plain(inst), pin, net_name) not in allowed]
        if strangers:
            problems.append(f"{net_name} reaches {', '.join(strangers[:3])} outside its cluster")

    # Counts, area, utilization, leakage
    logic = {name: item for name, item in components.items()
             if not PHYSICAL.match(item["master"]) and item["master"] not in blocks}
    spare_area = sum(item["area"] for item in spares.values())
    logic_area = sum(item["area"] for item in logic.values())
    placed_area = sum(item["area"] for item in components.values()
                      if not FILL.match(item["master"]) and item["master"] not in blocks)
    macro_area = sum(item["area"] for item in components.values() if item["master"] in blocks)
    x0, y0, x1, y1 = design["die"]
    core_area = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    spare_leakage = sum(leakage[item["master"]] for item in spares.values())

    lines.append(f"spares: {len(spares)} cells in {len(clusters)} clusters of {len(kinds)} kinds")
    lines.append("spares: by kind")
    lines.append(f"  {'kind':<8s} {'cell':<24s} {'count':>5s} {'um2 each':>9s} {leakage_unit + ' each':>12s}")
    kind_counts = collections.Counter(item.get("kind") for item in spares.values())
    for kind, master in kinds.items():
        size = sizes[master][0] * sizes[master][1]
        each = f"{leakage[master]:12.1f}" if master in leakage else f"{'-':>12s}"
        lines.append(f"  {kind:<8s} {master:<24s} {kind_counts[kind]:5d} {size:9.4f} {each}")
    lines.append("spares: by type")
    lines.append(f"  {'type':<11s} {'count':>5s}  cells")
    type_cells = collections.defaultdict(collections.Counter)
    for item in spares.values():
        type_cells[type_of(item["master"])][item["master"]] += 1
    for kind, _ in TYPES + [("other", None)]:
        if type_cells[kind]:
            cells = ", ".join(sorted(type_cells[kind]))
            lines.append(f"  {kind:<11s} {sum(type_cells[kind].values()):5d}  {cells}")
    lines.append(f"spares: {len(spares)} of {len(logic)} logic instances ({100 * len(spares) / max(len(logic), 1):.2f}%); "
                 f"logic is every instance but FILLER*, DECAP*, TAPCELL* and macros, spares included")
    lines.append(f"spares: area {spare_area:.2f} um2, {100 * spare_area / max(logic_area, 1e-9):.2f}% of the "
                 f"{logic_area:.2f} um2 of logic instances, {100 * spare_area / core_area:.2f}% of the core")
    lines.append(f"spares: utilization {100 * placed_area / (core_area - macro_area):.2f}%, the "
                 f"{placed_area:.2f} um2 of every instance but FILLER*, DECAP* and macros (logic, spares and "
                 f"TAPCELL*) over the core less the macros, {core_area:.2f} - {macro_area:.2f} um2 "
                 f"(core: die less {margin} um each side)")
    lines.append(f"spares: leakage at TT {spare_leakage * unit_in_watts(leakage_unit) * 1e6:.3f} uW "
                 f"({spare_leakage:.1f} x {leakage_unit}), summed over the spares from their masters' "
                 + (" and ".join(f"{source} ({count} masters)" for source, count in sorted(leakage_sources.items()))
                    or "(none)"))

    # Distance of every logic cell to a spare of each type. A patched
    # layout counts its unused spares only, and its figures fail nothing.
    pool = spares
    figures = collections.Counter()
    if edits is not None:
        pool = {name: item for name, item in spares.items() if item.get("use") == "unused"}
        lines.append(f"spares: {len(spares) - len(pool)} used, {len(pool)} unused, "
                     f"{len(edits['replace'])} replaced gates")
    cells = [(item["x"], item["y"], name) for name, item in logic.items() if not name.startswith(prefix)]
    lines.append(f"spares: distance from each of {len(cells)} logic cells (centre to centre) to the nearest "
                 f"{'unused ' if edits is not None else ''}spare"
                 + (", reported, not checked, on a patched layout" if edits is not None else ""))
    lines.append(f"  {'type':<11s} {'spares':>6s} {'worst um':>9s} {'limit':>6s} {'beyond':>6s}  farthest cell")
    for kind in GATE_TYPES + ["flip-flop"]:
        limit = FLOP_REACH_UM if kind == "flip-flop" else GATE_REACH_UM
        points = [(item["x"], item["y"], name) for name, item in pool.items() if item.get("type") == kind]
        if not points and edits is not None:
            lines.append(f"  {kind:<11s} {0:6d} {'-':>9s} {limit:6.1f} {len(cells):6d}  (no unused spare)")
            figures[kind] = len(cells)
            continue
        if not points:
            problems.append(f"no spare {kind}")
            continue
        distance, name, beyond = nearest(cells, points, limit) if cells else (0.0, None, 0)
        lines.append(f"  {kind:<11s} {len(points):6d} {distance:9.2f} {limit:6.1f} {beyond:6d}  {name}")
        figures[kind] = beyond
        if beyond and edits is None:
            item = components[name]
            problems.append(f"{beyond} logic cells farther than {limit} um from a spare {kind}, the farthest "
                            f"{name} at ({item['x']:.2f}, {item['y']:.2f}), {distance:.2f} um")

    # Spares within reach of each unit
    unit_cells = [(item["x"], item["y"], unit_of(name)) for name, item in logic.items()
                  if not name.startswith(prefix) and unit_of(name)]
    gates = [(item["x"], item["y"], name) for name, item in pool.items() if item.get("type") in GATE_TYPES]
    flops = [(item["x"], item["y"], name) for name, item in pool.items() if item.get("type") == "flip-flop"]
    near_gates = spares_near_units(unit_cells, gates, GATE_REACH_UM)
    near_flops = spares_near_units(unit_cells, flops, FLOP_REACH_UM)
    units = collections.Counter(unit for _, _, unit in unit_cells)
    lines.append(f"spares: units, {len(unit_cells)} logic cells in {len(units)} units, "
                 f"{len(cells) - len(unit_cells)} at the top level (no unit)")
    lines.append(f"  {'unit':<14s} {'cells':>6s} {'gates':>6s} {'flops':>6s}  (spare gates within "
                 f"{GATE_REACH_UM:.0f} um, flip-flops within {FLOP_REACH_UM:.0f} um of a cell)")
    for unit in sorted(units, key=lambda unit: (len(near_gates[unit]), unit)):
        lines.append(f"  {unit:<14s} {units[unit]:6d} {len(near_gates[unit]):6d} {len(near_flops[unit]):6d}")
        if edits is not None:
            figures["units"] += len(near_gates[unit]) < UNIT_MIN_GATES or len(near_flops[unit]) < UNIT_MIN_FLOPS
            continue
        if len(near_gates[unit]) < UNIT_MIN_GATES:
            problems.append(f"unit {unit} has {len(near_gates[unit])} spare gates within {GATE_REACH_UM:.0f} um, "
                            f"fewer than {UNIT_MIN_GATES}")
        if len(near_flops[unit]) < UNIT_MIN_FLOPS:
            problems.append(f"unit {unit} has {len(near_flops[unit])} spare flip-flops within "
                            f"{FLOP_REACH_UM:.0f} um, fewer than {UNIT_MIN_FLOPS}")
    if units:
        fewest_gates = min(units, key=lambda unit: (len(near_gates[unit]), unit))
        fewest_flops = min(units, key=lambda unit: (len(near_flops[unit]), unit))
        lines.append(f"spares: fewest gates {len(near_gates[fewest_gates])} ({fewest_gates}), "
                     f"fewest flip-flops {len(near_flops[fewest_flops])} ({fewest_flops})")
    else:
        problems.append("no instance of the DEF belongs to a unit")
    if edits is not None:
        worst = max(GATE_TYPES, key=lambda kind: (figures[kind], -GATE_TYPES.index(kind)))
        lines.append(f"spares: reach of the unused spares is reported, not checked, on a patched layout: "
                     f"{figures[worst]} logic cells farther than {GATE_REACH_UM} um from an unused {worst} (the most "
                     f"of any gate type), {figures['flip-flop']} farther than {FLOP_REACH_UM} um from an unused "
                     f"flip-flop, {figures['units']} units with fewer than {UNIT_MIN_GATES} gates or "
                     f"{UNIT_MIN_FLOPS} flip-flops in reach")
    lines.append(f"spares: status, threshold voltage and pins of {len(spares)} spares checked, "
                 f"{tie_nets} TIELO cells drive their cluster's tie net")
    return lines, problems, spares


def used_spare(name, item, listed, master_pins, design, tie_net):
    """Each pin of a used spare on the net that the edits give it. An input
    that the edits leave out fails even on its tie net."""
    problems = []
    if item["kind"] == "tielo":
        return [f"{name} drives its cluster's tie net and cannot be used"]
    for pin in sorted(set(listed) - set(master_pins)):
        problems.append(f"{name} ({item['master']}) has no pin {pin}")
    for pin, (direction, use) in master_pins.items():
        if use in ("POWER", "GROUND"):
            continue
        net_name = design["spare_pins"].get((name, pin))
        if pin in listed:
            if plain(net_name) != plain(listed[pin]):
                problems.append(f"used {name}/{pin} is on {net_name or 'no net'}, the edits give {listed[pin]}")
        elif direction == "INPUT":
            where = f"left on {tie_net}" if net_name == tie_net else f"on {net_name or 'no net'}"
            problems.append(f"used {name}/{pin} is {where}, and the edits give it no net")
        elif net_name is not None:
            problems.append(f"used {name}/{pin} is connected to {net_name}, and the edits give it no net")
    return problems


def check_edits(design, settings, pins, edits):
    """Spares named by the edits, moved pins on their nets, and replaced
    gates with every input on a cluster's tie net and the output open."""
    prefix = settings["spare_prefix"]
    components = design["components"]
    by_plain = {plain(name): name for name in components}
    lines = []
    problems = []
    allowed = {(inst, pin, net_name) for (inst, pin), net_name in edits["spare"].items()}

    for inst in sorted({inst for inst, _ in edits["spare"]}):
        if inst not in components or not inst.startswith(prefix):
            problems.append(f"the edits use {inst} as a spare, and the DEF has no spare of that name")

    moved = 0
    for (inst, pin), net_name in sorted(edits["move"].items()):
        if inst not in by_plain:
            problems.append(f"moved pin {inst}/{pin}: no such instance in the DEF")
            continue
        if inst.startswith(prefix):
            problems.append(f"moved pin {inst}/{pin} is a spare's pin, which a spare edit must give")
            continue
        found = design["watched_pins"].get((inst, pin))
        if plain(found) != plain(net_name):
            problems.append(f"moved pin {inst}/{pin} is on {found or 'no net'}, the edits give {net_name}")
        else:
            moved += 1

    # The tie cell nearest to a replaced gate is the expected one, centre to
    # centre in Manhattan distance. Another cluster's tie net is reported only.
    ties = {name[:-len("_tielo")]: item for name, item in components.items()
            if name.startswith(prefix) and name.endswith("_tielo")}
    design["replaced"] = []
    for inst in edits["replace"]:
        if inst not in by_plain:
            problems.append(f"replaced gate {inst} is not in the DEF")
            continue
        if inst.startswith(prefix):
            problems.append(f"replaced gate {inst} is a spare")
            continue
        item = components[by_plain[inst]]
        clusters = set()
        outputs = []
        for pin, (direction, use) in pins[item["master"]].items():
            if use in ("POWER", "GROUND"):
                continue
            net_name = design["watched_pins"].get((inst, pin))
            if direction == "INPUT":
                match = re.match(rf"^({re.escape(prefix)}\d+_\d+)_tielo_net$", net_name or "")
                if match:
                    clusters.add(match.group(1))
                    allowed.add((inst, pin, net_name))
                else:
                    problems.append(f"replaced {inst}/{pin} is on {net_name or 'no net'}, not on a cluster's tie net")
            elif net_name is not None:
                problems.append(f"replaced {inst}/{pin} is connected to {net_name}")
            else:
                outputs.append(pin)
        cluster = min(clusters) if len(clusters) == 1 else ""
        design["replaced"].append((by_plain[inst], item, cluster))
        if not ties or not clusters:
            continue
        gaps = {name: abs(tie["x"] - item["x"]) + abs(tie["y"] - item["y"]) for name, tie in ties.items()}
        nearest_cluster = min(gaps, key=gaps.get)
        lines.append(f"spares: replaced {inst} ({item['master']}): inputs on "
                     f"{', '.join(name + '_tielo_net' for name in sorted(clusters))}, "
                     f"{gaps[min(clusters)]:.2f} um from its TIELO"
                     + ("" if nearest_cluster in clusters else
                        f" (the nearest TIELO is {nearest_cluster}'s at {gaps[nearest_cluster]:.2f} um)")
                     + f", outputs {' '.join(outputs) or 'none'} open")

    used = sorted({inst for inst, _ in edits["spare"]})
    lines.insert(0, f"spares: edits {edits['path']}: {len(edits['spare'])} pins of {len(used)} used spares, "
                    f"{len(edits['move'])} moved pins ({moved} on their nets), {len(edits['replace'])} replaced gates")
    return lines, problems, allowed


def unit_in_watts(unit):
    match = re.fullmatch(r"([0-9.]+)([munpf]?)W", unit)
    if not match:
        raise InputError(f"unknown leakage unit {unit}")
    return float(match.group(1)) * {"m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15, "": 1.0}[match.group(2)]


def write_map(path, spares, def_path, design, edits=None):
    """The spare map, with a use column and the replaced gates on a patched
    layout. A spare whose use is unknown counts as used."""
    patched = edits is not None
    with open(path, "w") as channel:
        channel.write(f"# written by scripts/check_spares.py from {def_path} (design {design['name']})"
                      + (f" with the edits of {edits['path']}" if patched else "") + "\n")
        channel.write("instance,cell,x_um,y_um,cluster" + (",use" if patched else "") + "\n")
        for name, item in sorted(spares.items(), key=lambda entry: (entry[1].get("cluster", ""), entry[0])):
            channel.write(f"{name},{item['master']},{item['x']:.3f},{item['y']:.3f},{item.get('cluster', '')}"
                          + (f",{item.get('use', 'used')}" if patched else "") + "\n")
        for name, item, cluster in sorted(design.get("replaced", []), key=lambda entry: entry[0]):
            channel.write(f"{name},{item['master']},{item['x']:.3f},{item['y']:.3f},{cluster},replaced\n")


def main():
    parser = argparse.ArgumentParser(description="Spare-cell map and coverage of a final DEF")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", required=True, action="append", help="LEF with cell sizes, once per file")
    parser.add_argument("--liberty", required=True, action="append", help="TT library, once per file")
    parser.add_argument("--map", help="write the spare map here (CSV)")
    parser.add_argument("--report", help="write the report here too")
    parser.add_argument("--edits", help="edit list of a patched layout, whose used spares and replaced gates "
                                        "are accepted as listed")
    parser.add_argument("def_file")
    args = parser.parse_args()

    edits = None
    try:
        settings = read_settings(args.settings)
        lefs = read_lefs(args.lef)
        sizes = lefs[0]
        unknown = sorted(set(settings["spare_kinds"].values()) - set(sizes))
        if unknown:
            raise InputError(f"spare masters in no LEF: {unknown}")
        edits = read_edits(args.edits) if args.edits else None
        watched = frozenset(edits["replace"] + [inst for inst, _ in edits["move"]]) if edits else frozenset()
        design = read_def(args.def_file, sizes, settings["spare_prefix"], watched)
        masters = {item["master"] for name, item in design["components"].items()
                   if name.startswith(settings["spare_prefix"])}
        library = read_leakage(args.liberty, masters)
        lines, problems, spares = analyse(design, settings, lefs, library, float(settings["core_margin"]), edits)
    except (OSError, ValueError, KeyError, InputError) as error:
        lines, problems, spares = [], [f"input: {type(error).__name__}: {error}"], None

    lines.insert(0, f"spares: DEF {args.def_file}")
    for problem in problems[:40]:
        lines.append(f"FAIL spares: {problem}")
    if len(problems) > 40:
        lines.append(f"FAIL spares: {len(problems) - 40} more")
    lines.append(f"spares: {'FAIL, ' + str(len(problems)) + ' problems' if problems else 'PASS'}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        pathlib.Path(args.report).write_text(text)
    if args.map and spares is not None:
        write_map(args.map, spares, args.def_file, design, edits)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
