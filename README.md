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
runs its engines on core_clk, at 1.1 GHz or, in the faster speed grade, at
1.2 GHz. It is one flat block on ASAP7 with 21 register-file macros, built
under a cell list that drops every xp33 cell and every SLVT sequential cell.
Both speed grades have the same outline, pins, macro sites and supply straps.

![Placed LINTEL-AGG: north band with the three crossing FIFOs, three engine stripes below with their vector-bank and queue macros](runs/place.png)

The specification is in `doc/specification.rst`, the ports and packet
formats in `doc/interface.rst`, the integration notes in
`doc/integration.rst` and the review table in `doc/design_review.rst`.

## Status

Release 1.1 (commit 5e7d1fd, tag `v1.1`) holds both speed grades with one
RTL, one set of constraints and one flow; `GRADE=1200` selects the 1.2 GHz
grade. The release run r13 (`runs/r13_release_1_1.rst`) rebuilt both from a
clean checkout of that commit with the locked limits beside it:

- 1.1 GHz grade (`lintel_agg`): **SIGNOFF PASS**, every project check
  passing, and a final DEF byte for byte that of release 1.0 (r09, r10).
- 1.2 GHz grade (`lintel_agg_1200`): **SIGNOFF PASS** at core_clk 0.833 ns,
  every project check passing, setup +31.6 ps at SS both in sign-off and in
  flat timing with its hand-off SPEF, and a LEF abstract equal to the 1.1 GHz
  grade's in outline, pins and supply straps. No RTL changed.

The views of both grades were built and read back without a miss. The
flow's post-route timing and the hand-off SPEF agree with sign-off within
1.0 ps on its 50 worst endpoints (`runs/r11_correlation.rst`, and again in
r13). No row is left in `signoff/pending`.

## Targets and results

The table gives each target of the specification against the result of
each grade in the release run r13 (commit 5e7d1fd). The 1.1 GHz grade's
layout is release 1.0's, so its figures equal those of r09 but for the idle
power, which the project's check now measures on sign-off's extraction. Register-file
paths rest on the kit's typical-only fakeregfile views, derated by 10%, so
their slacks, power and drop are estimates.

| Target | Limit | 1.1 GHz grade | 1.2 GHz grade |
|---|---|---|---|
| core_clk period, func | as the grade | 0.909 ns | 0.833 ns |
| Function, bench at the grade's period | 12 runs pass | 12 of 12 pass | 12 of 12 pass |
| Sustained gather rate, slowest engine | at least 3.2 nonzeros per cycle | 3.36 (LANES = 6) | 3.359 (LANES = 6) |
| Setup at SS, 0.63 V, 100 C, 5% OCV | at least 0 | +38.3 ps | +31.6 ps |
| Setup at SS, flat with the hand-off SPEF | at least 0 | +38.3 ps | +31.6 ps |
| Hold at SS and FF | at least 0 | +35.2 ps SS, +12.0 ps FF | +32.2 ps SS, +11.9 ps FF |
| Port budgets, clocks, slew, capacitance | as specified | pass; clock slew 30.9 ps, port skew 9.3 ps | pass; clock slew 25.9 ps, port skew 6.0 ps |
| Unapproved instances in every saved netlist | 0 | 0 | 0 |
| SLVT share of instances | at most 28% | 6.0% of logic instances | 7.6% of logic instances |
| Idle against workload standard-cell power | at most 15% | 2.16 mW against 31.07 mW, 7.0% at TT (release 1.0: 6.9% on the layout tool's SPEF) | 2.31 mW against 35.08 mW, 6.6% at TT |
| Outline and pins | aspect 1.2, long side north, die area 36,200 to 36,400 um2; one abstract for both grades | 208.66 x 173.88 um, 36,281 um2 | the same; abstract equal to the 1.1 GHz grade's |
| Starting utilization | 52% | 51.9% at the floorplan, 56.1% final | 52.0%, 56.4% final |
| Routing layers | signals M1 to M7, power M8 and M9 | pass | pass |
| Static drop per rail | under 3% | VDD 1.63%, VSS 1.79% | VDD 1.76%, VSS 1.93% |
| Power at TT, workload | none | 126.4 mW (95.3 mW register files) | 136.2 mW (101.2 mW register files) |
| DRC, LVS | no class beyond a stock block's | pass | pass |
| Coverage | 90% of lines and branches | 99.5%, 99.2% | 99.5%, 99.2% |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| Scan shift through every chain | 16 chains | 16 of 16 (519 to 1,415 flip-flops) at 5 ns | 16 of 16 (517 to 1,422) at 5 ns |
| No unknown control output after reset | four-state | all 6 known, netlist and RTL | all 6 known, netlist and RTL |
| Floorplan check of the final layout | utilization, outline, pins, macros, keep-outs, chains, scan_en tree, layers | all pass, at most 64 loads a scan_en net | all pass, at most 64 loads a scan_en net |
| Size | about 50,000 placed instances planned | 87,600 placed logic cells, 71,407 synthesized | 89,223 placed, 72,006 synthesized |

The mutant survivors are 1 and 106 in both grades (they fail
`make check-bound`); mutant 25 is proved equivalent by `make equiv-mutant25`.

## Building

The tools are the machine's synthesis, place-and-route, simulation and
equivalence tools (see `tools/README.rst` for their versions and which tool
runs each step), OpenROAD, KLayout, Python 3 and the `signoff` command, which
is the project's sign-off. The ASAP7 platform is read from `$FLOW_HOME`
(default `/opt/orfs/flow`). Every target builds the 1.1 GHz grade into
`build/lintel_agg/`; with `GRADE=1200` it builds the 1.2 GHz grade into
`build/lintel_agg_1200/`, with its own sign-off configuration, design file,
constraints' period and checks folder.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants, and of the 1.2 GHz grade's lock, design and bench; then synthesis, floorplan and placement, equivalence of the placed netlist, the early sign-off run, the floorplan check, every self-test of the project's checks, the bound checks, the row-end mutant proof, and the layout to the ECO stage for the read-back self-test |
| `make gds` | Every stage to GDS: synth, floorplan, place, cts, global-route, route, eco |
| `make extract`, `make report` | The final parasitics, extracted as sign-off extracts them, and the flow's post-route timing on them |
| `make signoff` | `make gds`, the pictures, the post-route report, the whole sign-off run and every project check on the final layout; fails when any of them fails |
| `make handoff` | The hand-off views of the final database (below) |
| `make handoff-readback` | Reads every view back and compares it (report in `build/CONFIG/handoff/readback.txt`) |
| `make correlate` | Times sign-off's 50 worst core_clk endpoints at SS in the flow and with the hand-off SPEF, and fails where one differs from sign-off by more than 5 ps |
| `make check-scan`, `check-xprop`, `check-idle-power`, `check-celllist`, `check-floorplan`, `check-ir`, `check-bound` | The project's own checks, each with a `-selftest` target that runs it on a bad input |
| `make pin-table`, `make grade-table RUN=NAME` | Write the pin table and the grades' tables of the integration notes from the hand-off views and sign-off reports |

`.ci/run` installs what it needs and calls `make ci`. A fresh clone of the
release commit 5e7d1fd with an empty HOME passed all 22 steps in 15.4
minutes on an otherwise idle machine (sign-off of lock, design, bench,
coverage and mutants 265 s, the 1.2 GHz grade's lock, design and bench 37 s),
and in 20.3 minutes on 4 threads beside the release run. Build results go
to `build/`, which is never committed.

## Hand-off views

`make handoff` builds every view from the grade's `6_final.odb` and the
extraction stage's SPEF into `build/CONFIG/handoff/`: the merged GDS with its
cell list (the register files stay empty cells, since the kit ships no
layout for them), the netlist and a supply-connected netlist, the DEF, the
SPEF, the LEF abstract, Liberty models of func mode at SS, TT and FF,
stand-alone SDC of func and shift mode at each corner, and the cell-list
audit. The read-back fails on a negative slack in flat timing with the
hand-off SPEF, and for the 1.2 GHz grade on any difference between its
abstract and the 1.1 GHz grade's. The integration notes
(`doc/integration.rst`) give the pins, clocks, budgets, supplies, scan chains,
each grade's figures and the limits of each view.

## RTL freeze

The RTL is frozen at commit dcd92d6, whose last RTL change is commit
402e09a. No RTL changed since; the 1.2 GHz grade closed without an RTL
change. A later RTL change needs a reason from a report, a review or a
failing test, given in its commit message and in `runs/`.

## Release

Release 1.1 is commit 5e7d1fd, tagged `v1.1`. It holds both speed grades:
the frozen RTL, the constraints with their grade settings, the flow with its
extraction and report stages, the bench, every check and the scripts of the
hand-off views. From a clean checkout, `make signoff` and
`make signoff GRADE=1200`, then `make handoff handoff-readback` for each
grade, rebuild every result of this README and every hand-off view of both
grades from committed files. Run r13 (`runs/r13_release_1_1.rst`) did so
with the lock comparison: SIGNOFF PASS for `lintel_agg` and
`lintel_agg_1200`, every project check passing, and every view of both
grades read back without a miss. Later commits add the run record, the
sign-off figures that `--record` wrote and the datasheet tables, and change
no design, flow or check. The release commit's `runs/signoff.csv` has no
row for `lintel_agg_1200` yet, so a plain `make signoff GRADE=1200` there
fails only its `record` check, as r12 did; the run used `--record`, and
from commit 1a89bd5 on the row is committed and the check compares with it.

Signed off in release 1.1: both grades at full size in func and shift mode
at SS, TT and FF. The 1.1 GHz grade's final layout is release 1.0's byte
for byte; its SPEF, Liberty models and stand-alone SDC now come from
sign-off's extraction (integration notes, Section 11).

Release 1.0 is commit d267bdd, tagged `v1.0`: the 1.1 GHz grade, signed off
in run r09 and rebuilt in run r10 (`runs/r10_release.rst`). It stays
buildable from its own commit.

Open in release 1.1, each with its best figure and cause:

- Register-file figures are estimates: the kit gives the fakeregfile macros
  a typical-only timing view (derated by 10%) and no layout, so the GDS holds
  them as empty cells and LVS takes them at their LEF pins.
- Mutants 1 and 106 survive the sign-off mutant check in both grades (28 of
  30, 19 of 20, above the bars of 26 and 14), because the sign-off bench may
  not bind into the design. They fail `make check-bound`.
- 478 of 65,567 equivalence compare points in u_combine's split multiply
  rest on random simulation in sign-off, not on a proof.
- The Liberty models cover func mode only.
- The 1.2 GHz grade's clock arrivals at its port registers differ from the
  1.1 GHz grade's (core_clk 343.1 against 335.1 ps, noc_clk 222.5 against
  190.2 ps at SS); the integration notes publish both.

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
- The flow's own extraction reads 17% more wire capacitance than sign-off's;
  the flow therefore takes its final parasitics from sign-off's extraction.
  Which of the two is physically closer was not decided (no field solver or
  measurement). The ECO stage still repairs hold on the layout tool's own
  extraction, to its 10 ps margin; sign-off then reads +12.0 ps (1.1 GHz)
  and +11.9 ps (1.2 GHz) at FF.
- The locked testbench holds 0.909 ns as its default core period; every run
  of the project passes the grade's period from its design file.
- The 1.2 GHz grade's clock trees are built on its own netlist, so its
  clock arrivals differ from the 1.1 GHz grade's (noc_clk by 32 ps at SS);
  the integration notes publish each grade's (Section 11), and the chip
  balances against the grade it takes.
- The Liberty models cover func mode only, carry no OCV derate on their
  clock-to-output arcs, and turn the reset inputs' set_max_delay into setup
  arcs (integration notes, Section 10).
