#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# patch_report.py  Patch report and mask change list of a metal-only ECO
# ---------------------------------------------------------------------------
import argparse
import collections
import csv
import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")


class ReportError(Exception):
    pass


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------
def read_sections(path):
    """Text of each top-level section, and the NETS entries by name."""
    sections = {}
    nets = {}
    current = None
    entry = None
    for line in open(path):
        stripped = line.strip()
        if current is None:
            match = re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES|VIAS|ROWS)\b", stripped)
            if match:
                current = match.group(1)
                sections[current] = []
            elif stripped.startswith(("DIEAREA", "ROW ", "TRACKS", "GCELLGRID")):
                sections.setdefault("HEADER", []).append(stripped)
            continue
        if stripped.startswith("END " + current):
            current = None
            continue
        sections[current].append(stripped)
        if current == "NETS":
            if entry is None:
                match = re.match(r"- (\S+)", stripped)
                if not match:
                    raise ReportError("%s: unparsed NETS line %r" % (path, stripped))
                entry = [match.group(1), []]
            entry[1].append(stripped)
            if stripped.endswith(";"):
                nets[entry[0]] = " ".join(entry[1])
                entry = None
    for name in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
        if name not in sections:
            raise ReportError("%s: no %s section" % (path, name))
    return sections, nets


def via_layer(name):
    match = re.match(r"VIA([0-9])([0-9])", name)
    return "V%s" % match.group(1) if match else None


def shapes_of(entry, via_layers):
    """Multiset of (layer, kind, coordinates) for the routing of a NETS entry."""
    shapes = collections.Counter()
    tokens = TOKEN.findall(entry)
    position = 0
    layer = None
    last = None
    while position < len(tokens):
        token = tokens[position]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = tokens[position + 1]
            last = None
            position += 2
            continue
        if layer is None:
            position += 1
            continue
        if token == "(":
            x, y = tokens[position + 1], tokens[position + 2]
            position += 3
            if tokens[position] != ")":
                position += 1
            position += 1
            if last is not None:
                x = last[0] if x == "*" else x
                y = last[1] if y == "*" else y
                shapes[(layer, "wire", last[0], last[1], x, y)] += 1
            last = (x, y)
            continue
        if token == "RECT":
            if last is None or tokens[position + 1] != "(":
                raise ReportError("RECT without a point in %r" % entry[:80])
            shapes[(layer, "rect", last[0], last[1]) + tuple(tokens[position + 2:position + 6])] += 1
            position += 7
            continue
        if token == "VIRTUAL":
            position += 1
            continue
        if token == "+" or token == ";":
            layer = None
            position += 1
            continue
        if token.startswith("VIA") or token in via_layers:
            cut = via_layers.get(token) or via_layer(token)
            if cut is None or last is None:
                raise ReportError("unknown via %s in %r" % (token, entry[:80]))
            shapes[(cut, "via", last[0], last[1], token)] += 1
            position += 1
            continue
        if token in ("MASK", "TAPER", "TAPERRULE", "STYLE"):
            position += 2
            continue
        raise ReportError("unparsed routing token %r in %r" % (token, entry[:80]))
    return shapes


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def read_edits(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().split()
        if header[:2] != ["edit", "instance"]:
            raise ReportError("%s: no edit table" % path)
        for line in handle:
            if line.strip():
                rows.append(line.rstrip("\n"))
    if not rows:
        raise ReportError("%s: no edits" % path)
    return rows


def read_timing(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        raise ReportError("%s: no pins" % path)
    return {row["pin"]: row for row in rows}


def main():
    parser = argparse.ArgumentParser(description="Patch report and mask change list of a metal-only ECO")
    parser.add_argument("--base", required=True, help="base DEF")
    parser.add_argument("--patched", required=True, help="patched DEF")
    parser.add_argument("--edits", required=True, help="edit table written by the edit session")
    parser.add_argument("--timing", required=True, nargs=4, metavar=("BASE_SS", "BASE_FF", "ECO_SS", "ECO_FF"))
    parser.add_argument("--estimate", required=True, help="report of the base's spare-stage estimate")
    parser.add_argument("--frozen", required=True, nargs="+", help="layers that must not change")
    parser.add_argument("--report", required=True)
    parser.add_argument("--masks", required=True)
    args = parser.parse_args()

    lines = []
    say = lines.append
    try:
        base_sections, base_nets = read_sections(args.base)
        eco_sections, eco_nets = read_sections(args.patched)

        # Cells, pins and supply wiring
        for name in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "HEADER"):
            same = base_sections.get(name) == eco_sections.get(name)
            say("patch: %-12s %s" % (name, "unchanged" if same else "CHANGED"))
            if not same:
                raise ReportError("%s differs between the base and the patched DEF" % name)

        # Nets and their shapes
        changed = sorted(name for name in set(base_nets) | set(eco_nets) if base_nets.get(name) != eco_nets.get(name))
        removed = collections.Counter()
        added = collections.Counter()
        by_net = []
        for name in changed:
            old = shapes_of(base_nets.get(name, ""), {})
            new = shapes_of(eco_nets.get(name, ""), {})
            gone = old - new
            came = new - old
            for shape, count in gone.items():
                removed[shape[0]] += count
            for shape, count in came.items():
                added[shape[0]] += count
            state = "new" if name not in base_nets else ("removed" if name not in eco_nets else "rerouted")
            by_net.append((name, state, sum(gone.values()), sum(came.values()),
                           " ".join(sorted({shape[0] for shape in gone + came}))))

        edits = read_edits(args.edits)
        say("")
        say("patch: edits, as the edit session made them")
        for row in edits:
            say("  " + row)
        used = sorted({row.split()[1] for row in edits if row.split()[0] == "spare"})
        replaced = sorted({row.split()[1] for row in edits if row.split()[0] == "replace"})
        say("patch: %d spares used (%s), %d gates replaced%s" %
            (len(used), " ".join(used) or "none", len(replaced), (" (" + " ".join(replaced) + ")") if replaced else ""))

        say("")
        say("patch: %d nets differ from the base" % len(changed))
        say("  %-26s %-9s %8s %8s  %s" % ("net", "change", "removed", "added", "layers"))
        for name, state, gone, came, layers in by_net:
            say("  %-26s %-9s %8d %8d  %s" % (name, state, gone, came, layers))

        # Masks
        layers = sorted(set(removed) | set(added), key=lambda layer: (int(layer[1:]), layer[0]))
        masks = ["# Mask change list of the patched layout against the base, from the two DEFs",
                 "# shapes are wire segments, patches and vias of the signal nets; supply wiring,",
                 "# cells and pins are unchanged",
                 "layer,shapes_removed,shapes_added"]
        for layer in layers:
            masks.append("%s,%d,%d" % (layer, removed[layer], added[layer]))
        frozen_hit = [layer for layer in layers if layer in args.frozen]
        say("")
        say("patch: layers whose shapes differ: %s" % (" ".join(layers) or "none"))
        for layer in layers:
            say("  %-4s %5d removed %5d added" % (layer, removed[layer], added[layer]))
        say("patch: frozen layers %s: %s" % (" ".join(args.frozen),
                                             "unchanged" if not frozen_hit else "CHANGED on " + " ".join(frozen_hit)))

        # Stage cost as routed
        base_ss, base_ff, eco_ss, eco_ff = (read_timing(path) for path in args.timing)
        estimate = None
        for line in open(args.estimate):
            match = re.match(r"^stage: cost of one spare stage ([0-9.]+) ps", line)
            if match:
                estimate = float(match.group(1))
        if estimate is None:
            raise ReportError("%s: no spare-stage cost" % args.estimate)
        say("")
        say("patch: setup cost of the spare stage as routed, at SS (latest arrival at each moved pin,")
        say("       patched less base), against the base's estimate of %.1f ps" % estimate)
        moved = [row.split()[1] + "/" + row.split()[2] for row in edits if row.split()[0] == "move"]
        worst = None
        for pin in moved:
            for table, name in ((base_ss, "base SS"), (eco_ss, "patched SS")):
                if pin not in table or not table[pin]["arrival_max_ps"]:
                    raise ReportError("no arrival at %s in the %s timing" % (pin, name))
            cost = float(eco_ss[pin]["arrival_max_ps"]) - float(base_ss[pin]["arrival_max_ps"])
            worst = cost if worst is None else max(worst, cost)
            say("  %-16s base %7.1f ps  patched %7.1f ps  cost %6.1f ps  setup slack %7.1f -> %7.1f ps"
                % (pin, float(base_ss[pin]["arrival_max_ps"]), float(eco_ss[pin]["arrival_max_ps"]), cost,
                   float(base_ss[pin]["slack_max_ps"]), float(eco_ss[pin]["slack_max_ps"])))
        say("patch: stage cost %.1f ps as routed, %.1f ps under the estimate" % (worst, estimate - worst))
        say("patch: hold at FF at the moved pins")
        for pin in moved:
            say("  %-16s base %7.1f ps  patched %7.1f ps" %
                (pin, float(base_ff[pin]["slack_min_ps"]), float(eco_ff[pin]["slack_min_ps"])))

        with open(args.masks, "w") as handle:
            handle.write("\n".join(masks) + "\n")
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        if frozen_hit:
            print("FAIL patch: frozen layers changed: %s" % " ".join(frozen_hit))
            return 1
    except (OSError, KeyError, ValueError, ReportError) as error:
        print("\n".join(lines))
        print("FAIL patch: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
