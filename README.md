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
scan_en.

![Placed LINTEL-AGG release 2.2: north band with the three crossing FIFOs, three engine stripes below with their vector-bank and queue macros](runs/place_2_2.png)

The specification is in `doc/specification.rst`, the ports and packet
formats in `doc/interface.rst`, the integration notes in
`doc/integration.rst` and the review table in `doc/design_review.rst`.

## Status

Release 2.2 is commit 96c125c. **Both grades are signed off on its layout:
sign-off gives SIGNOFF PASS for `lintel_agg` (1.1 GHz) and
`lintel_agg_1200` (1.2 GHz)**, 28 checks passing at each period with an
empty pending list, with `--record`, in the release run r23
(`runs/r23_release_2_2.rst`), and every project check that `make signoff`
runs passes. Run r23 made the layout and both sign-offs from a clean clone
of commit 1fac017, which differs from 96c125c only in the hand-off
constraints' writer (`flow/handoff_sdc.tcl`), a file that neither the
layout nor sign-off reads. A clean clone of 96c125c rebuilt the same
synthesized netlist, final DEF and final netlist by SHA-256 (the SPEF
differs only in its date) and made the hand-off views and both grades'
read-backs. Release 2.2 changes the following:

- wr_tvalid is the write port's output register ANDed with noc_rst_n, so
  a noc reset clears it at once, and the port's own handshake counts only
  a beat that the port shows (specification, Section 5.1; interface,
  Section 2). Before the fix wr_tvalid stayed 1 at the first three rising
  noc_clk edges of a noc reset. The readies still fall at the third edge,
  as the reset table now gives. `make check-noc-reset-valid` (a held write
  beat and a noc reset at ten points of the noc_clk cycle, 10 seeds at
  each period) failed 20 of 20 runs on the old RTL and passes 20 of 20 in
  the RTL and on the synthesized and final netlists.
- The shift mode leaves scan_en free at 5.0 ns with its 30% budget, holds
  noc_rst_n at 1 and times the paths between the clocks as synchronous
  ones, so scan_en is timed to all 20,779 scan enables and every clock
  gate's test enable at both grades (worst setup +2,853.8 ps and hold
  +95.5 ps at SS, read-back of the 1.2 GHz grade). The flow checks
  the shift mode's setup in every repair stage.
- The netlist is 50 um2 larger and fills release 2.1's core to 52.1%, so
  the outline, pins and abstract stay release 2.1's (the read-back's
  derivative comparison passes). The clock tree is built again with a skew
  goal of 40 ps, which brings the port registers to 331.1 ps on core_clk
  and 185.2 ps on noc_clk, within 10 ps of release 1.1's.

The port skew at SS rose to 22.7 ps on core_clk and 10.3 ps on noc_clk in
func mode (25.0 ps in shift mode, where every scan flip-flop faces scan_en)
against the 10 ps aim (release 2.1: 12.1 and 3.9 ps), 2,214 endpoints at
0.833 ns lie below a spare stage's cost against the limit of 1,632, and
`make correlate` was not run (Release, open).

## Targets and results

The table gives each target of the specification for release 2.2 in the
release run r23, beside release 2.1.1's in run r22 (whose layout figures
are run r21's). Both grades of a release are one layout. Register-file
paths rest on the kit's typical-only fakeregfile views, derated by 10%, so
their slacks, power and drop are estimates.

| Target | Limit | 2.2, 1.1 GHz | 2.2, 1.2 GHz | 2.1.1, 1.1 GHz | 2.1.1, 1.2 GHz |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| core_clk period, func | as the grade | 0.909 ns | 0.833 ns | 0.909 ns | 0.833 ns |
| Function, bench at the grade's period | 12 runs pass | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 |
| Runs under gaps and stalls where a test sets none (`make check-gap-runs`, `check-k2`, `check-reset-seeds`) | every run passes, RTL and both netlists | 24 of 24 gap runs, 120 of 120 reset seeds, K2 case 2 of 2 in the RTL; the gap runs and reset seeds also on the final netlist | the same runs, both periods | 24 of 24 runs of the design file, 120 of 120 reset seeds, K2 case 2 of 2, on each | the same runs, both periods |
| Gate simulation, synthesized and final netlists | 24 runs pass, 4 starts each | 24 of 24 | 24 of 24 | 24 of 24 | 24 of 24 |
| Stimulus of a seed the same in every run (`make check-digests`) | every log of a run equal | not run in r23 (no earlier release's runs at hand) | the same | 480 logs of 12 runs in 17 sets, both grades, the gap runs in the RTL and on both netlists, and release 2.1's bench and final-netlist runs, all equal; reset_core's stimulus adds two requests after release 2.1's, whose 15 digests it repeats | the same check |
| Synthesized netlist | equal to release 2.0.1's | new (write port), 71,104 cells | the same | SHA-256 equal to r20's and r21's | the same |
| Layout | release 2.1's | new, on release 2.1's outline and pins | the same | final DEF equal by SHA-256 to r21's, GDS apart from header dates (XOR of 43 layers empty) | the same |
| Sustained gather rate, slowest engine, `adj_tlast` at every row end | at least 3.2 nonzeros per cycle | 3.397 (sign-off) | 3.400 (sign-off) | 3.397 | 3.400 |
| Setup at SS, 0.63 V, 100 C, 5% OCV | at least 0; at least +20 ps at 0.833 ns | +113.1 ps | +37.1 ps | +125.6 ps | +49.6 ps |
| Setup at SS, flat with the hand-off SPEF | at least 0 | +113.1 ps | +37.1 ps | +125.6 ps | +49.6 ps |
| Hold at SS and FF | at least 0; at least +10 ps at FF | +35.5 ps SS, +10.9 ps FF | the same | +28.7 ps SS, +10.6 ps FF | the same |
| Equivalence | the final netlist proved equal to the synthesized RTL | proved | proved | proved | proved |
| Port budgets, clocks, slew, capacitance | as specified | pass; clock slew 26.1 ps | pass, the same trees | pass; clock slew 35.0 ps | pass, the same trees |
| Port skew at SS | at most 10 ps on each clock | core_clk 22.7 ps, noc_clk 10.3 ps in func mode, 25.0 ps in shift mode (open) | the same trees | core_clk 12.1 ps, noc_clk 3.9 ps (open) | the same trees |
| Clock arrival at port registers, SS | within 10 ps of release 1.1's 1.1 GHz grade (335.1, 190.2 ps) | core_clk 331.1 ps, noc_clk 185.2 ps | the same | core_clk 340.2 ps, noc_clk 190.0 ps | the same |
| Unapproved instances in every saved netlist | 0 | 0 | 0 | 0 | 0 |
| SLVT share of instances | at most 28% | 7.7% of logic instances | the same | 10.1% of logic instances | the same |
| Standard-cell energy, workload at TT (power check, same tile) | at most 1% above release 2.0.1's and at least 10% below release 1.3's | 239.5 nJ (27.299 mW over 8,775 ns), -0.3% against 2.0.1's 240.3 nJ, -14.1% against 1.3's 278.7 nJ (recorded figures; `make energy-compare` not run) | 238.2 nJ (29.658 mW over 8,033 ns), -0.5% against 239.3 nJ, -14.3% against 277.9 nJ (the same) | 237.6 nJ (27.081 mW over 8,775 ns), -1.1% against 2.0.1, -14.7% against 1.3 (278.7 nJ) | 236.6 nJ (29.452 mW over 8,033 ns), -1.1% against 2.0.1, -14.9% against 1.3 (277.9 nJ) |
| Standard-cell energy, sign-off's power table | reported | 238.9 nJ | 237.5 nJ | 236.4 nJ | 235.4 nJ |
| Total energy with the register files' estimate | reported | 1,080.9 nJ | 1,056.3 nJ | 1,078.4 nJ | 1,054.1 nJ |
| Power at TT, workload | none | 123.2 mW | 131.5 mW | 122.9 mW | 131.2 mW |
| Idle against workload standard-cell power | at most 15% | 1.689 mW, 6.2% | 1.800 mW, 6.1% | 1.754 mW, 6.5% | 1.869 mW, 6.3% |
| Endpoints below one spare stage's cost (`make spare-stage`) | at most 1,632 at 0.833 ns, against the layout's own cost | 458 (153.8 ps) | 2,214 (153.8 ps), over the limit (open) | 34 (144.0 ps) | 1,323 (144.0 ps) |
| Spare cells | 1.5 to 2% of logic instances; every logic cell within 20 um of each gate type, 30 um of a flip-flop | 1,360 (1.49% of 91,372) | the same layout | 1,360 (1.51% of 90,178), worst 17.57 and 17.01 um | the same layout |
| Outline | aspect 1.2, long side north, die area 35,200 to 35,500 um2 | 206.064 x 171.720 um, 35,385 um2 | the same | 206.064 x 171.720 um, 35,385 um2 | the same |
| Pins | release 1.1's names, directions, layers, widths, edges and order | release 2.1's positions, derivative read-back passes | the same | equal, offsets reported (derivative read-back) | the same |
| Starting utilization | 52% +/- 0.5% | 52.1% at the floorplan (57.5% placed) | the same layout | 52.0% at the floorplan (57.2% placed) | the same layout |
| Routing layers | signals M1 to M7, power M8 and M9 | pass | pass | pass | pass |
| Static drop per rail | under 3% | VDD 1.63%, VSS 1.76% | VDD 1.75%, VSS 1.88% | VDD 1.63%, VSS 1.77% | VDD 1.75%, VSS 1.89% |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass | pass |
| Coverage | 90% of lines and branches | 99.5%, 99.2% | 99.5%, 99.2% | 99.5%, 99.2% | 99.5%, 99.2% |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| Mutants of the changed lines (`make changed-mutants`) | every one killed | 66 of 66, control passing (r23) | the same run | 66 of 66, control passing (r22) | the same run |
| Scan shift through every chain | 16 chains, unused spares exempt | 16 of 16 at 5 ns | the same | 16 of 16 at 5 ns | the same |
| No unknown control output after reset | four-state | all 6 known, netlist and RTL | the same | all 6 known, netlist and RTL | the same |
| Floorplan check of the final layout | utilization, outline, pins, macros, keep-outs, chains, scan_en tree, layers | all pass | the same | all pass | the same |
| Correlation, flow and hand-off against sign-off | within 5 ps on the 50 worst endpoints | not run in r23 | not run | flow -6.9 to +0.1 ps (7 endpoints beyond 5 ps, open), hand-off 0.0 ps | the same |
| Size | about 50,000 placed instances planned | 91,372 placed logic cells (1,360 spares), 71,104 synthesized | the same | 90,178 placed logic cells (1,360 spares), 70,679 synthesized | the same |

The mutant survivors are 1 and 106 (they fail `make check-bound`);
mutant 25 is proved equivalent by `make equiv-mutant25`. Standard-cell
energy is the project's power check in the sign-off steps of run r23, on
the same workload tile and window as releases 2.0.1 and 2.1; the
comparisons are with the figures recorded in runs r20 and r21, since `make
energy-compare` needs built trees of those releases and was not run in r23.
The workload rates are sign-off's bench figures; `make throughput` in r23
found row and pass equal and the goal met at both periods.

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
| `make check-noc-reset-valid`, `make check-noc-reset-valid-netlist`, `make check-noc-reset-valid-selftest` | reset_noc_valid with seeds 1 to 10 (`NOC_VALID_SEEDS`) at both periods: ten noc resets at points spread over the noc_clk cycle while the router holds a write beat, requiring wr_tvalid at 0 at every rising noc_clk edge of the reset and both readies at 0 from the fourth; the same runs on a netlist (`NETLIST_RUNS=synth` or `final`); and a bench with the write port's valid taken straight from its register, which must fail it at both periods |
| `make check-router-selftest` | A bench whose router offers the next packet at once after a core reset request must fail the assertion of the router rule in reset_core at both periods |
| `make study-period STUDY_PERIOD=PS` | Times the final layout at SS with core_clk at another period and sorts the 50 worst endpoints into units and classes; no limit is judged |
| `make digest-runs`, `make check-digests` | The bench's runs with gaps and stalls where a test sets none, then the comparison of every run's STIMULUS and DIGEST lines over sign-off's runs of both grades (bench, gate-level runs, coverage, mutant control), those runs and, given `DIGEST_REF_1100` and `DIGEST_REF_1200`, an earlier release's sign-off bench and final-netlist runs (`build/lintel_agg/bench/digests/report.txt`); fails on any difference or a missing run |
| `make compare-layout LAYOUT_REF_GDS=GDS` | The synthesized netlist and final DEF against a release's hashes (`LAYOUT_HASHES`, by default release 2.2's, `runs/r23_layout.sha256`), and the GDS against a reference GDS by bytes or by an XOR of every layer |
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
Section 16 what changes in release 2.1 and Section 17 what changes in
release 2.2. Release 2.1.1's views are
release 2.1's: in run r22 `make compare-views` found 19 of the 33 files
equal and the other 14 equal apart from the date written.

## RTL freeze

Release 2.2's RTL is release 2.0's with the write port's valid gated by
noc_rst_n (commit dd10be1, its only RTL change). Releases 2.0.1 to 2.1.1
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

Release 2.2 is commit 96c125c: a new layout with the write port's valid
gated by noc_rst_n and scan_en timed in shift mode, on release 2.1's
outline, pins and abstract (Status). It replaces release 2.1.1 on the main
line. Run r23 (`runs/r23_release_2_2.rst`) made, from a clean clone of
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

Open in release 2.2, each with its best figure and cause:

- 2,214 setup endpoints at 0.833 ns (458 at 0.909 ns) have less slack at
  SS than one spare stage costs on this layout (153.8 ps), over the
  specification's 1,632; release 2.1 had 1,323 against 144.0 ps. The new
  tree's larger skew (43.7 ps at the tree) leaves setup at +37.1 ps
  against +49.6 ps, and the stage's cost rose with it; most of the
  endpoints are in the three engines and the layer combination. A fix in
  metal only through a spare there needs a cell change as well. Closing it
  needs another layout, which this release did not make.
- The port skew at SS is 22.7 ps on core_clk and 10.3 ps on noc_clk in
  func mode, and 25.0 ps in shift mode, where scan_en makes every scan
  flip-flop a port register (sign-off, r23), over the 10 ps aim; release
  2.1 had 12.1 and 3.9 ps. The port registers are the scan chains' ends and the sideband
  registers, spread over the core, and the tree builder balances all
  20,800 clock pins, not the port registers as a group (study s22,
  Section 4). Every port budget passes.
- `make correlate`, `make energy-compare`, `make check-digests` and `make
  compare-views` were not run in r23. Release 2.1's correlation miss (the
  flow's timer 6.6 to 6.9 ps pessimistic on AO221x2 cells with tied inputs,
  study s22, Section 5) is in the flow's timer, not the layout, and is
  expected to stand.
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
