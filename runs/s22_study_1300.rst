.. ---------------------------------------------------------------------------
.. s22_study_1300.rst  Study of release 2.1's layout at 0.769 ns
.. ---------------------------------------------------------------------------

=================================================
s22 Study of release 2.1's layout at 0.769 ns
=================================================

This study times release 2.1's routed database (run r21, commit ce8c2b2)
at a core_clk period of 0.769 ns, the period of a 1.3 GHz grade, with no
change to the design or the layout. The flow's timer read the final
database and its own extraction (6_final.spef) at SS. The constraints are
the func mode's, with core_clk at 769 ps, its setup uncertainty of 27 ps
and the 5% OCV derates (10% on the register files). noc_clk and the port
budgets in ps are unchanged. The crossing bound and the scan budgets follow
the period, as a grade file of their own would set them (LINTEL-AGG
Specification, Section 6). No sign-off was run, and no figure here is
signed off.

1. Commands
-----------

scripts/study_period.tcl forces the grade's core period and crossing bound
to STUDY_PERIOD while the constraints are read, and writes the worst paths
of each group (JSON) and every setup endpoint with its logic depth (a
table), which scripts/study_classes.py sorts into units and classes.
``make study-period`` runs both on a build folder's final database and
SPEF, here run r21's, in 3 to 4 s on 4 threads:

::

   make study-period BUILD=<run r21's build folder>/lintel_agg STUDY_PERIOD=769

The last two columns of Section 2 and the figures of Sections 4 and 5 came
from probes in the same timer sessions (arc listings, per-pin delay
reports, the port registers' arrivals and the timer setting of Section 5),
which are not committed.

At 833 and 909 ps the same command gives sign-off's +49.6 and +125.6 ps
of run r21. Both scripts stop on a missing input, and the timing script on
a period given in ns, each seen once.

2. Summary
----------

The following table gives the setup figures at SS, in ps. The last two
columns time gate inputs that share one net one at a time, as sign-off does
(Section 5), in the flow's timer and in the stand-alone timer on sign-off's
own SS extraction.

=====================  ========  ========  ========  ============  ============
Figure                 0.909 ns  0.833 ns  0.769 ns  0.769 ns,     0.769 ns,
                                                     one input at  stand-alone
                                                     a time        timer
=====================  ========  ========  ========  ============  ============
WNS                    +125.6    +49.6     -14.4     -14.4         -14.4
TNS                    0         0         -146.2    -112.7        -113.0
Failing endpoints      0         0         23        17            17
=====================  ========  ========  ========  ============  ============

Every failing endpoint is in the core_clk group. noc_clk keeps +193.5 ps
and the crossings +291.1 ps. The worst path, u_combine's s3_position[1] to
sum[169], has 703 ps of cells and 7 ps of wire.

3. Classes and units
--------------------

The following table gives the 50 worst endpoints, each with its worst path,
by class. Depth is the cell count between the launching and the capturing
register, of the class's worst path and, in brackets, of its paths among
the 50. The layer combination and the sideband ports are added classes. A
class with no path among the 50 gives its worst endpoint in the design.

============================  =====  ==========  ===========  ===========================================
Class                         In 50  Worst (ps)  Depth        What would close it
============================  =====  ==========  ===========  ===========================================
Layer combination             23     -14.4       26 (25-27)   Sizing or useful skew
Row-end multiply              20     -12.8       16 (15-19)   Sizing and placement, or useful skew
Lane accumulator loop         5      -8.1        23 (22-23)   Sizing and placement, or useful skew
Crossbars (dispatch/return)   1      +4.7        20           Nothing needed
Sideband ports                1      +1.1        2            Placement of the two sideband registers
Stream front end              0      +31.3       16           Nothing needed
Register file to flip-flop    0      +223.2      2            Nothing needed
Clock-domain crossings        0      +291.1      8            Nothing needed
Scan and clock gating         0      +34.5       13           Nothing needed (a clock gate's enable)
============================  =====  ==========  ===========  ===========================================

By unit the 50 are u_combine 23 (worst -14.4 ps), the row-end multiply of
u_engine_2 14 (-10.0 ps), of u_engine_0 3 (-12.8 ps) and of u_engine_1 3
(-0.7 ps), the lanes of u_engine_2 5 (-8.1 ps) and of u_engine_1 1
(+4.7 ps), and u_control 1 (+1.1 ps).

The combination's sum (LINTEL-AGG Specification, Section 8.5) starts at
s3_position[1], an SDFHx1 whose select reaches four 34-bit sums. The
row-end multiply of u_engine_1 is the same logic as the other engines' and
12 ps better. The lane loop fails in u_engine_2's lane 4 alone (+8.6 and
+19.4 ps in the other engines), where return_slot[1] drives 19 fF through
one OR2x4 for 51 ps. All three have 7 to 13 ps of wire, so placement alone
gains little. Every failing capture register has 175 ps or more on its
outgoing paths and every launch register 125 ps or more on its incoming
ones, so 15 ps of useful skew (the launch earlier) closes each class. Hold
at FF must then be checked again on the moved registers' short paths.
Sizing has room too, since SLVT cells are 10.1% of the instances against
the cell list's 28% and all 23 failing endpoints are RVT flip-flops. The
sb_error register sits 113 um from its west-edge pin, and its clock comes
5.4 ps after the mean arrival that the port budgets count from.

No RTL change is needed at this period. The gather of LINTEL-AGG
Specification, Section 8.2 takes six cycles (issue, bank request, macro
read, read data, return crossbar, accumulate). The lane's add is a
one-cycle loop, so a stage could only go ahead of it on the return select,
and the gather would take seven cycles, so the six-cycle bound would no
longer hold. Adding the value to both slot sums and selecting after the
adds shortens the loop and keeps six cycles. A stage in the row-end
multiply or the combination lies outside the gather and keeps the bound,
but the record queue and the combination's record buffers (Sections 8.1
and 8.5) would have to count one more row in flight.

4. Port skew of core_clk
------------------------

The port skew is the largest distance of a port register's arrival from
their mean (LINTEL-AGG Specification, Section 9.4), and it does not depend
on the period. Sign-off reads it as follows, and the flow's timer finds
the same register latest (352.2 ps midway between early and late, against
a mean of 340.5 ps):

::

   0.012057 ns (at most 0.04545), u_col_fifo.read_gray[0]$_DFF_P_/CLK at 0.3523, mean 0.3402; 0 of 30 port registers over
   final: 30 core_clk port registers at SS, arrival 356.7 to 377.5 ps, mean 366.5 ps

The chain starts lie in the north of the core (123 to 164 um up), the
chain ends in the engines along the south edge (4 to 31 um), and the two
sideband registers 126 um up. Their clock paths hold 0 to 3 clock gates and
9 or 10 levels, and 8 of them hang directly on a clock gate with 11 to 20
loads. The tree builder balances all 20,800 clock pins to a
30 ps target (41 ps at sign-off), not the port registers as a group, so
they spread from 328.8 ps (u_engine_1 lane 0, behind the lane gate and an
ICGx3) to 352.2 ps. The latest, u_col_fifo.read_gray[0], has one buffer
level more than u_col_fifo.u_sync_write.stage1[4] 1 um away, which comes
in at 335.7 ps. The specification counts three registers on merged gates,
and this study counts every register whose clock net a gate drives.

A new layout would take the chain ends from one kind of sink (ungated
leaves of the main tree) near the scan pins, and place sb_done and
sb_error near their pins, before the tree is built. The tree would then
balance the port registers as one group, with the same count of buffers
and gates (clock_tree_synthesis -balance_levels) and leaves of their own,
and the flow would report the port skew after the tree stage. Run r21
showed that moves on a routed tree gain at most 2 ps.

5. Correlation miss
-------------------

The 6.6 to 6.9 ps of ``make correlate`` come from no conditional arc. The
SS library gives AO221x2_ASAP7_75t_SL four A1 to Y arcs, and both timers
take the worst of the four. The following table gives their delays before
derate at the path's input slew (53.9 ps) and effective load (4.69 fF of
the net's 4.75 fF).

=========================================  ===========  ===========
A1 to Y arc (when)                         Rise (ps)    Fall (ps)
=========================================  ===========  ===========
none (the default arc)                     48.08        42.48
A2 and not B1, not B2, not C               48.08        38.65
A2 and not B1, B2, not C                   46.52        41.06
A2 and B1, not B2, not C                   47.69        42.48
=========================================  ===========  ===========

On _084221_ the A1 and A2 pins share one net (_033499_), and the flow's
timer by default times inputs that share a net as switching together. It
adds 6.37 ps to the rising arc (0.15 ps to the falling one). With the
derate, 48.08 ps becomes 50.49 ps in sign-off and (48.08 + 6.37) x 1.05 =
57.17 ps in the flow:

::

   flow       3    4.7524   36.0894   57.1745  532.5430 ^ _084221_/Y (AO221x2_ASAP7_75t_SL)
   stand-alone 3   4.7524   35.2643   50.4869  525.8991 ^ _084221_/Y (AO221x2_ASAP7_75t_SL)

With sta_cond_default_arcs_enabled set to 0, or B1, B2 and C held at 0 by
case analysis, the flow still reads 57.17 ps. With the flow's timer set to
time such inputs one at a time, it reads 50.48 ps, and the correlation
passes on all 50 endpoints:

::

   FAIL correlate: flow: 7 endpoints differ by more than 5.0 ps, first u_engine_2.u_row_end.part_high[27]$_DFFE_PP_/D
     slack       0.0     -0.1      0.1
   correlate: flow_single: every endpoint within 5.0 ps

That setting is a command of the flow's timer, not of OpenROAD, and the
flow does not use it. In the final netlist 1,993 logic gates outside the
spares have two inputs on one net. Which reading is physically closer was
not decided, since the cell was not simulated at transistor level.

6. Not run
----------

Sign-off was not run. Hold, the TT and FF corners, the shift mode, the
electrical limits and the spare-stage count were not timed at 0.769 ns, and
no useful skew, sizing or RTL change was tried, so the closures of Section
3 are estimates. Scan budgets held at the 1.2 GHz grade's 249.9 ps would
take 19.2 ps from the worst scan port's +135.4 ps. The bench was not run at
this clock ratio, so the engine rate of LINTEL-AGG Specification, Section
8.3 there is not known.

A probe of the final netlist found four scan chains whose first flip-flop,
the one that scan_in reaches, is the first stage of a synchronizer (for
example u_wr_fifo.u_sync_read.stage1[1]). LINTEL-AGG Specification, Section
10 forbids a chain to end on such a stage. This study reads that rule as
the scan-out end, which these chains keep clear of, and the point is listed
for the next layout.
