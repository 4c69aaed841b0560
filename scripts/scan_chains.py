#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py  Scan chain tracer of a flat netlist
# ---------------------------------------------------------------------------
import argparse
import re
import sys

from flat_netlist import Netlist
from spare_map import read_uses

SCAN_FLOP  = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_")
BUFFER     = re.compile(r"^(BUF|HB)\w+_ASAP7_75t_")
INVERTER   = re.compile(r"^(INV|CKINV)\w+_ASAP7_75t_")


# ---------------------------------------------------------------------------
# Paths through repeaters
# ---------------------------------------------------------------------------
def scan_ends(netlist, net, out_port, inversions=0, depth=0):
    """Scan inputs and scan output ports that a net reaches through
    repeaters, each with the count of inversions on the way."""
    if depth > 64:
        raise ValueError(f"repeater path from {net} is too deep")
    ends = []
    for alias in netlist.aliases.get(net, []):
        ends += scan_ends(netlist, alias, out_port, inversions, depth + 1)
    if netlist.ports.get(net) == "output" and net.startswith(out_port + "["):
        ends.append(("port", net, inversions))
    for name, pin in netlist.loads.get(net, []):
        cell = netlist.cells[name]
        if SCAN_FLOP.match(cell) and pin == "SI":
            ends.append(("flop", name, inversions))
        elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
            output = netlist.pins[name].get("Y")
            if isinstance(output, str):
                step = 1 if INVERTER.match(cell) else 0
                ends += scan_ends(netlist, output, out_port, inversions + step, depth + 1)
    return ends


def source_port(netlist, net, through_gates):
    """The input port that a net comes from, through repeaters and, for a
    clock, through clock gates."""
    sources = {target: source for source, targets in netlist.aliases.items() for target in targets}
    for _ in range(128):
        if not isinstance(net, str):
            raise ValueError("pin is tied or open")
        if netlist.ports.get(net) == "input":
            return net
        if net in sources:
            net = sources[net]
            continue
        if net not in netlist.drivers:
            raise ValueError(f"net {net} has no driver")
        name, pin = netlist.drivers[net]
        cell = netlist.cells[name]
        if through_gates and CLOCK_GATE.match(cell) and pin == "GCLK":
            net = netlist.pins[name].get("CLK")
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "Y":
            net = netlist.pins[name].get("A")
        else:
            raise ValueError(f"net {net} is driven by {name} ({cell})")
    raise ValueError(f"net {net} is too deep")


# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
def placed_spares(path, prefix):
    """Names of the DEF's components that carry the spare prefix."""
    names = set()
    inside = False
    with open(path) as channel:
        for line in channel:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return names
            elif inside:
                match = re.match(r"\s*- (\S+) ", line)
                if match and match.group(1).startswith(prefix):
                    names.add(match.group(1).replace("\\", ""))
    raise ValueError(f"{path} has no complete COMPONENTS section")


# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------
def chain_clocks(domains):
    clocks = {}
    for item in domains:
        match = re.fullmatch(r"(\w+)=(\d+)-(\d+)", item)
        if not match:
            raise ValueError(f"unparsed domain {item}")
        for index in range(int(match.group(2)), int(match.group(3)) + 1):
            clocks[index] = match.group(1)
    return clocks


def follow_chain(netlist, index, args, seen, problems):
    start = f"{args.scan_in}[{index}]"
    if netlist.ports.get(start) != "input":
        problems.append(f"chain {index}: no input port {start}")
        return None
    members = []
    domains = set()
    inversions = 0
    net = start
    while True:
        ends = scan_ends(netlist, net, args.scan_out)
        if len(ends) != 1:
            found = ", ".join(f"{kind} {name}" for kind, name, _ in ends) or "nothing"
            where = members[-1] if members else start
            problems.append(f"chain {index}: after {where} the scan path reaches {found}")
            return None
        kind, name, steps = ends[0]
        inversions += steps
        if kind == "port":
            if name != f"{args.scan_out}[{index}]":
                problems.append(f"chain {index}: ends at {name}")
            return members, domains, inversions
        if name in seen:
            problems.append(f"chain {index}: {name} is reached twice")
            return None
        seen.add(name)
        members.append(name)
        try:
            domains.add(source_port(netlist, netlist.pins[name].get("CLK"), True))
        except ValueError as error:
            problems.append(f"chain {index}: {name}: CLK: {error}")
        net = netlist.pins[name].get("QN")
        inversions += 1
        if not isinstance(net, str):
            problems.append(f"chain {index}: {name} has no QN net")
            return None


def trace(args):
    netlist = Netlist(args.netlist)
    clocks = chain_clocks(args.domain)
    flops = sorted(name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell))
    gates = sorted(name for name, cell in netlist.cells.items() if CLOCK_GATE.match(cell))
    problems = []

    # Spare flip-flops and clock gates stay out of the chains and off the
    # test enable. Only those that the layout's DEF holds are exempt, and on
    # a patched layout only those that its map marks unused.
    exempt = set()
    if args.spares_def:
        placed = placed_spares(args.spares_def, args.spare_prefix)
        prefixed = [name for name in flops + gates if name.startswith(args.spare_prefix)]
        exempt = {name for name in prefixed if name in placed}
        uses = read_uses(args.spare_map) if args.spare_map else None
        held = []
        if uses is not None:
            held = sorted(name for name in exempt if uses.get(name) != "unused")
            exempt -= set(held)
        print(f"trace: {len(exempt & set(flops))} spare flip-flops and {len(exempt & set(gates))} spare clock gates "
              f"exempted, named {args.spare_prefix}* and placed in {args.spares_def}"
              + (f", unused in {args.spare_map}" if uses is not None else ""))
        if held:
            print(f"trace: {len(held)} spare cells that {args.spare_map} does not mark unused stay checked: "
                  f"{' '.join(held[:8])}" + (" ..." if len(held) > 8 else ""))
        strays = sorted(set(prefixed) - exempt - set(held))
        if strays:
            print(f"trace: {len(strays)} {args.spare_prefix}* cells are not in {args.spares_def} and stay checked, "
                  f"first {' '.join(strays[:5])}")
        flops = [name for name in flops if name not in exempt]
        gates = [name for name in gates if name not in exempt]

    # Test enables of flip-flops and clock gates
    for name in flops + gates:
        try:
            source = source_port(netlist, netlist.pins[name].get("SE"), False)
        except ValueError as error:
            problems.append(f"{name}: SE: {error}")
            continue
        if source != args.enable:
            problems.append(f"{name}: SE comes from {source}, not {args.enable}")

    # Chains from their scan inputs
    chains = []
    seen = set()
    for index in range(args.chains):
        chain = follow_chain(netlist, index, args, seen, problems)
        if chain is None:
            continue
        members, domains, inversions = chain
        wanted = clocks.get(index)
        if wanted and domains != {wanted}:
            problems.append(f"chain {index}: clocked by {' '.join(sorted(domains)) or 'nothing'}, not {wanted}")
        chains.append((index, " ".join(sorted(domains)), len(members), inversions))

    missing = sorted(set(flops) - seen)
    if missing:
        problems.append(f"{len(missing)} of {len(flops)} scan flip-flops are in no chain: {' '.join(missing[:8])}"
                        + (" ..." if len(missing) > 8 else ""))

    # Report
    for index, domain, length, inversions in chains:
        print(f"trace: chain {index:2d} on {domain:<8s} {length:5d} flip-flops, "
              f"{inversions} inversions ({'odd' if inversions % 2 else 'even'})")
    for problem in problems[:50]:
        print(f"trace: {problem}")
    if len(problems) > 50:
        print(f"trace: {len(problems) - 50} more problems")
    if args.plusargs:
        with open(args.plusargs, "w") as channel:
            for index, _, length, inversions in chains:
                channel.write(f"+chain_length_{index}={length}\n+chain_invert_{index}={inversions % 2}\n")

    failed = bool(problems) or len(chains) != args.chains
    print(f"trace: {len(chains)} of {args.chains} chains, {len(seen)} of {len(flops)} scan flip-flops, "
          f"{len(gates)} clock gates, {len(problems)} problems")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--enable", default="scan_en")
    parser.add_argument("--domain", action="append", default=[],
                        help="CLOCK=FIRST-LAST, the clock port of a range of chains")
    parser.add_argument("--plusargs", help="write each chain's length and inversion parity here")
    parser.add_argument("--spares-def", help="DEF of the layout, whose spare cells are exempt")
    parser.add_argument("--spare-prefix", help="name prefix of the spare cells")
    parser.add_argument("--spare-map", help="spare map of a patched layout, whose spares not marked unused "
                                            "stay checked")
    args = parser.parse_args()
    if bool(args.spares_def) != bool(args.spare_prefix):
        parser.error("--spares-def and --spare-prefix go together")
    if args.spare_map and not args.spares_def:
        parser.error("--spare-map needs --spares-def")
    try:
        status = trace(args)
    except (OSError, ValueError) as error:
        print(f"trace: {error}")
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
