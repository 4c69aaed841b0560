.. ---------------------------------------------------------------------------
.. r17_release_1_3.rst  Release run of 1.3 from a clean checkout
.. ---------------------------------------------------------------------------

=======================================
r17 Release run of 1.3 (ECO 1, v1.3)
=======================================

Release 1.3 is commit 153bf8a, tagged ``v1.3``. The run rebuilt it from one
clean clone of that commit, with an empty build folder and the lock beside
the clone, on 8 threads for the layout and sign-off and 4 for the rest. It
made no change to a committed file: ``--record`` rewrote runs/signoff.csv
with the figures that the release commit already holds.

1. Steps
--------

The following table gives each step, its exit status and its time. The base
views of both grades were built beside the first ECO sign-off.

==================================================================  ======  ========
Step                                                                Exit    Time
==================================================================  ======  ========
``signoff lock``                                                    0       1 s
``make signoff GRADE=1200`` (the base, every stage from synthesis)  0       2,142 s
final DEF of the base against r15's (``cmp``)                       0       0 s
``make spare-stage``                                                0       161 s
``make handoff handoff-readback``, both grades                      0, 0    421, 448 s
``make eco1-signoff GRADE=1200 SIGNOFF_FLAGS=--record``             0       2,286 s
``make eco1-signoff SIGNOFF_FLAGS=--record``                        0       1,713 s
ECO views, read-back and self-test in one make -j3, both grades     2, 2    109, 88 s
``make eco1-correlate``, both grades                                0, 0    94, 98 s
``make signoff`` (the base at 0.909 ns)                             0       1,885 s
ECO views and read-back, then the self-test, both grades            0, 0    325, 329 s
==================================================================  ======  ========

The first hand-off step failed in both grades before it read anything back:
``make -j3`` started the read-back's self-test, which has no prerequisite on
the views it copies, beside the targets that build them, and the self-test
stopped on the missing abstract. The views were built and read back by the
same targets in a ``make -j3`` of their own, and the self-test ran after
them, in the same clone (the last row).

2. Verdicts
-----------

::

   SIGNOFF PASS lintel_agg_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lintel_agg_eco1_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lintel_agg_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lintel_agg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every project check passed in each ``make eco1-signoff`` and ``make
signoff``. The base's final DEF is byte for byte r15's, and the patched DEF
byte for byte r16's, so the patch report equals r16's:

::

   patch: 1 spares used (spare_5_5_and2), 0 gates replaced
   patch: layers whose shapes differ: V1 M2 V2 M3 V3 M4
   patch: frozen layers V4 M5 V5 M6 V6 M7 V7 M8 V8 M9: unchanged
   patch: stage cost 116.3 ps as routed, 35.4 ps under the estimate
   slack: 93727 endpoints compared, 16457 differ from the base, the largest 51.846 ps
          at u_adj_fifo.u_prefetch.out_data[89]$_DFFE_PP_/SI setup SS, 31 by more than 5.0 ps (31 excepted)
   eco1 mutants: all 23 mutants of the changed lines failed a run of model small errors reset_core

The mask change list (build/lintel_agg_eco1/mask_changes.csv, beside the
views as lintel_agg.mask_changes.csv) is the following.

::

   layer,shapes_removed,shapes_added
   V1,18,20
   M2,29,31
   V2,12,20
   M3,9,28
   V3,0,22
   M4,0,12

The picture of the patch area is eco1_patch.png in this folder: the used
spare is filled red, and the four routed nets are drawn on their layers and
named.

3. Release 1.3 against release 1.2
----------------------------------

The following table compares the patched layout with the base, both from
this run, but for the base's correlation, which is r15's.

=====================================  ===============  ===============  ===============  ===============
Figure                                 1.3, 0.909 ns    1.3, 0.833 ns    1.2, 0.909 ns    1.2, 0.833 ns
=====================================  ===============  ===============  ===============  ===============
Setup at SS                            +119.2 ps        +43.2 ps         +119.2 ps        +43.2 ps
Hold at FF                             +10.5 ps         +10.5 ps         +10.5 ps         +10.5 ps
Patched endpoint, setup SS / hold FF   at 0.833 ns      +182.3 / +22.3   n/a              +182.3 / +22.3
Workload figure (adj_tlast)            3.236 (rows)     3.235 (rows)     3.36 (pass)      3.359 (pass)
Power at TT, workload                  123.7 mW         132.0 mW         126.2 mW         134.7 mW
Idle against workload                  6.6%             6.4%             6.5%             6.3%
Drop VDD / VSS                         1.61 / 1.76%     1.72 / 1.88%     1.64 / 1.80%     1.75 / 1.92%
Spares used                            1 of 1,360       1 of 1,360       0                0
Frozen check                           17 of 17         17 of 17         n/a              n/a
Correlation, flow against sign-off     -1.0 to +0.1 ps  -1.1 to +0.1 ps  within 1.0 ps    within 1.1 ps
=====================================  ===============  ===============  ===============  ===============

Power and the workload figure change because the patched bench ends an
adjacency packet at every row end. The hand-off SPEF gives sign-off's slack
on all 50 worst endpoints at both periods (0.0 ps).

4. Views
--------

Both grades' views were built from the patched layout and read back. Flat
timing with the ECO's SPEF gives setup +43.2 ps (0.833 ns) and +119.2 ps
(0.909 ns) at SS and hold +10.5 ps at FF, the abstract equals release 1.1's
and release 1.2's, and the clock arrivals hold against both:

::

   PASS lef base: outline, every pin and every supply strap equal in build/lintel_agg_eco1/handoff/lintel_agg.lef
   arrival base: core_clk at SS 337.740 ps at the port registers (u_nzq_0.row_array[414]$_DFFE_PP_/CLK,
     309.873 to 365.608 ps), release 1.2 337.623 ps (u_wr_fifo.last_bits[1]$_DFFE_PP_/CLK, 315.046 to
     360.199 ps), difference +0.118 ps: within 1 ps
   arrival base: core_clk port delays count from another register than in release 1.2, so the
     stand-alone constraints' core_clk latencies differ by -5.173 ps early and +5.409 ps late
   arrival base: noc_clk at SS 194.401 ps at the port registers, release 1.2 194.401 ps,
     difference +0.000 ps: within 1 ps
   arrival: core_clk at SS 337.7 ps ..., reference 335.1 ps (release 1.1, 1.1 GHz grade), difference +2.6 ps
   PASS eco read-back: the views' read-back, the abstract and the clock arrivals against release 1.2 passed

The self-test of the ECO's steps failed on the moved pin, the 3 ps late
clock, the missing base views and the three bad spare maps, as it must.

5. Not run
----------

The CI steps did not run in this clone. A clone of the release commit ran
them beside this run, 29 of 29 passing in 19.8 minutes on a loaded machine
(17.5 minutes on an idle one at commit a49ac24, README).
