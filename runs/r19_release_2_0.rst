.. ---------------------------------------------------------------------------
.. r19_release_2_0.rst  Release run of 2.0 from a clean checkout
.. ---------------------------------------------------------------------------

=================================
r19 Release run of 2.0
=================================

Release 2.0 is commit 49eec9b. The run rebuilt it from one clean clone of
that commit, with an empty build folder and the lock beside the clone, on 8
threads for the layout and sign-off and 4 for the rest. Its ``--record``
runs wrote the new figures of both configurations into runs/signoff.csv,
and ``make grade-table RUN=r19`` rewrote the grades' tables of the
integration notes; both files are committed after the release commit with
this record. ``make pin-table`` wrote the pin table unchanged. Beside it,
release 1.3 was rebuilt for its spare-stage count (Section 6).

1. Steps
--------

The following table gives each step, its exit status and its time.

==================================================  ======  ========
Step                                                Exit    Time
==================================================  ======  ========
``signoff lock``                                    0       0 s
``make signoff GRADE=1200 SIGNOFF_FLAGS=--record``  0       1,740 s
``make spare-stage``                                0       167 s
``make handoff handoff-readback GRADE=1200``        0       913 s
``make handoff handoff-readback GRADE=1100``        0       790 s
``make signoff SIGNOFF_FLAGS=--record``             0       1,374 s
``make correlate``, both grades                     0, 0    93, 93 s
``make power-breakdown``, both grades               0, 0    131, 146 s
``make pin-table``, ``make grade-table RUN=r19``    0, 0    2, 1 s
``make throughput``                                 0       14 s
``make changed-mutants``                            0       852 s
==================================================  ======  ========

``make signoff`` exits 0 on SIGNOFF OPEN, and each of its runs was followed
by every project check, all of which passed. The steps took 1 hour 45
minutes in all. ``make changed-mutants`` killed 66 of 66 mutants of the
lines changed since release 1.2 (ECO 1's rule and the fetch stop), each by
the model, small, errors or reset_core run, the throughput comparison or the
fetch checks at 0.909 ns, with the unmutated control passing them all.

2. Verdicts
-----------

::

   SIGNOFF OPEN lintel_agg_1200 (not signed off): 26 passed; open: bench, mutants;
     not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN lintel_agg (not signed off): 26 passed; open: coverage, gatesim;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

Neither grade is signed off. Every check passed but four items, which are
the rows of the pending list (tb/pending) and have one cause: the locked
testbench's row-end test draws a random tile and stops on its own guard,
'row N-1 of 0', when that tile's last row comes out empty. The tile is
drawn from the one random stream that the stream sources' gaps and the
write sink's stalls also draw from, so which tile it gets follows the
design's cycle timing and the simulation build, not the seed alone. With
the pass-end fetch stop the draw changed, and test=small,seed=1 stops
before the design's output is judged in these runs:

::

   OPEN  bench (0.833 ns)     fail run/test=small,seed=1: BENCH FAIL at 24652.137 ns: tile 10:
                              6 empty rows, 6 rows of 17 or more, row N-1 of 0
   OPEN  mutants (0.833 ns)   error run: with no mutant on, run test=small,seed=1 ... does not
                              pass on the RTL as Yosys reads it: ... row N-1 of 0
   OPEN  coverage (0.909 ns)  error run: run test=small,seed=1 ... BENCH FAIL at 25519.137 ns:
                              tile 10: 8 empty rows, 8 rows of 17 or more, row N-1 of 0
   OPEN  gatesim (0.909 ns)   fail synth/test=small,seed=1: fails from seed1, seed2, seed3, ones:
                              ... row N-1 of 0

The same test passes in the bench check at 0.909 ns (16 of 16), in the
coverage build at 0.833 ns (lines 99.5%, branches 99.2%), in the mutant
check at 0.909 ns (28 of 30, 19 of 20 in control, survivors 1 and 106 as
in every release) and on the final netlist at both periods (gatesim 24 of
24 at 0.833 ns, and all 12 runs of the final netlist at 0.909 ns). Each bar
is therefore met at one of the two periods, on the same RTL and bench, and
missed at the other only where the testbench stopped itself. The fix
belongs in the locked testbench, for example drawing that tile again until
row N-1 is non-empty; the design was not changed to move the draw.

3. Release 2.0 against release 1.3
----------------------------------

Release 1.3's figures are r17's sign-off of the patched layout (the
ECO 1 configurations) and r18's breakdown of it. Both releases run the same
locked bench, with ``adj_tlast`` at every row end in the workload run.

=====================================  ===============  ===============  ===============  ===============
Figure                                 2.0, 0.909 ns    2.0, 0.833 ns    1.3, 0.909 ns    1.3, 0.833 ns
=====================================  ===============  ===============  ===============  ===============
Setup at SS                            +112.0 ps        +36.0 ps         +119.2 ps        +43.2 ps
Hold at SS / FF                        +29.9 / +12.4    +29.9 / +12.4    +29.3 / +10.5    +29.3 / +10.5
Workload figure, adj_tlast every row   3.36             3.359            3.236            3.235
Workload window                        8,819 ns         8,083 ns         9,155 ns         8,392 ns
Power at TT, workload                  122.4 mW         130.6 mW         123.7 mW         132.0 mW
Energy at TT, workload                 1,079.5 nJ       1,055.6 nJ       1,132.0 nJ       1,107.4 nJ
Idle against workload                  6.6%             6.5%             6.6%             6.4%
Drop VDD / VSS                         1.63 / 1.75%     1.74 / 1.87%     1.61 / 1.76%     1.72 / 1.88%
Clock arrival SS, core / noc           339.8 / 184.7    the same         337.7 / 194.2    the same
Port skew SS, core_clk                 17.3 ps          the same         7.7 ps           the same
Standard-cell area                     13,707 um2       the same         14,047 um2       the same
Placed logic cells                     90,327           the same         90,479           the same
Correlation, flow against sign-off     -3.2 to +0.1 ps  -3.2 to +0.1 ps  -1.0 to +0.1 ps  -1.1 to +0.1 ps
=====================================  ===============  ===============  ===============  ===============

The hand-off SPEF gives sign-off's slack on all 50 worst endpoints at both
periods (0.0 ps), and every flow slack is within 5 ps of sign-off's.
The workload window is 3.7% shorter at each period because a row end with
``adj_tlast`` no longer costs the decoder a cycle. ``make throughput`` on
the project's bench gave 3.375 nonzeros per cycle with ``adj_tlast`` at
every row end and once per pass, at both periods.

4. Power and energy
-------------------

The breakdown (``make power-breakdown``) reads this run's sign-off power
table by the method of run r18. The classes add up to sign-off's
``power_mw`` within 0.001%. The following table gives the workload energy
of each class, release 2.0 against release 1.3 (r18).

=========================  ===========  ===========  ===========  ===========  ===========  ===========
Class, nJ                  2.0, 0.909   1.3, 0.909   Change       2.0, 0.833   1.3, 0.833   Change
=========================  ===========  ===========  ===========  ===========  ===========  ===========
Clock buffers              52.81        72.85        -27.5%       52.60        72.55        -27.5%
Clock gates                17.43        32.31        -46.1%       17.40        32.27        -46.1%
Flip-flops                 99.11        100.57       -1.5%        98.67        100.27       -1.6%
Hold buffers               8.43         8.14         +3.6%        8.35         8.13         +2.7%
Other combinational        60.75        64.18        -5.3%        60.56        64.06        -5.5%
Spares                     0.01         0.01         0            0.01         0.01         0
Standard cells             238.53       278.06       -14.2%       237.60       277.29       -14.3%
Register files, Liberty    589.61       593.00       -0.6%        587.60       590.93       -0.6%
Register files, fixed      251.34       260.92       -3.7%        230.37       239.17       -3.7%
Total                      1,079.48     1,131.98     -4.6%        1,055.56     1,107.39     -4.7%
=========================  ===========  ===========  ===========  ===========  ===========  ===========

In mW the standard cells draw 27.05 at 0.909 ns and 29.39 at 0.833 ns,
against release 1.3's 30.37 and 33.04. The clock buffers are 1,552 cells
against 883, since each merged clock gate has a tree behind it, but they
draw 6.51 mW at 0.833 ns against 8.65 mW; the clock gates are 866 against
2,819. The flip-flops' clock pins draw 7.15 mW at 0.833 ns (58.6% of the
class), against 6.99 mW in release 1.3. The register files' reads and
writes are unchanged (407.1 and 156.5 nJ from their clock pins); their
fixed figure falls with the shorter window only, and it is the kit's
estimate, as is every register-file figure.

The target is set on the project's power check (``make check-idle-power``,
standard cells at TT over the workload run of the final netlist), by which
release 1.3 drew 33.07 mW over 8,392 ns at 0.833 ns and 30.39 mW over
9,155 ns at 0.909 ns. The following table gives that check in this run.

==============================  ================  ================
Figure                          0.909 ns          0.833 ns
==============================  ================  ================
Standard cells, workload        27.158 mW         29.530 mW
Window                          8,825 ns          8,088 ns
Energy                          239.7 nJ          238.8 nJ
Release 1.3                     278.2 nJ          277.5 nJ
Change                          -13.9%            -13.9%
Idle, and share of workload     1.792 mW, 6.6%    1.911 mW, 6.5%
==============================  ================  ================

Energy per nonzero counts the nonzeros that the three engines gather in
sign-off's workload window, two features of the 16,294-nonzero tile each,
97,764 in all. The standard cells take 2.44 pJ a nonzero at 0.909 ns and
2.43 pJ at 0.833 ns (release 1.3: 2.84 and 2.84 pJ), and the whole slice
with the register files' estimate 11.04 and 10.80 pJ (11.58 and 11.33 pJ).

The fetch stop alone was measured in run r18 at 0.833 ns only, on a layout
of the release 2.0 sources built with release 1.2's flow: 276.6 nJ by the
power check, -0.3% against release 1.3, because that layout's clock power
rose by about as much as the shorter window saved. The rest of the cut is
the merged clock gates and the placement density (r18, Section 3),
predicted about 4 mW and a few tenths of a mW, measured 3.36 and 1.45 mW
on the trial layouts.

5. Views
--------

Both grades' views were built from the one layout and read back, every
Liberty model in a session of its own mode and corner. Flat timing with the
hand-off SPEF gives setup +112.0 ps (0.909 ns) and +36.0 ps (0.833 ns) at
SS and hold +12.4 ps at FF, the stand-alone SDC equals the flow's
constraints within 0.001 ps on 860 port slacks, the models agree with flat
timing within 4.7 ps on 854 clocked port slacks, and the abstract equals
release 1.1's:

::

   PASS lef release: outline, every pin and every supply strap equal in build/lintel_agg/handoff/lintel_agg.lef
   arrival: core_clk at SS 339.9 ps at the port registers (u_engine_0.g_lane[5].u_lane.sum[37]$_DFFE_PP_/CLK,
     312.716 to 367.081 ps), reference 335.1 ps (release 1.1, 1.1 GHz grade), difference +4.8 ps: within 10 ps
   arrival: noc_clk at SS 184.9 ps at the port registers (u_col_fifo.write_ptr[0]$_DFF_P_/CLK,
     171.966 to 197.777 ps), reference 190.2 ps (release 1.1, 1.1 GHz grade), difference -5.3 ps: within 10 ps
   model func ss: 854 clocked port slacks compared, largest difference -4.636 ps at col_tvalid hold: within 10.0 ps
   PASS read-back: every step ran and passed

The GDS holds 347 cells below the top (348 in release 1.2's read-back),
43 layers, and every shape inside the outline. The SPEF annotates every loaded net of 92,449. Every netlist and
DEF of the build passed the cell-list audit, with an SLVT share of 8.3% of
the final layout's 90,327 logic instances.

6. Spare stage and spares
-------------------------

``make spare-stage`` on this layout counts 1,632 core_clk setup endpoints
at 0.833 ns (291 at 0.909 ns) below the cost of one spare stage, 151.9 ps,
and no noc_clk endpoint. Release 1.3 was rebuilt for the same count from a
clean clone of commit 153bf8a, with a copy of the lock as it stood at
release 1.3 beside that clone as its lock (``signoff lock`` passed on it):
``make gds extract GRADE=1200``, ``make spare-stage``, then
``make eco1-layout eco1-gds eco1-extract GRADE=1200`` and the spare stage
on the patched netlist and SPEF. After this run's steps, ``make
eco1-signoff GRADE=1200`` in the same clone gave SIGNOFF PASS for
``lintel_agg_eco1_1200`` (30 passed, its record check equal to the figures
that commit holds, 1,890 s), with every project check passing and the power
check at 33.067 mW over the workload window, release 1.3's figure. So
release 1.3 still signs off from its commit with the lock it was released
under. The following table gives the counts.

======================================  ===========  ===========  ===========
Layout                                  Cost         0.833 ns     0.909 ns
======================================  ===========  ===========  ===========
Release 1.2 (base of 1.3)               151.7 ps     1,996        324
Release 1.3 (ECO 1 patched)             151.7 ps     1,997        324
Release 2.0                             151.9 ps     1,632        291
======================================  ===========  ===========  ===========

By unit, release 2.0 has fewer such endpoints in the three engines (943
against 1,400) and in the top-level cells, and more in u_col_fifo (116
against 0), u_front_end (77 against 48) and u_vbuf_0 and u_vbuf_1 (90
against 12), where the denser placement moved cells; no cell was downsized
and no threshold voltage raised.

The spare check passed on the final layout: 1,360 spares in 80 clusters,
1.51% of the 90,327 logic instances, every logic cell within 17.78 um of a
spare of each gate type (limit 20 um) and 17.12 um of a spare flip-flop
(limit 30 um), and the fewest spares by unit 119 gates (u_packer) and 30
flip-flops (u_col_fifo).

7. Picture and not run
----------------------

The pictures of this run are place_2_0.png (placed) and layout_2_0.png
(routed) in this folder. At a density of 0.75 the cells sit in tighter
groups around their macros, and the rest of each stripe is fill.

The CI steps did not run in this clone. A clone of the release commit ran
them beside this run's first sign-off, 33 of 33 passing in 980 s with an
empty HOME.
