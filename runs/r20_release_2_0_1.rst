.. ---------------------------------------------------------------------------
.. r20_release_2_0_1.rst  Release run of 2.0.1 from a clean checkout
.. ---------------------------------------------------------------------------

=================================
r20 Release run of 2.0.1
=================================

Release 2.0.1 is commit 41fe1e3: release 2.0's RTL, constraints, flow and
layout with a corrected testbench, whose stimulus for a test and seed no
longer follows the design's cycle timing or the build. The run rebuilt it
from one clean clone of that commit, with an empty build folder and the lock
beside the clone (``signoff lock`` passed; the lock holds the limits and the
model case and no testbench), on 8 threads for the layout and sign-off and 4
for the rest. Its ``--record`` runs wrote both configurations' figures into
runs/signoff.csv, and ``make grade-table RUN=r20`` rewrote the grades'
tables of the integration notes; both files are committed with this record.

1. Steps
--------

The following table gives each step, its exit status and its time.

====================================================  ======  ========
Step                                                  Exit    Time
====================================================  ======  ========
``signoff lock``                                      0       1 s
``make signoff GRADE=1200 SIGNOFF_FLAGS=--record``    0       1,719 s
``make compare-layout`` against r19                   0       91 s
``make spare-stage``                                  0       141 s
``make handoff handoff-readback GRADE=1200``          0       840 s
``make handoff handoff-readback GRADE=1100``          0       814 s
``make signoff SIGNOFF_FLAGS=--record``               0       1,506 s
``make check-digests``                                0       12 s
``make correlate``, both grades                       0, 0    88, 84 s
``make power-breakdown``, both grades                 0, 0    142, 136 s
``make energy-compare`` against 1.3, both grades      0, 0    194, 205 s
``make pin-table``, ``make grade-table RUN=r20``      0, 0    2, 1 s
``make throughput``                                   0       12 s
``make changed-mutants``                              0       799 s
====================================================  ======  ========

Each ``make signoff`` was followed by every project check, all of which
passed. The steps took 1 hour 53 minutes in all. After them, ``make compare-views``
(commit bb13b5e, a comparison script added after the release commit) read
this run's hand-off folder against r19's (Section 5).

2. Verdicts
-----------

::

   SIGNOFF PASS lintel_agg_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lintel_agg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both grades are signed off. The pending list (tb/pending) holds no row.
The ``record`` check is not applicable in a ``--record`` run, which writes
the figures (19 a configuration) instead of comparing them. Every run of the
bench passed at each period (12 of 12), every gate-level run on the
synthesized and the final netlist from three random starts and from all
ones (24 of 24 at each period), the coverage build (99.508% of lines,
99.208% of branches, at each period) and the mutant check (28 of 30, 19 of
20 in control, at each period; survivors 1 and 106, and 25 proved
equivalent by ``make equiv-mutant25``). test=small,seed=1, whose row-end
tile stopped four runs of release 2.0, passes in all of them.

3. The layout is release 2.0's
------------------------------

``make compare-layout`` compared this build with run r19's:

::

   layout: build/lintel_agg/synth.v equals runs/r19_layout.sha256, 1d8394ff34f7b717...
   layout: build/lintel_agg/6_final.def equals runs/r19_layout.sha256, 5197808ac67eb151...
   sha256 d97cc392...  r19's 6_final.gds
   sha256 bd20076c...  build/lintel_agg/6_final.gds
   sha256 without header dates 4fa10a96041a748f...  both files
   gds: the files differ only in the dates of their library and structure headers
   gds: XOR of 43 layers of lintel_agg: nothing left on any layer
   PASS layout: synth.v 6_final.def and the GDS of build/lintel_agg are the reference layout's

The masks of release 2.0.1 are therefore release 2.0's. Timing is r19's to
the picosecond: setup +112.0 ps at 0.909 ns and +36.0 ps at 0.833 ns at SS,
hold +29.9 ps at SS and +12.4 ps at FF, the same clock arrivals (339.8 and
184.7 ps at SS), port skews (core_clk 17.3 ps) and spare-stage counts
(1,632 at 0.833 ns, 291 at 0.909 ns, against a cost of 151.9 ps).

4. Stimulus digests
-------------------

The bench prints a STIMULUS line and a digest of every tile that it builds
and of each source's beats. ``make check-digests`` read 300 logs in 11 sets:
sign-off's bench, gate-level runs on the synthesized and on the final
netlist (four starts each), coverage build and mutant control (two runs) at
each period, and the bench's own runs with gaps and stalls where a test
sets none (20% of 1 to 4 cycles on each port) and another port stream seed.
Every one of the 12 runs of design.json prints the same digests in every
log:

::

   PASS digests: 12 stimuli, 300 logs in 11 sets, every log of a stimulus prints the same digests

In the runs with other gaps and stalls, 11 of 12 pass; reset_core fails
with sb_error at 558.6 ns, while a core reset waits for a stalled write
packet (design review, K2). Its digests equal the others'. That run is not
part of sign-off.

5. Views
--------

Both grades' views were built from the one layout and read back (PASS, each
Liberty model in a session of its own mode and corner). ``make
compare-views`` against r19's hand-off folder gives 19 of the 33 view files
equal byte for byte (netlists, DEF, LEF, spare map, GDS cell list, audit and
all 12 Liberty models) and the other 14 equal apart from the date they were
written (SPEF, the 12 SDC files and the GDS, whose XOR on 43 layers is
empty):

::

   PASS views: 19 equal, 14 equal apart from dates, 0 differ, 0 missing, of 33

Correlation equals r19's: the flow's slack on sign-off's 50 worst core_clk
endpoints at SS is within -3.2 to +0.1 ps of sign-off's at 0.833 ns, and
the hand-off SPEF's within 0.0 ps, at both periods.

6. Power and energy
-------------------

The workload tile is another than release 2.0's, since the tiles now come
from the bench's own stream: 16,394 nonzeros a pass against 16,294. The
workload figure is 3.397 nonzeros per core cycle at 0.909 ns and 3.400 at
0.833 ns (3.36 and 3.359 in r19), with windows of 8,775 and 8,033 ns.
Release 2.0's energy figures of r19 and release 1.3's of r17 and r18 were
measured on the old tile, so release 1.3 was measured again in this run on
the new one: ``make energy-compare`` ran release 1.3's power check in the
clone of commit 153bf8a that run r19 rebuilt (the patched layout of the
ECO 1 configuration, DEF 413ba467a4b3ba11...), with this commit's bench
files, and compared the standard cells' workload energy with this run's
power check. Both runs printed the same stimulus digests.

==============================  ===================  ===================
Figure                          0.909 ns             0.833 ns
==============================  ===================  ===================
Release 2.0.1, standard cells   27.388 mW, 8,775 ns  29.793 mW, 8,033 ns
Energy                          240.3 nJ             239.3 nJ
Release 1.3, standard cells     30.380 mW, 9,173 ns  33.054 mW, 8,407 ns
Energy                          278.7 nJ             277.9 nJ
Change (limit -10%)             -13.8%               -13.9%
Idle, and share of workload     1.792 mW, 6.5%       1.911 mW, 6.4%
==============================  ===================  ===================

Sign-off's power table gives 123.2 mW at 0.909 ns and 131.6 mW at 0.833 ns
at TT with the register files' estimate, 1,081.2 and 1,056.9 nJ over the
windows. By class (``make power-breakdown``) the standard cells take
239.1 nJ and 238.1 nJ: clock buffers 52.4, clock gates 17.4, flip-flops
99.1, hold buffers 8.4 and other combinational 60.8 nJ at 0.833 ns.
Release 1.3's sign-off power table was not measured on the new tile. Per
nonzero gathered in the window (98,364, two features of the tile in each of
three engines) the standard cells take 2.44 pJ at 0.909 ns and 2.43 pJ at
0.833 ns (release 1.3 on the same tile: 2.83 pJ at both periods), and the slice with the
register files' estimate 10.99 and 10.74 pJ.

7. Throughput and mutants of the changed lines
----------------------------------------------

``make throughput`` on the project's bench gives 3.397 nonzeros per core
cycle at 0.909 ns and 3.400 at 0.833 ns, with ``adj_tlast`` at every row
end and once per pass alike, so a row end costs no cycle. ``make
changed-mutants`` killed 66 of 66 mutants of the lines changed since
release 1.2 (ECO 1's rule and the fetch stop), each by the model, small,
errors or reset_core run, the throughput comparison or the fetch checks at
0.909 ns, with the unmutated control passing them all.

8. Picture and not run
----------------------

No new picture is committed: the layout is release 2.0's, whose pictures
are place_2_0.png and layout_2_0.png in this folder. The CI steps did not
run in this clone; a clone of commit 41fe1e3 ran 37 of 37 in 1,054 s with
an empty HOME before this run, while the mutants of the changed lines ran
beside it, and a clone of commit 360bfe0, which adds the view comparison's
self-test and this record, ran 38 of 38 in 907 s on an otherwise idle
machine after it.
