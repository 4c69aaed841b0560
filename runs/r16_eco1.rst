.. ---------------------------------------------------------------------------
.. r16_eco1.rst  ECO 1 in metal only on the tape-out base
.. ---------------------------------------------------------------------------

============================================
r16 ECO 1 in metal only on the tape-out base
============================================

ECO 1 lets ``adj_tlast`` end an adjacency packet at the last beat of any
row (LINTEL-AGG Specification, Sections 4.1 and 9.7). It was made as a
scripted stage on release 1.2's final DEF, rebuilt by make from the released
flow, and signed off as ``lintel_agg_eco1_1200`` and ``lintel_agg_eco1`` on
the one patched layout. The RTL change is two lines of the front end's
adjacency checks, applied as a patch to a copy of the sources together with
the patches of the model and the bench.

1. The gate-level patch
-----------------------

The row check and the index check share one term in the base's netlist, the
mismatch of head_last and row_is_last (net _026497_, from OAI22 _076661_,
whose inputs are row_is_last, its inverse and two buffered copies of
head_last). Its only loads are _100693_ and _101037_, in the cone of
u_front_end.error_q alone. ECO 1 needs row_is_last and not head_last there,
which is the mismatch gated with the inverted head_last.

Two patches were considered. A spare NOR2 of row_is_last's inverse and
head_last in place of the OAI22 is one stage, but replacing the OAI22 ties
its inputs, and two of its input nets, _026342_ and net687, carry wiring on
M5 that would then change. The patch that was built leaves the OAI22 in use
and puts a spare AND2 behind it: A on the mismatch, B on _002585_ (the QN of
u_adj_buffer.last_0, the inverted head_last), and its output, the new net
eco1_row_end_fault, drives the three pins of the two loads. Every net that
gains or loses a pin is routed on M1 to M4 only. The edit stage first picked
spare_4_5_and2 and then refused it: spare_5_5_and2 lies 16.8 um from the
mean place of the cells that it joins, against 17.1 um.

2. Timing of the patch
----------------------

The edit stage timed the patch at the 1.2 GHz period with placement
estimates of every net, before and after the edits. The stage was then timed
again on the routed layout with the extraction stage's parasitics. The
figures are the setup and hold slack through _100693_/B, the worst of the
three moved pins.

========================  ===========  ===========  ===========  ===========
Wire                      Setup base   Setup patch  Hold base    Hold patch
========================  ===========  ===========  ===========  ===========
Estimated (placement)     +304.5 ps    +203.9 ps    +126.8 ps    +128.7 ps
Routed (extraction)       +300.2 ps    +195.9 ps    +129.1 ps    +131.0 ps
========================  ===========  ===========  ===========  ===========

As routed, the spare stage adds 116.3 ps to the latest arrival at the moved
pins at SS, 35.4 ps under release 1.2's estimate of 151.7 ps for one spare
stage. About 69 ps of it is the longer wire from the OAI22 (xp5) to the
spare, 14 um away, and the rest the AND2. The error register's worst path
runs elsewhere, so its setup slack stays at +182.3 ps (182.3 in the base)
and its hold at +22.3 ps.

3. Routing
----------

The route session held 92,621 nets as 1,627,721 fixed shapes and routed the
four touched nets (64 um of global route) in about 7 s on 8 threads. The
detailed router's first pass left 3 violations and its second none. Only
the four nets' wiring was copied into the base's DEF, so every other line of
the DEF is the base's. The two DEFs differ as follows, and sign-off's frozen
check (17 of 17 items, 4 nets rerouted) agrees that V4 to M9 are the
base's.

::

   patch: layers whose shapes differ: V1 M2 V2 M3 V3 M4
     V1      18 removed    20 added
     M2      29 removed    31 added
     V2      12 removed    20 added
     M3       9 removed    28 added
     V3       0 removed    22 added
     M4       0 removed    12 added
   patch: frozen layers V4 M5 V5 M6 V6 M7 V7 M8 V8 M9: unchanged

4. Endpoint slacks
------------------

The first comparison of every endpoint's slack with the base's (setup at SS
and hold at FF, at 0.833 ns) failed: 16,457 of 93,727 endpoints moved, 31 by
more than 5 ps. One of the 31 is the scan path from u_adj_buffer.last_0 to
the next chain flip-flop, whose QN now carries the spare's input and about
20 um of wire (setup 535.9 to 484.0 ps, hold 39.2 to 57.4 ps). The other 30
are every core_clk port path, moved by 5.2 to 5.3 ps. The port budgets count
from the port register nearest the mean core_clk arrival (sign-off's SDC
helper), and the base has two registers almost equally near that mean. The
new wiring couples into the clock wiring, which moves the arrivals at up to
22,459 clock pins by 0.1 to 0.17 ps, and the choice moved from
u_wr_fifo.last_bits[1] (360.2 ps at SS) to u_nzq_0.row_array[414]
(365.6 ps). The 31 endpoints are listed with these causes in
eco/eco1_slack_exceptions.txt, and the comparison then passes. No patched
endpoint misses its floor.

5. Sign-off and checks at 0.833 ns
----------------------------------

``make eco1-signoff GRADE=1200`` ran the whole sign-off on the patched
layout and every project check. Every check passed but ``record``, since
runs/signoff.csv had no row for the configuration yet:

::

   SIGNOFF FAIL lintel_agg_eco1_1200 (not signed off): 29 passed; failed: record
   figures: bench_engine_nnz_per_cycle=3.235 power_mw=131.96 period_ns=0.833
            setup_slack_ns=0.043166 hold_slack_ns=0.010461 synth_cells=71819

Equivalence proved all 20,821 registers' next states and 134 outputs of the
patched layout equal to the resynthesized patched RTL. Setup (+43.2 ps at
SS) and hold (+10.5 ps at FF) are the base's, since the worst paths lie
elsewhere. Power fell from 134.7 to 132.0 mW because the workload run now
ends a packet at every row end. Coverage (99.5% of lines, 99.2% of
branches, the base's uncovered lines) and mutants (28 of 30, 19 of 20, the
base's survivors 1 and 106) hold on the patched RTL. The 23 mutants of the
changed lines, each operand and operator of the new term inverted or stuck
and the old rule put back in each check, all failed a run (``make
eco1-mutants``). The patched bench fails on release 1.2's RTL in its small,
errors and reset_core runs.

The project's checks passed: cell list, xprop, idle power (6.4%), drop
(VDD 1.72%, VSS 1.88%), bound checks, spares (1 used, 1,359 unused), scan
(16 chains, the 160 unused spare flip-flops exempt), floorplan and the slack
comparison. With the AND2 of cluster 5_5 used, 6 logic cells lie more than
20 um from an unused AND2, the farthest 20.4 um, which the check reports as
a figure on a patched layout.

The workload run gave the following figures, with ``adj_tlast`` at every row
end (the run that sign-off's goal reads) and once per pass
(``+adj_tlast=pass``).

==============================  ==========  ==========
Bench build                     Row ends    Pass end
==============================  ==========  ==========
Sign-off's, 0.833 ns            3.235       3.359
Sign-off's, 0.909 ns            3.236       3.360
The project's, both periods     3.262       3.375
==============================  ==========  ==========

The goal of 3.2 holds, so the beat buffer's fetch stop stays as released.

6. Views
--------

``make eco1-handoff eco1-handoff-readback`` built and read back the views at
both periods. Flat timing with the ECO's SPEF has no negative slack (setup
+43.2 ps at 0.833 ns and +119.2 ps at 0.909 ns, hold +10.5 ps at FF), the
abstract equals release 1.2's and release 1.1's, and the mean core_clk
arrival at the port registers is 337.7 ps at SS, 0.1 ps above release 1.2's
(noc_clk unchanged). Every figure of the Liberty models lies within 0.45 ps
of release 1.2's. The func SDCs count core_clk port delays from
u_nzq_0.row_array[414], as section 4 explains.

7. Sign-off at 0.909 ns and the recorded figures
------------------------------------------------

``signoff run signoff/lintel_agg_eco1.toml --record`` on the same layout gave
SIGNOFF PASS (29 passed; record wrote its 19 figures): setup +119.2 ps at SS,
hold +10.5 ps at FF, power 123.7 mW, bench 3.236. ``make eco1-signoff-checks``
at 0.909 ns then passed every project check (idle 6.6%, drop VDD 1.61% and
VSS 1.76%, the rest as at 0.833 ns). The 0.833 ns configuration's figures
were recorded by a second run of the checks that give them (``--only
bench,size,placement,routing,power,slack,exceptions,constrained
--record``), with the same figures as its whole run above. Both
configurations' rows are in runs/signoff.csv.

8. Not done
-----------

No fix was made for the 31 listed endpoints, since none is near its limit
and the cause of 30 of them is the choice of reference register, not a
delay. The AND2 reach of 20.4 um around the used spare was left as it is.
