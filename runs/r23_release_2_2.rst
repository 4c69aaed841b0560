.. ---------------------------------------------------------------------------
.. r23_release_2_2.rst  Release run of 2.2, write port valid and scan_en
.. ---------------------------------------------------------------------------

=====================================
r23 Release run of 2.2
=====================================

Release 2.2 mends two faults of release 2.1.1. A noc reset left
``wr_tvalid`` at 1 for three noc_clk edges, and no mode timed ``scan_en``.
Both mends went into one new layout on release 2.1's outline and pins. The
run rebuilt commit 1fac017 from one clean clone with an empty build folder
and the lock beside it (``signoff lock`` passed, the limits unchanged), on
8 threads for the layout and sign-off and 4 for the rest. Both grades gave
SIGNOFF PASS with ``--record``. The hand-off read-backs of that clone
failed on one port slack of the stand-alone constraints. Commit 96c125c
mends the constraints' writer and nothing else, and a second clean clone of
it rebuilt the layout to equal hashes and made the hand-off views and both
read-backs, which passed. Release 2.2 is commit 96c125c.

1. Steps
--------

The following table gives each step of the clone of 1fac017, its exit
status and its time (18:46 to 21:01 UTC on 23 December 2026, 2 hours 14 minutes).

=========================================================  ======  ========
Step                                                       Exit    Time
=========================================================  ======  ========
``signoff lock``                                           0       1 s
``make signoff GRADE=1200 SIGNOFF_FLAGS=--record``         0       1,984 s
``make check-noc-reset-valid``                             0       5 s
``make check-noc-reset-valid-selftest``                    0       3 s
``make check-k2``                                          0       1 s
``make check-gap-runs``                                    0       8 s
``make check-reset-seeds``                                 0       11 s
``make handoff handoff-readback GRADE=1200``               2       1,155 s
``make signoff SIGNOFF_FLAGS=--record``                    0       1,845 s
``make check-noc-reset-valid-netlist NETLIST_RUNS=synth``  0       18 s
``make check-noc-reset-valid-netlist NETLIST_RUNS=final``  0       62 s
``make check-gap-runs-netlist NETLIST_RUNS=final``         0       97 s
``make check-reset-seeds-netlist NETLIST_RUNS=final``      0       228 s
``make handoff handoff-readback GRADE=1100``               2       1,208 s
``make throughput``                                        0       16 s
``make spare-stage``                                       0       158 s
``make power-breakdown``                                   0       191 s
``make pin-table``                                         0       2 s
``make grade-table RUN=r23``                               2       2 s
``make changed-mutants``                                   0       1,058 s
=========================================================  ======  ========

Each ``make signoff`` ran every project check after the sign-off run, and
all of them passed. The pin table came out equal to the committed one. The
grade table stopped on the failed read-backs and was made again from the
second clone (below).

The following table gives the steps of the clean clone of 96c125c.

=========================================================  ======  ========
Step                                                       Exit    Time
=========================================================  ======  ========
``make gds report``                                        0       401 s
SHA-256 of synth.v, 6_final.def, 6_final.v, 6_final.spef   see     0 s
against the first clone                                    below
``make handoff handoff-readback GRADE=1200``               0       1,251 s
``make handoff handoff-readback GRADE=1100``               0       1,246 s
``make pin-table``, ``make grade-table RUN=r23``           0       4 s
=========================================================  ======  ========

The synthesized netlist, the final DEF and the final netlist equal the
first clone's by SHA-256 (02d41351..., fba7b192..., a6094e01...). The SPEF
differs only in its ``*DATE`` line, so the step as scripted exited 1 on it;
the files are equal below the header. Its sign-off figures are therefore
the first clone's. The hashes are in runs/r23_layout.sha256.

2. wr_tvalid in a noc reset
---------------------------

``noc_rst_n`` reached the write port only through its two-stage
synchronizer, and the port's valid is the output register, which the
synchronized reset clears on the edge after. A noc reset that fell while
the router held a write beat therefore left ``wr_tvalid`` at 1 at the
first three rising noc_clk edges, against AXI4-Stream (TVALID low during
reset) and the reset table. The port now shows its register's valid ANDed
with ``noc_rst_n``, and its pop, next load, transfer flag and accepted
count take the valid as shown.

``make check-noc-reset-valid`` runs reset_noc_valid, ten noc resets at six
fixed and four drawn points of the noc_clk cycle while the router holds a
beat, 10 seeds at each period. On commit 679abf6, the bench before the
mend, it failed 20 of 20:

::

   BENCH FAIL at 333.137 ns: reset_noc_valid: wr_tvalid 1 at rising noc_clk edge 1 after noc_rst_n fell, expected 0 while noc_rst_n is low

The write port's protocol check, strict in every test since that commit,
failed first in every run (``u_wr_check: tvalid 1 at rising edge 1 while
rst_n is low``). In r23 the case passed 20 of 20 in the RTL, on the
synthesized netlist and on the final netlist, and the self-test, which
puts the old port back, failed at both periods as it must.

The gate is a path from an asynchronous input to a port. The reset inputs'
bound of one core cycle times it against the write port's output budget:
+262.1 ps at SS at 0.833 ns (arrival 170.9 ps, required 433.0 ps). Shift
mode holds ``noc_rst_n`` at 1. Its 522 crossings into the write port's
registers are listed to sign-off under scheme other with their reason.

3. scan_en in shift mode
------------------------

The functional mode held ``scan_en`` at 0 and the shift mode at 1, so no
mode timed it. The shift mode now leaves it free. A first try kept the
functional bound of one core cycle on paths between the clocks in shift
mode. ``scan_en``'s delay against each clock then reached the other
clock's scan enables 1.1 ns late, and cutting those pairings left them
unbounded, which sign-off's constrained and exceptions checks failed. In
shift mode the tester drives both clocks from one source, so the shift
mode now times the paths between them as synchronous paths of 5 ns, and
hold between them stays cut. Read-back of the 1.2 GHz grade: ``scan_en``
setup +2,853.8 ps and hold +95.5 ps at SS, flat and through the model
within 0.25 ps.

Two flow faults came out of it. Functional constraints read again after the
shift ones kept the setup bounds between the clocks, so the flow's shift
timing missed by 1.5 ns and its repair resized the design; the shift
constraints are now read by one procedure that removes them. And a repair
in shift mode with slack to spare sized 19,186 cells down against the 5 ns
clocks and lost over 600 ps of functional setup; the repair now runs only
on a miss, and did not run in r23 (shift setup +662.5, +681.9 and +706.7 ps
before the tree, global route and ECO stages' repairs).

4. Outline and clock tree
-------------------------

The netlist derives a core one row taller (17,604.6 against 17,554 um2).
The floorplan keeps release 2.1's core while the netlist fills it within
0.5 points of 52% (52.13%), so the outline, pins and abstract are release
2.1's, which the read-back's derivative comparison confirmed at both
grades. With the skew goal of 30 ps the tree builder padded core_clk to
12 levels (393 to 421 ps at the tree), and sign-off read the port registers
at 370.8 ps, 35.7 ps late. Cluster sizes of 12 to 24 and the tool's own
clusters gave 364 to 467 ps at the tree, and a trunk three levels deep one
size stronger 3 ps. With a goal of 40 ps the builder keeps its own balance.
The following table compares the three trees in sign-off.

=======================  ================  =====================  ================
Figure, 1.2 GHz grade    Release 2.1, r21  Release 2.2, goal 30   Release 2.2, r23
=======================  ================  =====================  ================
Tree of core_clk         362 to 399 ps     393 to 421 ps          346 to 390 ps
core_clk arrival         340.2 ps          370.8 ps               331.1 ps
noc_clk arrival          190.0 ps          not read               185.2 ps
Port skew, both modes    12.1 ps           22.2 ps                25.0 ps
Setup at SS              +49.6 ps          +40.6 ps               +37.1 ps
Hold at FF               +10.6 ps          +12.7 ps               +10.9 ps
=======================  ================  =====================  ================

5. Results
----------

The following table gives release 2.2's figures beside release 2.1.1's,
which are run r21's.

====================================  ====================  ====================  ====================
Figure                                2.2, 1.1 GHz          2.2, 1.2 GHz          2.1.1, 1.2 GHz
====================================  ====================  ====================  ====================
Sign-off                              PASS, 28 checks       PASS, 28 checks       PASS
Setup at SS                           +113.1 ps             +37.1 ps              +49.6 ps
Hold at SS, FF                        +35.5, +10.9 ps       +35.5, +10.9 ps       +28.7, +10.6 ps
Shift mode setup at SS                +706.7 ps             +706.7 ps             not timed
Read-back flat hold at FF             +10.9 ps              +10.9 ps              +9.6 ps          
Static drop VDD, VSS                  1.63%, 1.76%          1.75%, 1.88%          1.75%, 1.89%
Power at TT, workload                 123.2 mW              131.5 mW              131.2 mW
Standard cells, power check           239.5 nJ              238.2 nJ              236.6 nJ
Idle share                            6.2%                  6.1%                  6.3%
Placed logic cells, spares            91,372, 1,360         the same              90,178, 1,360
Endpoints below a spare stage         458 (153.8 ps)        2,214 (153.8 ps)      1,323 (144.0 ps)
Coverage, mutants                     99.5/99.2%, 28/30     the same bench        the same
====================================  ====================  ====================  ====================

Report lines (1.2 GHz grade):

::

   PASS  crossings    11 of 11 items passed, 188 s
   PASS  clocks       16 of 16 items passed, 1134 s
   SIGNOFF PASS lintel_agg_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   arrival: core_clk at SS 331.2 ps at the port registers ..., reference 335.1 ps (release 1.1, 1.1 GHz grade), difference -3.9 ps: within 10 ps
   stage: 0.833 ns: 2214 of 42338 core_clk endpoints below 153.8 ps, worst slack 37.1 ps

6. The read-back of the first clone
-----------------------------------

The stand-alone constraints move each output's reference-register latency
into its output delay. The new path from ``noc_rst_n`` to ``wr_tvalid`` is
bounded by a set_max_delay that subtracts the output delay, so the file
timed it 200.6 ps more leniently than the flow's constraints:

::

   sdc func ss: 860 port slacks, largest difference 200.614 ps at wr_tvalid setup: OVER 1.0 ps

Commit 96c125c writes, for every path from a reset input to an output, a
bound of that pair that keeps its required time (632.4 ps against the moved
delay, for 433.0 ps), and the second clone's read-backs gave 0.001 ps at
most (1.2 GHz grade). Every other step of the first clone's read-backs had
passed.

7. Open and not run
-------------------

- 2,214 endpoints at 0.833 ns lie below the spare stage's cost, over the
  specification's 1,632. The new tree's skew leaves setup at +37.1 ps and
  raises the stage's cost. Closing it needs another layout.
- The port skew at SS is 22.7 ps on core_clk and 10.3 ps on noc_clk in
  func mode and 25.0 ps in shift mode, against the 10 ps aim.
- Not run: ``make correlate``, ``make energy-compare`` (the energy
  comparisons use r20's and r21's recorded figures), ``make check-digests``
  (no earlier release's runs at hand), ``make compare-views`` and ``make
  compare-layout`` (the layout is new).
- CI: 45 of 45 steps passed in 1,278 s from a clean clone of 96c125c with
  an empty HOME, beside the run's hand-off steps.
