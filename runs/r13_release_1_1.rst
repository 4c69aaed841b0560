.. ---------------------------------------------------------------------------
.. r13_release_1_1.rst  Release run of both speed grades
.. ---------------------------------------------------------------------------

=====================================================
r13 Release run of both speed grades (release 1.1)
=====================================================

The release commit 5e7d1fd was cloned into an empty folder where the
sign-off command finds the locked limits to compare, with an empty build
folder, and rebuilt by the following commands, in this order, on 8 threads
for the flow and sign-off and 4 for the views::

    make signoff GRADE=1200 SIGNOFF_FLAGS=--record THREADS=8 PLACE_THREADS=8
    make signoff SIGNOFF_FLAGS=--record THREADS=8 PLACE_THREADS=8
    make handoff handoff-readback THREADS=4 -j3
    make GRADE=1200 handoff handoff-readback THREADS=4 -j3
    make correlate THREADS=4
    make GRADE=1200 correlate THREADS=4

Every command ended with exit 0, in 83 minutes together (the 1.2 GHz
grade's sign-off with its flow and checks 36 minutes, the 1.1 GHz grade's
32, the views and read-back 6 minutes a grade, each correlation under 2).
The run decided release 1.1: both grades' results and views rebuild from
committed files of one commit. The layout pictures are layout.png (1.1 GHz,
from r09, unchanged) and layout_1200.png (1.2 GHz, this run).

1. 1.2 GHz grade
----------------

The sign-off command gave SIGNOFF PASS with 28 checks, the lock comparison
of the grade's limits, testbench and data included, and the bench, gate
simulation and power ran at the grade's 0.833 ns::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed, 1648 s
    figures: bench_engine_nnz_per_cycle=3.359 ... cell_area_um2=13920 ... power_mw=136.17 period_ns=0.833
             setup_slack_ns=0.031591 hold_slack_ns=0.011859 ... max_delays_ns=0.833
    SIGNOFF PASS lintel_agg_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote the grade's row into runs/signoff.csv, so ``record`` had
nothing to compare in this run; the rows are committed with this record.
The final DEF equals the one of r12's second layout byte for byte. Every
project check passed on it::

    AUDIT PASS build/lintel_agg_1200/6_final.def: 194523 instances, 0 unapproved
    VT build/lintel_agg_1200/6_final.def: 89223 logic instances, L 16279 (18.2%)  R 66181 (74.2%)  SL 6763 (7.6%)
    PASS scan: 16 chains of 517 to 1422 flip-flops shifted 64 bits each at 5.0 ns [build/checks_1200/6_final.v]
    PASS xprop: 6 control outputs known in all 4416 samples from 15.3 ns to 2022.7 ns [build/checks_1200/6_final.v]
    PASS xprop: 6 control outputs known in all 4416 samples from 15.3 ns to 2022.7 ns [RTL]
    PASS idle power: idle 2.311 mW is 6.6% of workload 35.080 mW (limit 15%), standard cells at TT [build/checks_1200/6_final.v]
    PASS ir VDD: 12.3 mV, 1.76% of 0.7 V (limit 3.0%)
    PASS ir VSS: 13.5 mV, 1.93% of 0.7 V (limit 3.0%)
    PASS scan enable: 20779 SE pins behind 18 levels, at most 64 loads a net
    PASS bound checks: 12 runs at 0.833 ns, each PASS

The flow's own post-route report read core_clk setup +31.6 ps at SS and hold
+11.9 ps at FF, the figures of sign-off. The three worst paths of each clock
in func mode:

======  =====  ========  ======  =========================================================================
Corner  Check  Clock     ps      Path
======  =====  ========  ======  =========================================================================
SS      setup  core_clk  +31.6   u_front_end.u_adjacency.remaining[0] to acc[97] (adjacency decoder)
SS      setup  core_clk  +31.8   u_engine_1.u_row_end.multiply_sum[25] to part_low[33] (row-end multiply)
SS      setup  core_clk  +31.8   u_engine_1.u_row_end.multiply_sum[25] to part_low[34]
SS      setup  noc_clk   +214.2  u_wr_fifo.read_ptr[2] to u_wr_fifo.issue_in_packet
SS      setup  noc_clk   +226.3  wr_tready to the clock gate clockgate$_53
SS      setup  noc_clk   +227.7  wr_tready to the clock gate clockgate$_54
FF      hold   core_clk  +11.9   u_engine_0.u_row_end.record_entry[71] to record_entry[8]
FF      hold   core_clk  +12.2   u_engine_0.u_row_end.record_entry[22] to record_entry[72]
FF      hold   core_clk  +12.2   u_engine_2.g_lane[4].u_lane.candidate_bank[2] to fifo_count[4]
FF      hold   noc_clk   +13.6   u_wr_fifo.m_tdata[126] to m_tdata[12]
FF      hold   noc_clk   +13.7   u_wr_fifo.u_prefetch.third[91] to second[27]
FF      hold   noc_clk   +13.8   u_wr_fifo.m_tdata[62] to m_tdata[20]
======  =====  ========  ======  =========================================================================

2. 1.1 GHz grade
----------------

The sign-off command gave SIGNOFF PASS with 28 checks, the lock comparison
included::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1468 s
    SIGNOFF PASS lintel_agg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The final DEF is byte for byte release 1.0's (r10, and so r09), so every
layout, timing, power and drop figure equals r09's, and ``--record`` left the
grade's rows of runs/signoff.csv unchanged. Every project check passed; the
idle-power check now reads the extraction stage's SPEF, which gives 2.161 mW
against 31.066 mW, 7.0% (release 1.0, on the layout tool's SPEF: 2.172
against 31.428 mW, 6.9%)::

    PASS scan: 16 chains of 519 to 1415 flip-flops shifted 64 bits each at 5.0 ns [build/checks/6_final.v]
    PASS xprop: 6 control outputs known in all 4215 samples from 15.3 ns to 2022.7 ns [build/checks/6_final.v]
    PASS idle power: idle 2.161 mW is 7.0% of workload 31.066 mW (limit 15%), standard cells at TT [build/checks/6_final.v]
    PASS ir VDD: 11.4 mV, 1.63% of 0.7 V (limit 3.0%)
    PASS ir VSS: 12.5 mV, 1.79% of 0.7 V (limit 3.0%)
    PASS scan enable: 20779 SE pins behind 18 levels, at most 64 loads a net
    PASS bound checks: 12 runs at 0.909 ns, each PASS

The flow's post-route report read core_clk setup +37.6 ps at SS and hold
+12.0 ps at FF (sign-off +38.3 and +12.0).

3. Views and read-back
----------------------

Both grades' views were built from their final databases and read back
without a miss (``PASS read-back: every step ran and passed`` in each
readback.txt). Flat timing with each grade's hand-off SPEF::

    1.1 GHz  flat slack: ss alone_func_ss.txt: worst setup slack 38.324 ps (clock core_clk)
    1.1 GHz  flat slack: ff alone_func_ff.txt: worst hold slack 12.001 ps (clock core_clk)
    1.2 GHz  flat slack: ss alone_func_ss.txt: worst setup slack 31.591 ps (clock core_clk)
    1.2 GHz  flat slack: ff alone_func_ff.txt: worst hold slack 11.859 ps (clock core_clk)
    1.2 GHz  PASS lef grades: outline, every pin and every supply strap equal in build/lintel_agg_1200/handoff/lintel_agg.lef

The 1.2 GHz grade's GDS holds 353 cells below the top (1.1 GHz: 328), two of
them the empty register files; its abstract has 432 signal pins (395 on M5
north, 37 on M4 west) and VDD and VSS on the same 21 M8 and 25 or 26 M9
straps. Its stand-alone SDC gave the flow's slack on every clock in both
modes (difference 0.000 ps), and its models agreed with flat timing within
6.1 ps at SS and 5.3 ps at FF over 854 clocked port slacks (1.1 GHz: 5.4 and
3.8 ps). Its Liberty gives core_clk insertion delays of 315.9 to 421.3 ps at
SS (1.1 GHz: 303.2 to 420.2) and noc_clk 184.8 to 273.9 ps (154.6 to 245.2).

``make correlate`` on sign-off's 50 worst core_clk endpoints at SS::

    1.1 GHz  correlate: flow: every endpoint within 5.0 ps (slack -0.2 mean, -1.0 to +0.1)
    1.1 GHz  correlate: handoff: every endpoint within 5.0 ps (0.0)
    1.2 GHz  correlate: flow: every endpoint within 5.0 ps (slack -0.1 mean, -0.9 to +0.1)
    1.2 GHz  correlate: handoff: every endpoint within 5.0 ps (0.0)

4. Both grades against release 1.0
----------------------------------

=====================================  ==================  ==================  ==================
Figure                                 Release 1.0         1.1 GHz, r13        1.2 GHz, r13
=====================================  ==================  ==================  ==================
Sign-off                               PASS (r09, r10)     PASS                PASS
core_clk period                        0.909 ns            0.909 ns            0.833 ns
Setup, func, SS (sign-off)             +38.3 ps            +38.3 ps            +31.6 ps
Setup, flat with hand-off SPEF, SS     +24.1 ps            +38.3 ps            +31.6 ps
Hold, func, FF                         +12.0 ps            +12.0 ps            +11.9 ps
Bench figure                           3.36                3.36                3.359
Power at TT (register files)           126.4 (95.3) mW     126.4 (95.3) mW     136.2 (101.2) mW
Idle share                             6.9%                7.0%                6.6%
Drop VDD, VSS                          1.63%, 1.79%        1.63%, 1.79%        1.76%, 1.93%
SLVT share                             6.0%                6.0%                7.6%
Placed logic cells                     87,600              87,600              89,223
core_clk, noc_clk arrival at SS        335.1, 190.2 ps     335.1, 190.2 ps     343.1, 222.5 ps
Final DEF                              r09's               equal to r09's      its own
=====================================  ==================  ==================  ==================

The integration notes' tables (doc/integration_grades.rst) were generated
from this run's reports by ``make grade-table RUN=r13``.

5. Checks of the plan's review
------------------------------

A search of the release commit for 0.909 outside the 1.1 GHz grade's
settings (``git grep -n "0\.909\|\b909\b"`` without docs and run records)
finds the grade's constraint settings, design file and locked limits, and
the locked testbench's default period (tb/lintel_agg_tb.sv, lines 15, 28 and
29), which the testbench lock keeps; every run passes the grade's period.

The testbench and its data are locked unchanged for the 1.2 GHz grade
(``lock: 0 of 14 locked files are missing or changed``), and the bound
checks ran on the unchanged RTL at 0.833 ns.

Not run in this record: CI, which ran on the same commit in a fresh clone
beside this run (README, Building). Not judged: antenna rules (the kit has
none), DRC classes that stock blocks also break, and the 478 equivalence
compare points of u_combine that rest on random cycles, as in r09.
