.. ---------------------------------------------------------------------------
.. r22_release_2_1_1.rst  Release run of 2.1.1, the corrected bench router
.. ---------------------------------------------------------------------------

=====================================
r22 Release run of 2.1.1
=====================================

Release 2.1.1 is commit d0f0109: release 2.1's RTL, model, constraints and
layout, signed off again with a testbench whose router keeps the rule of the
interface's reset table after a core reset request (design review, K2). The
run rebuilt it from one clean clone of that commit, with an empty build
folder and the lock beside the clone (``signoff lock`` passed; the lock
holds release 2.1's limits and the model case, and no bench), on 8 threads
for the layout and sign-off and 4 for the rest. Its ``--record`` runs wrote
both configurations' figures into runs/signoff.csv, which the run left
unchanged: every recorded figure equals run r21's. The last three steps
compare with a reference build of release 2.1 (below). Section 2 gives the
bench's fault and its fix, with the runs of the old bench that show the
failing case and the assertion failing.

1. Steps
--------

The following table gives each step, its exit status and its time.

=========================================================  ======  ========
Step                                                       Exit    Time
=========================================================  ======  ========
``signoff lock``                                           0       1 s
``make signoff GRADE=1200 SIGNOFF_FLAGS=--record``         0       1,916 s
synthesized netlist against r20 (SHA-256)                  0       0 s
``make check-k2``                                          0       3 s
``make check-gap-runs``                                    0       7 s
``make check-reset-seeds``                                 0       13 s
``make check-reset-requests-selftest``                     0       2 s
``make check-router-selftest``                             0       3 s
``make check-gap-runs-netlist NETLIST_RUNS=synth``         0       18 s
``make check-gap-runs-netlist NETLIST_RUNS=final``         0       113 s
``make check-reset-seeds-netlist NETLIST_RUNS=synth``      0       67 s
``make check-reset-seeds-netlist NETLIST_RUNS=final``      0       222 s
``make handoff handoff-readback GRADE=1200``               0       1,004 s
``make handoff handoff-readback GRADE=1100``               0       921 s
``make signoff SIGNOFF_FLAGS=--record``                    0       1,725 s
``make throughput``                                        0       14 s
``make changed-mutants``                                   0       1,027 s
``make compare-layout``, release 2.1's GDS                 0       108 s
``make compare-views``, release 2.1's views                0       113 s
``make check-digests``, release 2.1's runs                 0       7 s
=========================================================  ======  ========

Each ``make signoff`` was followed by every project check, all of which
passed. The steps took 2 hours 1 minute in all (05:16 to 07:18 UTC on
23 December 2026). The netlist runs and the reset seeds ran on 4 jobs.

A first release run of the same commit was cut off by a restart of the
machine during its ``make signoff SIGNOFF_FLAGS=--record`` step, and its
build folder was lost with the machine's cache, as were the build folders
of run r21. Its steps up to then had passed; none of its figures is used
here, and the run above was made again from a new clone and an empty build
folder.

The comparisons with release 2.1 need release 2.1's GDS, hand-off views and
sign-off runs. They were rebuilt beside the run from a clean clone of
commit ce8c2b2 with the lock beside it (the same limits and model case;
release 2.1's bench is that commit's own), in a build folder of their own,
with the layout on release 2.1's thread counts and the partial sign-off
runs on 4 threads:

=================================================================  ======  ========
Step of the release 2.1 reference build                            Exit    Time
=================================================================  ======  ========
``signoff lock``                                                   0       0 s
``make gds report``                                                0       254 s
``signoff run signoff/lintel_agg_1200.toml --only bench,gatesim``  0       523 s
``signoff run signoff/lintel_agg.toml --only bench,gatesim``       0       521 s
``make handoff GRADE=1200``                                        0       309 s
``make handoff GRADE=1100``                                        0       271 s
=================================================================  ======  ========

Its synthesized netlist and final DEF equal by SHA-256 the hashes that run
r21 recorded in r21_layout.sha256 (1d8394ff... and 91977492...), so the
reference is release 2.1's layout. Its two partial sign-off runs passed
the bench (16 of 16 items) and the gate-level runs (24 of 24) at each
grade; they are not a sign-off of release 2.1 (SIGNOFF PARTIAL).

2. The router after a core reset request
----------------------------------------

With gaps and stalls where a test sets none, reset_core seed 1 saw sb_error
rise at 558.6 ns. At the core reset request the test ended the row in flight
and then gave the router one more whole pass of the old tile. With
``adj_tlast`` at every row end, the router offered that pass from row 0
where row 68 was due, and since the reset waited for a stalled write
packet, the adjacency port took its first beats before it closed. The
interface's reset table allows only the rest of the old stream in order
before the ports close, and a new tile's packets or a pass from its first
row only after they reopen. The slice follows that rule, and the bench did
not.

The bench now tags every beat with its unit (a pass, a configuration or a
packet of the adjacency stream, a packet of the column stream) and its
place in the unit, row and row end. At a core reset request the router
offers only the rest of the interrupted unit, in order, drops every other
beat queued for the old tile, and holds beats given after the request until
the ports have closed, which the scoreboard requires 5 noc edges after the
request. From then on a beat may wait at the closed port, so that the next
tile's configuration is still taken in the port's first open cycle, as
reset_core and reset_noc check. A noc reset still clears the router's
ports. The tests give the same beats in the same order as before; reset_core
adds two requests at its end, each made just after a pass has ended with
the next pass and layer-0 column queued, once with ``adj_tlast`` at every
row end and once with it once per pass, and checks that the router drops
both and that a new tile then completes.

The assertion ``router_reset_check``, one on each input port, derives the
interrupted unit from the port alone. From the request to the ports'
closing every beat offered must be the next beat of that unit, and from the
request until the ports reopen no beat of another unit may be taken. No
check of the scoreboard was changed: after a core reset it already expects
nothing of the cut tile but the write packet in flight, and each new tile
is checked in full.

The failing case and the checks were first run on the old bench, during
the bench's development, and again for this record after run r22, from
clean clones of commits 81e4163 and 55b9bc0 with their own bench builds and
the synthesized and final netlists of run r22's build; both times gave the
figures below. At commit 81e4163 (release 2.1's bench) the new targets
gave:

====================================  =====================================================
Target                                Result on the old bench
====================================  =====================================================
``make check-k2``                     0 of 2: sb_error at 558.580 ns (0.909 ns) and
                                      552.695 ns (0.833 ns)
``make check-gap-runs``               22 of 24, reset_core failing at both periods
``make check-reset-seeds``            112 of 120: reset_core seeds 1, 14, 16 and 19 at
                                      0.909 ns, 1, 3, 10 and 17 at 0.833 ns, sb_error
                                      each time
Gap runs, synthesized netlist         22 of 24, the same two runs at the same times
Reset seeds 1 and 2, final netlist    10 of 12, reset_core seed 1 at the same times
====================================  =====================================================

At commit 55b9bc0 the bench had the tags and the assertion and the old
router. The assertion failed reset_core at sign-off's own settings:

::

   BENCH FAIL at 428.137 ns: adj: beat 0 of unit 13 (tile 1 pass 5) offered 2 edges after the core reset request, expected beat 190 of unit 3
   BENCH FAIL at 406.137 ns: adj: beat 0 of unit 13 (tile 1 pass 5) offered 3 edges after the core reset request, expected beat 169 of unit 3

The first line is at 0.909 ns, the second at 0.833 ns; each run fails
again at tile 12's request (4,837.137 and 4,611.137 ns). Under gaps and
stalls it failed the K2 case at 549.137 and 544.137 ns, before the old
sb_error, and reset_stall at 12,786.137 and 12,763.137 ns, where the old
router offered the next tile's configuration 5 edges after a request that
interrupted nothing. ``make check-router-selftest`` builds the current
bench with the router's hold and cut undone and requires the same failure
in reset_core at both periods; in run r22 it failed at 430.137 and
406.137 ns, as it must.

3. Runs under gaps and stalls
-----------------------------

The gap runs are the 12 runs of the design file with 20% gaps and stalls of
1 to 4 cycles on each port and port stream seed 5. The reset seeds are
reset_core, reset_noc and reset_stall with seeds 1 to 20, each with port
stream seed + 4, under the same gaps and stalls. The following table gives
the runs of this release that passed, at both periods together.

===========================================  ==========  ===========  ==========
Runs                                         RTL         Synthesized  Final
                                                         netlist      netlist
===========================================  ==========  ===========  ==========
K2 case (reset_core seed 1), both periods    2 of 2      n/a          n/a
Gap runs, 12 runs at both periods            24 of 24    24 of 24     24 of 24
Reset seeds, 3 tests, 20 seeds, 2 periods    120 of 120  120 of 120   120 of 120
===========================================  ==========  ===========  ==========

The K2 case is also one of the gap runs, so it passed on both netlists as
well. The RTL runs took 3 to 13 s on 4 jobs, the gap runs 18 s on the
synthesized netlist and 113 s on the final one, and the reset seeds 67 and
222 s, each on 4 jobs.

``make check-reset-seeds`` tabulates where each request fell by the
router's place at the request, from the last beat taken, and requires
reset_core to see a core reset request inside a row, between rows and
between passes at each period. The RTL runs gave the following counts of
the 560 requests (the adjacency stream's place, then the column stream's);
runs/r22_reset_requests.txt lists every run's requests in order.

============  ======  =====  ========  ===================================  ===============================
Test          Period  Reset  Requests  Adjacency stream                     Column stream
============  ======  =====  ========  ===================================  ===============================
reset_core    0.909   core   160       inside a row 62, between rows 18,    inside a packet 40, between
                                       between passes 60, idle 20           packets 40, idle 80
reset_core    0.833   core   160       inside a row 65, between rows 15,    inside a packet 40, between
                                       between passes 60, idle 20           packets 40, idle 80
reset_noc     0.909   noc    40        inside a row 14, between rows 26     idle 40
reset_noc     0.833   noc    40        inside a row 15, between rows 25     idle 40
reset_stall   0.909   core   60        inside a row 24, between rows 16,    inside a packet 60
                                       idle 20
reset_stall   0.909   noc    20        inside a row 4, between rows 16      inside a packet 20
reset_stall   0.833   core   60        inside a row 21, between rows 19,    inside a packet 58, between
                                       idle 20                              packets 2
reset_stall   0.833   noc    20        inside a row 11, between rows 9      inside a packet 20
============  ======  =====  ========  ===================================  ===============================

On both netlists 6 of the 560 requests fall in another place than in the
RTL, each the sixth request of a reset_core run, between rows where the
RTL has it inside a row or the other way round (seeds 13, 14 and 17 at
0.833 ns, 2, 7 and 20 at 0.909 ns), and the synthesized and the final
netlist agree in every request.

Every core reset request of reset_core between passes comes from the two
new requests and from the request after tile 3's second pass, which has
nothing queued. The seeds move the requests inside pass 1 and among rows,
not onto a pass boundary.

4. Verdicts and layout
----------------------

::

   SIGNOFF PASS lintel_agg_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lintel_agg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both grades are signed off on release 2.1's layout. The pending list
(tb/pending) holds no row. Every figure of both ``--record`` runs equals
run r21's (runs/signoff.csv unchanged), among them:

==========================================  ===============  ===============
Figure (sign-off, report.json)              0.909 ns         0.833 ns
==========================================  ===============  ===============
Setup at SS                                 +125.6 ps        +49.6 ps
Hold at SS, at FF                           +28.7, +10.6 ps  the same
Clock arrival at port registers, SS         340.2, 190.0 ps  the same
Port skew at SS, core_clk                   12.1 ps          the same
Static drop, VDD and VSS                    1.63%, 1.77%     1.75%, 1.89%
Power at TT, workload                       122.9 mW         131.2 mW
Coverage, lines and branches                99.508%,         the same
                                            99.208%
Mutants, all and control                    28 of 30,        the same
                                            19 of 20
==========================================  ===============  ===============

The layout comparison with release 2.1's reference build:

::

   layout: build/lintel_agg/synth.v equals runs/r21_layout.sha256, 1d8394ff34f7b717a582d3c84c7493e8e65741140024dd595ab9c65936f20e33
   layout: build/lintel_agg/6_final.def equals runs/r21_layout.sha256, 91977492e4875acb71ca940d7744d8510ea4bdef0ec9d2c58a823c66997a5112
   gds: the files differ only in the dates of their library and structure headers
   gds: XOR of 43 layers of lintel_agg: nothing left on any layer
   PASS layout: synth.v 6_final.def and the GDS of build/lintel_agg are the reference layout's

The synthesized netlist's hash is the one that runs r20 and r21 recorded.
The read-back passed at both grades, with the flat timing and arrivals of
release 2.1:

::

   flat slack: ss alone_func_ss.txt: worst setup slack 125.577 ps (clock core_clk)
   flat slack: ff alone_func_ff.txt: worst hold slack 9.589 ps (clock noc_clk)
   arrival: core_clk at SS 340.3 ps at the port registers (...), reference 335.1 ps (release 1.1, 1.1 GHz grade), difference +5.2 ps: within 10 ps
   arrival: noc_clk at SS 190.2 ps at the port registers (...), reference 190.2 ps (release 1.1, 1.1 GHz grade), difference -0.0 ps: within 10 ps
   PASS read-back: every step ran and passed

These lines are the 1.1 GHz grade's; at 1.2 GHz the flat setup is +49.578
ps and the rest is the same. The flat hold at FF stays +9.6 ps on an input
against its own port register's arrival, 0.4 ps under the 10 ps that a
metal fix keeps (open, as in release 2.1). The project checks after each
sign-off passed, among them the floorplan check (utilization 52.0% at the
floorplan, 57.2% placed), the spare check, the scan and X-propagation runs
on the final netlist and the idle power (6.5% and 6.3% of the workload).

5. Digests and views
--------------------

``make compare-views`` against the reference build's hand-off folder:

::

   view lintel_agg.spef: equal apart from the date it was written
   view lintel_agg.gds: equal apart from the date it was written (XOR of 43 layers empty)
   view lintel_agg/lintel_agg_func_ss.lib: equal
   PASS views: 19 equal, 14 equal apart from dates, 0 differ, 0 missing, of 33

The 14 files that differ in their date are the SPEF, the GDS and the 12
constraint files of the two grades; the netlists, the DEF, the abstract,
the spare map, the cell-list audit and all 12 timing models are equal byte
for byte.

``make check-digests`` compared the sign-off runs of both grades (bench,
gate-level runs on both netlists, coverage, mutant control), the gap runs
in the RTL and on both netlists, and the reference build's bench and
final-netlist runs of both grades:

::

   gap runs: 24 of 24 runs passed, table in build/lintel_agg/bench/digests/gaps/results.txt
   digests: test=reset_core seed=1 adj_tlast=row: logs of the earlier release compared with the start of this release's
   PASS digests: 12 stimuli, 480 logs in 17 sets, every log of a stimulus prints the same digests

Every stimulus is equal to release 2.1's but one: reset_core, which adds
its two requests between passes after all of release 2.1's stimulus. Of
its 21 digest lines the first 15 are release 2.1's 15, compared line for
line, the last two of them being the stream digests that this release
prints before the new requests; the last 6 (the four tiles after the new
requests and the two streams at the end) are compared among this
release's runs. No other test's stimulus changed, and the workload
tile's digest is release 2.1's, so the throughput and energy of run r21
stand.

6. Coverage, mutants and throughput
-----------------------------------

Coverage and mutants are sign-off's own at both grades (Section 4): 99.508%
of lines and 99.208% of branches, the figures of release 2.1 (uncovered:
front_end_column.sv lines 204 and 205, reset_sequencer.sv lines 122 and
123 and two more); 28 of 30 mutants and 19 of 20 in control, with the
control passing and release 2.1's survivors 1 and 106 (25, also
uncaught, is counted as proved equivalent, as in release 2.1).

::

   mutants: 66 of 66 killed by the runs model small errors reset_core, throughput and the fetch checks at 0.909 ns
   throughput: at least 3.2 nonzeros per core cycle with adj_tlast at every row end, equal to once per pass, at 0.909 0.833 ns

``make throughput`` gave 3.397 nonzeros per core cycle at 0.909 ns and
3.400 at 0.833 ns with ``adj_tlast`` at every row end and once per pass,
release 2.1's figures.

7. Weaknesses and not run
-------------------------

The following points were found in the bench's development and are not
fixed here:

- A core reset request between passes with the next pass queued is made at
  two fixed places of reset_core only, and no noc reset falls between
  passes. In those two cases the slice never sees the dropped pass, so the
  drop is checked in the router model, by the assertion and the count of
  dropped beats.
- The part of the assertion that judges beats taken before the ports
  reopen adds little to its part on beats offered: a beat taken while the
  ports are closed also fails the scoreboard's closed-port check.
- The assertion judges the beats offered up to the scoreboard's bound of 5
  noc edges, not up to the exact closing. Where a request falls on a noc
  edge, the router's count may end one edge later than the scoreboard's,
  never earlier.
- A request's place follows the last beat taken. Passes still to come are
  counted by pass number, so a request right after an interrupted pass of
  a cut tile would report passes that never come, and the column stream is
  idle whenever nothing is queued, although columns of the tile may still
  follow. No run meets the first case.
- The hub_rows test asks pick_distinct for 300 values of a pool of 256
  (512 to 767), so row 10 gets 44 extra entries in column 0 and the
  four-state simulator warns 44 times. Changing it would change the test's
  stimulus, so it stays.
- The place of a few requests differs between the RTL and the netlists
  (6 of the 560 requests, Section 3). The netlist runs start from X in
  the four-state simulator and the RTL runs from random values, which is
  the likely cause, not traced further; every run passes.

The following were not run in r22, since the layout is release 2.1's by
hash and their inputs are unchanged: ``make spare-stage``, ``make
power-breakdown``, ``make energy-compare``, ``make correlate`` (which fails
at both grades in r21, open) and the pin and grade tables. Their figures
are run r21's. CI's time on an idle machine was measured on a clone of a
later commit, 5de463b, whose changes add the study target and notes only
(README, Building): 43 steps passed in 1,045 s.
