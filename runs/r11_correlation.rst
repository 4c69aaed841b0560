.. ---------------------------------------------------------------------------
.. r11_correlation.rst  Timing correlation and throughput at 1.2 GHz
.. ---------------------------------------------------------------------------

=====================================================
r11 Timing correlation and throughput at 1.2 GHz
=====================================================

This run decided two things before the 1.2 GHz grade was laid out: which
parasitics the flow and the hand-off take after routing, and whether the
grade keeps ``LANES`` = 6.

1. The gap
----------

On the release 1.0 layout (run r10, commit d267bdd, final DEF equal to r09's)
three figures of core_clk setup at SS disagreed: the flow's own post-route
estimate read -17.9 ps (ECO stage, before its repairs), the hand-off netlist
and SPEF timed flat in the timer read +24.1 ps, and sign-off read +38.3 ps.

The 50 worst core_clk endpoints of sign-off at SS were timed again in six
sessions on that layout, each with scripts/timing_paths.tcl, and compared
endpoint by endpoint with scripts/correlate_paths.py, which splits each
slack difference into launch and capture clock latency, CRPR, the capture
register's setup time, and the data path's cell delays (clock-to-output
included) and wire delays. The reference is sign-off's own extraction
(its parasitics/SS.spef) read by the timer on the final netlist, which gave
sign-off's worst path and slack (+38.32 ps, row-end multiply into
``u_engine_2.u_row_end.part_low[26]``).

+----------------------------------+-------------+--------------------------+--------+-------------------+
| Session                          | Timer       | Parasitics               | Worst  | Slack difference, |
|                                  |             |                          | (ps)   | mean (range), ps  |
+==================================+=============+==========================+========+===================+
| Sign-off                         | OpenSTA     | Sign-off extraction      | +38.3  | reference         |
+----------------------------------+-------------+--------------------------+--------+-------------------+
| Hand-off netlist and SPEF        | OpenSTA     | Layout tool's extraction | +24.1  | -9.8 (-14.6 to    |
| (release 1.0)                    |             |                          |        | -5.4)             |
+----------------------------------+-------------+--------------------------+--------+-------------------+
| Flow, scan_en held at 0          | Layout tool | Layout tool's extraction | +23.0  | -10.0 (-15.7 to   |
|                                  |             |                          |        | -6.1)             |
+----------------------------------+-------------+--------------------------+--------+-------------------+
| Flow as its stages time it,      | Layout tool | Layout tool's extraction | -19.4  | other endpoints   |
| scan_en free                     |             |                          |        | (below)           |
+----------------------------------+-------------+--------------------------+--------+-------------------+
| Layout tool on sign-off's SPEF   | Layout tool | Sign-off extraction      | +37.6  | -0.2 (-1.0 to     |
|                                  |             |                          |        | +0.1)             |
+----------------------------------+-------------+--------------------------+--------+-------------------+
| OpenROAD extraction, cuts at 0   | OpenSTA     | Same rules, no via       | +40.5  | +3.0 (+1.1 to     |
| ohm                              |             | resistance               |        | +5.5)             |
+----------------------------------+-------------+--------------------------+--------+-------------------+

The split of the hand-off SPEF's difference (mean, min, max, in ps; positive
parts are longer delays, a negative slack difference is pessimistic)::

    correlate: handoff against signoff: worst 24.1 ps, same startpoint on 49 of 50
      launch     -0.6     -1.8      1.2
      cells       9.3      5.0     14.3
      wires       0.2     -2.2      2.1
      capture    -1.0     -1.8      0.0
      crpr       -0.1     -0.1      0.1
      setup      -0.2     -0.7      0.3
      slack      -9.8    -14.6     -5.4

2. Causes
---------

Two causes, one of extraction and one of a setting, account for the whole gap.

**Extraction.** The timers agree: the layout tool's timer on sign-off's SPEF
is within 1.0 ps of sign-off on every endpoint. The difference lies in the
cell delays, which follow their load: the layout tool's extraction gives
85.86 pF over the 91,023 nets that both extractions hold, against sign-off's
77.34 pF (median per net +17%; +11% on the 546 nets of the 50 paths), while
wire delays agree within 2.2 ps. Its options were tried on the same layout:
the coupling threshold of 0.1 fF and LEF resistances change nothing, two
older engine versions give +11%, a context depth of one layer +7% and a
coupling reach of one track +9%. None comes within the 5 ps. Via resistance
is the smaller part: the kit's technology LEF gives the cuts none, the
layout tool ignores resistances set on them, and sign-off sets the kit's
(17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8),
which costs about 3 ps, mostly in the clock trees (launch 8.2 ps and capture
6.7 ps later, partly cancelling).

Which extraction is physically right was not decided: no field solver or
measured structure was run. Sign-off's extraction is the project's reference,
so the flow's final parasitics and the hand-off SPEF now come from the same
extraction.

**Setting.** The flow's stages leave scan_en free so that repair sees the
shift paths. Its post-route figure therefore timed 27 paths from the scan_en
port (input delay 30% of the core period) to clock-gate test enables (SE) at
the functional period, worst -19.4 ps at ``clockgate$_2171/SE``. Sign-off
holds scan_en at 0 in func mode, where these paths do not exist, and times
them in shift mode at 5.0 ns.

3. Fix
------

Commit de8dcec adds an extraction stage (flow/extract.tcl, in OpenROAD) that
extracts the final DEF with the kit's rules and gives each cut layer the
kit's via resistance from its setRC.tcl, and a report stage
(flow/final_report.tcl, in the layout tool) that times the final database on
that SPEF, one read per corner, with scan_en held at 0. The hand-off SPEF is
that file. The ECO stage keeps its own extraction for its hold repair, so
the 1.1 GHz grade's final DEF stays byte for byte release 1.0's.

On the rebuilt 1.1 GHz grade (same DEF), the extraction stage's SPEF equals
sign-off's SS SPEF line for line but for the date in its header, and
``make correlate`` (the same 50 endpoints) gives::

    correlate: flow against signoff: worst 37.6 ps, same startpoint on 50 of 50
      cells       0.4     -1.4      2.4
      wires      -0.1     -2.0      1.4
      slack      -0.2     -1.0      0.1
    correlate: flow: every endpoint within 5.0 ps
    correlate: handoff against signoff: worst 38.3 ps, same startpoint on 50 of 50
      slack       0.0      0.0      0.0
    correlate: handoff: every endpoint within 5.0 ps

The report stage reads core_clk setup +37.6 ps at SS and hold +12.0 ps at FF,
against sign-off's +38.3 and +12.0. The flat timing of the hand-off now
equals sign-off's, which is what chip integration will see.

4. Throughput at the 1.2 GHz clock ratio
----------------------------------------

At 0.833 ns a pass of 4,965 core cycles is 4,138 noc_clk cycles, so the
adjacency and write streams carry 85% and 80% of their beats. The workload
run of the bench at ``+period_ns=0.833`` (bound-check build of the RTL, seed 1)
gives ``FIGURE engine_nnz_per_cycle 3.375``, the same as at 0.909 ns; seeds 2
to 5 give 3.385, 3.383, 3.363 and 3.348 at both periods. The engine cycle
model with ``--core-ghz 1.2`` (seeds 1 to 8) gives 3.36 (lowest 3.32) at 6
lanes and 3.46 (3.44) at 7, unchanged from 1.1 GHz; it first loses at
1.5 GHz (3.13) and gives 2.36 at 2.0 GHz, and the bench gives 2.28 at
0.5 ns. Both figures at the 1.2 GHz ratio lie above the floor of 3.3, so the
grade keeps ``LANES`` = 6 (LINTEL-AGG Specification, Section 8.3).

Not run: the sign-off command's own bench at 0.833 ns is part of the grade's
sign-off run (record r12), not of this one.
