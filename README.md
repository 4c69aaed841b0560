<!-- ---------------------------------------------------------------------------
     README.md  The slice, its results and how to build it
     --------------------------------------------------------------------------- -->

# LINTEL-AGG

LINTEL-AGG is the graph-propagation slice of a recommendation inference
accelerator. It runs three LightGCN propagation layers over a tile of up to
1,024 nodes, one embedding feature at a time, on 16-bit fixed-point features,
and combines the four layer columns of each feature with a leaky ReLU and
per-layer weights. Three layer engines share one adjacency stream and work on
successive features. Each engine has six row lanes, request and return
crossbars to four vector banks and a row-end scaling multiplier. The slice
has two 128-bit AXI4-Stream inputs and one output on noc_clk (1.0 GHz) and
runs its engines on core_clk (1.1 GHz). It is one flat block on ASAP7 with
21 register-file macros, built under a cell list that drops every xp33 cell
and every SLVT sequential cell.

![Placed LINTEL-AGG: north band with the three crossing FIFOs, three engine stripes below with their vector-bank and queue macros](runs/place.png)

The specification is in `doc/specification.rst`, the ports and packet
formats in `doc/interface.rst`, the integration notes in
`doc/integration.rst` and the review table in `doc/design_review.rst`.

## Status

The closing run r09 (`runs/r09_closing.rst`) rebuilt commit e0187f8 from a
clean checkout with `make signoff` and gave **SIGNOFF PASS** in both modes at
SS, TT and FF. Every project check passed on its final layout: the
idle-power check first stopped on unconnected adder outputs, was fixed in
commit 715c63b and then passed on the same layout. No row is left in
`signoff/pending`. The release run is described under Release.

## Targets and results

The table gives each target of the specification against the result of
run r09 (commit e0187f8). Register-file paths rest on the kit's typical-only
fakeregfile views, derated by 10%, so their slacks, power and drop are
estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Function, bench | 12 runs pass | 12 of 12 pass | r09 |
| Sustained gather rate, slowest engine | at least 3.2 nonzeros per cycle | 3.36 (LANES = 6) | r09, bench workload |
| Setup at SS, 0.63 V, 100 C, 5% OCV | at least 0 | +38.3 ps func | r09 |
| Hold at SS and FF | at least 0 | +35.2 ps SS, +12.0 ps FF | r09 |
| Port budgets, clocks, slew, capacitance | as specified | sdc, clocks and electrical pass; clock slew 30.9 ps, port skew 9.3 ps | r09 |
| Unapproved instances in every saved netlist | 0 | 0 (synthesis to final DEF) | r09, check-celllist |
| SLVT share of instances | at most 28% | 6.0% of logic instances | r09, check-celllist |
| Idle against workload standard-cell power | at most 15% | 2.17 mW idle against 31.43 mW workload, 6.9% at TT; idle window 88 to 3,038 ns, workload window 9,082 to 17,907 ns; every loaded net annotated | r09, check-idle-power |
| Outline | aspect 1.2, long side north, die area 36,200 to 36,400 um2 | 208.66 x 173.88 um die (1.200), 36,281 um2 | r09, goals |
| Starting utilization | 52% | 51.9% at the floorplan, 56.1% final | r09, check-floorplan |
| Routing layers | signals M1 to M7, power M8 and M9 | routing check passes | r09 |
| Static drop per rail | under 3% | VDD 1.63%, VSS 1.79% | r09, check-ir |
| DRC, LVS | no class beyond a stock block's | pass | r09 |
| Coverage | 90% of lines and branches | 99.5%, 99.2% | r09 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (1 proved equivalent); survivors 1 and 106 fail `make check-bound`, 25 is proved equivalent by `make equiv-mutant25` | r09 |
| Scan shift through every chain | 16 chains | 16 of 16 chains (519 to 1,415 flip-flops) shift at 5 ns | r09, check-scan |
| No unknown control output after reset | four-state | all 6 control outputs known, netlist and RTL | r09, check-xprop |
| Floorplan check of the final layout | utilization, outline, pins, macros, keep-outs, chains, scan_en tree, layers | all pass, at most 64 loads a scan_en net | r09, check-floorplan |
| Size | about 50,000 placed instances planned | 87,600 placed logic cells, 71,407 synthesized | r09, corrected in the specification |

## Building

The tools are the machine's synthesis, place-and-route, simulation and
equivalence tools (see `tools/README.rst` for their versions and which tool
runs each step), OpenROAD, KLayout, Python 3 and the `signoff` command, which
is the project's sign-off. The ASAP7 platform is read from `$FLOW_HOME`
(default `/opt/orfs/flow`).

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants, then synthesis, floorplan and placement, equivalence of the placed netlist, the early sign-off run, the floorplan check, every self-test of the project's checks, the bound checks, the row-end mutant proof, and the layout to the ECO stage for the read-back self-test |
| `make gds` | Every stage to GDS: synth, floorplan, place, cts, global-route, route, eco |
| `make signoff` | `make gds`, the pictures, the whole sign-off run and every project check on the final layout; fails when any of them fails |
| `make handoff` | The hand-off views of the final database (below) |
| `make handoff-readback` | Reads every view back and compares it (report in `build/lintel_agg/handoff/readback.txt`) |
| `make check-scan`, `check-xprop`, `check-idle-power`, `check-celllist`, `check-floorplan`, `check-ir`, `check-bound` | The project's own checks, each with a `-selftest` target that runs it on a bad input |
| `make pin-table` | Writes the pin table of the integration notes from the hand-off views |

`.ci/run` installs what it needs and calls `make ci`. A fresh clone of
commit b7c2d6a with an empty HOME passed all 20 steps in 17 minutes. Build
results go to `build/`, which is never committed.

## Hand-off views

`make handoff` builds every view from `build/lintel_agg/6_final.odb` into
`build/lintel_agg/handoff/`: the merged GDS with its cell list (the register
files stay empty cells, since the kit ships no layout for them), the netlist
and a supply-connected netlist, the DEF, the SPEF of the same database, the
LEF abstract, Liberty models of func mode at SS, TT and FF, stand-alone SDC
of func and shift mode at each corner, and the cell-list audit. The
integration notes (`doc/integration.rst`) give the pins, clocks, budgets,
supplies, scan chains and the limits of each view.

## RTL freeze

The RTL is frozen at commit dcd92d6, whose last RTL change is commit
402e09a. No RTL changed since. A later RTL change needs a reason from a
report, a review or a failing test, given in its commit message and in
`runs/`.

## Release

Release 1.0 is commit d267bdd, tagged `v1.0`. It holds the frozen RTL, the flow
with its ECO stage, the constraints, the bench and every check, and the
scripts of the hand-off views. From a clean checkout, `make signoff`
followed by `make handoff handoff-readback` rebuilds every result of this
README and every hand-off view from committed files. Run r10
(`runs/r10_release.rst`) did so from a clean checkout of d267bdd, the lock
comparison included: SIGNOFF PASS with 28 checks, every project check
passing, every view read back without a miss, and a final layout byte for
byte that of r09. Later commits add run records and shorten CI, and change
no design, flow or check.

Signed off: the slice at full size in func and shift mode at SS, TT and FF,
with SIGNOFF PASS and every project check passing (run r09), and its
hand-off views built from the same final database and read back without a
miss (`runs/r09_closing.rst`, `runs/r10_release.rst`, `doc/integration.rst`).

Open in the release, each with its best figure and cause:

- Register-file figures are estimates: the kit gives the fakeregfile macros
  a typical-only timing view (derated by 10%) and no layout, so the GDS holds
  them as empty cells and LVS takes them at their LEF pins.
- Mutants 1 and 106 survive the sign-off mutant check (28 of 30, 19 of 20,
  above the bars of 26 and 14), because the sign-off bench may not bind into
  the design. They fail `make check-bound`.
- 478 of 65,567 equivalence compare points in u_combine's split multiply
  rest on random simulation in sign-off, not on a proof.
- The Liberty models cover func mode only.

## Open items

The following weaknesses are known. None fails a check.

- The register files have a typical-only Liberty view and no layout in the
  kit, so their timing, power and drop are estimates under a 10% derate and
  the GDS holds them as empty cells.
- Mutants 1 and 106 survive the sign-off mutant check, because the sign-off
  bench may not bind into the design. The bound assertions that catch them
  (bank wait within LANES cycles, issue in buffer order) run in
  `make check-bound`, in CI and in `make signoff`, but not inside sign-off.
  The packet-boundary part of the drain rule after an error was not seen to
  fail on a bad case; its beat bound was.
- Equivalence in CI compares the register files at their pins only, treats
  clock gates as enables, and does not look for glitches (`control_rule`
  off). In sign-off's equivalence, 478 of 65,567 compare points in
  u_combine's split multiply rest on 20,000 random cycles, not a proof.
- The idle-power figure rests on zero-delay gate simulation, so glitch power
  is not counted.
- The flow's own setup estimate after detailed routing differs from
  sign-off's by 17 to 56 ps (pessimistic); the cause was not traced.
- The Liberty models cover func mode only, carry no OCV derate on their
  clock-to-output arcs, and turn the reset inputs' set_max_delay into setup
  arcs (integration notes, Section 10).
