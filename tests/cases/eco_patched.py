#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# eco_patched.py  Small patched layout and its faulty copies
# ---------------------------------------------------------------------------
import argparse
import pathlib
import sys

COMMAND = "python3 tests/cases/eco_patched.py --out tests/cases"

# ---------------------------------------------------------------------------
# Spare clusters
# ---------------------------------------------------------------------------
# Kinds as flow/settings.tcl gives them, each with its origin in the cluster
# (DEF units) and orientation, its inputs and its output.
KINDS = [
    ("tielo", "TIELOx1_ASAP7_75t_R",  0,    0,   "N",  [],                        "L"),
    ("tiehi", "TIEHIx1_ASAP7_75t_R",  162,  0,   "N",  [],                        "H"),
    ("dff_r", "SDFHx1_ASAP7_75t_R",   324,  0,   "N",  ["CLK", "D", "SE", "SI"],  "QN"),
    ("dff_l", "SDFHx1_ASAP7_75t_L",   1674, 0,   "N",  ["CLK", "D", "SE", "SI"],  "QN"),
    ("icg",   "ICGx2_ASAP7_75t_L",    3024, 0,   "N",  ["CLK", "ENA", "SE"],      "GCLK"),
    ("inv_0", "INVx1_ASAP7_75t_L",    0,    270, "FS", ["A"],                     "Y"),
    ("inv_1", "INVx1_ASAP7_75t_L",    162,  270, "FS", ["A"],                     "Y"),
    ("buf_0", "BUFx2_ASAP7_75t_L",    324,  270, "FS", ["A"],                     "Y"),
    ("buf_1", "BUFx2_ASAP7_75t_L",    594,  270, "FS", ["A"],                     "Y"),
    ("nand2", "NAND2xp5_ASAP7_75t_L", 864,  270, "FS", ["A", "B"],                "Y"),
    ("nor2",  "NOR2xp67_ASAP7_75t_L", 1080, 270, "FS", ["A", "B"],                "Y"),
    ("and2",  "AND2x2_ASAP7_75t_L",   1404, 270, "FS", ["A", "B"],                "Y"),
    ("or2",   "OR2x2_ASAP7_75t_L",    1728, 270, "FS", ["A", "B"],                "Y"),
    ("xor2",  "XOR2xp5_ASAP7_75t_L",  2052, 270, "FS", ["A", "B"],                "Y"),
    ("xnor2", "XNOR2xp5_ASAP7_75t_L", 2538, 270, "FS", ["A", "B"],                "Y"),
    ("aoi21", "AOI21xp5_ASAP7_75t_L", 3024, 270, "FS", ["A1", "A2", "B"],         "Y"),
    ("oai21", "OAI21xp5_ASAP7_75t_L", 3294, 270, "FS", ["A1", "A2", "B"],         "Y"),
]
CLUSTERS = {"spare_0_0": (16524, 11340), "spare_1_0": (40524, 11340)}

# ---------------------------------------------------------------------------
# Base cells and ports
# ---------------------------------------------------------------------------
CELLS = [
    ("u_front_end.edge_buf",  "BUFx2_ASAP7_75t_R",    2000,  11340, {"A": "adj_tlast", "Y": "edge_out"}),
    ("u_front_end.first_reg", "SDFHx1_ASAP7_75t_R",   22000, 11340,
     {"CLK": "core_clk", "D": "adj_tvalid", "SE": "scan_en", "SI": "scan_in[0]", "QN": "chain_0"}),
    ("u_front_end.last_reg",  "SDFHx1_ASAP7_75t_R",   24500, 11340,
     {"CLK": "core_clk", "D": "adj_tlast", "SE": "scan_en", "SI": "chain_0", "QN": "scan_out[0]"}),
    ("u_front_end.mismatch",  "NAND2xp5_ASAP7_75t_R", 27000, 11340, {"A": "adj_tvalid", "B": "adj_tlast", "Y": "term"}),
    ("u_front_end.row_load",  "INVx1_ASAP7_75t_R",    29000, 11340, {"A": "eco_fault", "Y": "sb_error"}),
    ("u_front_end.old_gate",  "NOR2xp33_ASAP7_75t_R", 37000, 11340,
     {"A": "spare_1_0_tielo_net", "B": "spare_1_0_tielo_net"}),
]
PORTS = [
    ("core_clk", "INPUT", 0, 20000),
    ("scan_en", "INPUT", 0, 21000),
    ("scan_in[0]", "INPUT", 0, 22000),
    ("scan_out[0]", "OUTPUT", 0, 23000),
    ("sb_error", "OUTPUT", 0, 24000),
    ("sb_done", "OUTPUT", 0, 25000),
    ("adj_tvalid", "INPUT", 30000, 30000),
    ("adj_tlast", "INPUT", 31000, 30000),
]

# Spare pins that the small patch takes off their tie net (None: open)
PATCH = {
    ("spare_0_0_and2", "A"): "term",
    ("spare_0_0_and2", "B"): "adj_tvalid",
    ("spare_0_0_and2", "Y"): "eco_fault",
    ("spare_0_0_dff_r", "CLK"): "core_clk",
    ("spare_0_0_dff_r", "D"): "eco_fault",
    ("spare_0_0_dff_r", "SE"): "scan_en",
    ("spare_0_0_dff_r", "QN"): "sb_done",
}

# Faults of the copies: (instance, pin) and its net, None for open
FAULTS = {
    "unlisted": {("spare_1_0_or2", "A"): "adj_tlast"},
    "tie_left": {("spare_0_0_and2", "B"): "spare_0_0_tielo_net"},
    "replaced_output": {("u_front_end.old_gate", "Y"): "old_out"},
    "move_missed": {("u_front_end.row_load", "A"): "term"},
}


def connections(fault):
    """Net of every connected pin, patch and fault applied."""
    pins = {}
    for cluster in CLUSTERS:
        for kind, _, _, _, _, inputs, output in KINDS:
            for pin in inputs:
                pins[(f"{cluster}_{kind}", pin)] = f"{cluster}_tielo_net"
            if kind == "tielo":
                pins[(f"{cluster}_{kind}", output)] = f"{cluster}_tielo_net"
    for name, _, _, _, cell_pins in CELLS:
        for pin, net in cell_pins.items():
            pins[(name, pin)] = net
    pins.update(PATCH)
    pins.update(FAULTS.get(fault, {}))
    return {key: net for key, net in pins.items() if net is not None}


def masters():
    items = []
    for cluster, (x, y) in CLUSTERS.items():
        for kind, master, dx, dy, orient, _, _ in KINDS:
            items.append((f"{cluster}_{kind}", master, x + dx, y + dy, orient, "FIXED"))
    for name, master, x, y, _ in CELLS:
        items.append((name, master, x, y, "N", "PLACED"))
    return items


def write_def(path, fault, banner):
    pins = connections(fault)
    nets = {}
    for (inst, pin), net in pins.items():
        nets.setdefault(net, []).append(f"( {inst} {pin} )")
    for name, _, _, _ in PORTS:
        nets.setdefault(name, []).insert(0, f"( PIN {name} )")
    items = masters()
    lines = banner + [
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN lintel_agg ;",
        "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 60000 30000 ) ;", f"COMPONENTS {len(items)} ;"]
    for name, master, x, y, orient, status in items:
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", f"PINS {len(PORTS)} ;"]
    for name, direction, x, y in PORTS:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL")
        lines.append(f"      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( {x} {y} ) N ;")
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for net, members in nets.items():
        rows = [" ".join(members[start:start + 6]) for start in range(0, len(members), 6)]
        lines.append(f"    - {net} " + "\n      ".join(rows) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def write_netlist(path, fault, banner):
    pins = connections(fault)
    nets = sorted({net for net in pins.values()} - {name for name, _, _, _ in PORTS}
                  - {"scan_in[0]", "scan_out[0]"})
    lines = banner + [
        "module lintel_agg (core_clk, scan_en, scan_in, scan_out, sb_error, sb_done, adj_tvalid, adj_tlast);",
        " input core_clk;", " input scan_en;", " input [15:0] scan_in;", " output [15:0] scan_out;",
        " output sb_error;", " output sb_done;", " input adj_tvalid;", " input adj_tlast;", ""]
    lines += [f" wire {net};" for net in nets]
    lines.append("")
    for name, master, _, _, _, _ in masters():
        ports = ", ".join(f".{pin}({net})" for (inst, pin), net in sorted(pins.items()) if inst == name)
        instance = f"\\{name} " if "." in name else name
        lines.append(f" {master} {instance} ({ports});")
    lines += ["", "endmodule"]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the small patched layout, or a faulty copy")
    parser.add_argument("--out", required=True, help="folder to write to")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="write the DEF with this fault instead")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    if not out.is_dir():
        print(f"eco_patched: no folder {out}")
        sys.exit(1)
    if args.fault:
        write_def(out / f"eco_patched_{args.fault}.def", args.fault,
                  [f"# eco_patched_{args.fault}.def, {args.fault} copy of the small patched layout"])
        print(f"eco_patched: wrote {out / f'eco_patched_{args.fault}.def'}")
        return
    rule = "# " + "-" * 75
    write_def(out / "eco_patched.def", None,
              [rule, "# eco_patched.def  Small layout after a metal-only patch", rule,
               f"# Generated by {COMMAND}"])
    rule = "// " + "-" * 75
    write_netlist(out / "eco_patched.v", None,
                  [rule, "// eco_patched.v  Netlist of the small patched layout", rule,
                   f"// Generated by {COMMAND}"])
    print(f"eco_patched: wrote {out / 'eco_patched.def'} and {out / 'eco_patched.v'}")


if __name__ == "__main__":
    main()
