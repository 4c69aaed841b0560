.. ---------------------------------------------------------------------------
.. v25_done_fall.rst  Bench run of the sb_done fall check
.. ---------------------------------------------------------------------------

=======================================
v25 Bench run of the sb_done fall check
=======================================

A one-line fault in the front end's beat buffer, ``busy`` set while the
buffer is empty instead of while it holds a beat, passed every test of
release 2.3. ``busy`` only opens the front end's root clock gate. With the
fault the gate closes when both beat buffers hold a beat, both input FIFOs
are empty and both decoders are idle, and the front end then waits for the
router's next beat. No run idled both streams at such a point, so the
tiles only finished a cycle or so later and no check saw it.

The bench now checks, in every run, that sb_done falls within 1 noc_clk
cycle plus 8 core_clk cycles of each legal configuration beat taken while
sb_done is 1, sb_error is 0 and both resets are high (LINTEL-AGG
Specification, Section 4.2). The run ``done_fall`` chains eight tiles and
sends seven configuration beats of that kind, idles both streams for 20 to
50 core_clk cycles behind each, and sends the next tile's layer-0 column
header of feature 0 before the configuration (held, LINTEL-AGG Interface,
Section 5), after it, or with the rest of the tile. The RTL, constraints
and layout are release 2.3's.

The run rebuilt commit 3772e33 from one clean clone with an empty build
folder, 20:45 to 21:07 UTC on 24 December 2026, on 8 threads.

1. Steps
--------

The following table gives each step, its exit status and its time.

=====================================================================  ======  ======
Step                                                                   Exit    Time
=====================================================================  ======  ======
``make check-done-fall``                                               0       3 s
``make check-done-fall-selftest``                                      0       3 s
The fault's bench on the 12 sign-off runs, plain and with gaps         1       8 s
``make check-gap-runs``                                                0       8 s
``make check-k2``                                                      0       2 s
``make check-reset-seeds``                                             0       13 s
``make check-noc-reset-valid``                                         0       5 s
``make ci-signoff`` (lock, design, bench, coverage, mutants)           0       416 s
``make ci-signoff-1200`` (lock, design, bench)                         0       80 s
``make synth``                                                         0       162 s
``make check-done-fall-netlist NETLIST_RUNS=synth BENCH_JOBS=8``       0       17 s
``make eco``                                                           0       271 s
``make check-done-fall-netlist NETLIST_RUNS=final BENCH_JOBS=8``       0       39 s
``make check-gap-runs-netlist NETLIST_RUNS=final BENCH_JOBS=8``        0       111 s
=====================================================================  ======  ======

The fault's bench is the one that ``make check-done-fall-selftest`` builds.
Its runs were made with ``scripts/bench_runs.py`` from a list of the design
file's 12 runs at both periods, once as they stand and once with the gap
runs' gaps and stalls, and exit 1 because runs fail, as they must. The
synthesized netlist and final DEF equal release 2.3's by SHA-256
(``runs/r24_layout.sha256``).

2. Results
----------

The following table gives the configuration beats that the check judged in
the RTL, unless a netlist is named, and the latest fall of sb_done among
them. No beat was left unchecked by a reset or an error in any run.

=====================================  ======  ==========  =======  ======  ======
Runs                                   Period  Runs pass   Beats    Worst   Bound
                                       (ns)                checked  (ns)    (ns)
=====================================  ======  ==========  =======  ======  ======
done_fall, seeds 1 to 10               0.909   10 of 10    70       8.260   8.272
done_fall, seeds 1 to 10               0.833   10 of 10    70       7.642   7.664
done_fall, synthesized netlist         0.909   10 of 10    70       8.260   8.272
done_fall, synthesized netlist         0.833   10 of 10    70       7.642   7.664
done_fall, final netlist               0.909   10 of 10    70       8.260   8.272
done_fall, final netlist               0.833   10 of 10    70       7.642   7.664
Gap runs                               0.909   12 of 12    47       8.270   8.272
Gap runs                               0.833   12 of 12    47       7.664   7.664
Gap runs, final netlist                0.909   12 of 12    47       8.270   8.272
Gap runs, final netlist                0.833   12 of 12    47       7.664   7.664
Reset seeds                            0.909   60 of 60    180      8.264   8.272
Reset seeds                            0.833   60 of 60    180      7.659   7.664
reset_noc_valid, seeds 1 to 10         0.909   10 of 10    90       8.267   8.272
reset_noc_valid, seeds 1 to 10         0.833   10 of 10    90       7.649   7.664
K2 case                                0.909   1 of 1      6        8.111   8.272
K2 case                                0.833   1 of 1      6        7.576   7.664
=====================================  ======  ==========  =======  ======  ======

The fall meets the bound with no margin to spare. It came 7.664 ns after
the beat, equal to the bound, in the gap run ``errors`` at 0.833 ns, and
8.270 ns after it in the gap run ``small`` at 0.909 ns.

Sign-off's function checks pass with the new bench. ``lintel_agg``: lock,
design, bench (16 of 16), coverage (99.508% lines, 99.208% branches) and
mutants (28 of 30 and 19 of 20, the survivors 1, 25 and 106 as before).
``lintel_agg_1200``: lock, design and bench (16 of 16). The gap runs and
K2 case pass 24 of 24 and 2 of 2, and the workload rate is 3.397 and 3.400
nonzeros per cycle, as in run r24.

3. Fault
--------

``make check-done-fall-selftest`` fails done_fall seed 1 at both periods
with the fault patched in:

::

   BENCH FAIL at 456.772 ns: sb_done fall: sb_done fell 32.635 ns after the configuration beat
     of tile 2 (N 40, F 1) was taken at the adjacency port at 424.137 ns, bound 8.272 ns
     (1 noc_clk cycle plus 8 core_clk cycles)
   BENCH FAIL at 430.244 ns: sb_done fall: sb_done fell 30.107 ns after the configuration beat
     of tile 2 (N 40, F 1) was taken at the adjacency port at 400.137 ns, bound 7.664 ns
     (1 noc_clk cycle plus 8 core_clk cycles)

The fault's bench also fails 16 of the 48 runs of the design file's list,
every time first in the new check, with falls 3 to 167 ps beyond the
bound. Of the 24 runs as sign-off makes them, 8 fail: errors, columns and
reset_stall at 0.909 ns, and reset_core, errors, done_hold, small and
reset_stall at 0.833 ns. The sign-off bench therefore now catches the
fault as well, by a few ps, where done_fall misses by more than 20 ns.

4. Not checked
--------------

- The check judges only configuration beats taken while sb_done is 1, so
  the first configuration after a reset is never judged, and the
  workload, idle, hub_rows and model runs judge none. The rise of sb_done,
  the other row of the same table, is not checked by the bench.
- No run puts a reset or a rise of sb_error inside a beat's window, so
  the check's paths that leave a beat unchecked, or fail one whose fall
  never came, ran in no committed run or self-test.
- A column header held with its one data beat (N of 8 or less) does not
  show the fault, because the data beat waits in the FIFO and keeps the
  clock running. Only a header held alone shows it. done_fall keeps both.
- The simulation never resolves a synchronizer late, so the one core_clk
  cycle that the specification adds per late stage is not exercised.
- make check-digests, the full sign-off run and the layout's own checks
  were not run. The RTL, constraints and layout are release 2.3's.
