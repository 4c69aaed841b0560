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
standard-cell energy in the workload run, and release 2.0.1 signs its layout
off with a testbench whose stimulus for a seed no longer follows the
design's timing. Release 2.1 puts the same netlist on an outline drawn for
it, 52% full at the floorplan as the specification asks, on a die 2.5%
smaller, and release 2.1.1 signs that layout off again with a testbench
whose router keeps the interface's rule after a core reset request.

![Placed LINTEL-AGG release 2.1: north band with the three crossing FIFOs, three engine stripes below with their vector-bank and queue macros](runs/place_2_1.png)

The specification is in `doc/specification.rst`, the ports and packet
formats in `doc/interface.rst`, the integration notes in
`doc/integration.rst` and the review table in `doc/design_review.rst`.

## Status

Release 2.1.1 is commit d0f0109, built and checked from a clean clone in
the release run r22 (`runs/r22_release_2_1_1.rst`). **Both grades are
signed off on release 2.1's layout: sign-off gives SIGNOFF PASS for
`lintel_agg` (1.1 GHz) and `lintel_agg_1200` (1.2 GHz)**, 28 checks passing
at each period with an empty pending list, and every project check that
`make signoff` runs passes. The synthesized netlist, the final DEF and the
GDS are release 2.1's (`make compare-layout`), and every sign-off figure
equals run r21's. Release 2.1.1 changes only the testbench: after a core
reset request its router offers only the rest of the interrupted pass or
packet and sends a new tile's packets, or a pass from its first row, only
after the ports reopen, as the interface's reset table requires (design
review, K2). reset_core with gaps and stalls where a test sets none, which
failed with the old router, passes at both periods, as do all 12 runs
under those gaps and stalls and the three reset tests over 20 seeds each,
in the RTL and on the synthesized and final netlists. `make correlate`
still fails at both grades: the flow's own timer reads 7 of sign-off's 50
worst endpoints 6.6 to 6.9 ps pessimistic, over its 5 ps limit (Release,
open).

Release 2.1 (commit ce8c2b2, run r21, `runs/r21_release_2_1.rst`) is
release 2.0.1's synthesized netlist, equal by SHA-256 to run r20's, on a
new floorplan:

- The core is derived from the netlist at every build: its cells, each
  flip-flop at its scan twin's size, and the 21 macros, 17,554 um2 in all,
  fill 201.744 x 167.400 um (3,736 sites by 620 rows) to 52.0%, in a die
  of 206.064 x 171.720 um (aspect 1.200, 35,385 um2, inside the locked goal
  of 35,200 to 35,500 um2). Release 2.0.1's die was 36,281 um2, fixed at
  RTL freeze, and its netlist filled 50.7% of the core.
- The floorplan keeps its topology, with the stripes, stack gaps and spare
  grid derived again from the core (specification, Section 9.1).
- The pins keep release 1.1's names, directions, layers, widths, edges and
  order, placed for the new edges, and the read-back compares the abstract
  with release 1.1's in a derivative mode that requires all of those and
  reports every offset.
- The clock trees are built with sink clusters of at most 16 registers, and
  core_clk's first trunk buffer is one size stronger, so that the arrivals
  at the port registers stay within 10 ps of release 1.1's.
- The straps, taps and bump sites are laid out again for the new die, and
  both sign-off configurations' feed points are written from the final
  layout (`make power-sources`).

Release 2.1's RTL, model, bench and constraints are release 2.0.1's. The
standard cells' workload energy is 1.1% below release 2.0.1's at both
grades and 14.7% and 14.9% below release 1.3's, and u_col_fifo, which had
116 endpoints below a spare stage's cost in release 2.0.1, has none. The
core_clk port skew is 12.1 ps at SS, over the 10 ps aim, and the read-back's
flat hold at FF is +9.6 ps on one input, under the 10 ps margin (Release,
open).

## Targets and results

The table gives each target of the specification for release 2.1.1 in the
release run r22, beside release 2.0.1's in run r20. Release 2.1.1 is
release 2.1's layout, and run r22's sign-off figures equal run r21's, so
the figures that the run did not measure again (energy, spare stage,
correlation) are r21's. Both grades of a release are one layout. Register-file paths rest on the kit's typical-only
fakeregfile views, derated by 10%, so their slacks, power and drop are
estimates.

| Target | Limit | 2.1.1, 1.1 GHz | 2.1.1, 1.2 GHz | 2.0.1, 1.1 GHz | 2.0.1, 1.2 GHz |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| core_clk period, func | as the grade | 0.909 ns | 0.833 ns | 0.909 ns | 0.833 ns |
| Function, bench at the grade's period | 12 runs pass | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 |
| Runs under gaps and stalls where a test sets none (`make check-gap-runs`, `check-k2`, `check-reset-seeds`) | every run passes, RTL and both netlists | 24 of 24 runs of the design file, 120 of 120 reset seeds, K2 case 2 of 2, on each | the same runs, both periods | reset_core fails (K2) | the same |
| Gate simulation, synthesized and final netlists | 24 runs pass, 4 starts each | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 |
| Stimulus of a seed the same in every run (`make check-digests`) | every log of a run equal | 480 logs of 12 runs in 17 sets, both grades, the gap runs in the RTL and on both netlists, and release 2.1's bench and final-netlist runs, all equal; reset_core's stimulus adds two requests after release 2.1's, whose 15 digests it repeats | the same check | 300 logs of 12 runs, both grades, all equal | the same check |
| Synthesized netlist | equal to release 2.0.1's | SHA-256 equal to r20's and r21's | the same | release 2.0's | the same |
| Layout | release 2.1's | final DEF equal by SHA-256 to r21's, GDS apart from header dates (XOR of 43 layers empty) | the same | release 2.0's | the same |
| Sustained gather rate, slowest engine, `adj_tlast` at every row end | at least 3.2 nonzeros per cycle | 3.397 | 3.400 | 3.397 | 3.400 |
| Setup at SS, 0.63 V, 100 C, 5% OCV | at least 0; at least +20 ps at 0.833 ns | +125.6 ps | +49.6 ps | +112.0 ps | +36.0 ps |
| Setup at SS, flat with the hand-off SPEF | at least 0 | +125.6 ps | +49.6 ps | +112.0 ps | +36.0 ps |
| Hold at SS and FF | at least 0; at least +10 ps at FF | +28.7 ps SS, +10.6 ps FF | the same | +29.9 ps SS, +12.4 ps FF | the same |
| Equivalence | the final netlist proved equal to the synthesized RTL | proved | proved | proved | proved |
| Port budgets, clocks, slew, capacitance | as specified | pass; clock slew 35.0 ps | pass, the same trees | pass; clock slew 31.2 ps | pass, the same trees |
| Port skew at SS | at most 10 ps on each clock | core_clk 12.1 ps, noc_clk 3.9 ps (open) | the same trees | core_clk 17.3 ps, noc_clk 5.0 ps | the same trees |
| Clock arrival at port registers, SS | within 10 ps of release 1.1's 1.1 GHz grade (335.1, 190.2 ps) | core_clk 340.2 ps, noc_clk 190.0 ps | the same | core_clk 339.8 ps, noc_clk 184.7 ps | the same |
| Unapproved instances in every saved netlist | 0 | 0 | 0 | 0 | 0 |
| SLVT share of instances | at most 28% | 10.1% of logic instances | the same | 8.3% | the same |
| Standard-cell energy, workload at TT (power check, same tile) | at most 1% above release 2.0.1's and at least 10% below release 1.3's | 237.6 nJ (27.081 mW over 8,775 ns), -1.1% against 2.0.1, -14.7% against 1.3 (278.7 nJ) | 236.6 nJ (29.452 mW over 8,033 ns), -1.1% against 2.0.1, -14.9% against 1.3 (277.9 nJ) | 240.3 nJ | 239.3 nJ |
| Standard-cell energy, sign-off's power table | reported | 236.4 nJ | 235.4 nJ | 239.1 nJ | 238.1 nJ |
| Total energy with the register files' estimate | reported | 1,078.4 nJ | 1,054.1 nJ | 1,081.2 nJ | 1,056.9 nJ |
| Power at TT, workload | none | 122.9 mW | 131.2 mW | 123.2 mW | 131.6 mW |
| Idle against workload standard-cell power | at most 15% | 1.754 mW, 6.5% | 1.869 mW, 6.3% | 1.792 mW, 6.5% | 1.911 mW, 6.4% |
| Endpoints below one spare stage's cost (`make spare-stage`) | at most 1,632 at 0.833 ns, against the layout's own cost | 34 (144.0 ps) | 1,323 (144.0 ps) | 291 (151.9 ps) | 1,632 (151.9 ps) |
| Spare cells | 1.5 to 2% of logic instances; every logic cell within 20 um of each gate type, 30 um of a flip-flop | 1,360 (1.51% of 90,178), worst 17.57 and 17.01 um | the same layout | 1,360 (1.51%), worst 17.78 and 17.12 um | the same layout |
| Outline | aspect 1.2, long side north, die area 35,200 to 35,500 um2 | 206.064 x 171.720 um, 35,385 um2 | the same | 208.656 x 173.880 um, 36,281 um2 (then 36,200 to 36,400) | the same |
| Pins | release 1.1's names, directions, layers, widths, edges and order | equal, offsets reported (derivative read-back) | the same | equal to release 1.1's in every shape | the same |
| Starting utilization | 52% +/- 0.5% | 52.0% at the floorplan (57.2% placed) | the same layout | 50.7% (55.8% placed) | the same layout |
| Routing layers | signals M1 to M7, power M8 and M9 | pass | pass | pass | pass |
| Static drop per rail | under 3% | VDD 1.63%, VSS 1.77% | VDD 1.75%, VSS 1.89% | VDD 1.64%, VSS 1.77% | VDD 1.76%, VSS 1.89% |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass | pass |
| Coverage | 90% of lines and branches | 99.5%, 99.2% | 99.5%, 99.2% | 99.5%, 99.2% | 99.5%, 99.2% |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| Mutants of the changed lines (`make changed-mutants`) | every one killed | 66 of 66, control passing (r22) | the same run | 66 of 66 | the same run |
| Scan shift through every chain | 16 chains, unused spares exempt | 16 of 16 at 5 ns | the same | 16 of 16 | the same |
| No unknown control output after reset | four-state | all 6 known, netlist and RTL | the same | all 6 known | the same |
| Floorplan check of the final layout | utilization, outline, pins, macros, keep-outs, chains, scan_en tree, layers | all pass | the same | all pass | the same |
| Correlation, flow and hand-off against sign-off | within 5 ps on the 50 worst endpoints | flow -6.9 to +0.1 ps (7 endpoints beyond 5 ps, open), hand-off 0.0 ps | the same | flow -3.2 to +0.1 ps, hand-off 0.0 ps | the same |
| Size | about 50,000 placed instances planned | 90,178 placed logic cells (1,360 spares), 70,679 synthesized | the same | 90,327, 70,679 synthesized | the same |

The mutant survivors are 1 and 106 (they fail `make check-bound`);
mutant 25 is proved equivalent by `make equiv-mutant25`. Energy is the project's power check
(`make energy-compare`) on the same workload tile as release 2.0.1's, with
equal stimulus digests: release 2.0.1 measured in its built tree of commit
41fe1e3 (the layout of r20) and release 1.3 in its built tree of commit
153bf8a (the patched layout), in the same run r21. Sign-off's power table
was run on release 2.1 only; release 2.0.1's figures in that row are r20's.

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
| `make abstract-published RELEASE_LEF=LEF ABSTRACT_SOURCE=NAME` | Writes the release's own abstract, one line a pin shape, for the integration notes (`doc/integration_abstract.txt`) |
| `make throughput` | The bench's workload run at each grade's core period with `adj_tlast` at every row end and once per pass (table in `build/lintel_agg/bench/throughput.txt`); fails when the row-end figure is under the goal in `signoff/lintel_agg.limits.toml` |
| `make power-breakdown` | The workload power of sign-off's run by cell class, placement region, flip-flop clock pins and register-file port, with the energy over sign-off's window (`build/checks*/breakdown/breakdown.txt`) |
| `make check-fetch` | The fetch-stop checks of the front end's beat buffer on the bench |
| `make check-k2` | reset_core seed 1 under the digest runs' gaps and stalls at both periods (design review, K2) |
| `make check-gap-runs` | Fails when any of the digest runs fails: the 12 runs of the design file at both periods with gaps and stalls where a test sets none (20% of 1 to 4 cycles on each port, port stream seed 5) |
| `make check-reset-seeds` | reset_core, reset_noc and reset_stall with seeds 1 to 20 (`RESET_SEEDS`) at both periods under the same gaps and stalls, port stream seed + 4; tabulates where every reset request fell (`build/lintel_agg/bench/reset_seeds/requests.txt`) and fails unless reset_core sees a core reset request inside a row, between rows and between passes at each period |
| `make check-gap-runs-netlist`, `make check-reset-seeds-netlist` | The same runs on the synthesized or final netlist (`NETLIST_RUNS=synth` or `final`) in the four-state simulator |
| `make check-router-selftest` | A bench whose router offers the next packet at once after a core reset request must fail the assertion of the router rule in reset_core at both periods |
| `make study-period STUDY_PERIOD=PS` | Times the final layout at SS with core_clk at another period and sorts the 50 worst endpoints into units and classes; no limit is judged |
| `make digest-runs`, `make check-digests` | The bench's runs with gaps and stalls where a test sets none, then the comparison of every run's STIMULUS and DIGEST lines over sign-off's runs of both grades (bench, gate-level runs, coverage, mutant control), those runs and, given `DIGEST_REF_1100` and `DIGEST_REF_1200`, an earlier release's sign-off bench and final-netlist runs (`build/lintel_agg/bench/digests/report.txt`); fails on any difference or a missing run |
| `make compare-layout LAYOUT_REF_GDS=GDS` | The synthesized netlist and final DEF against a release's hashes (`LAYOUT_HASHES`, by default release 2.1's, `runs/r21_layout.sha256`), and the GDS against a reference GDS by bytes or by an XOR of every layer |
| `make pin-positions-derivative` | Writes `flow/pin_positions_derivative.tcl` (committed): release 1.0's pins placed for the outline in `flow/settings.tcl`, each keeping its name, layer, size, edge and order |
| `make power-sources` | Writes both sign-off configurations' supply feed points at the assumed bump sites from the final layout's M9 straps |
| `make compare-views VIEWS_REF=DIR` | Every hand-off view against a reference hand-off folder: equal, equal apart from the date written, or listed as different |
| `make energy-compare ENERGY_REF_TREE=DIR` | Another release's power check (by default release 1.3's patched layout) in its built tree, with this repository's bench, against this layout's; fails unless this layout's workload energy of the standard cells is `ENERGY_CUT_PCT` lower on the same stimulus (10% by default; -1 allows a rise of 1%) |
| `make changed-mutants` | Every mutant of `tests/cases/changed_mutants.txt` and the unmutated RTL, built and run on the model, small, errors and reset_core runs; fails on a surviving mutant or a failing control |
| `make eco-layout eco-gds eco-extract ECO_EDITS=eco/NAME_edits.txt` | A metal-only fix on the final DEF from its edit list (touched nets routed with every other wire held), its GDS and parasitics, in `build/lintel_agg_NAME/`; the name comes from the list or from `ECO_NAME` |
| `make eco-report`, `make eco-picture` | The patch report and mask change list from the two DEFs and the patch's timing, and the picture of the patch area |
| `make eco-check-spares`, `eco-check-scan`, `eco-check-floorplan`, `eco-compare-slack` | The spare check by edit list, the scan and floorplan checks with the fix's spare map, and endpoint slacks against the base (`ECO_PATCHED=PIN`, causes in `eco/NAME_slack_exceptions.txt`), each with a `-selftest` target |

`.ci/run` installs what it needs and calls `make ci`. CI also runs the
fetch-stop checks, the digest check on the function checks' runs and its
self-test, the runs under gaps and stalls (`make check-gap-runs`, the K2
case, the reset seeds with their request table), the self-tests of the
request table and of the router rule's assertion, the self-tests of the
throughput comparison, the changed-line mutants, the power breakdown, the
layout, view and energy comparisons, and the self-tests of the metal fix's
spare, scan, floorplan and slack checks, 43 steps in all. Its function
steps pass on SIGNOFF PARTIAL. A fix's layout and checks, the throughput,
the power breakdown, the energy comparison, the runs on the netlists (7
minutes in run r22) and the mutants of the changed lines (17 minutes) run
on request, as in
the release run, not in CI, so that CI stays under its 20-minute aim. At
release 2.1.1 the 43 steps passed in 1,045 s (17.4 minutes) from a fresh
clone of commit 5de463b with an empty HOME on an otherwise idle machine
(sign-off of lock, design, bench, coverage and mutants 293 s, the 1.2 GHz
grade's lock, design and bench 51 s, synthesis 73 s, the early sign-off run
82 s, the five steps of the runs under gaps and stalls 22 s, the read-back
self-test 188 s). At release 2.1 the 38 steps then in CI passed in 940 s
from a clone of commit a9fad6d on an idle machine. Build results go to
`build/`, which is never committed.

## Hand-off views

`make handoff` builds the layout views once from `6_final.odb` and the
extraction stage's SPEF into `build/lintel_agg/handoff/`: the merged GDS with
its cell list (the register files stay empty cells, since the kit ships no
layout for them), the netlist and a supply-connected netlist, the DEF, the
SPEF, the LEF abstract, the spare map and the cell-list audit. Each grade's
Liberty models of func and shift mode and stand-alone SDC of both modes, at
SS, TT and FF, go into `build/lintel_agg/handoff/CONFIG/`. The read-back of
a grade fails on a negative slack in flat timing with the hand-off SPEF, on
an abstract whose pins differ from release 1.1's in name, direction, use,
layer, width, edge or order or whose straps differ in layer, width or pitch
(it reports every pin's offset and the new size), on a clock arrival more
than 10 ps from release 1.1's 1.1 GHz grade, and on a model path more than
10 ps from flat timing. The integration notes (`doc/integration.rst`)
give the pins, clocks, budgets, supplies, scan chains, spares, each grade's
figures and the limits of each view.

At release 1.3 (commit 153bf8a), `make eco1-handoff` builds the same views
of ECO 1's patched layout into `build/lintel_agg_eco1/handoff/`, with the
spare map marking the used spare and the mask change list beside them.
Section 13 of the integration notes gives what changed in release 1.3
against release 1.2, Section 14 what changes in release 2.0 against
release 1.3, Section 15 that release 2.0.1's views equal release 2.0's,
and Section 16 what changes in release 2.1. Release 2.1.1's views are
release 2.1's: in run r22 `make compare-views` found 19 of the 33 files
equal and the other 14 equal apart from the date written.

## RTL freeze

Releases 2.0.1 and 2.1 change no RTL: their RTL is release 2.0's, and
release 2.1's synthesized netlist equals release 2.0.1's by SHA-256. Release 2.0's RTL
is frozen at commit 8651509 (the pass-end fetch stop),
its last RTL change; commit 414c91e before it folded in ECO 1's rule. No
RTL change was made for power, since the breakdown showed no register or
register file loading without use. Releases 1.0 to 1.3 were frozen at
commit dcd92d6, whose last RTL change is commit 402e09a; in releases 1.2
and 1.3 the base's sources stayed as released, and ECO 1 was made as
patches applied to a copy. A later fix in metal only on release 2.1's
layout is made with the `eco-*` targets from its own edit list, on the
final database of the build folder.

## Release

The repository holds no tags; each release is named by its commit and the
run that rebuilt it.

Release 2.1.1 is commit d0f0109: release 2.1's RTL, constraints, layout and
masks with the corrected testbench (bench only), signed off as `lintel_agg`
and `lintel_agg_1200` with SIGNOFF PASS at both grades from one commit
(Status). It replaces release 2.1 on the main line. From a clean checkout of
that commit with the lock beside it, `make signoff GRADE=1200
SIGNOFF_FLAGS=--record`, `make compare-layout` against release 2.1's GDS,
`make check-k2`, `check-gap-runs`, `check-reset-seeds` and
`check-router-selftest`, the gap runs and reset seeds on both netlists,
`make handoff handoff-readback` for each grade, `make compare-views`
against release 2.1's views, `make signoff SIGNOFF_FLAGS=--record`, `make
check-digests` (with release 2.1's sign-off runs as `DIGEST_REF_1100` and
`DIGEST_REF_1200`), `make throughput` and `make changed-mutants` rebuild
every result of release 2.1.1. Run r22 (`runs/r22_release_2_1_1.rst`) did
all of that from a clean clone in 2 hours 1 minute, with release 2.1's
GDS, hand-off views and bench and final-netlist runs rebuilt beside it from
a clean clone of ce8c2b2 (its netlist and final DEF equal by SHA-256 to
r21's recorded hashes), since r21's build folder no longer existed. Release
2.1's other results
(spare stage, power breakdown, energy comparisons, correlation, pin and
grade tables) stand for release 2.1.1, since its layout is release 2.1's
by hash. Release 2.1 rebuilds from a clean checkout of ce8c2b2 with the
lock as it stood at release 2.1, which held its bench, beside the clone.

Release 2.1 is commit ce8c2b2: release 2.0.1's netlist on a new outline,
layout and masks, signed off as `lintel_agg` and `lintel_agg_1200` with
SIGNOFF PASS at both grades from one commit, superseded by release 2.1.1.
From a clean checkout of that commit with the lock
beside it, `make signoff GRADE=1200 SIGNOFF_FLAGS=--record`, `make
spare-stage`, `make handoff handoff-readback` for each grade, `make signoff
SIGNOFF_FLAGS=--record`, `make check-digests` (with release 2.0.1's sign-off
runs as `DIGEST_REF_1100` and `DIGEST_REF_1200`), `make correlate`, `make
power-breakdown` and `make energy-compare` against a built release 2.0.1
tree (`ENERGY_CUT_PCT=-1`) and a built release 1.3 tree for each grade,
`make throughput` and `make changed-mutants` rebuild every result of release
2.1 and every one of its views from committed files. Run r21
(`runs/r21_release_2_1.rst`) did all of that from a clean clone in
2 hours 5 minutes; its `--record` runs wrote both configurations' figures into
`runs/signoff.csv`, recorded again since the die area moved by 2.5%, and
`make pin-table` and `make grade-table RUN=r21` rewrote the pin table and
the grades' tables of the integration notes, all committed with the run
record. The synthesized netlist's and final DEF's hashes are in
`runs/r21_layout.sha256`.

Release 2.0.1 is commit 41fe1e3, run r20 (`runs/r20_release_2_0_1.rst`):
release 2.0's layout and masks, signed off at both grades with the
corrected testbench, superseded by release 2.1. It rebuilds from a clean
checkout of 41fe1e3 with the lock as it stood at release 2.0.1 beside the
clone, since the current lock's die-area goal (35,200 to 35,500 um2) does
not take its 36,281 um2 die. A fix in metal only on release 2.0.1's masks
would be a job of its own from that commit, with that lock put back.

Release 2.0 is commit 49eec9b, run r19 (`runs/r19_release_2_0.rst`): the
full-mask revision, the same masks as 2.0.1, SIGNOFF OPEN at both grades on
four runs of the row-end test's tile guard, superseded by release 2.0.1.
Its figures were taken on the earlier bench's workload tile. It rebuilds
from a clean checkout of 49eec9b with the lock as it stood at release 2.0,
which held that testbench, beside the clone. Run r18
(`runs/r18_power.rst`) holds release 1.3's power breakdown and the trial
layouts that chose release 2.0's levers.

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

Open in releases 2.1.1 and 2.1, each with its best figure and cause:

- The core_clk port skew is 12.1 ps at SS, over the 10 ps aim (noc_clk
  3.9 ps); release 2.0.1 had 17.3 ps and release 1.3 7.7 ps. The 30
  port registers of core_clk are the scan chains' first and last
  flip-flops and the two sideband registers, spread from the north FIFOs
  to the south lanes behind 0 to 3 clock gates, and the tree builder
  balances all 20,800 clock pins to its own target, not the port
  registers as a group. The latest, u_col_fifo.read_gray[0] at 352.2 ps,
  has one buffer level more than its neighbour 1 um away. The arrivals
  hold within 10 ps of release 1.1's (340.2 and 190.0 ps), and every port
  budget passes. A clock delay buffer on each early port register added 18
  to 30 ps and was not kept (run r21, Section 3). A new layout would take
  the chain ends from ungated leaves near the scan pins, place the
  sideband registers near their pins and balance the port registers as a
  group (study s22, Section 4).
- In the read-back's flat timing with the stand-alone constraints, the
  worst hold at FF is +9.6 ps on adj_tdata[24] (and +9.9 ps on
  adj_tdata[59]), 0.4 ps under the 10 ps margin that a metal fix keeps;
  sign-off's hold at FF, against the mean arrival, is +10.6 ps. The
  stand-alone constraints time each port against its own register's
  arrival, which the flow's hold repair does not see.
- The flow's timing of 7 of sign-off's 50 worst endpoints at SS (in
  u_engine_2's row-end multiply) is 6.6 to 6.9 ps pessimistic against
  sign-off's, over the 5 ps limit of `make correlate`, which fails at both
  grades. Each of them runs through an AO221x2_ASAP7_75t_SL whose A1 and
  A2 share one net. The flow's timer times such inputs as switching
  together and adds 6.37 ps to the rising A1 arc (57.2 against 50.5 ps
  after derate); no conditional arc is the cause, since both timers take
  the worst of the cell's four A1 arcs. A setting of the flow's timer
  times the inputs one at a time and then agrees within 0.1 ps on all 50
  endpoints, but neither the flow nor `make correlate` uses it (study s22,
  Section 5). The hand-off SPEF in sign-off's timer agrees within 0.0 ps.
- Hold at FF is +10.6 ps at both grades, 0.6 ps above its margin, and
  setup at SS +49.6 ps at 0.833 ns.
- A fix through a spare costs up to 144.0 ps of setup at SS, and 1,323
  setup endpoints at 0.833 ns (34 at 0.909 ns) have less slack than that;
  a fix there needs a cell change.
- The SLVT share of the logic instances rose to 10.1% from 8.3%, within
  the 28% bar; the leakage is 2.8 mW of the 131.2 mW at 0.833 ns.
- The shift-mode Liberty models carry the func-mode arcs, because the model
  writer ignores the scan enable's case analysis (integration notes,
  Section 10).
- Register-file figures are estimates: the kit gives the fakeregfile macros
  a typical-only timing view (derated by 10%) and no layout, so the GDS
  holds them as empty cells and LVS takes them at their LEF pins. Their
  energy is the kit model's estimate and is given apart from the standard
  cells. Release 1.3's sign-off power table, and so its total with the
  register files, was not measured on release 2.0.1's workload tile.
- Mutants 1 and 106 survive the sign-off mutant check (28 of 30, 19 of 20,
  above the bars of 26 and 14), because the sign-off bench may not bind
  into the design. They fail `make check-bound`.

## Open items

The following weaknesses are known. None fails a check of the release.

- The bench's router keeps the reset table's rule since release 2.1.1
  (design review, K2). A core reset request between passes with the next
  pass queued is made only at two fixed places of reset_core, and the
  slice never sees the dropped pass there, so the drop is checked in the
  router model alone. No noc reset falls between passes. The assertion of
  the rule judges the beats offered up to the scoreboard's bound of 5 noc
  edges after the request, not up to the exact closing of the ports
  (run r22, Section 7).
- The hub_rows test asks for 300 distinct columns of a pool of 256, so row
  10 gets 44 extra entries in column 0; the test passes, and changing it
  would change its stimulus.
- The bench's tiles come from a stream of its own since release 2.0.1, so
  its workload tile is not release 2.0's: release 2.0's figures (r19) and
  release 2.0.1's differ in the workload rate, window and energy, and the
  energy against release 1.3 was measured again on the new tile.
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
- The testbench holds 0.909 ns as its default core period; every run
  of the project passes the grade's period from its design file.
- The spare-stage cost is derived from the 50 worst core_clk paths with the
  kit's per-um wire values and a fixed 20 um each way, with no routed fix,
  coupling or detour, and counts only the endpoint's own slack (a second
  load on the same net is not re-timed). noc_clk endpoints are judged
  against the core_clk figure.
- The spare check's unit rule sees only cells whose names carry their unit
  (21,508 of 88,818 logic cells in release 2.1); the flat-named synthesis, buffer and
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
- Spares take 1.51% of the logic instances, the low end of the planned 1.5
  to 2%; the distance and unit bounds hold with margin (17.6 um of 20).
  The first layout on the new core, with more clock buffers, had 91,647
  logic instances, which put the same 1,360 spares at 1.48%.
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
