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
Release 2.2 is a new layout on release 2.1's outline and pins with two
fixes: a noc reset clears wr_tvalid at once, and the shift mode times
scan_en. Release 2.3 lays release 2.2's netlist out again on the same
outline and pins, with the port registers balanced on each clock and
enough setup slack left for a spare stage.

![Routed LINTEL-AGG release 2.3: north band with the three crossing FIFOs, three engine stripes below with their vector-bank and queue macros; its placement is release 2.2's (runs/place_2_2.png)](runs/layout_2_3.png)

The specification is in `doc/specification.rst`, the ports and packet
formats in `doc/interface.rst`, the integration notes in
`doc/integration.rst` and the review table in `doc/design_review.rst`.

## Status

Release 2.3 is commit c65756a. **Both grades are signed off on its layout:
sign-off gives SIGNOFF PASS for `lintel_agg` (1.1 GHz) and
`lintel_agg_1200` (1.2 GHz)**, 28 checks passing at each period with an
empty pending list, with `--record`, in the release run r24
(`runs/r24_release_2_3.rst`), made from one clean clone of that commit,
and every project check that `make signoff` runs passes. Release 2.3 keeps
release 2.2's RTL, constraints, synthesized netlist (equal by SHA-256),
outline, pins and abstract, and lays the netlist out again:

- The flow balances the port registers on each clock behind the clock
  tree and again on the routed parasitics, by the sizes of their leaf
  buffers (specification, Section 9.4). The port skew at SS in func mode
  is 5.0 ps on core_clk and 3.0 ps on noc_clk (24.3 ps in shift mode,
  where scan_en makes every scan flip-flop a port register), and the port
  registers' mean arrivals are 330.2 and 185.5 ps, within 10 ps of release
  1.1's.
- Global routing repairs setup towards a spare stage's cost, 160 ps, by
  threshold voltage alone and to LVT at most, and with 40 ps more on the
  152 registers behind full and half adder outputs, where a spare stage
  costs most (specification, Section 9.5). 1,271 endpoints at 0.833 ns lie
  below the layout's spare-stage cost of 137.9 ps, against the limit of
  1,632, and `make spare-stage` now fails over that limit.

At 0.833 ns setup at SS is +37.5 ps and hold +10.5 ps at FF, at 0.909 ns
setup is +113.5 ps; the standard-cell energy of the workload is 241.2 and
239.9 nJ, 0.4% and 0.3% above release 2.0.1's against the 1% allowed.
`make correlate` at 1.2 GHz passes: the flow's timer is within 1.2 ps of
sign-off and the hand-off views within 0.0 ps on the 50 worst endpoints.
No target of the table below is open. The shift-mode port skew (24.3 ps)
has no target.

Since release 2.3 every bench run also checks that sb_done falls within 1
noc_clk cycle plus 8 core_clk cycles of a configuration beat (specification,
Section 4.2), and the run done_fall idles both input streams behind such
beats (`make check-done-fall`). Its self-test inverts the beat buffer's
busy flag, which stops the front end's clock with a beat in both buffers,
and done_fall then fails by more than 20 ns. The RTL and layout are
release 2.3's. Run v25 (`runs/v25_done_fall.rst`) made these
runs in the RTL and on both netlists from a clean clone of 3772e33.

## Targets and results

The table gives each target of the specification for release 2.3 in the
release run r24, beside release 2.2's in run r23. Both grades of a release are one layout. Register-file
paths rest on the kit's typical-only fakeregfile views, derated by 10%, so
their slacks, power and drop are estimates.

| Target | Limit | 2.3, 1.1 GHz | 2.3, 1.2 GHz | 2.2, 1.1 GHz | 2.2, 1.2 GHz |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| core_clk period, func | as the grade | 0.909 ns | 0.833 ns | 0.909 ns | 0.833 ns |
| Function, bench at the grade's period | 12 runs pass | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 |
| Fall of sb_done after a configuration beat (`make check-done-fall`, checked in every bench run) | at most 1 noc_clk cycle plus 8 core_clk cycles: 8.272 ns, 7.664 ns | 70 of 70 beats in done_fall, worst 8.260 ns; 8.270 ns in the gap runs; RTL and both netlists (run v25) | 70 of 70 beats, worst 7.642 ns; 7.664 ns, equal to the bound, in the gap run errors (run v25) | not checked (no such check then) | the same |
| Runs under gaps and stalls where a test sets none (`make check-gap-runs`, `check-k2`, `check-reset-seeds`) | every run passes, RTL and both netlists | 24 of 24 gap runs, 120 of 120 reset seeds, K2 case 2 of 2 in the RTL; the gap runs and reset seeds also on the final netlist | the same runs, both periods | 24 of 24 gap runs, 120 of 120 reset seeds, K2 case 2 of 2 in the RTL; the gap runs and reset seeds also on the final netlist | the same runs, both periods |
| Gate simulation, synthesized and final netlists | 24 runs pass, 4 starts each | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 |
| Stimulus of a seed the same in every run (`make check-digests`) | every log of a run equal | not run in r24 (RTL and bench are release 2.2's) | the same | not run in r23 (no earlier release's runs at hand) | the same |
| Synthesized netlist | equal to release 2.0.1's | release 2.2's, equal by SHA-256, 71,104 cells | the same | new (write port), 71,104 cells | the same |
| Layout | release 2.1's outline and pins | new, on release 2.2's placement, outline and pins | the same | new, on release 2.1's outline and pins | the same |
| Sustained gather rate, slowest engine, `adj_tlast` at every row end | at least 3.2 nonzeros per cycle | 3.397 (sign-off) | 3.400 (sign-off) | 3.397 (sign-off) | 3.400 (sign-off) |
| Setup at SS, 0.63 V, 100 C, 5% OCV | at least 0; at least +20 ps at 0.833 ns | +113.5 ps | +37.5 ps | +113.1 ps | +37.1 ps |
| Setup at SS, flat with the hand-off SPEF | at least 0 | +113.5 ps | +37.5 ps | +113.1 ps | +37.1 ps |
| Hold at SS and FF | at least 0; at least +10 ps at FF | +32.8 ps SS, +10.5 ps FF | the same | +35.5 ps SS, +10.9 ps FF | the same |
| Equivalence | the final netlist proved equal to the synthesized RTL | proved | proved | proved | proved |
| Port budgets, clocks, slew, capacitance | as specified | pass; clock slew 38.9 ps | pass, the same trees | pass; clock slew 26.1 ps | pass, the same trees |
| Port skew at SS | at most 10 ps on each clock | core_clk 5.0 ps, noc_clk 3.0 ps in func mode, 24.3 ps in shift mode | the same trees | core_clk 22.7 ps, noc_clk 10.3 ps in func mode, 25.0 ps in shift mode (open) | the same trees |
| Clock arrival at port registers, SS | within 10 ps of release 1.1's 1.1 GHz grade (335.1, 190.2 ps) | core_clk 330.2 ps, noc_clk 185.5 ps | the same | core_clk 331.1 ps, noc_clk 185.2 ps | the same |
| Unapproved instances in every saved netlist | 0 | 0 | 0 | 0 | 0 |
| SLVT share of instances | at most 28% | 7.9% of logic instances | the same | 7.7% of logic instances | the same |
| Standard-cell energy, workload at TT (power check, same tile) | at most 1% above release 2.0.1's and at least 10% below release 1.3's | 241.2 nJ (27.491 mW over 8,775 ns), +0.4% against 2.0.1's 240.3 nJ, -13.5% against 1.3's 278.7 nJ (recorded figures; `make energy-compare` not run) | 239.9 nJ (29.866 mW over 8,033 ns), +0.3% against 239.3 nJ, -13.7% against 277.9 nJ (the same) | 239.5 nJ (27.299 mW over 8,775 ns), -0.3% against 2.0.1's 240.3 nJ, -14.1% against 1.3's 278.7 nJ (recorded figures; `make energy-compare` not run) | 238.2 nJ (29.658 mW over 8,033 ns), -0.5% against 239.3 nJ, -14.3% against 277.9 nJ (the same) |
| Standard-cell energy, sign-off's power table | reported | 240.7 nJ | 239.4 nJ | 238.9 nJ | 237.5 nJ |
| Total energy with the register files' estimate | reported | 1,082.7 nJ | 1,058.1 nJ | 1,080.9 nJ | 1,056.3 nJ |
| Power at TT, workload | none | 123.4 mW | 131.7 mW | 123.2 mW | 131.5 mW |
| Idle against workload standard-cell power | at most 15% | 1.676 mW, 6.1% | 1.785 mW, 6.0% | 1.689 mW, 6.2% | 1.800 mW, 6.1% |
| Endpoints below one spare stage's cost (`make spare-stage`) | at most 1,632 at 0.833 ns, against the layout's own cost | 112 (137.9 ps) | 1,271 (137.9 ps) | 458 (153.8 ps) | 2,214 (153.8 ps), over the limit (open) |
| Spare cells | 1.5 to 2% of logic instances; every logic cell within 20 um of each gate type, 30 um of a flip-flop | 1,360 (1.48% of 91,845), worst 17.74 and 17.10 um | the same layout | 1,360 (1.49% of 91,372) | the same layout |
| Outline | aspect 1.2, long side north, die area 35,200 to 35,500 um2 | 206.064 x 171.720 um, 35,385 um2 | the same | 206.064 x 171.720 um, 35,385 um2 | the same |
| Pins | release 1.1's names, directions, layers, widths, edges and order | release 2.1's positions, derivative read-back passes | the same | release 2.1's positions, derivative read-back passes | the same |
| Starting utilization | 52% +/- 0.5% | 52.1% at the floorplan (57.6% placed) | the same layout | 52.1% at the floorplan (57.5% placed) | the same layout |
| Routing layers | signals M1 to M7, power M8 and M9 | pass | pass | pass | pass |
| Static drop per rail | under 3% | VDD 1.63%, VSS 1.76% | VDD 1.75%, VSS 1.88% | VDD 1.63%, VSS 1.76% | VDD 1.75%, VSS 1.88% |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass | pass |
| Coverage | 90% of lines and branches | 99.5%, 99.2% | 99.5%, 99.2% | 99.5%, 99.2% | 99.5%, 99.2% |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| Mutants of the changed lines (`make changed-mutants`) | every one killed | 66 of 66 on release 2.2's RTL (r23), not run again | the same run | 66 of 66, control passing (r23) | the same run |
| Scan shift through every chain | 16 chains, unused spares exempt | 16 of 16 at 5 ns | the same | 16 of 16 at 5 ns | the same |
| No unknown control output after reset | four-state | all 6 known, netlist and RTL | the same | all 6 known, netlist and RTL | the same |
| Floorplan check of the final layout | utilization, outline, pins, macros, keep-outs, chains, scan_en tree, layers | all pass | the same | all pass | the same |
| Correlation, flow and hand-off against sign-off | within 5 ps on the 50 worst endpoints | not run at this grade | flow -1.2 to +0.1 ps, hand-off 0.0 ps on the 50 worst endpoints (pass) | not run in r23 | not run |
| Size | about 50,000 placed instances planned | 91,845 placed logic cells (1,360 spares), 71,104 synthesized | the same | 91,372 placed logic cells (1,360 spares), 71,104 synthesized | the same |

The mutant survivors are 1 and 106 (they fail `make check-bound`);
mutant 25 is proved equivalent by `make equiv-mutant25`. Standard-cell
energy is the project's power check in the sign-off steps of run r24, on
the same workload tile and window as releases 2.0.1 to 2.2; the
comparisons are with the figures recorded in runs r20 and r21, since `make
energy-compare` needs built trees of those releases and was not run in r24.
The sign-off power table's energy and the total come from `make
power-breakdown` at each grade in r24. `make correlate` ran at the 1.2 GHz
grade, whose layout period is the one the flow closes at. The workload
rates are sign-off's bench figures; `make throughput` in r24 found row and
pass equal and the goal met at both periods.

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
| `make spare-map`, `make spare-stage` | The spare map and report from the final DEF; the cost of one added spare stage at SS and the endpoints below it, by unit, at both periods; `spare-stage` fails when more than the specification's 1,632 endpoints at 0.833 ns lie below the cost |
| `make pin-table`, `make grade-table RUN=NAME` | Write the pin table and the grades' tables of the integration notes from the hand-off views and sign-off reports |
| `make abstract-published RELEASE_LEF=LEF ABSTRACT_SOURCE=NAME` | Writes the release's own abstract, one line a pin shape, for the integration notes (`doc/integration_abstract.txt`) |
| `make throughput` | The bench's workload run at each grade's core period with `adj_tlast` at every row end and once per pass (table in `build/lintel_agg/bench/throughput.txt`); fails when the row-end figure is under the goal in `signoff/lintel_agg.limits.toml` |
| `make power-breakdown` | The workload power of sign-off's run by cell class, placement region, flip-flop clock pins and register-file port, with the energy over sign-off's window (`build/checks*/breakdown/breakdown.txt`) |
| `make check-fetch` | The fetch-stop checks of the front end's beat buffer on the bench |
| `make check-k2` | reset_core seed 1 under the digest runs' gaps and stalls at both periods (design review, K2) |
| `make check-gap-runs` | Fails when any of the digest runs fails: the 12 runs of the design file at both periods with gaps and stalls where a test sets none (20% of 1 to 4 cycles on each port, port stream seed 5) |
| `make check-reset-seeds` | reset_core, reset_noc and reset_stall with seeds 1 to 20 (`RESET_SEEDS`) at both periods under the same gaps and stalls, port stream seed + 4; tabulates where every reset request fell (`build/lintel_agg/bench/reset_seeds/requests.txt`) and fails unless reset_core sees a core reset request inside a row, between rows and between passes at each period |
| `make check-gap-runs-netlist`, `make check-reset-seeds-netlist` | The same runs on the synthesized or final netlist (`NETLIST_RUNS=synth` or `final`) in the four-state simulator |
| `make check-noc-reset-valid`, `make check-noc-reset-valid-netlist`, `make check-noc-reset-valid-selftest` | reset_noc_valid with seeds 1 to 10 (`NOC_VALID_SEEDS`) at both periods: ten noc resets at points spread over the noc_clk cycle while the router holds a write beat, requiring wr_tvalid at 0 at every rising noc_clk edge of the reset and both readies at 0 from the fourth; the same runs on a netlist (`NETLIST_RUNS=synth` or `final`); and a bench with the write port's valid taken straight from its register, which must fail it at both periods |
| `make check-done-fall`, `make check-done-fall-netlist`, `make check-done-fall-selftest` | done_fall with seeds 1 to 10 (`DONE_FALL_SEEDS`) at both periods: seven configuration beats taken while sb_done is 1, each followed by 20 to 50 idle core_clk cycles on both streams, with the next tile's layer-0 column header held before it, sent after it or not sent; the run fails unless every one was judged against the fall bound; the same runs on a netlist (`NETLIST_RUNS=synth` or `final`); and a bench with the beat buffer's busy flag inverted, which must fail it at both periods |
| `make check-router-selftest` | A bench whose router offers the next packet at once after a core reset request must fail the assertion of the router rule in reset_core at both periods |
| `make study-period STUDY_PERIOD=PS` | Times the final layout at SS with core_clk at another period and sorts the 50 worst endpoints into units and classes; no limit is judged |
| `make digest-runs`, `make check-digests` | The bench's runs with gaps and stalls where a test sets none, then the comparison of every run's STIMULUS and DIGEST lines over sign-off's runs of both grades (bench, gate-level runs, coverage, mutant control), those runs and, given `DIGEST_REF_1100` and `DIGEST_REF_1200`, an earlier release's sign-off bench and final-netlist runs (`build/lintel_agg/bench/digests/report.txt`); fails on any difference or a missing run |
| `make compare-layout LAYOUT_REF_GDS=GDS` | The synthesized netlist and final DEF against a release's hashes (`LAYOUT_HASHES`, by default release 2.3's, `runs/r24_layout.sha256`), and the GDS against a reference GDS by bytes or by an XOR of every layer |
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
spare, scan, floorplan and slack checks, and the noc reset case
with its self-test, 45 steps in all. Its function
steps pass on SIGNOFF PARTIAL. A fix's layout and checks, the throughput,
the power breakdown, the energy comparison, the runs on the netlists (7
minutes in run r22) and the mutants of the changed lines (17 minutes) run
on request, as in
the release run, not in CI, so that CI stays near its 20-minute aim. At
release 2.3 the 45 steps passed in 1,260 s (21.0 minutes) from a fresh
clone of commit c65756a with an empty HOME, while the release run's
sign-off ran beside it. At
release 2.2 the 45 steps passed in 1,278 s (21.3 minutes) from a fresh
clone of commit 96c125c with an empty HOME, while the release run's
hand-off steps ran beside it. At release 2.1.1 the 43 steps passed in 1,045 s (17.4 minutes) from a fresh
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
Section 16 what changes in release 2.1, Section 17 what changes in
release 2.2 and Section 18 what changes in release 2.3. Release 2.1.1's views are
release 2.1's: in run r22 `make compare-views` found 19 of the 33 files
equal and the other 14 equal apart from the date written.

## RTL freeze

Release 2.2's RTL is release 2.0's with the write port's valid gated by
noc_rst_n (commit dd10be1, its only RTL change), and release 2.3 keeps it
and its synthesized netlist. Releases 2.0.1 to 2.1.1
change no RTL: their RTL is release 2.0's, and release 2.1's synthesized
netlist equals release 2.0.1's by SHA-256. Release 2.0's RTL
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

Release 2.3 is commit c65756a: release 2.2's netlist laid out again on its
placement, outline, pins and abstract, with the port registers balanced
and setup repaired towards a spare stage's cost (Status). It replaces
release 2.2 on the main line. Run r24 (`runs/r24_release_2_3.rst`) made,
from one clean clone of c65756a with the lock beside it, `make signoff
GRADE=1200 SIGNOFF_FLAGS=--record` and `make signoff
SIGNOFF_FLAGS=--record` (both SIGNOFF PASS, with every project check),
`make spare-stage`, `make check-noc-reset-valid`, `check-k2`,
`check-gap-runs` and `check-reset-seeds` with their runs on the final
netlist, `make handoff handoff-readback` for both grades, `make correlate
GRADE=1200`, `make throughput`, `make power-breakdown` (both grades), and
the pin and grade tables. Its `--record` runs wrote both configurations'
figures into `runs/signoff.csv`; the synthesized netlist's, final DEF's and
GDS's hashes are in `runs/r24_layout.sha256`, the default of `make
compare-layout`. No ECO or metal-fix script serves release 2.3: the
metal-fix stage in `eco/` and its self-tests stay as they were, and ECO 1's
edit list runs at commit 153bf8a on release 1.2's layout (below). Release
2.2 rebuilds from a clean checkout of 96c125c.

Release 2.2 is commit 96c125c: a new layout with the write port's valid
gated by noc_rst_n and scan_en timed in shift mode, on release 2.1's
outline, pins and abstract, superseded by release 2.3. Its port skew
(22.7 and 10.3 ps) and its 2,214 endpoints below a spare stage's cost
(153.8 ps) missed the specification, and `make spare-stage` of release 2.3
fails on its layout. Run r23 (`runs/r23_release_2_2.rst`) made, from a clean clone of
commit 1fac017 with the lock beside it, `make signoff GRADE=1200
SIGNOFF_FLAGS=--record` and `make signoff SIGNOFF_FLAGS=--record` (both
SIGNOFF PASS, with every project check), `make check-noc-reset-valid` with
its self-test and its runs on both netlists, `make check-k2`,
`check-gap-runs` and `check-reset-seeds` with the gap runs and reset seeds
on the final netlist, `make throughput`, `make spare-stage`, `make
power-breakdown` and `make changed-mutants`. Its hand-off read-backs failed
on one port slack of the stand-alone constraints, which commit 96c125c
mends in the constraints' writer and nowhere else, so a clean clone of
96c125c rebuilt the layout (the synthesized netlist, final DEF and final
netlist equal to r23's by SHA-256) and made `make handoff handoff-readback`
for both grades and the pin and grade tables. Its `--record` runs wrote
both configurations' figures into `runs/signoff.csv`; the synthesized
netlist's and final DEF's hashes are in `runs/r23_layout.sha256`. Release
2.1.1 rebuilds from a clean checkout of d0f0109 with the lock of its time.

Release 2.1.1 is commit d0f0109: release 2.1's RTL, constraints, layout and
masks with the corrected testbench (bench only), signed off as `lintel_agg`
and `lintel_agg_1200` with SIGNOFF PASS at both grades from one commit
(Status), superseded by release 2.2. From a clean checkout of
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

Open in release 2.3, each with its best figure and cause:

- `make energy-compare`, `make check-digests`, `make compare-views` and
  `make changed-mutants` were not run in r24. The RTL and bench are
  release 2.2's, whose changed-line mutants r23 ran (66 of 66); the energy
  figures are compared with the recorded figures of runs r20 and r21.
- The noc reset's gate into the write port's handshake registers is listed
  to sign-off as a crossing of scheme other, taken on its reason and not
  verified by the command.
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

- The fall of sb_done meets its bound with no margin in simulation: 7.664
  ns at 0.833 ns in the gap run errors, equal to the bound, and 8.270 ns
  at 0.909 ns (run v25). The bench judges only configuration beats taken
  while sb_done is 1, so never the first one after a reset, and it does
  not check the rise of sb_done. No run puts a reset or an error inside a
  beat's window, so the check's paths for those ran in no committed run.
  A column header held with its one data beat (N of 8 or less) does not
  show the inverted busy flag; only a header held alone does.

- The spare-stage count rests on a cost taken from the 50 worst paths, and
  that cost moves with which paths those are: on trial layouts of release
  2.3's closure with nearly the same slacks it came out between 137.9 and
  192.0 ps (run r24, Section 3), 192.0 ps where six of the 50 ended on a
  full adder's output. On release 2.3's layout 1,271 endpoints lie below
  its 137.9 ps; 1,583 lie below 155 ps, and more than 1,632 from about
  158 ps. The 40 ps of extra margin behind adder outputs keeps them out of
  the 50 worst paths on this layout, not on every layout.
- The standard-cell energy is 0.4% above release 2.0.1's at 1.1 GHz
  against the 1% allowed; the Vt-only repair towards a spare stage's cost
  took about half of the room (run r24, Section 3).
- `make correlate` passes on release 2.3 because no AO221x2 with tied
  inputs is on the 50 worst paths; the flow's timer still times such
  inputs as switching together (`tools/README.rst`), which made release
  2.1's correlation miss.
- The port registers are balanced on the flow's own timing behind the tree
  and on the routed parasitics before the ECO stage's repairs; sign-off
  then read 5.0 and 3.0 ps. No step of the flow checks the port skew
  against the target after the ECO stage; sign-off's port skew items
  carry looser bars, so the 10 ps target is read from their figures.
- Leaf buffers resized to RVT for the port registers raise the worst clock
  slew at a register to 38.9 ps at TT (limit 60 ps).

- The bench's router, like a router reset by noc_rst_n, holds wr_tready at
  0 during a noc reset. No test holds TREADY at 1 during reset, which
  AXI4-Stream allows, so none shows that the write port then neither pops
  nor counts its held beat.
- reset_noc_valid drops noc_rst_n 1 to 3 edges after a held, waiting write
  beat and never while wr_tvalid is 0 or a beat has just appeared. Its
  pulses of 3 to 6 ns leave the readies unchecked in 38 of its 200 resets,
  whose pulse ends before a fourth edge, and its check of the fourth edge
  assumes no synchronizer stage resolves late, as none does in simulation.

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
- Spares take 1.48% of release 2.3's 91,845 logic instances, just below
  the planned 1.5 to 2%; the distance and unit bounds hold with margin
  (17.74 um of 20).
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
