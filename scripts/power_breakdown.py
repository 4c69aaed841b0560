#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_breakdown.py  Sign-off power by cell class, region and port
# ---------------------------------------------------------------------------
import argparse
import csv
import json
import math
import pathlib
import re
import sys

from flat_netlist import Netlist

TABLE_HEADER  = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PINS_HEADER   = ["group", "activity", "cells", "internal_w", "switching_w", "leakage_w", "total_w"]
PINS_ROWS     = [("flip-flops", "workload"), ("flip-flops", "inputs-held"), ("flip-flops", "all-held"),
                 ("clock-gates", "workload"), ("clock-gates", "inputs-held")]
SETTINGS      = ("core_width", "core_height", "core_margin", "band_depth")
REGIONS       = ["stripe 0", "stripe 1", "stripe 2", "band west", "band middle", "band east"]
MACRO_CLOCKS  = ("rclk", "wclk")
PORT_KINDS    = {"rclk": "read", "wclk": "write"}
CLOCK_PINS    = {"CLK"}
ENERGY_UNITS  = {"ff": 1e-3, "pf": 1.0}

CLASSES = [
    ("clock_buffers",  "clock buffers"),
    ("clock_gates",    "clock gates"),
    ("flip_flops",     "flip-flops"),
    ("hold_buffers",   "hold buffers"),
    ("combinational",  "other combinational"),
    ("spare",          "spare cells"),
    ("physical",       "fill, tap, decap"),
    ("register_files", "register files"),
]
LABELS = dict(CLASSES)
STANDARD = [key for key, _ in CLASSES if key != "register_files"]

PHYSICAL   = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFERS    = re.compile(r"^(BUF|INV|CKINV|HB)")
FLOPS      = re.compile(r"^(SDF|DFF)")
GATES      = re.compile(r"^ICG")
DELAYS     = re.compile(r"^HB")
MACROS     = re.compile(r"^fakeregfile_")
TREE_NAMES = re.compile(r"^(clkbuf_|clkload)")


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def existing(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    return path


def number(text, path, line, context=None):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise Failure(f"unparsed line {line} of {path}: {(context or text).strip()[:120]}")
    return value


# ---------------------------------------------------------------------------
# Sign-off files
# ---------------------------------------------------------------------------
def read_figures(folder):
    path = existing(folder / "report.json")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{path} holds no figures")
    for key in ("power_mw", "workload_ns"):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{path} has no figure {key}")
    if figures["workload_ns"] <= 0:
        raise Failure(f"{path}: workload_ns is {figures['workload_ns']}")
    return figures


def read_table(path):
    table = {}
    with open(existing(path)) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header != TABLE_HEADER:
            raise Failure(f"unparsed header of {path}: {' '.join(header)}")
        for line_number, line in enumerate(channel, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TABLE_HEADER) or not fields[0] or not fields[1]:
                raise Failure(f"unparsed line {line_number} of {path}: {line.strip()}")
            name, cell = fields[:2]
            values = [number(field, path, line_number, line) for field in fields[2:]]
            if name in table:
                raise Failure(f"{path}: instance {name} appears twice")
            table[name] = (cell, *values)
    if not table:
        raise Failure(f"{path} holds no instance")
    return table


def read_activity(path):
    """Toggle rates of the register files' clock pins.

    The activity lines come first; the loop that applies them closes the
    file and is not read.
    """
    rates = {}
    pattern = re.compile(r'set "::so::activity\(([^)]+)\)" \{(\S+) (\S+)\}')
    trailer = None
    with open(existing(path)) as channel:
        for line_number, line in enumerate(channel, 1):
            if not line.strip():
                continue
            if not line.startswith('set "::so::activity('):
                trailer = trailer or line_number
                continue
            match = pattern.fullmatch(line.strip())
            if not match or trailer:
                raise Failure(f"unparsed line {line_number} of {path}: {line.strip()[:120]}")
            rate = number(match.group(2), path, line_number, line)
            number(match.group(3), path, line_number, line)
            pin = unescape(match.group(1))
            if pin.rsplit(".", 1)[-1] in MACRO_CLOCKS:
                rates[pin] = rate
    return rates


def read_macro_library(path):
    """Cell name and energy per clock edge of each register-file clock pin, in pJ."""
    text = existing(path).read_text()
    cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
    load = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
    volts = re.search(r'voltage_unit\s*:\s*"1V"', text)
    if not cell or not load or not volts or load.group(2).lower() not in ENERGY_UNITS:
        raise Failure(f"{path}: no cell, capacitance unit or 1 V voltage unit")
    scale = float(load.group(1)) * ENERGY_UNITS[load.group(2).lower()]
    energies = {}
    for pin in MACRO_CLOCKS:
        start = re.search(rf"^\s*pin\s*\(\s*{pin}\s*\)\s*\{{", text, re.M)
        if not start:
            raise Failure(f"{path}: no pin {pin}")
        depth, end = 1, start.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        body = text[start.end():end]
        edges = []
        for kind in ("rise_power", "fall_power"):
            table = re.search(kind + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", body)
            if not table:
                raise Failure(f"{path}: pin {pin} has no {kind}")
            values = [float(value) for value in table.group(1).split(",")]
            if max(values) - min(values) > 1e-9 * max(1.0, abs(max(values))):
                raise Failure(f"{path}: {kind} of pin {pin} depends on the slew, which is not handled")
            edges.append(values[0] * scale)
        energies[pin] = sum(edges) / 2
    return cell.group(1), energies


def read_fixed(path, table):
    """Power that the drop analysis sets on each register file, less its Liberty power."""
    text = existing(path).read_text()
    match = re.search(r"^set ::so::watts \[list ((?:\"[^\"]*\" ?)*)\]$", text, re.M)
    if not match:
        raise Failure(f"unparsed power list in {path}")
    words = re.findall(r'"([^"]*)"', match.group(1))
    if len(words) % 2:
        raise Failure(f"unparsed power list in {path}: odd number of words")
    fixed = {}
    for name, watts in zip(words[0::2], words[1::2]):
        name = unescape(name)
        if name in table and MACROS.match(table[name][0]):
            fixed[name] = number(watts, path, "watts") - table[name][4]
    missing = [name for name, row in table.items() if MACROS.match(row[0]) and name not in fixed]
    if missing:
        raise Failure(f"{path} sets no power on register file {missing[0]}")
    return fixed


# ---------------------------------------------------------------------------
# Layout files
# ---------------------------------------------------------------------------
def read_def(path):
    units = die = declared = None
    components = {}
    statement = ""
    section = False
    with open(existing(path)) as channel:
        for line_number, line in enumerate(channel, 1):
            words = line.split()
            if not section:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    section = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            match = re.fullmatch(r"- (\S+) (\S+)(?: .*?)? \+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) \w+.*;",
                                 statement.strip())
            if not match:
                raise Failure(f"unparsed component at line {line_number} of {path}: {statement.strip()[:120]}")
            name = unescape(match.group(1))
            components[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
            statement = ""
    if units is None or die is None or len(die) != 4 or declared is None:
        raise Failure(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    if len(components) != declared:
        raise Failure(f"{path}: {len(components)} placed components read, {declared} declared")
    components = {name: (cell, x / units, y / units) for name, (cell, x, y) in components.items()}
    return [value / units for value in die], components


def read_settings(path):
    settings = {}
    for line in existing(path).read_text().splitlines():
        match = re.match(r"^set\s+(\w+)\s+(-?[0-9.]+)\s*$", line)
        if match and match.group(1) in SETTINGS:
            settings[match.group(1)] = float(match.group(2))
    for key in SETTINGS:
        if key not in settings:
            raise Failure(f"{path} sets no {key}")
    return settings


def read_clock_pins(path):
    rows = {}
    with open(existing(path)) as channel:
        header = channel.readline().rstrip("\n").split("\t")
        if header != PINS_HEADER:
            raise Failure(f"unparsed header of {path}: {' '.join(header)}")
        for line_number, line in enumerate(channel, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(PINS_HEADER) or (fields[0], fields[1]) not in PINS_ROWS:
                raise Failure(f"unparsed line {line_number} of {path}: {line.strip()}")
            values = [number(field, path, line_number, line) for field in fields[2:]]
            rows[(fields[0], fields[1])] = (int(values[0]), *[1e3 * value for value in values[1:]])
    for key in PINS_ROWS:
        if key not in rows:
            raise Failure(f"{path} has no row {' '.join(key)}")
    return rows


# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------
def clock_buffers(netlist):
    """Buffers and inverters that feed only clock pins, through others of their kind.

    A clock pin is the CLK pin of a flip-flop or clock gate or a register
    file's rclk or wclk. A buffer whose output has no load (a dummy load of
    the tree) joins when its input is on the output of such a buffer, of a
    clock gate or on a clock port.
    """
    def clock_pin(instance, pin):
        cell = netlist.cells[instance]
        if FLOPS.match(cell) or GATES.match(cell):
            return pin in CLOCK_PINS
        return bool(MACROS.match(cell)) and pin in MACRO_CLOCKS

    candidates = {name for name, cell in netlist.cells.items() if BUFFERS.match(cell)}
    found = set()
    changed = True
    while changed:
        changed = False
        for name in candidates - found:
            loads = netlist.loads.get(netlist.pins[name].get("Y"), [])
            if loads and all(clock_pin(instance, pin) or (instance in found and pin == "A")
                             for instance, pin in loads):
                found.add(name)
                changed = True

    clock_nets = {netlist.pins[name].get("Y") for name in found}
    clock_nets |= {pins.get("GCLK") for name, pins in netlist.pins.items() if GATES.match(netlist.cells[name])}
    clock_nets |= {net for net, loads in netlist.loads.items()
                   if net in netlist.ports and any(clock_pin(instance, pin) or instance in found
                                                   for instance, pin in loads)}
    for name in candidates - found:
        output = netlist.pins[name].get("Y")
        if not netlist.loads.get(output) and netlist.pins[name].get("A") in clock_nets:
            found.add(name)

    # Buffers that drive clock pins and other pins as well stay outside
    mixed = {name for name in candidates - found
             if any(clock_pin(instance, pin) for instance, pin in netlist.loads.get(netlist.pins[name].get("Y"), []))}
    return found, mixed


def classify(table, netlist):
    tree, mixed = clock_buffers(netlist)
    classes = {}
    for name, row in table.items():
        cell = row[0]
        if MACROS.match(cell):
            kind = "register_files"
        elif PHYSICAL.match(cell):
            kind = "physical"
        elif name.startswith("spare_"):
            kind = "spare"
        elif name in tree:
            kind = "clock_buffers"
        elif GATES.match(cell):
            kind = "clock_gates"
        elif FLOPS.match(cell):
            kind = "flip_flops"
        elif name.startswith("hold") or DELAYS.match(cell):
            kind = "hold_buffers"
        else:
            kind = "combinational"
        classes[name] = kind
    named = {name for name in table if TREE_NAMES.match(name)}
    return classes, tree, named, mixed


def region_of(x, y, core, settings):
    core_x, core_y = core
    third = settings["core_width"] / 3.0
    column = min(2, max(0, int((x - core_x) // third)))
    if y >= core_y + settings["core_height"] - settings["band_depth"]:
        return REGIONS[3 + column]
    return REGIONS[column]


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
class Report:
    def __init__(self, window_ns):
        self.window_ns = window_ns
        self.lines = []
        self.rows = []

    def energy(self, milliwatts):
        return milliwatts * self.window_ns * 1e-3

    def say(self, text=""):
        self.lines.append(text)

    def row(self, section, name, detail, count, internal, switching, leakage, total, share=None):
        self.rows.append({
            "section": section, "name": name, "detail": detail, "count": count,
            "internal_mw": f"{internal:.6f}" if internal is not None else "",
            "switching_mw": f"{switching:.6f}" if switching is not None else "",
            "leakage_mw": f"{leakage:.6f}" if leakage is not None else "",
            "total_mw": f"{total:.6f}", "share_pct": f"{share:.2f}" if share is not None else "",
            "energy_nj": f"{self.energy(total):.4f}"})


def sums(names, table):
    totals = [0.0, 0.0, 0.0, 0.0]
    for name in names:
        for index in range(4):
            totals[index] += 1e3 * table[name][index + 1]
    return totals


def class_section(report, table, classes, fixed, figures, tolerance_pct):
    members = {key: [name for name, kind in classes.items() if kind == key] for key, _ in CLASSES}
    totals = {key: sums(members[key], table) for key, _ in CLASSES}
    standard = sum(totals[key][3] for key in STANDARD)
    fixed_mw = 1e3 * sum(fixed.values())
    whole = sum(total[3] for total in totals.values()) + fixed_mw
    off_pct = 100.0 * (whole - figures["power_mw"]) / figures["power_mw"]

    report.say("1. Power by cell class")
    report.say()
    report.say(f"{'Class':<26}{'Cells':>7}{'Internal':>10}{'Switching':>10}{'Leakage':>10}{'Total':>10}"
               f"{'Share':>8}{'Energy':>10}")
    report.say(f"{'':<26}{'':>7}{'mW':>10}{'mW':>10}{'mW':>10}{'mW':>10}{'%':>8}{'nJ':>10}")
    for key in STANDARD:
        internal, switching, leakage, total = totals[key]
        share = 100.0 * total / standard if standard else 0.0
        report.say(f"{LABELS[key]:<26}{len(members[key]):>7}{internal:>10.3f}{switching:>10.3f}{leakage:>10.3f}"
                   f"{total:>10.3f}{share:>8.1f}{report.energy(total):>10.2f}")
        report.row("class", LABELS[key], "", len(members[key]), internal, switching, leakage, total, share)
    standard_sums = [sum(totals[key][index] for key in STANDARD) for index in range(4)]
    count = sum(len(members[key]) for key in STANDARD)
    report.say(f"{'standard cells':<26}{count:>7}" + "".join(f"{value:>10.3f}" for value in standard_sums)
               + f"{100.0:>8.1f}{report.energy(standard):>10.2f}")
    report.row("class", "standard cells", "", count, *standard_sums, 100.0)
    internal, switching, leakage, total = totals["register_files"]
    macros = len(members["register_files"])
    report.say(f"{'register files, Liberty':<26}{macros:>7}{internal:>10.3f}{switching:>10.3f}{leakage:>10.3f}"
               f"{total:>10.3f}{'':>8}{report.energy(total):>10.2f}")
    report.row("class", "register files", "Liberty", macros, internal, switching, leakage, total)
    report.say(f"{'register files, fixed':<26}{len(fixed):>7}{'':>30}{fixed_mw:>10.3f}{'':>8}"
               f"{report.energy(fixed_mw):>10.2f}")
    report.row("class", "register files", "fixed", len(fixed), None, None, None, fixed_mw)
    report.say(f"{'total':<26}{len(table):>7}{'':>30}{whole:>10.3f}{'':>8}{report.energy(whole):>10.2f}")
    report.row("class", "total", "", len(table), None, None, None, whole)
    report.say()
    report.say(f"The classes add up to {whole:.3f} mW against the sign-off figure power_mw of "
               f"{figures['power_mw']:.3f} mW ({off_pct:+.3f}%, limit {tolerance_pct}%).")
    if abs(off_pct) > tolerance_pct:
        raise Failure(f"the classes add up to {whole:.3f} mW, {off_pct:+.3f}% off power_mw "
                      f"{figures['power_mw']:.3f} mW (limit {tolerance_pct}%)")
    return members, totals


def tree_lines(report, tree, named, mixed, classes):
    counted = sum(1 for kind in classes.values() if kind == "clock_buffers")
    report.say(f"Clock buffers are found by connectivity: a buffer or inverter whose output drives only clock "
               f"pins (CLK of flip-flops and clock gates, rclk and wclk of register files) and other such "
               f"buffers. The rule finds {len(tree)}, of which {counted} are outside the spare class. Of the "
               f"{len(named)} instances that carry the tree's names (clkbuf_*, clkload*), {len(named & tree)} "
               f"are among those found.")
    report.say(f"Buffers and inverters that drive clock pins together with other pins: {len(mixed)}, counted "
               f"by their other class.")
    for name in sorted(mixed)[:10]:
        report.say(f"  drives clock pins and other pins: {name}")
    for name in sorted(named - tree)[:10]:
        report.say(f"  named but not found by connectivity: {name}")
    for name in sorted(tree - named)[:10]:
        report.say(f"  found by connectivity but not named: {name}")


def physical_lines(report, table, members):
    kinds = {}
    for name in members["physical"]:
        cell = table[name][0]
        count, total = kinds.get(cell, (0, 0.0))
        kinds[cell] = (count + 1, total + 1e3 * table[name][4])
    report.say("Fill, tap and decap cells by master:")
    for cell, (count, total) in sorted(kinds.items()):
        report.say(f"  {cell:<26}{count:>7}{total:>10.3f} mW")
    if any(total != 0.0 for _, total in kinds.values()):
        report.say("  Note that some of these cells carry power in the sign-off table.")


def region_section(report, table, classes, fixed, components, core, settings):
    keys = [key for key, _ in CLASSES if key != "physical"] + ["fixed"]
    labels = dict(LABELS, fixed="register files, fixed")
    grid = {(region, key): 0.0 for region in REGIONS for key in keys + ["physical"]}
    counts = {(region, key): 0 for region in REGIONS for key in keys + ["physical"]}
    for name, kind in classes.items():
        _, x, y = components[name]
        region = region_of(x, y, core, settings)
        grid[(region, kind)] += 1e3 * table[name][4]
        counts[(region, kind)] += 1
        if name in fixed:
            grid[(region, "fixed")] += 1e3 * fixed[name]
            counts[(region, "fixed")] += 1

    for unit, scale in (("mW", 1.0), ("nJ", report.window_ns * 1e-3)):
        report.say(f"{'Class, ' + unit:<26}" + "".join(f"{region:>12}" for region in REGIONS) + f"{'total':>12}")
        for key in keys:
            values = [scale * grid[(region, key)] for region in REGIONS]
            report.say(f"{labels[key]:<26}" + "".join(f"{value:>12.3f}" for value in values)
                       + f"{sum(values):>12.3f}")
        totals = [scale * sum(grid[(region, key)] for key in keys) for region in REGIONS]
        report.say(f"{'total':<26}" + "".join(f"{value:>12.3f}" for value in totals) + f"{sum(totals):>12.3f}")
        report.say()
    for region in REGIONS:
        for key in keys:
            report.row("region", region, labels[key], counts[(region, key)], None, None, None, grid[(region, key)])


def clock_pin_section(report, pins, totals, members):
    flops = totals["flip_flops"]
    gates = totals["clock_gates"]
    workload = pins[("flip-flops", "workload")]
    inputs = pins[("flip-flops", "inputs-held")]
    held = pins[("flip-flops", "all-held")]
    clock = held[1]
    data = flops[3] - clock - flops[2]
    if workload[0] != len(members["flip_flops"]):
        raise Failure(f"the timer counts {workload[0]} flip-flops, the breakdown {len(members['flip_flops'])}")
    if pins[("clock-gates", "workload")][0] != len(members["clock_gates"]):
        raise Failure(f"the timer counts {pins[('clock-gates', 'workload')][0]} clock gates, "
                      f"the breakdown {len(members['clock_gates'])}")

    report.say(f"{'Flip-flops (' + str(workload[0]) + ')':<40}{'Internal':>10}{'Switching':>10}"
               f"{'Leakage':>10}{'Total':>10}{'Energy':>10}")
    report.say(f"{'':<40}{'mW':>10}{'mW':>10}{'mW':>10}{'mW':>10}{'nJ':>10}")
    lines = [("timer, workload", "timer workload", workload),
             ("timer, D SI SE held", "timer inputs held", inputs),
             ("timer, D SI SE Q QN held", "timer all held", held)]
    for label, detail, values in lines:
        report.say(f"{label:<40}" + "".join(f"{value:>10.3f}" for value in values[1:])
                   + f"{report.energy(values[4]):>10.2f}")
        report.row("clock pins", "flip-flops", detail, values[0], *values[1:])
    report.say(f"{'sign-off class':<40}" + "".join(f"{value:>10.3f}" for value in flops)
               + f"{report.energy(flops[3]):>10.2f}")
    for label, value in (("clock pin", clock), ("data", data), ("leakage", flops[2])):
        share = 100.0 * value / flops[3]
        report.say(f"{'  ' + label:<40}{'':>30}{value:>10.3f}{report.energy(value):>10.2f}  {share:.1f}%")
        report.row("clock pins", "flip-flops", label, workload[0], None, None, None, value, share)
    report.say()

    gate_workload = pins[("clock-gates", "workload")]
    gate_held = pins[("clock-gates", "inputs-held")]
    gate_clock = gate_held[1] + gate_held[2]
    gate_enable = gate_workload[4] - gate_held[4]
    report.say(f"{'Clock gates (' + str(gate_workload[0]) + ')':<40}{'Internal':>10}{'Switching':>10}"
               f"{'Leakage':>10}{'Total':>10}{'Energy':>10}")
    for label, detail, values in (("timer, workload", "timer workload", gate_workload),
                                  ("timer, ENA SE held", "timer inputs held", gate_held)):
        report.say(f"{label:<40}" + "".join(f"{value:>10.3f}" for value in values[1:])
                   + f"{report.energy(values[4]):>10.2f}")
        report.row("clock pins", "clock gates", detail, values[0], *values[1:])
    report.say(f"{'sign-off class':<40}" + "".join(f"{value:>10.3f}" for value in gates)
               + f"{report.energy(gates[3]):>10.2f}")
    for label, value in (("clock and gated clock", gate_clock), ("enable", gate_enable)):
        share = 100.0 * value / gate_workload[4] if gate_workload[4] else 0.0
        report.say(f"{'  timer, ' + label:<40}{'':>30}{value:>10.3f}{report.energy(value):>10.2f}  {share:.1f}%")
        report.row("clock pins", "clock gates", label, gate_workload[0], None, None, None, value, share)
    report.say()
    report.say(f"The flip-flops' clock-pin part is the timer's internal power with D, SI, SE, Q and QN held at "
               f"their workload duty. The data part is the rest of the sign-off class after leakage. The timer's "
               f"workload figure differs from the sign-off class by {workload[4] - flops[3]:+.3f} mW, because "
               f"it reads the project's activity and parasitics.")


def port_section(report, table, members, rates, libraries, fixed):
    report.say(f"{'Register file':<30}{'Type':<8}{'rclk':>10}{'wclk':>10}{'Rest':>10}{'Liberty':>10}"
               f"{'Fixed':>10}{'rclk':>10}{'wclk':>10}")
    report.say(f"{'':<30}{'':<8}{'mW':>10}{'mW':>10}{'mW':>10}{'mW':>10}{'mW':>10}{'edges':>10}{'edges':>10}")
    by_kind = {}
    by_type = {}
    for name in sorted(members["register_files"]):
        cell = table[name][0]
        if cell not in libraries:
            raise Failure(f"no Liberty of {cell} in the sign-off power folder")
        ports = {}
        edges = {}
        for pin in MACRO_CLOCKS:
            rate = rates.get(f"{name}.{pin}")
            if rate is None:
                raise Failure(f"the sign-off activity has no {name}.{pin}")
            ports[pin] = rate * libraries[cell][pin] * 1e-9
            edges[pin] = rate * report.window_ns * 1e-9
        liberty = 1e3 * table[name][4]
        other = liberty - sum(ports.values())
        if other < -1e-6:
            raise Failure(f"the clock pins of {name} take {sum(ports.values()):.4f} mW, over its Liberty "
                          f"{liberty:.4f} mW")
        extra = 1e3 * fixed[name]
        short = cell.replace("fakeregfile_", "")
        report.say(f"{name:<30}{short:<8}{ports['rclk']:>10.3f}{ports['wclk']:>10.3f}{other:>10.3f}"
                   f"{liberty:>10.3f}{extra:>10.3f}{edges['rclk']:>10.0f}{edges['wclk']:>10.0f}")
        for pin in MACRO_CLOCKS:
            report.row("port", name, pin, round(edges[pin]), ports[pin], None, None, ports[pin])
            by_kind[PORT_KINDS[pin]] = by_kind.get(PORT_KINDS[pin], 0.0) + ports[pin]
            key = (short, PORT_KINDS[pin])
            by_type[key] = by_type.get(key, 0.0) + ports[pin]
        report.row("port", name, "rest", 1, None, None, None, other)
        report.row("port", name, "fixed", 1, None, None, None, extra)
        by_type[(short, "rest")] = by_type.get((short, "rest"), 0.0) + other
        by_type[(short, "fixed")] = by_type.get((short, "fixed"), 0.0) + extra
    report.say()
    report.say(f"{'Sum':<30}{'mW':>10}{'nJ':>10}")
    for kind in ("read", "write"):
        value = by_kind.get(kind, 0.0)
        report.say(f"{kind + ' clock pins':<30}{value:>10.3f}{report.energy(value):>10.2f}")
        report.row("port kind", kind, "", None, None, None, None, value)
    for short in sorted({short for short, _ in by_type}):
        for part in ("read", "write", "rest", "fixed"):
            value = by_type.get((short, part), 0.0)
            report.say(f"{short + ', ' + part:<30}{value:>10.3f}{report.energy(value):>10.2f}")
            report.row("port type", short, part, None, None, None, None, value)
    report.say()
    report.say("A clock pin's power is its toggle rate in the sign-off activity times the Liberty energy per edge, "
               "the mean of rise and fall. The rest is the other pins' internal power, switching and leakage. "
               "The fixed figure is the power that the sign-off drop analysis sets on the macro less its Liberty "
               "power.")
    for cell in sorted(libraries):
        energies = ", ".join(f"{pin} {libraries[cell][pin]:.4f} pJ" for pin in MACRO_CLOCKS)
        report.say(f"Energy per edge of {cell}: {energies}")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def breakdown(arguments):
    signoff = pathlib.Path(arguments.signoff)
    if not signoff.is_dir():
        raise Failure(f"{signoff} is missing")
    figures = read_figures(signoff)
    table = read_table(signoff / "power" / "instances.tsv")
    rates = read_activity(signoff / "activity" / "activity.tcl")
    libraries = dict(read_macro_library(path) for path in sorted((signoff / "power").glob("macro*.lib")))
    if not libraries:
        raise Failure(f"no macro*.lib in {signoff / 'power'}")
    fixed = read_fixed(signoff / "ir" / "VDD.tcl", table)
    die, components = read_def(arguments.def_path)
    settings = read_settings(arguments.settings)
    pins = read_clock_pins(arguments.clock_pins)
    existing(arguments.netlist)
    netlist = Netlist(arguments.netlist)

    # Every instance in the table, the DEF and the netlist
    for name, row in table.items():
        if name not in components:
            raise Failure(f"instance {name} of the power table is not in the DEF {arguments.def_path}")
        if components[name][0] != row[0]:
            raise Failure(f"instance {name} is a {row[0]} in the power table and a {components[name][0]} in the DEF")
        if name not in netlist.cells:
            raise Failure(f"instance {name} of the power table is not in the netlist {arguments.netlist}")
    extra = sorted(set(components) - set(table))
    if extra:
        raise Failure(f"{len(extra)} instances of the DEF are not in the power table, first {extra[0]}")

    # Core from the die and the floorplan settings
    width = die[2] - die[0]
    height = die[3] - die[1]
    margin = settings["core_margin"]
    if abs(width - settings["core_width"] - 2 * margin) > 0.002 or \
       abs(height - settings["core_height"] - 2 * margin) > 0.002:
        raise Failure(f"the DEF's die of {width:.3f} x {height:.3f} um is not the core of {arguments.settings} "
                      f"with its margin")
    core = (die[0] + margin, die[1] + margin)

    classes, tree, named, mixed = classify(table, netlist)
    report = Report(figures["workload_ns"])
    report.say(f"Power breakdown of the sign-off run {signoff}, layout {arguments.def_path}")
    report.say(f"Workload window {figures['workload_ns']:.1f} ns, so 1 mW is {report.energy(1.0):.3f} nJ.")
    report.say()
    members, totals = class_section(report, table, classes, fixed, figures, arguments.tolerance_pct)
    report.say()
    tree_lines(report, tree, named, mixed, classes)
    report.say()
    physical_lines(report, table, members)
    report.say()
    report.say("2. Power by region")
    report.say()
    report.say(f"Instances are placed by their DEF origin in a core of {settings['core_width']:.3f} x "
               f"{settings['core_height']:.3f} um at ({core[0]:.3f}, {core[1]:.3f}) um, with a north band "
               f"{settings['band_depth']:.1f} um deep and three engine stripes below it, engine 0 west. Fill, "
               f"tap and decap cells are left out.")
    report.say()
    region_section(report, table, classes, fixed, components, core, settings)
    report.say("3. Register clock pins")
    report.say()
    clock_pin_section(report, pins, totals, members)
    report.say()
    report.say("4. Register-file clock pins")
    report.say()
    port_section(report, table, members, rates, libraries, fixed)
    return report


def main():
    parser = argparse.ArgumentParser(description="Break the sign-off power of a layout down by class, region "
                                                 "and register-file port")
    parser.add_argument("--signoff", required=True, help="the sign-off run's folder")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--clock-pins", required=True, help="table of scripts/register_clock_power.tcl")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--tolerance-pct", type=float, default=0.5)
    parser.add_argument("--out-csv", required=True)
    parser.add_argument("--out-text", required=True)
    arguments = parser.parse_args()
    try:
        report = breakdown(arguments)
    except (Failure, ValueError) as error:
        print(f"FAIL power breakdown: {error}")
        return 1
    text = "\n".join(report.lines) + "\n"
    pathlib.Path(arguments.out_text).write_text(text)
    with open(arguments.out_csv, "w", newline="") as channel:
        writer = csv.DictWriter(channel, fieldnames=list(report.rows[0]))
        writer.writeheader()
        writer.writerows(report.rows)
    print(text, end="")
    print(f"PASS power breakdown: {len(report.rows)} rows written to {arguments.out_csv} and {arguments.out_text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
