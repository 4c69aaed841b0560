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
Both speed grades are one layout, closed at 1.2 GHz and signed off at each
grade's period, with 1,360 spare cells for a functional fix in metal only.
Release 1.3 was the first such fix, ECO 1: the adjacency stream may end a
packet at any row boundary, made on release 1.2's layout with one spare
gate and new wiring on M1 to M4. Release 2.0 is a full-mask revision with
that rule in the RTL, no cycle lost at a row end, and 14% less
standard-cell energy in the workload run.

![Placed LINTEL-AGG release 2.0: north band with the three crossing FIFOs, three engine stripes below with their vector-bank and queue macros](runs/place_2_0.png)

The specification is in `doc/specification.rst`, the ports and packet
formats in `doc/interface.rst`, the integration notes in
`doc/integration.rst` and the review table in `doc/design_review.rst`.

## Status

Release 2.0 is commit 49eec9b, built and checked from a clean clone in the
release run r19 (`runs/r19_release_2_0.rst`). It is a new layout on new
masks that takes release 1.3's place in the chip with the same outline,
pins, macro sites, supply straps, grades and views:

- ECO 1's adjacency rule is part of `rtl/front_end_adjacency.sv`, and its
  model and bench changes are part of `model/` and `tb/`.
- The beat buffer of the front end stops fetching only at the end of a
  pass, so a row end with `adj_tlast` costs no cycle: the workload run with
  `adj_tlast` at every row end gives 3.36 nonzeros per cycle at 0.909 ns
  and 3.359 at 0.833 ns (release 1.3: 3.236 and 3.235).
- Clock gates inferred by synthesis drive up to 128 registers (866 gates
  against 2,819), and placement packs cells to a density of 0.75. The
  standard cells' workload energy falls by 13.9% at both periods by the
  project's power check (239.7 nJ against 278.2 nJ at 0.909 ns, 238.8 nJ
  against 277.5 nJ at 0.833 ns), and by 14.2% and 14.3% in sign-off's
  power table.

**Neither grade is signed off.** Sign-off gives **SIGNOFF OPEN** for
`lintel_agg` and `lintel_agg_1200`: 26 checks pass at each period, and four
items stay open on the pending list (`tb/pending`), all with one cause in
the locked testbench. Its row-end test draws a random tile and stops with
'row N-1 of 0' when that tile's last row is empty, before it judges any
output of the design. The tile comes from the random stream that the
stream sources and the write sink also draw from, so it follows the
design's cycle timing; with the fetch stop, test=small,seed=1 draws such a
tile in the bench and mutant control runs at 0.833 ns and in the
line-coverage build and the synthesized netlist's gate simulation at
0.909 ns. The same test passes in the other runs of each of those checks:
bench at 0.909 ns, coverage at 0.833 ns (99.5% of lines, 99.2% of
branches), mutants at 0.909 ns (28 of 30, 19 of 20) and the final netlist
at both periods. Every project check passes at both periods. The fix is a
testbench change (draw that tile again until row N-1 is non-empty); the
design was not changed to move the draw.

## Targets and results

The table gives each target of the specification for release 2.0 in the
release run r19, beside release 1.3's patched layout in run r17 (its power
by class in r18). Both grades of a release are one layout. Register-file
paths rest on the kit's typical-only fakeregfile views, derated by 10%, so
their slacks, power and drop are estimates.

| Target | Limit | 2.0, 1.1 GHz | 2.0, 1.2 GHz | 1.3, 1.1 GHz | 1.3, 1.2 GHz |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | OPEN: coverage and gatesim, testbench guard | OPEN: bench and mutants, testbench guard | PASS | PASS |
| core_clk period, func | as the grade | 0.909 ns | 0.833 ns | 0.909 ns | 0.833 ns |
| Function, bench at the grade's period | 12 runs pass | 12 of 12 | 11 of 12; small stops on the testbench guard | 12 of 12 | 12 of 12 |
| Gate simulation, synthesized and final netlists | 24 runs pass | 23 of 24; small on the synthesized netlist stops on the guard | 24 of 24 | 24 of 24 | 24 of 24 |
| Sustained gather rate, slowest engine, `adj_tlast` at every row end | at least 3.2 nonzeros per cycle | 3.36 | 3.359 | 3.236 | 3.235 |
| The same, `adj_tlast` once per pass, project bench | reported | 3.375 (3.375 at every row end) | 3.375 (3.375) | 3.375 (3.262) | 3.375 (3.262) |
| Setup at SS, 0.63 V, 100 C, 5% OCV | at least 0; at least +20 ps at 0.833 ns | +112.0 ps | +36.0 ps | +119.2 ps | +43.2 ps |
| Setup at SS, flat with the hand-off SPEF | at least 0 | +112.0 ps | +36.0 ps | +119.2 ps | +43.2 ps |
| Hold at SS and FF | at least 0; at least +10 ps at FF | +29.9 ps SS, +12.4 ps FF | the same | +29.3 ps SS, +10.5 ps FF | the same |
| Equivalence | the final netlist proved equal to the synthesized RTL | proved | proved | proved | proved |
| Port budgets, clocks, slew, capacitance | as specified | pass; clock slew 31.2 ps, port skew 17.3 ps | pass, the same trees | pass; 31.8 ps, 7.7 ps | the same trees |
| Clock arrival at port registers, SS | within 10 ps of release 1.1's 1.1 GHz grade (335.1, 190.2 ps) | core_clk 339.8 ps, noc_clk 184.7 ps | the same | core_clk 337.7 ps, noc_clk 194.2 ps | the same |
| Unapproved instances in every saved netlist | 0 | 0 | 0 | 0 | 0 |
| SLVT share of instances | at most 28% | 8.3% of logic instances | the same | 8.4% | the same |
| Standard-cell energy, workload at TT (power check) | at least 10% below release 1.3 | 239.7 nJ (27.158 mW over 8,825 ns), -13.9% | 238.8 nJ (29.530 mW over 8,088 ns), -13.9% | 278.2 nJ (30.39 mW over 9,155 ns) | 277.5 nJ (33.07 mW over 8,392 ns) |
| Standard-cell energy, sign-off's power table | the same | 238.5 nJ, -14.2% | 237.6 nJ, -14.3% | 278.1 nJ | 277.3 nJ |
| Total energy with the register files' estimate | below release 1.3 | 1,079.5 nJ | 1,055.6 nJ | 1,132.0 nJ | 1,107.4 nJ |
| Energy per nonzero gathered, standard cells (total) | reported | 2.44 pJ (11.04 pJ) | 2.43 pJ (10.80 pJ) | 2.84 pJ (11.58 pJ) | 2.84 pJ (11.33 pJ) |
| Power at TT, workload | none | 122.4 mW | 130.6 mW | 123.7 mW | 132.0 mW |
| Idle against workload standard-cell power | at most 15% | 1.792 mW, 6.6% | 1.911 mW, 6.5% | 6.6% | 6.4% |
| Endpoints below one spare stage's cost (`make spare-stage`) | at most 1,996 at 0.833 ns | 291 (151.9 ps) | 1,632 (151.9 ps) | 324 (151.7 ps) | 1,997 (151.7 ps) |
| Spare cells | about 1.5 to 2% of logic instances; every logic cell within 20 um of each gate type, 30 um of a flip-flop | 1,360 (1.51%), worst 17.78 and 17.12 um | the same layout | 1 used, 1,359 unused; 6 cells 20.0 to 20.4 um from an unused AND2 | the same layout |
| Outline and pins | aspect 1.2, long side north, die area 36,200 to 36,400 um2; abstract equal to release 1.1's | 208.66 x 173.88 um, 36,281 um2, equal to 1.1's | the same | the same, equal | the same |
| Starting utilization | 52% +/- 0.5% for the new netlist, or listed with its cause | 50.7% at the floorplan (55.8% placed), listed below | the same layout | 52.0% | the same |
| Routing layers | signals M1 to M7, power M8 and M9 | pass | pass | pass | pass |
| Static drop per rail | under 3% | VDD 1.63%, VSS 1.75% | VDD 1.74%, VSS 1.87% | VDD 1.61%, VSS 1.76% | VDD 1.72%, VSS 1.88% |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass | pass |
| Coverage | 90% of lines and branches | open: the build stops on the guard | 99.5%, 99.2% | 99.5%, 99.2% | 99.5%, 99.2% |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | open: the control run stops on the guard | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| Mutants of the changed lines (`make changed-mutants`) | every one killed | 66 of 66 (ECO 1's rule and the fetch stop), control passing | the same run | 23 of 23 | the same |
| Scan shift through every chain | 16 chains, unused spares exempt | 16 of 16 at 5 ns | the same | 16 of 16 | the same |
| No unknown control output after reset | four-state | all 6 known, netlist and RTL | the same | all 6 known | the same |
| Floorplan check of the final layout | utilization, outline, pins, macros, keep-outs, chains, scan_en tree, layers | all pass | the same | all pass | the same |
| Correlation, flow and hand-off against sign-off | within 5 ps on the 50 worst endpoints | flow -3.2 to +0.1 ps, hand-off 0.0 ps | the same | flow -1.0 to +0.1 ps | flow -1.1 to +0.1 ps |
| Size | about 50,000 placed instances planned | 90,327 placed logic cells (1,360 spares), 70,679 synthesized | the same | 90,479, 72,006 synthesized | the same |

The mutant survivors are 1 and 106 (they fail `make check-bound`);
mutant 25 is proved equivalent by `make equiv-mutant25`. Energy per nonzero
counts the 97,764 nonzeros that the three engines gather in sign-off's
workload window (two features of the 16,294-nonzero tile each). The fetch
stop alone was measured at 0.833 ns only, on a trial layout with release
1.2's flow in run r18: 276.6 nJ by the power check, -0.3% against release
1.3, since that layout's clock power rose by about what the 3.7% shorter
window saved. The merged clock gates and the placement density give the
rest of the cut (clock buffers -27.5%, clock gates -46.1%, r19).

## Building

The tools are the machine's synthesis, place-and-route, simulation and
equivalence tools (see `tools/README.rst` for their versions and which tool
runs each step), OpenROAD, KLayout, Python 3 and the `signoff` command, which
is the project's sign-off. The ASAP7 platform is read from `$FLOW_HOME`
(default `/opt/orfs/flow`). The layout builds once into `build/lintel_agg/`,
at the 1.2 GHz grade's period whatever the grade. `GRADE` (1100, the
default, or 1200) selects only the sign-off configuration, the design file,
the period of the sign-off and hand-off constraints, the checks' period and
folder (`build/checks`, `build/checks_1200`) and the grade's timing views.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of lock, design, bench, coverage and mutants, and of the 1.2 GHz grade's lock, design and bench; then synthesis, floorplan and placement, equivalence of the placed netlist, the early sign-off run, the floorplan check, every self-test of the project's checks (the spare checks' included), the bound checks, the row-end mutant proof, and the layout to the ECO stage for the spare and read-back self-tests |
| `make gds` | Every stage to GDS: synth, floorplan, place, cts, global-route, route, eco |
| `make extract`, `make report` | The final parasitics, extracted as sign-off extracts them, and the flow's post-route timing on them |
| `make signoff` | `make gds`, the pictures, the post-route report, the whole sign-off run and every project check on the final layout; fails when any of them fails |
| `make handoff` | The hand-off views of the final database (below) |
| `make handoff-readback` | Reads every view back and compares it (report in `build/lintel_agg/handoff/CONFIG/readback.txt`) |
| `make correlate` | Times sign-off's 50 worst core_clk endpoints at SS in the flow and with the hand-off SPEF, and fails where one differs from sign-off by more than 5 ps |
| `make check-scan`, `check-xprop`, `check-idle-power`, `check-celllist`, `check-floorplan`, `check-ir`, `check-bound`, `check-spares` | The project's own checks, each with a `-selftest` target that runs it on a bad input |
| `make spare-map`, `make spare-stage` | The spare map and report from the final DEF; the cost of one added spare stage at SS and the endpoints below it, by unit, at both periods |
| `make pin-table`, `make grade-table RUN=NAME` | Write the pin table and the grades' tables of the integration notes from the hand-off views and sign-off reports |
| `make throughput` | The bench's workload run at each grade's core period with `adj_tlast` at every row end and once per pass (table in `build/lintel_agg/bench/throughput.txt`); fails when the row-end figure is under the goal in `signoff/lintel_agg.limits.toml` |
| `make power-breakdown` | The workload power of sign-off's run by cell class, placement region, flip-flop clock pins and register-file port, with the energy over sign-off's window (`build/checks*/breakdown/breakdown.txt`) |
| `make check-fetch` | The fetch-stop checks of the front end's beat buffer on the bench |
| `make changed-mutants` | Every mutant of `tests/cases/changed_mutants.txt` and the unmutated RTL, built and run on the model, small, errors and reset_core runs; fails on a surviving mutant or a failing control |
| `make eco-layout eco-gds eco-extract ECO_EDITS=eco/NAME_edits.txt` | A metal-only fix on the final DEF from its edit list (touched nets routed with every other wire held), its GDS and parasitics, in `build/lintel_agg_NAME/`; the name comes from the list or from `ECO_NAME` |
| `make eco-report`, `make eco-picture` | The patch report and mask change list from the two DEFs and the patch's timing, and the picture of the patch area |
| `make eco-check-spares`, `eco-check-scan`, `eco-check-floorplan`, `eco-compare-slack` | The spare check by edit list, the scan and floorplan checks with the fix's spare map, and endpoint slacks against the base (`ECO_PATCHED=PIN`, causes in `eco/NAME_slack_exceptions.txt`), each with a `-selftest` target |

`.ci/run` installs what it needs and calls `make ci`. CI also runs the
fetch-stop checks, the self-tests of the throughput comparison, the
changed-line mutants and the power breakdown, and the self-tests of the
metal fix's spare, scan, floorplan and slack checks, 33 steps in all. Its
function steps pass on SIGNOFF PARTIAL with the rows of the pending list
open. A fix's layout and checks, the throughput, the power breakdown and
the mutants of the changed lines (about 14 minutes) run on request, as in
the release run, not in CI, so that CI stays under its 20-minute aim. At
release 2.0 the 33 steps passed in 951 s (15.9 minutes) from a fresh clone
of commit b0319fc with an empty HOME on an otherwise idle machine (sign-off
of lock, design, bench, coverage and mutants 236 s, the 1.2 GHz grade's
lock, design and bench 34 s, synthesis 89 s, the early sign-off run 89 s,
the layout to the ECO stage 97 s, the read-back self-test 213 s), and in
980 s at commit 49eec9b beside the first sign-off run of r19. Build results
go to `build/`, which is never committed.

## Hand-off views

`make handoff` builds the layout views once from `6_final.odb` and the
extraction stage's SPEF into `build/lintel_agg/handoff/`: the merged GDS with
its cell list (the register files stay empty cells, since the kit ships no
layout for them), the netlist and a supply-connected netlist, the DEF, the
SPEF, the LEF abstract, the spare map and the cell-list audit. Each grade's
Liberty models of func and shift mode and stand-alone SDC of both modes, at
SS, TT and FF, go into `build/lintel_agg/handoff/CONFIG/`. The read-back of
a grade fails on a negative slack in flat timing with the hand-off SPEF, on
any difference between the abstract and release 1.1's, on a clock arrival
more than 10 ps from release 1.1's 1.1 GHz grade, and on a model path more
than 10 ps from flat timing. The integration notes (`doc/integration.rst`)
give the pins, clocks, budgets, supplies, scan chains, spares, each grade's
figures and the limits of each view.

At release 1.3 (commit 153bf8a), `make eco1-handoff` builds the same views
of ECO 1's patched layout into `build/lintel_agg_eco1/handoff/`, with the
spare map marking the used spare and the mask change list beside them.
Section 13 of the integration notes gives what changed in release 1.3
against release 1.2, and Section 14 what changes in release 2.0 against
release 1.3.

## RTL freeze

Release 2.0's RTL is frozen at commit 8651509 (the pass-end fetch stop),
its last RTL change; commit 414c91e before it folded in ECO 1's rule. No
RTL change was made for power, since the breakdown showed no register or
register file loading without use. Releases 1.0 to 1.3 were frozen at
commit dcd92d6, whose last RTL change is commit 402e09a; in releases 1.2
and 1.3 the base's sources stayed as released, and ECO 1 was made as
patches applied to a copy. A later fix in metal only on release 2.0's
layout is made with the `eco-*` targets from its own edit list, on the
final database of the build folder.

## Release

The repository holds no tags; each release is named by its commit and the
run that rebuilt it.

Release 2.0 is commit 49eec9b: the full-mask revision, one layout signed
off as `lintel_agg` and `lintel_agg_1200` from one commit, both with
SIGNOFF OPEN (Status). From a clean checkout of that commit with the lock
beside it, `make signoff GRADE=1200 SIGNOFF_FLAGS=--record`,
`make spare-stage`, `make handoff handoff-readback` for each grade,
`make signoff SIGNOFF_FLAGS=--record`, `make correlate` and
`make power-breakdown` for each grade, `make throughput` and
`make changed-mutants` rebuild every result of release 2.0 and every one
of its views from committed files. Run r19 (`runs/r19_release_2_0.rst`)
did all of that from a clean clone in 1 hour 45 minutes; its `--record` runs wrote
both configurations' figures into `runs/signoff.csv`, and
`make grade-table RUN=r19` rewrote the grades' tables of the integration
notes, both committed after the release commit with the run record. Run
r18 (`runs/r18_power.rst`) holds release 1.3's power breakdown and the
trial layouts that chose release 2.0's levers.

Release 1.3 is commit 153bf8a: ECO 1 on the tape-out base, one patched
layout signed off as `lintel_agg_eco1` and `lintel_agg_eco1_1200`, rebuilt
in run r17 (`runs/r17_release_1_3.rst`). Release 1.2 is commit 66a2c14: the
tape-out base, signed off as `lintel_agg` and `lintel_agg_1200` and rebuilt
in run r15 (`runs/r15_release_1_2.rst`); its configurations are unchanged
at 153bf8a. Both rebuild from a clean checkout of 153bf8a with the lock as it stood at
release 1.3 beside the clone, since the lock of release 2.0 holds the
patched bench and no RTL: `make signoff GRADE=1200` and `make signoff` for
release 1.2, and the `eco1-*` targets of that commit's README for release
1.3. Run r19 rebuilt release 1.3 that way: its spare-stage count, and
`make eco1-signoff GRADE=1200` with SIGNOFF PASS and every project check
passing.

Release 1.1 is commit 5e7d1fd: one layout per grade and no spare cells,
rebuilt in run r13 (`runs/r13_release_1_1.rst`); its two layouts come from
`make signoff` and `make signoff GRADE=1200` at that commit. Release 1.0 is
commit d267bdd: the 1.1 GHz grade, signed off in run r09 and rebuilt in run
r10 (`runs/r10_release.rst`).

Open in release 2.0, each with its best figure and cause:

- Both grades are SIGNOFF OPEN, not PASS: four items of the locked
  testbench stop on its own tile guard (Status, and `tb/pending`). Every
  bar is met at one of the two periods on the same RTL and bench; the fix
  is in the testbench.
- The starting utilization is 50.7% of the core at the floorplan, not
  52% +/- 0.5%: the core is the one fixed at RTL freeze, and the merged
  clock gates take 488 um2 less than release 1.3's netlist. Placement packs
  the cells to a density of 0.75 and reaches 55.8% of the core.
- The fetch stop alone gave -0.3% of standard-cell energy at 0.833 ns on a
  trial layout with release 1.2's flow (r18), not the 2% expected from the
  3.7% shorter window, because that layout's clock power rose by 0.77 mW.
  At 0.909 ns it was not measured.
- The core_clk port skew is 17.3 ps at SS, against 7.7 ps in release 1.3;
  the arrivals at the port registers hold within 10 ps of release 1.1's,
  and every port budget passes.
- Hold at FF is +12.4 ps and setup at SS +36.0 ps at 0.833 ns, against
  +10.5 and +43.2 ps in release 1.3; both keep their margins (10 and
  20 ps).
- A fix through a spare costs up to 151.9 ps of setup at SS, and 1,632
  setup endpoints at 0.833 ns (291 at 0.909 ns) have less slack than that;
  a fix there needs a cell change. u_col_fifo now has 116 such endpoints,
  where release 1.3 had none.
- The shift-mode Liberty models carry the func-mode arcs, because the model
  writer ignores the scan enable's case analysis (integration notes,
  Section 10).
- Register-file figures are estimates: the kit gives the fakeregfile macros
  a typical-only timing view (derated by 10%) and no layout, so the GDS
  holds them as empty cells and LVS takes them at their LEF pins. Their
  energy in the power comparison is the kit model's estimate and is given
  apart from the standard cells.
- Mutants 1 and 106 survive the sign-off mutant check (28 of 30, 19 of 20,
  above the bars of 26 and 14), because the sign-off bench may not bind
  into the design. They fail `make check-bound`.
- 478 of 65,567 equivalence compare points in u_combine's split multiply
  rest on random simulation in sign-off, not on a proof.

## Open items

The following weaknesses are known. Apart from the first, none fails a
check.

- The locked testbench draws its random tiles from the same random stream
  as the stream sources' gaps and the write sink's stalls, so the content
  of a random test follows the design's cycle timing and the simulation
  build, not the seed alone. A design change that moves one cycle can
  change which tiles a test sends; in release 2.0 it made the row-end
  test's tile fail the testbench's own guard in four runs (Status).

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
- The layout tool's own extraction reads 17% more wire capacitance than
  sign-off's; the flow therefore extracts with sign-off's rules, before the
  ECO stage and after it. Which of the two is physically closer was not
  decided (no field solver or measurement).
- The locked testbench holds 0.909 ns as its default core period; every run
  of the project passes the grade's period from its design file.
- The spare-stage cost is derived from the 50 worst core_clk paths with the
  kit's per-um wire values and a fixed 20 um each way, with no routed fix,
  coupling or detour, and counts only the endpoint's own slack (a second
  load on the same net is not re-timed). noc_clk endpoints are judged
  against the core_clk figure.
- The spare check's unit rule sees only cells whose names carry their unit
  (21,508 of 89,119 logic cells); the flat-named synthesis, buffer and
  clock-gate cells are covered by the distance rule alone. On a patched
  layout the check takes the edit list, accepts exactly the spares, moved
  pins and replaced gates that it names, and reports the reach and unit
  minimums of the unused spares as figures; which tie cell a replaced gate
  uses is reported, not checked (ECO 1 replaces none).
- The read-back's arrival step against release 1.1 compares the
  port-budget reference register nearest the mean arrival, not sign-off's
  mean over all port registers (within 0.2 ps of it on the base); the ECO's
  step against release 1.2 compares the mean, at SS in func mode only. The shift-model comparison is made
  against the layout tool's flat shift timing, since the timer stops the
  clocks at the clock gates with the scan enable held.
- Spares take 1.50% of the logic instances, the low end of the planned 1.5
  to 2%; the distance and unit bounds hold with margin (17.8 um of 20).
- The slack comparison of a metal fix covers setup at SS and hold at FF in
  func mode, for core_clk, noc_clk and the crossing bounds; recovery,
  removal, gating and shift-mode checks are left to sign-off's slack check.
  An endpoint in two path groups keeps its worst slack.
- The mutants of the changed lines run at 0.909 ns with seed 1. The
  bench sends `adj_tlast` at every row end in its random tiles, so
  the once-per-pass placement rests on the model run, the mixed tiles of
  the small run and `+adj_tlast=pass`, which no design file lists.
- The metal fix's route session copies only the touched nets' entries into
  the DEF, not new via definitions; a route that needed a generated via
  would stop at the final stage's read. ECO 1's wiring used the kit's vias
  only.
- The metal-fix targets have no hand-off views or sign-off configuration of
  their own; a fix will need them, as ECO 1 had them in release 1.3.
- The Liberty models carry no OCV derate on their clock-to-output arcs and
  turn the reset inputs' set_max_delay into setup arcs (integration notes,
  Section 10).
