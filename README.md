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
Release 1.3 is the first such fix, ECO 1: the adjacency stream may end a
packet at any row boundary, made on release 1.2's layout with one spare
gate and new wiring on M1 to M4. The sources now hold ECO 1's rule for
release 2.0, a full-mask revision.

![Placed LINTEL-AGG: north band with the three crossing FIFOs, three engine stripes below with their vector-bank and queue macros](runs/place.png)

The specification is in `doc/specification.rst`, the ports and packet
formats in `doc/interface.rst`, the integration notes in
`doc/integration.rst` and the review table in `doc/design_review.rst`.

## Status

Release 1.3 is ECO 1 on the tape-out base of release 1.2. It changes one
rule of the adjacency stream: `adj_tlast` may also be 1 on the last beat of
any row, and is still required on the last beat of row N - 1. In release
1.3 the RTL, model and bench changes were patches in `eco/` that make
applied to a copy of the released sources, and the layout change was a
scripted stage on the base's final DEF: one spare AND2 gates the term of
the row and index checks, and four nets are routed again on M1 to M4 with
every other wire held. Run r16 (`runs/r16_eco1.rst`) signed the patched
layout off at both periods:

- 1.2 GHz grade (`lintel_agg_eco1_1200`): every check passed but `record`,
  which had no row for the new configuration until its figures were
  recorded; setup +43.2 ps at SS and hold +10.5 ps at FF, the patched
  endpoint at +182.3 ps setup and +22.3 ps hold, every project check
  passing.
- 1.1 GHz grade (`lintel_agg_eco1`): **SIGNOFF PASS** with `--record` on the
  same netlist, DEF and GDS, setup +119.2 ps at SS, every project check
  passing.

The release run r17 (`runs/r17_release_1_3.rst`) rebuilt release 1.3 from a
clean checkout of commit 153bf8a: **SIGNOFF PASS** for `lintel_agg_eco1_1200`
and `lintel_agg_eco1`, every project check passing, a patched DEF byte for
byte r16's on a base DEF byte for byte r15's, and every view of both grades
read back without a miss.

Sign-off's frozen check finds the base's cells, places, fill, pins, outline
and clock trees, and V4 to M9 unchanged, and its equivalence check proves
the patched layout equal to the resynthesized patched RTL. The workload run
with `adj_tlast` at every row end gives 3.236 nonzeros per cycle (goal 3.2;
3.36 with `adj_tlast` once per pass). Release 1.2's two configurations are
unchanged in release 1.3 and still build and pass from its commit.

For release 2.0, ECO 1's rule is part of `rtl/front_end_adjacency.sv`, and
its model and bench changes are part of `model/` and `tb/`. ECO 1's patches,
design files, sign-off configurations, targets and CI step are retired, and
release 1.3 rebuilds from its tag. The metal-fix stage and its checks stay
for the next fix on release 2.0's layout, which is not yet built or signed
off. The checks of the sources alone are given under Targets and results.

## Targets and results

The table gives each target of the specification against release 1.3's
patched layout at each grade's period in run r16, rebuilt with the same
figures in r17, beside release 1.2's base in run r14. Register-file paths rest on the kit's typical-only fakeregfile
views, derated by 10%, so their slacks, power and drop are estimates.

| Target | Limit | 1.3, 1.1 GHz | 1.3, 1.2 GHz | 1.2, 1.1 GHz | 1.2, 1.2 GHz |
|---|---|---|---|---|---|
| core_clk period, func | as the grade | 0.909 ns | 0.833 ns | 0.909 ns | 0.833 ns |
| Function, bench at the grade's period | 12 runs pass | 12 of 12, patched bench | 12 of 12, patched bench | 12 of 12 | 12 of 12 |
| Sustained gather rate, slowest engine | at least 3.2 nonzeros per cycle | 3.236, `adj_tlast` at every row end | 3.235, the same | 3.36, once per pass | 3.359, once per pass |
| Setup at SS, 0.63 V, 100 C, 5% OCV | at least 0; at least +20 ps at 0.833 ns for a metal fix | +119.2 ps | +43.2 ps | +119.2 ps | +43.2 ps |
| Setup at SS, flat with the hand-off SPEF | at least 0 | +119.2 ps | +43.2 ps | +119.2 ps | +43.2 ps |
| Hold at SS and FF | at least 0; at least +10 ps at FF | +29.3 ps SS, +10.5 ps FF | the same | +29.3 ps SS, +10.5 ps FF | the same |
| Patched endpoint (u_front_end.error_q) | setup at least +20 ps at SS at 0.833 ns, hold at least +10 ps at FF | the layout of 1.2 GHz | +182.3 ps, +22.3 ps | n/a | n/a |
| Other endpoints against the base | within 5 ps at SS and FF, or listed with the cause | the layout of 1.2 GHz | 31 listed: 30 core_clk port paths (5.3 ps, another reference register), 1 scan path (51.8 ps at 484 ps) | n/a | n/a |
| Masks against release 1.2 | only M1 to M4 and V1 to V3; cells, places, fill, pins, clock trees unchanged | frozen: 17 of 17 | frozen: 17 of 17 | n/a | n/a |
| Equivalence | the final netlist proved equal to the synthesized RTL | patched RTL, proved | patched RTL, proved | proved | proved |
| Port budgets, clocks, slew, capacitance | as specified | pass; clock slew 31.8 ps, port skew 7.7 ps | pass, the same trees | pass; 31.8 ps, 7.6 ps | pass, the same trees |
| Clock arrival at port registers, SS | within 10 ps of release 1.1's 1.1 GHz grade (335.1, 190.2 ps) | core_clk 337.7 ps, noc_clk 194.2 ps | the same | core_clk 337.5 ps, noc_clk 194.2 ps | the same |
| Unapproved instances in every saved netlist | 0 | 0 | 0 | 0 | 0 |
| SLVT share of instances | at most 28% | 8.4% of logic instances | the same | 8.4% | the same |
| Idle against workload standard-cell power | at most 15% | 1.99 mW against 30.39 mW, 6.6% at TT | 2.13 mW against 33.07 mW, 6.4% at TT | 6.5% | 6.3% |
| Spare cells | about 1.5 to 2% of logic instances; every logic cell within 20 um of each gate type, 30 um of a flip-flop | 1 used, 1,359 unused; 6 cells 20.0 to 20.4 um from an unused AND2, reported | the same layout | 1,360 (1.50%), worst 17.8 and 17.2 um | the same layout |
| Outline and pins | aspect 1.2, long side north, die area 36,200 to 36,400 um2; abstract equal to release 1.1's | 208.66 x 173.88 um, 36,281 um2, equal to 1.1's and 1.2's | the same | 36,281 um2, equal | the same |
| Routing layers | signals M1 to M7, power M8 and M9 | pass; the patch on M1 to M4 | pass | pass | pass |
| Static drop per rail | under 3% | VDD 1.61%, VSS 1.76% | VDD 1.72%, VSS 1.88% | VDD 1.64%, VSS 1.80% | VDD 1.75%, VSS 1.92% |
| Power at TT, workload | none | 123.7 mW | 132.0 mW | 126.2 mW | 134.7 mW |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass | pass |
| Coverage | 90% of lines and branches | 99.5%, 99.2% | 99.5%, 99.2% | 99.5%, 99.2% | 99.5%, 99.2% |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; 23 of 23 on the changed lines | the same | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| Scan shift through every chain | 16 chains, unused spares exempt | 16 of 16 at 5 ns, 160 unused spare flip-flops exempt | the same | 16 of 16, 160 spare flip-flops exempt | the same |
| No unknown control output after reset | four-state | all 6 known, netlist and RTL | the same | all 6 known | all 6 known |
| Floorplan check of the final layout | utilization, outline, pins, macros, keep-outs, chains, scan_en tree, layers | all pass | the same | all pass | the same |
| Size | about 50,000 placed instances planned | 90,479 placed logic cells, release 1.2's | the same | 90,479 (1,360 spares), 72,006 synthesized | the same |

The mutant survivors are 1 and 106 in every configuration (they fail
`make check-bound`); mutant 25 is proved equivalent by `make equiv-mutant25`.
The 23 mutants of the changed lines (`tests/cases/changed_mutants.txt`) run
in `make changed-mutants`, and each one fails the bench's model, small,
errors or reset_core run.

On the sources of release 2.0, as first committed with ECO 1 folded in,
`make ci-signoff` and `make ci-signoff-1200` passed lock, design and bench
at both periods (workload 3.236 at 0.909 ns and 3.235 at 0.833 ns) and
coverage and mutants (28 of 30, 19 of 20, survivors 1 and 106). In the same
check, `make changed-mutants` killed 23 of 23 with its control passing, and
`make throughput` gave 3.262 nonzeros per cycle with `adj_tlast` at every
row end and 3.375 once per pass, at both periods. The project's bench build
draws another random tile than sign-off's (16,380 nonzeros against 16,294),
so its figures sit above sign-off's, as in run r16.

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
| `make changed-mutants` | Every mutant of `tests/cases/changed_mutants.txt` and the unmutated RTL, built and run on the model, small, errors and reset_core runs; fails on a surviving mutant or a failing control |
| `make eco-layout eco-gds eco-extract ECO_EDITS=eco/NAME_edits.txt` | A metal-only fix on the final DEF from its edit list (touched nets routed with every other wire held), its GDS and parasitics, in `build/lintel_agg_NAME/`; the name comes from the list or from `ECO_NAME` |
| `make eco-report`, `make eco-picture` | The patch report and mask change list from the two DEFs and the patch's timing, and the picture of the patch area |
| `make eco-check-spares`, `eco-check-scan`, `eco-check-floorplan`, `eco-compare-slack` | The spare check by edit list, the scan and floorplan checks with the fix's spare map, and endpoint slacks against the base (`ECO_PATCHED=PIN`, causes in `eco/NAME_slack_exceptions.txt`), each with a `-selftest` target |

`.ci/run` installs what it needs and calls `make ci`. CI also runs the
self-tests of the metal fix's spare, scan, floorplan and slack checks, 28
steps in all. A fix's layout and checks, the throughput and the mutants of
the changed lines run on request, not in CI, so that CI stays under its
20-minute aim. Release 1.3's 29 steps, which also checked ECO 1's lock,
design and patched bench (40 s), ran in 17.5 minutes from a fresh clone of
commit a49ac24 with an empty HOME on an otherwise idle machine (sign-off of
lock, design, bench, coverage and mutants 274 s, clock trees to the ECO
stage 115 s, the read-back self-test 230 s). The 28 steps were not timed as
a whole. Build results go to `build/`, which is never committed.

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

At release 1.3 (tag `v1.3`), `make eco1-handoff` builds the same views of
ECO 1's patched layout into `build/lintel_agg_eco1/handoff/`, with the spare
map marking the used spare and the mask change list beside them. Its
read-back also compares the abstract with release 1.2's and the mean clock
arrival at the port registers with release 1.2's (within 1 ps). Section 13 of the integration
notes gives what changes against release 1.2.

## RTL freeze

The RTL was frozen at commit dcd92d6, whose last RTL change is commit
402e09a; the 1.2 GHz grade and the tape-out base closed without an RTL
change. In releases 1.2 and 1.3, the RTL, flow scripts, constraints, design
files, sign-off configurations and bench of the base stayed as released, and
ECO 1 was made as patches applied to a copy. Release 2.0 is a full-mask
revision, so its sources take ECO 1's RTL, model and bench changes
directly. A later fix in metal only on release 2.0's layout is made with the
`eco-*` targets from its own edit list, on the final database of the build
folder.

## Release

Release 1.3 is the commit tagged `v1.3`: ECO 1 on the tape-out base, one
patched layout signed off as `lintel_agg_eco1` and `lintel_agg_eco1_1200`
from one commit. From a clean checkout of that tag,
`make signoff GRADE=1200` rebuilds the base's database, `make spare-stage`
its spare-stage estimate, and `make eco1-signoff` and
`make eco1-signoff GRADE=1200`, then
`make handoff handoff-readback` and `make eco1-handoff eco1-handoff-readback`
for each grade and `make eco1-correlate` for each, rebuild every result of
release 1.3 and every one of its views from committed files.
`runs/signoff.csv` holds both ECO configurations' figures (written by
`--record` in r16). Release 1.3 is commit 153bf8a: run r17 did all of the
above from a clean clone in 2 hours 23 minutes, with the lock comparison
(the ECO's views again in 11 minutes beside its last step), and its `--record` runs rewrote runs/signoff.csv unchanged. Run
the read-back's self-test (`make eco1-handoff-readback-selftest`) after the
read-back, not in the same `make -j`, since it copies the views that the
read-back builds. Commit 604990a adds the run record r17 and changes no
design, flow or check; the commits after it start release 2.0.

Release 1.2 is commit 66a2c14, tagged `v1.2`: the tape-out base, one
layout for both speed grades with spare cells, signed off as `lintel_agg`
and `lintel_agg_1200` from one commit and rebuilt in run r15
(`runs/r15_release_1_2.rst`) in 67 minutes, with a final DEF byte for byte
that of r14. Its configurations, RTL, flow, constraints, design files and
bench are unchanged in release 1.3, so `make signoff` and
`make signoff GRADE=1200` at `v1.3` still rebuild and sign off the base.

Release 1.1 is commit 5e7d1fd, tagged `v1.1`: one layout per grade and no
spare cells, rebuilt in run r13 (`runs/r13_release_1_1.rst`). Release 1.0 is
commit d267bdd, tagged `v1.0`: the 1.1 GHz grade, signed off in run r09 and
rebuilt in run r10 (`runs/r10_release.rst`). Both stay buildable from their
own commits; release 1.1's two layouts come from `make signoff` and
`make signoff GRADE=1200` at 5e7d1fd.

Open in release 1.3, each with its best figure and cause:

- The ECO's func SDCs count core_clk port delays from another register than
  release 1.2's (u_nzq_0.row_array[414] at 365.6 ps at SS, against
  u_wr_fifo.last_bits[1] at 360.2 ps), because the new wiring's coupling
  moves the clock arrivals by up to 0.17 ps and two registers lie almost
  equally near the mean. Every core_clk port budget moves by 5.2 to 5.4 ps;
  the mean arrival moves by 0.1 ps. These 30 port endpoints and one scan
  path behind the loaded head_last (51.8 ps, at 484 ps of slack) are listed
  in release 1.3's `eco/eco1_slack_exceptions.txt`; no fix was made.
- Around the used spare, 6 logic cells lie 20.0 to 20.4 um from an unused
  AND2, over the 20 um reach that the base holds; the spare check reports it
  as a figure on a patched layout.
- The workload figure with `adj_tlast` at every row end is 3.236, 0.036
  above the goal; each row end costs the decoder a cycle, since the beat
  buffer's fetch stop was left as released.
- A fix through a spare costs up to 151.7 ps of setup at SS by release
  1.2's estimate (the slowest spare gate, XOR2xp5, with 20 um of wire each
  way); ECO 1's AND2 stage cost 116.3 ps as routed. 1,996 setup endpoints
  at 0.833 ns and 324 at 0.909 ns have less slack than the estimate, all on
  core_clk, mostly in the engines and u_combine; a fix there needs a cell
  change.
- Hold at FF is +10.5 ps, 0.5 ps above the base's 10 ps margin, because the
  ECO stage repairs hold to exactly that margin on sign-off's extraction.
- The shift-mode Liberty models carry the func-mode arcs, because the model
  writer ignores the scan enable's case analysis (integration notes,
  Section 10).
- Register-file figures are estimates: the kit gives the fakeregfile macros
  a typical-only timing view (derated by 10%) and no layout, so the GDS holds
  them as empty cells and LVS takes them at their LEF pins.
- Mutants 1 and 106 survive the sign-off mutant check in both grades (28 of
  30, 19 of 20, above the bars of 26 and 14), because the sign-off bench may
  not bind into the design. They fail `make check-bound`.
- 478 of 65,567 equivalence compare points in u_combine's split multiply
  rest on random simulation in sign-off, not on a proof.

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
