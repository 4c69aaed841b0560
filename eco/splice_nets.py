#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# splice_nets.py  Routed nets of a scratch DEF into the patched DEF
# ---------------------------------------------------------------------------
import argparse
import re
import sys

LAYER = re.compile(r"\b(M[0-9]|V[0-9])\b")
VIA_LAYERS = re.compile(r"\bVIA([0-9])([0-9])\b")


class SpliceError(Exception):
    pass


def read_nets(path):
    """Lines of the DEF and the span of each entry of its NETS section."""
    lines = open(path).read().split("\n")
    spans = {}
    inside = False
    start = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            inside = False
            continue
        if not inside:
            continue
        if start is None:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                raise SpliceError("%s:%d: unparsed line in NETS: %r" % (path, number + 1, line))
            name = match.group(1)
            start = number
        if line.rstrip().endswith(";"):
            spans[name] = (start, number + 1)
            start = None
    if not spans:
        raise SpliceError("%s: no NETS section" % path)
    return lines, spans


def pins_of(entry):
    text = " ".join(entry).split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def layers_of(entry):
    """Metal and cut layers that the routing of an entry uses."""
    text = " ".join(entry)
    routing = text.split("+ ROUTED", 1)
    if len(routing) != 2:
        return set()
    layers = set(LAYER.findall(routing[1]))
    for lower, upper in VIA_LAYERS.findall(routing[1]):
        layers.add("V%s" % lower)
    return layers


def main():
    parser = argparse.ArgumentParser(description="Splice routed nets of a scratch DEF into a DEF")
    parser.add_argument("--nets", required=True, help="file of net names, one a line")
    parser.add_argument("--routed", required=True, help="scratch DEF that holds the routed nets")
    parser.add_argument("--allowed", nargs="+", required=True, help="layers the new routing may use")
    parser.add_argument("--out", required=True)
    parser.add_argument("target", help="DEF whose entries of the nets are replaced")
    args = parser.parse_args()

    try:
        names = [line.strip() for line in open(args.nets) if line.strip()]
        if not names:
            raise SpliceError("%s: no nets" % args.nets)
        target, target_spans = read_nets(args.target)
        routed, routed_spans = read_nets(args.routed)

        replacements = {}
        for name in names:
            if name not in target_spans:
                raise SpliceError("net %s is not in %s" % (name, args.target))
            if name not in routed_spans:
                raise SpliceError("net %s is not among the regular nets of %s" % (name, args.routed))
            old = target[slice(*target_spans[name])]
            new = routed[slice(*routed_spans[name])]
            if pins_of(old) != pins_of(new):
                raise SpliceError("net %s has other pins in %s than in %s" % (name, args.routed, args.target))
            layers = layers_of(new)
            if not layers:
                raise SpliceError("net %s is not routed in %s" % (name, args.routed))
            outside = sorted(layers - set(args.allowed))
            if outside:
                raise SpliceError("net %s is routed on %s, outside %s" % (name, " ".join(outside), " ".join(args.allowed)))
            replacements[target_spans[name][0]] = (target_spans[name][1], new)
            print("splice: %-24s %2d pins, %s" % (name, len(pins_of(new)), " ".join(sorted(layers))))

        out = []
        number = 0
        while number < len(target):
            if number in replacements:
                end, new = replacements[number]
                out.extend(new)
                number = end
            else:
                out.append(target[number])
                number += 1
        with open(args.out, "w") as handle:
            handle.write("\n".join(out))
        print("splice: %d nets of %s spliced into %s" % (len(names), args.routed, args.out))
    except (OSError, SpliceError) as error:
        print("FAIL splice: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
