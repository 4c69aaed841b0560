.. ---------------------------------------------------------------------------
.. r24_release_2_3.rst  Release run of 2.3, port registers and spare stage
.. ---------------------------------------------------------------------------

=====================================
r24 Release run of 2.3
=====================================

Release 2.2's layout met its timing but spread the port registers (port
skew 22.7 ps on core_clk and 10.3 ps on noc_clk at SS) and left 2,214
endpoints at 0.833 ns below a spare stage's cost of 153.8 ps, against the
specification's 1,632. Release 2.3 keeps release 2.2's RTL, constraints
and synthesized netlist and lays it out again with two flow changes: the
port registers are balanced by their leaf buffers' sizes, and global
routing repairs setup towards a spare stage's cost. The run rebuilt commit
c65756a from one clean clone with an empty build folder and the lock beside
it (``signoff lock`` passed, the limits unchanged), on 8 threads for the
layout and sign-off and 4 for the rest. Both grades gave SIGNOFF PASS with
``--record``. Release 2.3 is commit c65756a.

1. Steps
--------

The following table gives each step of the clone of c65756a, its exit
status and its time (00:37 to 02:29 UTC on 24 December 2026, 1 hour 52
minutes; the power breakdown of the 1.2 GHz grade ran in the same clone
right after).

=========================================================  ======  ========
Step                                                       Exit    Time
=========================================================  ======  ========
``signoff lock``                                           0       1 s
``make signoff GRADE=1200 SIGNOFF_FLAGS=--record``         0       2,063 s
``make spare-stage``                                       0       162 s
``make check-noc-reset-valid``                             0       5 s
``make check-k2``                                          0       3 s
``make check-gap-runs``                                    0       9 s
``make check-reset-seeds``                                 0       14 s
``make handoff handoff-readback GRADE=1200``               0       1,273 s
``make correlate GRADE=1200``                              0       100 s
``make signoff SIGNOFF_FLAGS=--record``                    0       1,548 s
``make check-noc-reset-valid-netlist NETLIST_RUNS=final``  0       44 s
``make check-gap-runs-netlist NETLIST_RUNS=final``         0       102 s
``make check-reset-seeds-netlist NETLIST_RUNS=final``      0       179 s
``make handoff handoff-readback GRADE=1100``               0       1,070 s
``make throughput``                                        0       13 s
``make power-breakdown``                                   0       156 s
``make pin-table``                                         0       2 s
``make grade-table RUN=r24``                               0       2 s
``make power-breakdown GRADE=1200``                        0       141 s
=========================================================  ======  ========

Each ``make signoff`` ran every project check after the sign-off run, and
all of them passed. The pin table came out equal to the committed one, and
the grade table and ``runs/signoff.csv`` changed with the new figures. The
synthesized netlist equals release 2.2's by SHA-256, and so does the
placed DEF before the clock tree. ``make changed-mutants``, ``make
check-digests``, ``make compare-views`` and ``make energy-compare`` were
not run: the RTL and bench are release 2.2's, and the energy is compared
with the recorded figures of runs r20 and r21. ``make ci`` ran from a
fresh clone of c65756a with an empty HOME beside the run's first sign-off:
45 of 45 steps in 1,260 s.

2. The check that fails before the mend
---------------------------------------

Commit c2467d9 makes ``make spare-stage`` fail when more endpoints at the
layout's period lie below the cost than the specification allows. Run on
release 2.2's layout (r23's build folder) with the scripts of c2467d9, it
failed with exit status 2::

    FAIL spare stage: 2214 endpoints at 0.833 ns below the cost of 153.8 ps, over the limit of 1632
    stage: cost of one spare stage 153.8 ps, percentile 90 over 50 paths of the worst of 10 spare gates
    stage: 0.833 ns: 2214 endpoints below the cost, at most 1632 allowed: over the limit

In r24 the same target passed (Section 5). Its self-test, in CI, fails a
count of 2 at a limit of 1 and passes it at a limit of 2.

3. Layouts tried before the release
-----------------------------------

Each layout below took release 2.2's synthesized netlist through the whole
flow to the final report, on 8 threads, from the commit's flow with the
change named; none was signed off in full. Setup is the flow's final timing
at SS at 0.833 ns. Spare stage is ``make spare-stage`` on the final layout:
endpoints at 0.833 ns below the cost, with the cost. Power is the
project's power check at 0.909 ns: the standard-cell power of the workload
at TT (release 2.2: 27.299 mW; 27.66 mW is 1% above release 2.0.1's
energy).

====  ==================================================  ========  ====================  =========
Try   Change from release 2.2's flow                      Setup     Spare stage           Power
====  ==================================================  ========  ====================  =========
t1    skew goal 30 ps, trunk buffers up to BUFx16f on     n/a       not run               not run
      3 levels, a delay buffer on each early port
      register
t2    one tree per clock (core_clk 40 ps, noc_clk 30 ps)  n/a       not run               not run
t3    delay buffer on early port registers, no spare      +35.2     2,356 (169.4 ps)      27.487 mW
      repair
t4    t3 and Vt-only repair to 160 ps, SLVT allowed       +66.5     1,060 (161.9 ps)      27.907 mW
t5    t3 and Vt-only repair to 130 ps, SLVT allowed       +45.8     963 (134.4 ps)        27.493 mW
t6    t3 and Vt-only repair to 160 ps, LVT at most        +54.4     1,111 (154.2 ps)      27.620 mW
t7    leaf buffer sizes behind the tree and in the ECO    +40.7     1,890 (192.0 ps)      not run
      stage, Vt-only repair to 160 ps, LVT at most
t8    t7 and 40 ps more for registers behind adder        +37.4     1,271 (137.9 ps)      27.491 mW
      outputs (release 2.3)
====  ==================================================  ========  ====================  =========

- t1: the skew goal of 30 ps padded core_clk's early branches to the
  deepest one (393 to 421 ps at the tree). The port registers' mean came
  in at 396.4 ps on the flow's final timing, about 34 ps after release
  1.1's insertion delay once scaled to sign-off, and one size up on the
  first five trunk levels (up to BUFx24) won back at most 19 ps at the
  tree. The skew goal stays 40 ps.
- t2: with one tree per clock (``-clk_nets``), the nets behind the clock
  gates got no tree (core_clk up to 1.77 ns, 3.5 ns of slew); stopped
  after the tree.
- Before t3, repairs to 100 and 160 ps on release 2.2's routed database in
  the ECO stage changed no cell (the router judged no step worth its
  area), and a repair to 160 ps with every move on global routes gave
  +134.3 ps but took about 24,000 resized cells and 1,400 buffers, with
  14% more standard-cell power in a vectorless estimate at SS; its spare
  stage run stopped on an endpoint with paths in two path groups, which
  c2467d9 mends.
- t4 and t5: SLVT costs energy (t4, +2.2% against release 2.2's power,
  +1.9% in energy against release 2.0.1's). t5 met the count only because
  its cost came out low: at a cost of 155 ps it would have had 1,615.
- t6 met the count within the energy bound. Its sign-off clock check
  (slack, electrical and clocks only) read the port skew at 9.2 ps on
  core_clk and 10.2 ps on noc_clk: the delay buffer on in_packet, +9.5 ps
  on the flow's estimate, overshot.
- t7: the leaf buffer sizes brought the port skew on the flow's final
  timing to 6.8 and 5.2 ps, but 6 of the 50 worst paths ended on a full
  adder's SN output, where a spare stage costs 190 to 222 ps, so the cost
  was 192.0 ps. The slack below 155 ps was that of t6 (1,151 against
  1,132 endpoints).
- t8 gives the 152 registers behind an FAx1 or HAxp5 output 40 ps more
  during the repairs on global routes. No adder output is left among the
  50 worst paths. The release run rebuilt t8's final DEF to the same
  SHA-256.

4. Sign-off
-----------

Both grades gave SIGNOFF PASS, 28 checks passed and 6 not applicable
(frozen, antenna, rebuilt, levels, faults, record), with an empty pending
list. Excerpts of the two reports::

    lintel_agg_1200: period_ns=0.833 setup_slack_ns=0.037528 hold_slack_ns=0.010536 power_mw=131.72
                     synth_cells=71104 die_area_um2=35385 cell_area_um2=13828 bench_engine_nnz_per_cycle=3.4
    lintel_agg:      period_ns=0.909 setup_slack_ns=0.11353 hold_slack_ns=0.010536 power_mw=123.39
    slack setup/func/SS 0.037528 ns, u_vbuf_1.g_node.node_q[3]$_DFFE_PP_/QN to u_vbuf_1.u_bank_2.u_macro/wdata_in[43] (1.2 GHz)
    slack hold/func/FF 0.010536 ns, u_engine_2.u_dispatch.word_store[22]$_DFFE_PP_/QN (both grades)
    ir drop/VDD 1.6331 % and drop/VSS 1.7634 % (1.1 GHz); 1.7471 % and 1.8844 % (1.2 GHz)
    electrical slew/func/SS 0 pins over; worst hold23558/Y 0.3025 ns (at most 0.32)
    coverage lines 99.508 %, branches 99.208 %; mutants 28 of 30, control 19 of 20

The project checks of ``make signoff`` passed at both grades, among them
the spare check (1,360 spares, 1.48% of 91,845 logic instances, every
logic cell within 17.74 um of each gate type and 17.10 um of a spare
flip-flop), the scan shift of 16 chains, the floorplan check (52.1% at the
floorplan, 57.6% placed), the idle power (6.1% and 6.0%), the bound
checks and the cell-list audit (0 unapproved; 7.9% SLVT, 26.3% LVT).

5. Clocks and spare stage
-------------------------

Sign-off's clock check, func mode, identical at both grades::

    port_skew/func/SS/core_clk 0.0049879 ns, u_engine_2.g_lane[0].u_lane.sum[25]$_DFFE_PP_/CLK at 0.3352, mean 0.3302
    port_skew/func/SS/noc_clk  0.0029671 ns, u_wr_fifo.m_tdata[0]$_DFFE_PP_/CLK at 0.1885, mean 0.1855
    port_skew/shift/SS/core_clk 0.024331 ns; port_skew/shift/SS/noc_clk 0.012156 ns
    slew/func/TT 38.901 ps (at most 60), u_col_fifo.u_prefetch.inflight$_DFF_P_/CLK
    clock_skew_ns 0.0414

The flow's balancing (``4_cts.log`` and ``6_eco.log``)::

    cts-tree: 30 core_clk port registers at SS, arrival 363.8 to 399.1 ps, mean 388.7 ps, port skew 24.8 ps
    cts-tree: 789 noc_clk port registers at SS, arrival 194.5 to 212.0 ps, mean 207.3 ps, port skew 12.9 ps
    cts: 7 leaf buffers resized and 0 port registers given a clock buffer of their own
    cts-balanced: core_clk port skew 7.9 ps; noc_clk port skew 5.8 ps
    eco: core_clk port skew 8.0 ps; noc_clk 9.9 ps (routed parasitics, before the ECO's sizing)
    eco: 7 leaf buffers resized and 0 port registers given a clock buffer of their own
    eco-balanced: core_clk port skew 6.5 ps; noc_clk 5.1 ps

The hand-off read-backs passed at both grades and found the port
registers' arrivals at SS 4.9 ps (core_clk) and 4.5 ps (noc_clk) before
release 1.1's 1.1 GHz grade, within 10 ps.

``make spare-stage``::

    stage: cost of one spare stage 137.9 ps, percentile 90 over 50 paths of the worst of 10 spare gates
    stage: 0.833 ns: 1271 of 42338 core_clk endpoints below 137.9 ps, worst slack 37.5 ps
    stage: 0.833 ns: 0 of 2537 noc_clk endpoints below 137.9 ps, worst slack 206.9 ps
    stage: 0.909 ns: 112 of 42338 core_clk endpoints below 137.9 ps, worst slack 113.5 ps
    stage: 0.833 ns: 1271 endpoints below the cost, at most 1632 allowed: within the limit

By unit at 0.833 ns: u_combine 301, u_engine_0 287, u_engine_1 320,
u_engine_2 325, the rest 38. Counted against other costs from the same
endpoint table, 1,583 endpoints lie below 155 ps and 1,696 below 160 ps.

6. Correlation, energy and the rest
-----------------------------------

``make correlate GRADE=1200`` passed on the 50 worst endpoints of
sign-off at 0.833 ns::

    correlate: flow against signoff: worst 37.4 ps, same startpoint on 50 of 50, slack -1.2 to +0.1 ps
    correlate: flow: every endpoint within 5.0 ps
    correlate: handoff against signoff: worst 37.5 ps, every part 0.0 ps
    correlate: handoff: every endpoint within 5.0 ps

Release 2.1's miss (run r21, up to 6.9 ps) came from AO221x2 cells with
tied inputs on its worst paths; none is on r24's 50 worst paths.

Energy of the standard cells in the workload window at TT (project power
check, run at each grade's period):

==========  ===========  ===========  ==============  ============
Grade       Power        Energy       vs 2.0.1        vs 1.3
==========  ===========  ===========  ==============  ============
1.1 GHz     27.491 mW    241.2 nJ     +0.4% (240.3)   -13.5%
1.2 GHz     29.866 mW    239.9 nJ     +0.3% (239.3)   -13.7%
==========  ===========  ===========  ==============  ============

``make power-breakdown`` gave 240.67 nJ of standard cells and 1,082.71 nJ
in all at 1.1 GHz, and 239.35 and 1,058.11 nJ at 1.2 GHz. ``make
throughput``: 3.397 and 3.400 nonzeros per core cycle, row and pass equal.
The noc reset case passed 20 of 20 runs in the RTL and on the final
netlist, the gap runs 24 of 24 and the reset seeds 120 of 120 in both, and
the K2 case 2 of 2.
