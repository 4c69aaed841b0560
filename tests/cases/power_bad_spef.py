#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# power_bad_spef.py  Parasitics of the power self-test netlist
# ---------------------------------------------------------------------------
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "L", "H"}

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "self-test"
*VENDOR "self-test"
*PROGRAM "power_bad_spef.py"
*VERSION "1"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH
"""


def main():
    parser = argparse.ArgumentParser(description="SPEF with one lumped capacitance a net")
    parser.add_argument("netlist")
    parser.add_argument("--leave-out", default="", help="net written without parasitics")
    args = parser.parse_args()

    text = open(args.netlist).read()
    design = re.search(r"^module\s+(\w+)", text, re.M).group(1)
    directions = {}
    for direction, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in names.split(","):
            directions[name.strip()] = "I" if direction == "input" else "O"

    # Every pin of every cell, by net
    nets = {}
    for inst, body in re.findall(r"^\s*\w+\s+(\w+)\s*\(([^;]*)\);", text, re.M):
        for pin, net in re.findall(r"\.(\w+)\((\w+)\)", body):
            role = "O" if pin in OUTPUT_PINS else "I"
            nets.setdefault(net, []).append((f"{inst}:{pin}", role))

    out = [HEADER.format(design=design)]
    written = 0
    for net, pins in sorted(nets.items()):
        if net == args.leave_out:
            continue
        nodes = [(pin, role) for pin, role in pins]
        if net in directions:
            nodes.insert(0, (net, "I" if directions[net] == "O" else "O"))
        drivers = [node for node, role in nodes if role == "O"]
        if len(drivers) != 1:
            sys.exit(f"net {net} has {len(drivers)} drivers")
        lines = [f"*D_NET {net} 1.0", "*CONN"]
        if net in directions:
            lines.append(f"*P {net} {directions[net]}")
        lines += [f"*I {pin} {role}" for pin, role in pins]
        lines += ["*CAP", f"1 {drivers[0]} 1.0", "*RES"]
        loads = [node for node, role in nodes if role == "I"]
        lines += [f"{number} {drivers[0]} {load} 0.01" for number, load in enumerate(loads, 1)]
        lines += ["*END", ""]
        out.append("\n".join(lines))
        written += 1
    if args.leave_out and args.leave_out not in nets:
        sys.exit(f"no net {args.leave_out} in {args.netlist}")
    sys.stdout.write("\n".join(out))
    print(f"spef: {written} nets written", file=sys.stderr)


if __name__ == "__main__":
    main()
