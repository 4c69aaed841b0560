.. ---------------------------------------------------------------------------
.. r18_power.rst  Power of release 1.3 and the levers of release 2.0
.. ---------------------------------------------------------------------------

==========================================================
r18 Power of release 1.3 and the levers of release 2.0
==========================================================

Release 2.0 must cut the standard-cell energy of the locked workload run by
at least 10% at each grade against release 1.3 (LINTEL-AGG Specification,
Section 12). This run measured release 1.3 first, ranked the classes, and
tried each lever on the release 2.0 sources at the layout stage, judged by
the project's own power check at 0.833 ns (``make check-idle-power
GRADE=1200``). Sign-off figures of the chosen layout are in the release
run's record.

1. Method of the breakdown
--------------------------

``make power-breakdown`` reads sign-off's per-instance power table, the
figures of its report, its activity file, the register files' Liberty views
of its power folder and the watts that its drop analysis sets on each
macro, with the layout's DEF and netlist. Each instance falls in one class,
in this order: register file, fill, tap or decap, spare, clock buffer,
clock gate (ICG), flip-flop (SDF or DFF), hold buffer (a ``hold`` name or an
HB delay cell) and other combinational. A clock buffer is a buffer or
inverter whose output drives only clock pins or other such buffers, found by
connectivity; on release 1.3 the rule and the tree's names agree on all 883.
The register files' fixed figure is the drop analysis's watts per macro less
its Liberty total (1.5 mW for a 128x64 macro, 1.0 mW for a 64x64 one), and
the classes with it must add up to sign-off's ``power_mw`` within 0.5%.
Regions go by each instance's DEF origin: the three engine stripes and the
west, middle and east thirds of the north band. The register clock-pin share
comes from a timer run on the project's workload activity with the D, SI,
SE, Q and QN pins of every flip-flop held at their duty without toggles.
Register-file energy by port is the toggle count of each macro's gated
``rclk`` or ``wclk`` times the Liberty energy per edge, 1.345 pJ. Every mW
figure times sign-off's workload window gives the energy.

2. Release 1.3
--------------

The breakdown was run on run r17's sign-off of both ECO 1 configurations.
The following table gives it by class. The two windows are 9,155 ns at
0.909 ns and 8,392 ns at 0.833 ns.

=========================  ======  =========  =========  =========  =========
Class                      Cells   0.909 mW   0.909 nJ   0.833 mW   0.833 nJ
=========================  ======  =========  =========  =========  =========
Clock buffers              883     7.958      72.85      8.645      72.55
Clock gates                2,819   3.529      32.31      3.845      32.27
Flip-flops                 20,779  10.985     100.57     11.948     100.27
Hold buffers               11,825  0.889      8.14       0.968      8.13
Other combinational        52,813  7.011      64.18      7.634      64.06
Spares                     1,360   0.001      0.01       0.001      0.01
Standard cells             .       30.372     278.06     33.042     277.29
Register files, Liberty    21      64.774     593.00     70.416     590.93
Register files, fixed      21      28.500     260.92     28.500     239.17
Total                      .       123.646    1131.98    131.958    1107.39
=========================  ======  =========  =========  =========  =========

Of the flip-flops' 11.95 mW at 0.833 ns, 6.99 mW is their clock pins, and
3.55 of the clock gates' 3.85 mW is clock and gated clock. The clock network
therefore draws about 19 mW of the 33 mW. By region the three engine stripes
take 84% of the standard cells (9.3, 10.0 and 9.0 mW) and the north band the
rest. The register files' read clocks draw 48.6 mW and their write clocks
18.8 mW; the vector banks are almost all reads, one per gather, so their
energy follows the work and no access was found wasted.

The tree behind the five root gates held 711 leaf buffers of about seven
sinks each, 6.7 mW of the 8.6 mW of clock buffers. Of those sinks 2,797 were
clock gates, whose clock pin is 2.19 fF against a flip-flop's 0.47 fF.
Synthesis had split each register enable over gates of five to eight
registers (2,734 inferred gates on 828 enables), so the gates' pins, about
6 pF switched on every cycle, were the largest load of the free-running
tree.

3. Plan and trials
------------------

The levers were taken in the order of the table. Each row below is one
layout of the release 2.0 sources (ECO 1's rule and the pass-end fetch
stop), built to the final database and extracted, with the power check's
workload run at 0.833 ns over its window of 8,088 ns. Release 1.3's figure by
the same check is 33.07 mW over 8,392 ns (277.5 nJ).

========================================  =========  =========  =========  ==========
Layout                                    Cells mW   Clock mW   Energy nJ  Against 1.3
========================================  =========  =========  =========  ==========
Release 1.2's flow (fetch stop alone)     34.20      13.22      276.6      -0.3%
Placement density 0.75                    33.48      12.70      270.8      -2.4%
Power-priced placement, vectorless        35.10      14.07      283.9      +2.3%
Gates of up to 32 registers               31.57      10.65      255.3      -8.0%
Gates of up to 128 registers              30.84      10.15      249.4      -10.1%
Up to 32, density 0.75                    30.38      9.69       245.7      -11.5%
Up to 128, density 0.70                   30.43      9.53       246.1      -11.3%
Up to 128, density 0.75                   29.39      8.69       237.7      -14.3%
Up to 128, density 0.80                   29.75      9.14       240.6      -13.3%
Up to 128, density 0.75, noc_clk delayed  29.53      8.70       238.8      -13.9%
========================================  =========  =========  =========  ==========

The fetch stop alone was expected to save about 2% of the energy, since the
same work ends 3.6% sooner. The layout raised its clock power by 0.77 mW
against release 1.3's and ate most of it, so it is counted at -0.3%.

The merged clock gates were expected to save about 4 mW: the clock pins of
some 1,950 gates on the free-running tree, their share of its leaf buffers,
and their own internal power, less the trees behind the merged gates, which
toggle only while their enable is on. They saved 3.36 mW at the 128-register
limit, 866 gates in place of 2,819. Packing the cells to 0.75 was expected to
save a few tenths of a mW of data wire; on the merged netlist it saved
1.45 mW, mostly in the gated trees, whose sinks now lie closer. A density of
0.80 gave back part of it with a deeper tree.

Clock-tree options were tried on release 1.3's placement with the same
activity (cluster size 32, a cluster diameter of 80 um, a slew aim of 70 ps,
a skew limit of 60 ps, RVT buffers, buffers of x2 to x6, an x8 or x3 buffer
at the clusters and a larger share of the buffers' load): each gave equal or
more clock-buffer power, 8.63 to 10.32 mW against 8.74 mW. Stronger trunk
buffers (x16f and x24 at the root) on the merged netlist raised the cells'
power by 0.8 mW and moved the insertion delays by up to 30 ps either way, so
they were dropped. The power-priced placement of the layout tool raised the
clock power and was dropped too.

No register was found loading without use, so the RTL has no power change.
No cell was downsized and no threshold voltage raised, because both spend
the slack that a metal fix needs; leakage is 0.1 mW of the 33 mW.

4. Insertion delay
------------------

The merged gates change the trees, so the mean clock arrival at the
registers was read at SS on each trial's final netlist and extraction. At
density 0.75 the trees came in at 340.3 ps for core_clk and 162.9 ps for
noc_clk, against release 1.1's 335.1 and 190.2 ps. One LVT buffer at the root
of noc_clk (about 22 ps) gave 339.8 and 184.7 ps in the chosen layout, within
10 ps of both; the release run's read-back gives the published figures.

5. Chosen layout
----------------

The chosen flow is gates of up to 128 registers, placement density 0.75 and
one root buffer on noc_clk (commits c1fb0e6 and e34ed26). Its netlist fills
50.7% of the unchanged core at the floorplan, against release 1.3's 52.0%,
because the merged gates take 488 um2 less; the starting utilization is
therefore listed, not held to 52%. At the layout stage its setup slack at SS
is +35.6 ps at 0.833 ns and its hold slack at FF +12.4 ps. Nothing in this
run was signed off; the trials' figures are the project's power check and
the flow's timing only.
