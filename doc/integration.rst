.. ---------------------------------------------------------------------------
.. integration.rst  Datasheet of the slice for chip integration
.. ---------------------------------------------------------------------------

============================
LINTEL-AGG Integration Notes
============================

LINTEL-AGG is delivered as a hardened block of ASAP7 standard cells and 21
register-file macros, with its own clock trees, power grid and scan chains,
in two speed grades: core_clk at 1.1 GHz and at 1.2 GHz. From release 1.2
on, both grades are speed bins of one layout, closed at 1.2 GHz and signed
off at each grade's period, with spare cells for a functional fix in metal
only (Section 12). Release 1.3 is ECO 1, a change of one adjacency rule
made in metal only on that layout (Section 13). Release 2.0 is a new layout
on new masks, with ECO 1's rule in its RTL, no cycle lost at a row end, and
less standard-cell power (Section 14), and release 2.0.1 signs it off with a
corrected testbench (Section 15). Release 2.1 puts the same netlist on an
outline drawn for it, 2.5% smaller (Section 16). Its pins keep release
1.0's names, directions, layers, widths, edges and order along each edge,
placed for the new edges, so a chip floorplan that took an earlier release
needs the new outline and pin positions, and no other change. Release 2.2
is a new layout on release 2.1's outline, pins and abstract, in which a noc
reset clears ``wr_tvalid`` at once and shift mode times ``scan_en``
(Section 17). Release 2.3 is a new layout of release 2.2's netlist on the
same outline, pins and abstract, with its port registers balanced on each
clock and more room for a metal-only fix (Section 18). Section 11 gives
each grade's timing, clocks, power and drop side by side. Figures without a
named run come from run r24, the release run of 2.3, with the sign-off and
read-back of its layout at both periods. Figures
that rest on the register files' typical-only timing view or on their
specified power are estimates.

1. Outline and layers
=====================

The die is a rectangle with the long side on the north edge. The following
table gives its outline and the use of each metal layer.

+------------------------+------------------------------------------------------+
| Item                   | Value                                                |
+========================+======================================================+
| Die                    | 206.064 x 171.720 um (35,385 um2), origin at the     |
|                        | south-west corner (208.656 x 173.880 um until        |
|                        | release 2.0.1)                                       |
+------------------------+------------------------------------------------------+
| Core                   | 201.744 x 167.400 um, 2.16 um inside each die edge   |
+------------------------+------------------------------------------------------+
| M1 to M7               | Signal routing and the slice's own grid. The LEF     |
|                        | abstract blocks every track of these layers over the |
|                        | whole die.                                           |
+------------------------+------------------------------------------------------+
| M8, M9                 | Power only: VDD and VSS straps 1.6 um wide, each net |
|                        | every 8.0 um (M8 horizontal, M9 vertical)            |
+------------------------+------------------------------------------------------+
| Signal pins            | M4 on the west edge, M5 on the north edge            |
+------------------------+------------------------------------------------------+

2. Pins
=======

The slice sits beside a network router, and its three stream interfaces face
the router on the north edge. Clocks, resets of the core side, the sideband
and the scan ports are on the west edge. The following table gives the pin
groups.

+----------------------+----------------------------------------------+--------------+------------------------------+
| Group                | Pins                                         | Clock        | Edge and position            |
+======================+==============================================+==============+==============================+
| Core clock and reset | core_clk, core_rst_n                         | none         | West.                        |
+----------------------+----------------------------------------------+--------------+------------------------------+
| Noc clock and reset  | noc_clk, noc_rst_n                           | none         | North.                       |
+----------------------+----------------------------------------------+--------------+------------------------------+
| Adjacency stream     | adj_tdata[127:0], adj_tvalid, adj_tlast,     | noc_clk      | North, centre.               |
|                      | adj_tready                                   |              |                              |
+----------------------+----------------------------------------------+--------------+------------------------------+
| Column stream        | col_tdata[127:0], col_tvalid, col_tlast,     | noc_clk      | North, west third.           |
|                      | col_tready                                   |              |                              |
+----------------------+----------------------------------------------+--------------+------------------------------+
| Write stream         | wr_tdata[127:0], wr_tvalid, wr_tlast,        | noc_clk      | North, east third.           |
|                      | wr_tready                                    |              |                              |
+----------------------+----------------------------------------------+--------------+------------------------------+
| Sideband             | sb_done, sb_error                            | core_clk     | West, beside the north band. |
+----------------------+----------------------------------------------+--------------+------------------------------+
| Scan                 | scan_en, scan_in[15:0], scan_out[15:0]       | both         | West, beside the north band. |
+----------------------+----------------------------------------------+--------------+------------------------------+

Every ready output comes straight from a flip-flop, and so do ``wr_tdata``,
``wr_tlast``, ``sb_done`` and ``sb_error``. ``wr_tvalid`` comes from a
flip-flop ANDed with ``noc_rst_n``, so that a noc reset clears it at once.

The following table gives every signal pin as placed. The offset is the pin
centre's distance from the south-west die corner along its edge (x on the
north edge, y on the west edge). The clock is the one that the stand-alone
constraints time the pin against. The table is generated from the final DEF
and the stand-alone func constraints.

.. include:: integration_pins.rst

3. Clocks
=========

``core_clk`` (0.909 ns in the 1.1 GHz grade, 0.833 ns in the 1.2 GHz grade)
enters on the west edge and ``noc_clk`` (1.000 ns) on the north edge. The two
clocks are asynchronous to each other in func mode, and every path between
them inside the slice goes through a crossing FIFO or a synchronizer under a
set_max_delay of one core_clk period of the grade. Each clock has its own
tree inside the slice, built of LVT buffers, so the chip only brings each
clock to its pin. In shift mode both clocks run at 5.0 ns and the paths
between them are timed as synchronous paths of that period, so the chip
must then drive both clocks from one source.

The following table gives the insertion delay of each tree, taken as the mean
arrival at the registers that face the ports, and the largest distance of
those arrivals from that mean (port skew), from the func-mode clock checks of
sign-off run r24. Both grades share these trees. They differ from release
1.1's 1.1 GHz grade (core_clk 335.1 ps, noc_clk 190.2 ps at SS) by -4.9 and
-4.7 ps at SS, within the 10 ps that chips balanced to it allow, and from
release 2.2's (331.1 and 185.2 ps) by -0.9 and +0.3 ps. The chip tree must
deliver each clock to its pin so that the slice's port registers and the
router's registers see the same edge, which means the router's registers are
balanced against the pin arrival plus this insertion delay. The Liberty
models carry the range of each tree's insertion delay over all its registers
(Section 8).

+-----------+--------+------------------------+-----------------+
| Clock     | Corner | Insertion delay (ps)   | Port skew (ps)  |
+===========+========+========================+=================+
| core_clk  | SS     | 330.2                  | 5.0             |
+-----------+--------+------------------------+-----------------+
| core_clk  | TT     | 243.7                  | 6.9             |
+-----------+--------+------------------------+-----------------+
| core_clk  | FF     | 194.2                  | 8.9             |
+-----------+--------+------------------------+-----------------+
| noc_clk   | SS     | 185.5                  | 3.0             |
+-----------+--------+------------------------+-----------------+
| noc_clk   | TT     | 134.8                  | 3.8             |
+-----------+--------+------------------------+-----------------+
| noc_clk   | FF     | 105.9                  | 5.0             |
+-----------+--------+------------------------+-----------------+

The trees are built with a skew goal of 40 ps and sink clusters of at most
16 registers, and noc_clk has one BUFx4_ASAP7_75t_L at its root. Behind the
tree and again on the routed parasitics, the leaf buffers of port registers
far from their clock's mean are resized (seven in each step, among them
RVT buffers), which brings the port skew at SS to 5.0 ps on core_clk, over
its 30 port registers, and 3.0 ps on noc_clk, over its 789, within the
10 ps of the LINTEL-AGG Specification (Section 12); release 2.2 had 22.7
and 10.3 ps. The skew over all 20,800 clock pins is 41.4 ps, and the clock
slew at the register and macro clock pins is at most 38.9 ps at TT (limit
60 ps), at a resized leaf. The stand-alone constraints carry each port
register's own arrival. In shift mode ``scan_en`` makes every scan
flip-flop a port register, and the port skew at SS is 24.3 ps on core_clk
and 12.2 ps on noc_clk. The spare flip-flops and clock gates have their
clock pins tied low and are on no tree.

4. Port budgets
===============

The slice meets its timing with the port budgets in the following table. An
input budget is the time that the chip may use outside the slice, from the
launching clock edge at the router's register to the slice pin. An output
budget is the time from the slice pin to the capturing register outside. The
budgets count from the clock edge at the slice's port registers, so they hold
only when the chip tree balances as Section 3 gives. Inputs are assumed to be
driven by BUFx2_ASAP7_75t_R and outputs to see 10 fF.

+----------------------------------+------------+----------------+----------------+
| Pins                             | Clock      | Input (ps)     | Output (ps)    |
+==================================+============+================+================+
| adj_tdata, adj_tvalid, adj_tlast | noc_clk    | 400            |                |
+----------------------------------+------------+----------------+----------------+
| adj_tready                       | noc_clk    |                | 400            |
+----------------------------------+------------+----------------+----------------+
| col_tdata, col_tvalid, col_tlast | noc_clk    | 450            |                |
+----------------------------------+------------+----------------+----------------+
| col_tready                       | noc_clk    |                | 450            |
+----------------------------------+------------+----------------+----------------+
| wr_tdata, wr_tvalid, wr_tlast    | noc_clk    |                | 400            |
+----------------------------------+------------+----------------+----------------+
| wr_tready                        | noc_clk    | 400            |                |
+----------------------------------+------------+----------------+----------------+
| sb_done, sb_error                | core_clk   |                | 500            |
+----------------------------------+------------+----------------+----------------+
| scan_in, scan_out                | own chain  | 30% of the     | 30% of the     |
|                                  | clock      | period         | period         |
+----------------------------------+------------+----------------+----------------+
| scan_en                          | both       | 30% of the     |                |
|                                  |            | period         |                |
+----------------------------------+------------+----------------+----------------+

The constraints in constraints/ are the flow's source. They take the
insertion delay from the sign-off installation's port-budget helper, so they
are not handed to chip integration. The hand-off holds stand-alone SDC files
of each mode and corner instead, in which every port delay is a figure
against its clock, with that corner's insertion delay already added.

5. Resets
=========

``core_rst_n`` and ``noc_rst_n`` are asynchronous and active low. Each is
synchronized into both domains, and either one resets the whole slice once
noc_rst_n has been asserted after power-up. At power-up noc_rst_n must be
asserted, alone or with core_rst_n. The sequence is given in the LINTEL-AGG
Specification (Section 5). The following table gives what the chip must
provide for each reset alone.

+------------------+----------------------------------------+----------------------------------------+
| Rule             | Core reset alone                       | Noc reset alone                        |
+==================+========================================+========================================+
| Power-up         | Not enough. At power-up noc_rst_n must | Resets the whole slice, and the        |
|                  | be asserted, alone or with core_rst_n  | router's stream ports with it.         |
|                  | (LINTEL-AGG Specification, Section     |                                        |
|                  | 5.1).                                  |                                        |
+------------------+----------------------------------------+----------------------------------------+
| Clocks           | Both clocks run during the reset.      | Both clocks run during the reset.      |
+------------------+----------------------------------------+----------------------------------------+
| Pulse            | At least 3 periods of the slower       | The same.                              |
|                  | clock: 3 ns in func mode, 15 ns in     |                                        |
|                  | shift mode.                            |                                        |
+------------------+----------------------------------------+----------------------------------------+
| Write port       | The router must go on accepting write  | wr_tvalid is 0 at once, without        |
|                  | beats after core_rst_n falls, because  | waiting for wr_tready. The chip must   |
|                  | the slice first finishes the packet    | connect noc_rst_n to the reset of the  |
|                  | whose first beat the port has shown    | router's stream ports as well.         |
|                  | (LINTEL-AGG Specification, Section     |                                        |
|                  | 5.1). While wr_tready stays 0 the      |                                        |
|                  | slice keeps its inputs closed and does |                                        |
|                  | not enter reset.                       |                                        |
+------------------+----------------------------------------+----------------------------------------+
| Input ports      | Closed from the fourth rising noc_clk  | Closed from the fourth rising noc_clk  |
|                  | edge after core_rst_n falls until both | edge after noc_rst_n falls until both  |
|                  | domains have left reset.               | domains have left reset.               |
+------------------+----------------------------------------+----------------------------------------+
| Restart          | Send the tile again from its           | The same.                              |
|                  | configuration packet. The slice        |                                        |
|                  | discards the rest of any packet that   |                                        |
|                  | the reset cut.                         |                                        |
+------------------+----------------------------------------+----------------------------------------+

After an error the write port sends at most 68 more beats, only whole
packets, and then holds ``wr_tvalid`` at 0 until reset (LINTEL-AGG Interface,
Section 8).

6. Power
========

The supply pins of the slice are its M8 and M9 straps. M9 carries VDD straps
at x = 8.16 + 8k um and VSS straps at x = 4.16 + 8k um (k = 0 to 24 for
each, 25 of each), 1.6 um wide and running the height of the core, from
y = 2.151 to 169.569 um. Release 2.0.1's die had a 26th VSS strap at
x = 204.16 um. The chip
grid must land on these M9 straps, or on the M8 straps below them where it
stops at M8.

The static IR drop was analysed with the supplies fed only at assumed chip
bump sites, which the chip must match or improve on. Each rail has one bump on
a 40 um grid: VDD bumps at (20 + 40i, 20 + 40j) um and VSS bumps at
(40 + 40i, 40 + 40j) um, each taken as a 16 um square pad that feeds every M9
strap of its net under it. The analysis counts 1.5 mW for each of the 15 bank
and queue macros and 1.0 mW for each of the 6 FIFO macros, and the standard
cells' power in the workload window. The following table gives the result of
run r09.

+------+-----------------+-------------+-------+
| Rail | Worst drop (mV) | Drop (%)    | Limit |
+======+=================+=============+=======+
| VDD  | 11.4            | 1.63        | 3%    |
+------+-----------------+-------------+-------+
| VSS  | 12.5            | 1.79        | 3%    |
+------+-----------------+-------------+-------+

The 3% limit covers the drop inside the slice from its M9 straps to every cell
and macro. The chip grid and package up to those straps must fit in what
remains of the chip's budget. The drop table above is release 1.0's. On
release 2.3's layout, fed at the bump sites of release 2.1's die (Section
16.3), the drop is 1.63% (VDD) and 1.76% (VSS) in the 1.1 GHz grade and
1.75% and 1.88% in the 1.2 GHz grade (run r24). The slice draws 123.4 mW in
the workload window at TT in the 1.1 GHz grade, of which 96.0 mW is the
register files' specified power (an estimate), and 131.7 mW in the 1.2 GHz
grade (101.9 mW).

7. Scan
=======

Scan chain k runs from ``scan_in[k]`` to ``scan_out[k]``. ``scan_en`` at 1
selects shift, and it also opens every clock gate of the slice, so that every
register shifts. In func mode ``scan_en`` must be held at 0. Every chain holds
flip-flops of one clock, so no chain needs a lockup latch. Each scan
flip-flop passes its QN to the next, and the chains also pass through
inverting buffers, so a chain inverts its data when the count of inversions
along it is odd. The following table gives each chain as stitched in run
r24, with that polarity, from the trace of the final netlist.

=====  ========  ===========  ========
Chain  Clock     Flip-flops   Inverts
=====  ========  ===========  ========
0      core_clk  1,406        no
1      core_clk  1,406        no
2      core_clk  1,406        no
3      core_clk  1,414        no
4      core_clk  1,406        no
5      core_clk  1,406        no
6      core_clk  1,414        no
7      core_clk  1,406        no
8      core_clk  1,406        no
9      core_clk  1,417        yes
10     core_clk  1,414        no
11     core_clk  1,406        no
12     core_clk  1,406        no
13     core_clk  1,407        yes
14     noc_clk   542          no
15     noc_clk   517          yes
=====  ========  ===========  ========

Shift mode runs both clocks at 5.0 ns with ``noc_rst_n`` held at 1, and
every scan port has 30% of the period as its budget. ``scan_en`` is free in
that mode, because the tester switches it between shift and capture at the
shift period. Its budget counts against both clocks, and the paths between
the clocks are timed as synchronous paths of the shift period, so its paths
to every scan enable and clock-gate test enable of either clock are timed.
Hold between the clocks stays cut. The chip must hold ``noc_rst_n`` at 1
while it shifts and captures. In flat shift timing with the stand-alone
constraints ``scan_en`` has +2,859.8 ps of setup and +95.5 ps of hold at SS
(run r24). The scan shift simulation of run r24 shifted
64 bits through each of the 16 chains of the final netlist at that period,
with the polarity of the table.

8. Hand-off views
=================

``make handoff`` builds the views in the following table from the final
routed database of the flow (6_final.odb) and its extraction, and from
nothing else. The layout views are one set for both grades, in
build/lintel_agg/handoff/. Each grade's constraints and timing models are
timed at its own core_clk period and go in a folder of their own below it
(lintel_agg/ for 1.1 GHz, lintel_agg_1200/ for 1.2 GHz), under the same
names. ``make handoff-readback`` (with ``GRADE=1200`` for the faster grade)
reads each view back once. What the read-back saw is recorded in runs/.

+-------------------------------+------------------------------------------------------+----------------------------------+
| File                          | Content                                              | Produced by                      |
+===============================+======================================================+==================================+
| lintel_agg.gds,               | Layout of the slice merged with the kit's cell       | flow/merge_gds.py (KLayout),     |
| lintel_agg.gds_cells.txt      | layouts, and the list of its cells. The register     | flow/gds_cells.py                |
|                               | files are empty cells, as the list notes.            |                                  |
+-------------------------------+------------------------------------------------------+----------------------------------+
| lintel_agg.v                  | Netlist of the final layout, scan chains stitched,   | flow/handoff_views.tcl           |
|                               | without fill, decap and tap cells.                   |                                  |
+-------------------------------+------------------------------------------------------+----------------------------------+
| lintel_agg.pg.v               | The same with supply connections and every cell, for | flow/handoff_views.tcl           |
|                               | LVS at the chip level.                               |                                  |
+-------------------------------+------------------------------------------------------+----------------------------------+
| lintel_agg.def                | Final layout.                                        | flow/handoff_views.tcl           |
+-------------------------------+------------------------------------------------------+----------------------------------+
| lintel_agg.spef               | Parasitics of the final layout, extracted from the   | flow/extract.tcl (OpenROAD),     |
|                               | final DEF as sign-off extracts it (the kit's RC      | flow/handoff_views.tcl           |
|                               | rules and via resistances), every loaded net         |                                  |
|                               | annotated. One extraction serves all corners.        |                                  |
+-------------------------------+------------------------------------------------------+----------------------------------+
| lintel_agg.lef                | Abstract: outline, signal pins as placed, VDD and    | flow/handoff_views.tcl,          |
|                               | VSS pins on every M8 and M9 strap, and obstructions  | flow/abstract_lef.tcl            |
|                               | over M1 to M7 except a spacing around each pin.      |                                  |
+-------------------------------+------------------------------------------------------+----------------------------------+
| lintel_agg.spares.csv         | Spare map: instance, cell, centre (um) and cluster   | scripts/check_spares.py          |
|                               | of every spare cell, from the final DEF.             | (make spare-map)                 |
+-------------------------------+------------------------------------------------------+----------------------------------+
| GRADE/lintel_agg_func_ss.lib, | Timing models of func and shift mode, one session a  | flow/handoff_model.tcl           |
| _tt.lib, _ff.lib and          | mode and corner, with setup, hold and                |                                  |
| GRADE/lintel_agg_shift_ss.lib,| clock-to-output arcs of every port and each clock's  |                                  |
| _tt.lib, _ff.lib              | insertion delay.                                     |                                  |
+-------------------------------+------------------------------------------------------+----------------------------------+
| GRADE/lintel_agg_func_ss.sdc, | Stand-alone constraints of each mode and corner at   | flow/handoff_sdc.tcl             |
| _tt.sdc, _ff.sdc and          | the grade's period, written from the final netlist   |                                  |
| GRADE/lintel_agg_shift_ss.sdc,| and parasitics. They source nothing.                 |                                  |
| _tt.sdc, _ff.sdc              |                                                      |                                  |
+-------------------------------+------------------------------------------------------+----------------------------------+
| cell_list_audit.txt           | Audit of every netlist and DEF of the build, with    | scripts/cell_list.py             |
|                               | the SLVT share.                                      |                                  |
+-------------------------------+------------------------------------------------------+----------------------------------+

The read-back of the 1.1 GHz grade's views saw the following figures (run
r24). The 1.2 GHz grade's saw the same layout views, and its timing figures
differ only where the core_clk period enters.

+-------------------+-----------------------------------------------------------------------+
| View              | Seen on read-back                                                     |
+===================+=======================================================================+
| GDS               | Top cell lintel_agg with 348 cells below it, 2 of them empty (the     |
|                   | register files), 43 layers, outline 206.064 x 171.720 um, equal to    |
|                   | the LEF's SIZE, with every shape inside it.                           |
+-------------------+-----------------------------------------------------------------------+
| LEF               | Class BLOCK, 432 signal pins (395 on M5 north, 37 on M4 west), VDD on |
|                   | 21 M8 and 25 M9 straps, VSS on 21 M8 and 25 M9 straps, M1 to M7       |
|                   | obstructed with no opening away from the pins. Every pin's name,      |
|                   | direction, use, layer, shape size, edge and order, and the straps'    |
|                   | layers, widths and pitch, equal to release 1.1's abstract, with the   |
|                   | same offsets as release 2.1's (Section 16).                           |
+-------------------+-----------------------------------------------------------------------+
| Netlist and SPEF  | 93,984 nets read, no loaded net unannotated. 1,353 drivers have no    |
|                   | load and so no wire: the spares' open outputs, unused full-adder      |
|                   | carry outputs and register-file read bits.                            |
+-------------------+-----------------------------------------------------------------------+
| Stand-alone SDC   | Read with no warning. At SS its worst slack per clock equals the      |
|                   | flow's constraints' in both modes (func: core_clk setup +113.5 ps,    |
|                   | hold +32.8 ps), and every port slack agrees within 0.001 ps, that of  |
|                   | wr_tvalid's path from noc_rst_n among them (+332.1 ps of setup).      |
+-------------------+-----------------------------------------------------------------------+
| Liberty and LEF   | A top that holds the block once, timed through the model with the     |
| in a top          | stand-alone SDC, against the flat block: wr_tready setup +206.9 ps    |
|                   | flat and +200.2 ps through the model at SS. Over 853 clocked port     |
|                   | slacks the largest difference is 6.8 ps at SS (setup of wr_tready)    |
|                   | and 6.2 ps at FF (setup of scan_in[11]). Over 856 in shift mode,      |
|                   | scan_en's among them, the shift models differ from flat shift timing  |
|                   | by at most 6.0 ps at SS and 6.2 ps at FF. The top reads the SDC's     |
|                   | current_design line with one warning.                                 |
+-------------------+-----------------------------------------------------------------------+
| Liberty           | 432 pins. The func models carry 281 setup, 277 hold and 300           |
|                   | clock-to-output arcs and the arc from noc_rst_n to wr_tvalid. The     |
|                   | shift models carry scan_en's setup and hold arcs against both clocks  |
|                   | in place of noc_rst_n's arcs (Section 10). Insertion delay of         |
|                   | core_clk 282 to 403 ps at SS, 208 to 296 ps at TT and 166 to 236 ps   |
|                   | at FF, of noc_clk 160 to 259 ps at SS, 117 to 183 ps at TT and 93 to  |
|                   | 140 ps at FF. Each model is written in a session of its own mode and  |
|                   | corner.                                                               |
+-------------------+-----------------------------------------------------------------------+
| Clock arrival     | At SS the port-budget reference registers see core_clk at 330.2 ps    |
|                   | and noc_clk at 185.7 ps, 4.9 and 4.5 ps before release 1.1's 1.1 GHz  |
|                   | grade (limit 10 ps).                                                  |
+-------------------+-----------------------------------------------------------------------+

The flat block with the hand-off SPEF reads +113.5 ps of setup at SS at
0.909 ns, +37.5 ps at 0.833 ns, +32.8 ps of hold at SS and +10.5 ps at FF,
equal to sign-off, because the SPEF is sign-off's own extraction. The
read-back fails on any negative flat slack
at SS (setup and hold), at FF (hold) and in shift mode, and on any port
slack of the stand-alone constraints more than 1 ps from the flow's at SS.

9. Cell-list audit
==================

The slice uses only cells of the approved list. This list excludes every xp33
cell in every Vt and every SLVT sequential cell, clock gates included. A
script derives the list from the installed Liberty files at build time and
audits every saved netlist and DEF against it, repair and hold buffers
included. The hand-off's audit report gives the count of unapproved
instances, which must be 0, and the SLVT share, which must be at most 28% of
the instances. The chip must not resize or replace cells inside the slice
with cells outside the list.

10. Known limits of the views
=============================

The views have the following known limits.

- The kit ships no layout for the register files, so the GDS holds them as
  empty cells, and LVS at the chip level must take them as black boxes at
  their LEF pins.
- The register files have a typical-only timing view, derated by 10% at every
  corner. Every slack, model arc and power figure that passes through them is
  an estimate.
- The shift-mode models time shift and capture at 5.0 ns with ``scan_en``
  free and ``noc_rst_n`` held at 1. They carry ``scan_en``'s setup and hold
  arcs against both clocks and no arc of ``noc_rst_n``, so they hold only
  while the chip keeps ``noc_rst_n`` at 1 in that mode. They agree with flat
  shift timing within 6.0 ps at SS and 6.2 ps at FF (run r24).
- The models' clock-to-output arcs carry no OCV derate. The chip must apply
  its 5% derate to the slice's arcs as to its own cells, as the stand-alone
  constraints do.
- The models turn the set_max_delay of the reset inputs into setup arcs.
  That of ``core_rst_n`` reads looser than the flat design (by 171.0 ps at
  SS, run r24), while that of ``noc_rst_n``, which its path to
  ``wr_tvalid`` sets, agrees within 0.3 ps. The reset inputs are
  asynchronous, so the chip should time them as the flat netlist does.
- The LEF abstract carries no antenna data, and ASAP7 has no antenna rules.
- The SPEF comes from one set of RC rules for all corners.
- Which of the two extractions that were compared (runs/ record r11) is
  physically closer was not decided by a field solver or a measurement. The
  views follow sign-off's.

11. Speed grades
================

Both grades are one layout, closed at 1.2 GHz. ``make signoff`` signs it
off as the 1.1 GHz grade and ``make signoff GRADE=1200`` as the 1.2 GHz
grade, each at its own core_clk period with its own bench, gate simulation,
power and checks, and ``make handoff handoff-readback`` writes and reads
back each grade's timing views beside the one set of layout views (Section
8). The netlist, DEF, GDS, SPEF, LEF and spare map are the same for both
grades, and so are the clock trees and their arrivals (Section 3). Only the
Liberty models and the stand-alone SDC differ, by the core_clk period.

The following tables come from the release run r24 (runs/). They hold the
sign-off of release 2.3's layout at both periods and the read-back of its
views at both periods, each from a clean checkout, and are generated by
``make grade-table``. Both grades are signed off (PASS). The workload
figures and power are taken on the bench of release 2.2, which release
2.3 keeps.

.. include:: integration_grades.rst

What changed for the chip since release 1.1:

- From release 1.2 on, one layout replaces the two, with 1,360 spare cells
  (Section 12). Release 2.0's layout is new again (Section 14), and so are
  release 2.1's (Section 16), release 2.2's (Section 17) and release
  2.3's (Section 18). The DEF, GDS and SPEF are new for both grades.
- The clock arrivals at the port registers are 330.2 ps on core_clk and
  185.5 ps on noc_clk at SS, against 335.1 and 190.2 ps in release 1.1's
  1.1 GHz grade and 343.1 and 222.5 ps in its 1.2 GHz grade.
- Each grade has shift-mode Liberty models beside the func-mode ones, and
  the views sit in one folder (Section 8).
- Until release 2.0.1 the outline, pins, macro sites, supply straps and LEF
  abstract were release 1.1's, compared shape by shape in the read-back.
  Release 2.1's outline is 2.592 um narrower and 2.16 um lower, and its
  pins keep release 1.1's names, directions, layers, widths, edges and
  order at new positions, which the read-back compares in its derivative
  mode (Section 16). Release 2.2 keeps release 2.1's outline, pins and
  abstract (Section 17).

12. Spare cells
===============

The slice carries 80 clusters of spare cells on a grid of 10 by 8 over the
core, for a functional fix made in metal only. Every logic cell lies within
20 um of a spare of each gate type (17.74 um at most in r24) and within 30 um
of a spare flip-flop (17.10 um). The spare map, build/lintel_agg/handoff/
lintel_agg.spares.csv, gives each spare's instance, cell, centre and
cluster, generated from the final DEF. The following table gives the spares
by type (run r24).

+-------------+-------+-----------------------------------------+
| Type        | Count | Cell                                    |
+=============+=======+=========================================+
| Inverter    | 160   | INVx1_ASAP7_75t_L                       |
+-------------+-------+-----------------------------------------+
| Buffer      | 160   | BUFx2_ASAP7_75t_L                       |
+-------------+-------+-----------------------------------------+
| NAND2       | 80    | NAND2xp5_ASAP7_75t_L                    |
+-------------+-------+-----------------------------------------+
| NOR2        | 80    | NOR2xp67_ASAP7_75t_L                    |
+-------------+-------+-----------------------------------------+
| AND2        | 80    | AND2x2_ASAP7_75t_L                      |
+-------------+-------+-----------------------------------------+
| OR2         | 80    | OR2x2_ASAP7_75t_L                       |
+-------------+-------+-----------------------------------------+
| XOR2        | 80    | XOR2xp5_ASAP7_75t_L                     |
+-------------+-------+-----------------------------------------+
| XNOR2       | 80    | XNOR2xp5_ASAP7_75t_L                    |
+-------------+-------+-----------------------------------------+
| AOI21       | 80    | AOI21xp5_ASAP7_75t_L                    |
+-------------+-------+-----------------------------------------+
| OAI21       | 80    | OAI21xp5_ASAP7_75t_L                    |
+-------------+-------+-----------------------------------------+
| Flip-flop   | 160   | SDFHx1_ASAP7_75t_R, SDFHx1_ASAP7_75t_L  |
+-------------+-------+-----------------------------------------+
| Clock gate  | 80    | ICGx2_ASAP7_75t_L                       |
+-------------+-------+-----------------------------------------+
| Tie         | 160   | TIELOx1_ASAP7_75t_R, TIEHIx1_ASAP7_75t_R|
+-------------+-------+-----------------------------------------+
| Total       | 1,360 | 1.48% of 91,845 logic instances,        |
|             |       | 164.5 um2, 1.44 uW leakage at TT        |
+-------------+-------+-----------------------------------------+

Every spare input is tied to its cluster's TIELO output and every output is
open. The spares are named ``spare_COLUMN_ROW_KIND`` and sit at fixed sites;
the spare flip-flops and clock gates are in no scan chain and on no clock
tree. They count in the placed area, the leakage and the cell-list audit.

A fix through a spare adds a stage and up to 40 um of wire. At SS that cost
is up to 137.9 ps (90th percentile of the slowest spare gate on the 50 worst
paths, r24), and 1,271 setup endpoints at 0.833 ns (112 at 0.909 ns) have
less slack than that, within the 1,632 that the LINTEL-AGG Specification
(Section 12) allows; release 2.2 had 2,214 and 458 below 153.8 ps. All of
them are on core_clk, most in the engines and u_combine. A fix at such an
endpoint needs a cell change, not a metal-only one. Behind a full or half
adder output a spare stage costs more, 190 to 220 ps, and the layout gives
the 152 registers there 40 ps of extra setup margin (LINTEL-AGG
Specification, Section 9.5).

13. ECO 1
=========

ECO 1 is a functional change made in metal only on release 1.2's layout and
released as 1.3. It lets the router end an adjacency packet at any row
boundary: ``adj_tlast`` may also be 1 on the last beat of any row, and is
still required on the last beat of row N - 1 (LINTEL-AGG Specification,
Section 4.1, and LINTEL-AGG Interface, Section 3.2). A part built from ECO
1's masks accepts every stream that a part built from release 1.2's masks
accepts. The throughput bar holds with ``adj_tlast`` at every row end, and
every other rule, port, clock and reset is unchanged. Figures in this
section come from run r16, the sign-off of the patched layout at both periods.

13.1 Masks
----------

The cells, their places, the fill, the pins, the outline, the clock trees
and every shape from V4 to M9 are release 1.2's, as sign-off's frozen check
confirms. Only the masks of M1 to M4 and V1 to V3 change. The following
table gives the shapes of signal wiring that differ from release 1.2, from
the two DEFs. The mask change list, lintel_agg.mask_changes.csv, goes with
the views.

+-------+----------------+--------------+
| Layer | Shapes removed | Shapes added |
+=======+================+==============+
| V1    | 18             | 20           |
+-------+----------------+--------------+
| M2    | 29             | 31           |
+-------+----------------+--------------+
| V2    | 12             | 20           |
+-------+----------------+--------------+
| M3    | 9              | 28           |
+-------+----------------+--------------+
| V3    | 0              | 22           |
+-------+----------------+--------------+
| M4    | 0              | 12           |
+-------+----------------+--------------+

Four nets are routed again, and one of them is new: _002585_ and _026497_
gained a pin, spare_5_5_tielo_net lost two and eco1_row_end_fault joins the
used spare to the two loads of the changed term (LINTEL-AGG Specification,
Section 9.7).

13.2 Views
----------

ECO 1's views are built and read back from release 1.3 (commit 153bf8a), under
the names of Section 8. The following table gives what changes against
release 1.2.

+-----------------------------+------------------------------------------------------------------+
| View                        | Change against release 1.2                                       |
+=============================+==================================================================+
| GDS, DEF                    | The wiring of M1 to M4 and V1 to V3 of Section 13.1.             |
+-----------------------------+------------------------------------------------------------------+
| Netlists                    | spare_5_5_and2 is connected, and the new net eco1_row_end_fault  |
|                             | drives _100693_ and _101037_. The cells are release 1.2's.       |
+-----------------------------+------------------------------------------------------------------+
| SPEF                        | The four nets, and coupling on their neighbours, clock nets      |
|                             | among them (0.17 ps at most on any clock pin at SS).             |
+-----------------------------+------------------------------------------------------------------+
| Spare map                   | A column marks each spare used or unused.                        |
+-----------------------------+------------------------------------------------------------------+
| Liberty, func and shift     | Every figure within 0.45 ps of release 1.2's.                    |
+-----------------------------+------------------------------------------------------------------+
| SDC, func                   | core_clk port delays count from u_nzq_0.row_array[414]           |
|                             | (309.9 to 365.6 ps at SS) instead of u_wr_fifo.last_bits[1]      |
|                             | (315.0 to 360.2 ps), so core_clk port budgets move by 5.2 to     |
|                             | 5.4 ps. The noc_clk figures and the shift SDC are unchanged.     |
+-----------------------------+------------------------------------------------------------------+
| LEF abstract                | Unchanged. The read-back compares it with release 1.2's.         |
+-----------------------------+------------------------------------------------------------------+

The SDC's reference register is the port register nearest the mean core_clk
arrival at the port registers. In release 1.2 two registers lie almost
equally near that mean, and the coupling of the new wiring moves the clock
arrivals by up to 0.17 ps, which is enough to change the choice. The mean
arrival itself moves by 0.1 ps (337.7 ps at SS), and the read-back holds it
within 1 ps of release 1.2's. A chip that was balanced to release 1.2's
figures needs no change to its clock.

13.3 Spares
-----------

ECO 1 uses one spare, spare_5_5_and2 (AND2x2_ASAP7_75t_L), and replaces no
gate. 1,359 spares stay unused, 79 of them AND2. Around the used one, 6
logic cells now lie more than 20 um from an unused AND2, the farthest
20.4 um. Every other reach of Section 12 still holds.

14. Release 2.0
===============

Release 2.0 is a full-mask revision of the slice. It takes the place of
release 1.3 in the chip with the same outline, pins, macro sites, supply
straps, grades and set of views. Figures in this section come from run
r19, the release run of 2.0, against release 1.3's runs r17 and r18.

14.1 What changes
-----------------

+-----------------------------+------------------------------------------------------------------+
| Item                        | Change against release 1.3                                       |
+=============================+==================================================================+
| Masks                       | All of them. The netlist, placement, clock trees, wiring, fill,  |
|                             | GDS, DEF and SPEF are new, for both grades.                      |
+-----------------------------+------------------------------------------------------------------+
| Function                    | The adjacency rule is release 1.3's (adj_tlast may end a packet  |
|                             | at any row end, and must end one at row N - 1), now in the RTL   |
|                             | (LINTEL-AGG Interface, Section 3.2). A row end with adj_tlast no |
|                             | longer costs the decoder a cycle, so the workload run with       |
|                             | adj_tlast at every row end gives 3.36 nonzeros per core cycle at |
|                             | 0.909 ns and 3.359 at 0.833 ns, against 3.236 and 3.235. Every   |
|                             | stream that release 1.3 accepts is accepted, with the same       |
|                             | output values and the same error rules.                          |
+-----------------------------+------------------------------------------------------------------+
| Clock arrivals at the port  | core_clk 339.8 ps and noc_clk 184.7 ps at SS, against 337.7 and  |
| registers                   | 194.2 ps, within 10 ps of release 1.1's 1.1 GHz grade (335.1 and |
|                             | 190.2 ps). A chip balanced to release 1.3's arrivals must take   |
|                             | the new values (Section 3).                                      |
+-----------------------------+------------------------------------------------------------------+
| Port budgets                | Unchanged as budgets (Section 4). The stand-alone SDC counts the |
|                             | new arrivals: core_clk from u_engine_0.g_lane[5].u_lane.sum[37]  |
|                             | (312.7 to 367.1 ps at SS), noc_clk from u_col_fifo.write_ptr[0]  |
|                             | (172.0 to 197.8 ps).                                             |
+-----------------------------+------------------------------------------------------------------+
| Power and energy            | Standard cells 27.05 mW at 0.909 ns and 29.39 mW at 0.833 ns in  |
|                             | the workload run at TT, against 30.37 and 33.04 mW; with the     |
|                             | shorter window their energy falls by 14.2% and 14.3%. The slice  |
|                             | draws 122.4 and 130.6 mW with the register files' estimate,      |
|                             | against 123.7 and 132.0 mW.                                      |
+-----------------------------+------------------------------------------------------------------+
| Scan chains                 | Same 16 chains and ports, with new lengths and polarity          |
|                             | (Section 7).                                                     |
+-----------------------------+------------------------------------------------------------------+
| Spare map                   | The same 80 clusters of 17 spare cells, placed by the same rule  |
|                             | and written again from the new DEF; no spare is used. 1,632      |
|                             | setup endpoints at 0.833 ns lie below one spare stage's cost,    |
|                             | against 1,997 (Section 12).                                      |
+-----------------------------+------------------------------------------------------------------+
| Liberty and SDC             | New figures from the new layout, in the same files and modes.    |
+-----------------------------+------------------------------------------------------------------+

The following table gives the standard cells' workload energy by class at
0.833 ns (run r19, against r18). At 0.909 ns each class moves by the same
share within a point.

=========================  ==========  ==========  ==========
Class                      2.0 (nJ)    1.3 (nJ)    Change
=========================  ==========  ==========  ==========
Clock buffers              52.60       72.55       -27.5%
Clock gates                17.40       32.27       -46.1%
Flip-flops                 98.67       100.27      -1.6%
Hold buffers               8.35        8.13        +2.7%
Other combinational        60.56       64.06       -5.5%
Standard cells             237.60      277.29      -14.3%
=========================  ==========  ==========  ==========

14.2 What stays
---------------

The outline, pins and their places, macro sites, the M8 and M9 straps and
the LEF abstract (equal to release 1.1's, shape by shape, in the
read-back), the ports, stream formats, resets, scan ports, the two speed
grades and their periods, the names and kinds of the hand-off views, the
approved cell list and the spare plan.

14.3 Open
---------

Release 2.0 was not signed off: sign-off gave SIGNOFF OPEN at both
periods. Four runs of its testbench stopped on the testbench's own check
that the random tile of its row-end test has a non-empty row N - 1, before
the design's output was judged: the bench and mutant control runs at
0.833 ns, and the line-coverage build and the synthesized netlist's gate
simulation at 0.909 ns (runs/ record r19). Release 2.0.1 closes this on
the same layout (Section 15).

15. Release 2.0.1
=================

Release 2.0.1 is release 2.0's layout, signed off at both grades (SIGNOFF
PASS) with a corrected testbench. It takes release 2.0's place with the
same masks and views. Figures in this section come from run r20, the
release run of 2.0.1, against run r19.

15.1 Views
----------

Every hand-off view of release 2.0.1 equals release 2.0's. ``make
compare-views`` read r20's hand-off folder against r19's: the netlist, the
supply-connected netlist, the DEF, the LEF abstract, the spare map, the GDS
cell list, the cell-list audit and the 12 Liberty models of both grades are
equal byte for byte; the SPEF, the 12 stand-alone SDC files and the GDS
differ only in the date written in their headers (the GDS's XOR on its 43
layers leaves nothing). ``make compare-layout`` shows the synthesized
netlist and the final DEF equal to r19's by SHA-256. A chip that holds
release 2.0's views needs no new view.

15.2 What changes
-----------------

+-----------------------------+------------------------------------------------------------------+
| Item                        | Change against release 2.0                                       |
+=============================+==================================================================+
| Masks, views, timing        | None.                                                            |
+-----------------------------+------------------------------------------------------------------+
| Verdict                     | SIGNOFF PASS at both grades, against OPEN.                       |
+-----------------------------+------------------------------------------------------------------+
| Testbench                   | The tiles draw from a stream of their own and the ports' gaps    |
|                             | and stalls from theirs, so a test and seed send the same         |
|                             | stimulus at both periods, on every netlist and in every build;   |
|                             | the row-end tiles are built to their shapes; the bench prints a  |
|                             | digest of every tile and of each source's beats.                 |
+-----------------------------+------------------------------------------------------------------+
| Workload figures            | The workload tile has 16,394 nonzeros a pass (16,294 before).    |
|                             | The workload figure is 3.397 nonzeros per core cycle at 0.909 ns |
|                             | and 3.400 at 0.833 ns, the power at TT 123.2 and 131.6 mW. These |
|                             | follow from the tile alone, on the unchanged layout.             |
+-----------------------------+------------------------------------------------------------------+
| Energy against release 1.3  | Measured again on the new tile with release 1.3's layout in the  |
|                             | same run: standard cells 240.3 against 278.7 nJ at 0.909 ns      |
|                             | (-13.8%) and 239.3 against 277.9 nJ at 0.833 ns (-13.9%).        |
+-----------------------------+------------------------------------------------------------------+

16. Release 2.1
===============

Release 2.1 puts release 2.0's netlist, equal by SHA-256 to run r20's, on
an outline drawn for it. The cells and macros fill the new core to 52.0% at
the floorplan, where release 2.0.1's core, fixed at RTL freeze, was filled
to 50.7%. The layout, the masks and every view are new, one layout serves
both grades as before, and release 2.1 replaces release 2.0.1. Figures in
this section come from run r21, against run r20.

16.1 Outline
------------

The following table gives the outline of release 2.1 beside release
2.0.1's. The specification derives it (LINTEL-AGG Specification,
Section 9.1).

+------------------------+-----------------------------+-----------------------------+
| Item                   | Release 2.0.1               | Release 2.1                 |
+========================+=============================+=============================+
| Die                    | 208.656 x 173.880 um,       | 206.064 x 171.720 um,       |
|                        | 36,281 um2                  | 35,385 um2                  |
+------------------------+-----------------------------+-----------------------------+
| Core                   | 204.336 x 169.560 um,       | 201.744 x 167.400 um,       |
|                        | 3,784 sites by 628 rows     | 3,736 sites by 620 rows     |
+------------------------+-----------------------------+-----------------------------+
| Starting utilization   | 50.7%                       | 52.0%                       |
+------------------------+-----------------------------+-----------------------------+
| Placed utilization     | 55.8%                       | 57.2%                       |
+------------------------+-----------------------------+-----------------------------+
| North band, stripes    | 34 um; three of 68.11 x     | 34 um; three of 67.25 x     |
|                        | 135.56 um                   | 133.40 um                   |
+------------------------+-----------------------------+-----------------------------+

The slice is 896 um2 (2.5%) smaller, about 0.03 mm2 over 32 slices, and its
pitch on the chip 2.592 um narrower and 2.16 um lower.

16.2 Pins and abstract
----------------------

Every signal pin keeps release 1.1's name, direction, use, layer, width and
edge, and the order of the pins along each edge. The north pins keep their
distance from the core's west edge in proportion to the core's width,
snapped to the M5 tracks and at least 0.096 um apart, as release 1.1's
closest pins are, so each stream stays over its third of the core. The west
pins keep their distance from the north edge, beside the north band, which
keeps its depth. Against release 1.1's abstract the north pins move by
-2.448 to -0.192 um in x and -2.16 um in y, and the west pins by -2.16 um in
y. The read-back compares the abstract with release 1.1's in its derivative
mode, which requires all of the above and the supply straps' layers, widths
and pitch, and reports every offset. The pin table of Section 2 gives the
new positions.

The following listing is release 2.1's abstract, one line a pin shape, in
the form of the reference summary of release 1.1 that the read-back
compares with. It is generated from the built LEF by ``make
abstract-published``.

.. include:: integration_abstract.txt
   :literal:

16.3 Supplies
-------------

The grid keeps its layers, widths, pitches and offsets from the core's
corner, so the straps lie where release 2.0.1's do, and those past the new
edges are gone: M9 carries 25 VDD and 25 VSS straps (26 VSS straps before),
and M8 21 of each, as before, each now 2.592 um shorter. The assumed bump
sites keep their grids, which gives 20 VDD bumps at x = 20 to 180 um and
y = 20 to 140 um and 20 VSS bumps at x = 40 to 200 um and y = 40 to 160 um,
as on release 2.0.1's die. The VSS bumps at x = 200 um now feed only the
strap at x = 196.16 um. Both sign-off configurations take
their feed points from the final layout's M9 straps (``make
power-sources``). The drop is 1.75% on VDD and 1.89% on VSS at 1.2 GHz
(run r21), under the 3% limit.

16.4 Clocks
-----------

The trees are built again for the new placement, with sink clusters of at
most 16 registers and core_clk's first trunk buffer one size stronger
(LINTEL-AGG Specification, Section 9.4). The mean arrival at the port
registers is 340.3 ps on core_clk and 190.2 ps on noc_clk at SS by the
read-back, +5.2 and -0.0 ps from release 1.1's 1.1 GHz grade. The port skew
is 12.1 ps on core_clk and 3.9 ps on noc_clk at SS, against 17.3 and 5.0 ps
in release 2.0.1, so the core_clk figure misses the 10 ps aim.

16.5 What changes
-----------------

+-----------------------------+------------------------------------------------------------------+
| Item                        | Change against release 2.0.1                                     |
+=============================+==================================================================+
| RTL, model, bench,          | None. The synthesized netlist equals r20's by SHA-256.           |
| constraints                 |                                                                  |
+-----------------------------+------------------------------------------------------------------+
| Outline, pins, straps       | New outline and pin positions (Sections 16.1 to 16.3); names,    |
|                             | layers, widths, edges and order as before.                       |
+-----------------------------+------------------------------------------------------------------+
| Layout views                | The netlist, the supply-connected netlist, DEF, SPEF, LEF, GDS,  |
|                             | spare map and cell-list audit are new.                           |
+-----------------------------+------------------------------------------------------------------+
| Timing views                | The Liberty models and stand-alone SDC of both grades are new;   |
|                             | the port budgets are those of Section 4.                         |
+-----------------------------+------------------------------------------------------------------+
| Clocks                      | Arrivals and port skew of Section 16.4.                          |
+-----------------------------+------------------------------------------------------------------+
| Spares                      | 1,360 spares on the same 10 by 8 grid, placed again on the new   |
|                             | core (20.2 x 20.9 um pitch), 1.51% of 90,178 logic instances,    |
|                             | every logic cell within 17.6 um of a spare gate of each type and |
|                             | 17.0 um of a spare flip-flop.                                    |
+-----------------------------+------------------------------------------------------------------+

17. Release 2.2
===============

Release 2.2 is a new layout of a changed netlist on release 2.1's outline,
pins and abstract. A noc reset clears ``wr_tvalid`` at once, and shift mode
times ``scan_en``. The masks and every view are new, the LEF abstract
keeps release 2.1's outline and pin shapes, one layout serves both grades as
before, and release 2.2 replaces release 2.1.1, which kept release 2.1's
layout. Both grades are signed off
(SIGNOFF PASS). Figures in this section come from run r23, against run r21.

17.1 What changes
-----------------

The following table gives what a chip that took release 2.1 must take from
release 2.2.

+-----------------------------+------------------------------------------------------------------+
| Item                        | Change against release 2.1                                       |
+=============================+==================================================================+
| Write port in a noc reset   | ``wr_tvalid`` is the output register's valid ANDed with          |
|                             | ``noc_rst_n``, so it is 0 at every rising noc_clk edge while     |
|                             | ``noc_rst_n`` is low, where it stayed 1 for three edges. The     |
|                             | readies still fall at the third edge (Section 5).                |
+-----------------------------+------------------------------------------------------------------+
| Netlist and floorplan       | The synthesized netlist is about 50 um2 larger and fills release |
|                             | 2.1's core to 52.1% at the floorplan, which keeps that core      |
|                             | (LINTEL-AGG Specification, Section 9.1).                         |
+-----------------------------+------------------------------------------------------------------+
| Layout views                | The netlist, the supply-connected netlist, DEF, GDS, SPEF, spare |
|                             | map and cell-list audit are new.                                 |
+-----------------------------+------------------------------------------------------------------+
| Timing views                | The Liberty models and stand-alone SDC of both grades are new.   |
|                             | The func models add an arc from ``noc_rst_n`` to ``wr_tvalid``.  |
|                             | The shift models carry ``scan_en``'s setup and hold arcs against |
|                             | both clocks and no arc of ``noc_rst_n`` (Section 10).            |
+-----------------------------+------------------------------------------------------------------+
| Shift mode                  | ``scan_en`` is free and ``noc_rst_n`` is held at 1, where        |
|                             | ``scan_en`` was held at 1. The paths between the clocks are      |
|                             | timed as synchronous paths of the 5.0 ns period, so the chip     |
|                             | must drive both clocks from one source in that mode (Section 7). |
|                             | Func mode is unchanged.                                          |
+-----------------------------+------------------------------------------------------------------+
| Clock insertion delay       | The trees are built again with a skew goal of 40 ps. The mean    |
|                             | arrival at the port registers is 331.1 ps on core_clk and        |
|                             | 185.2 ps on noc_clk at SS, against 340.2 and 190.0 ps, and the   |
|                             | port skew 22.7 and 10.3 ps, against 12.1 and 3.9 ps (Section 3). |
|                             | A chip balanced to release 2.1's arrivals must take the new      |
|                             | values.                                                          |
+-----------------------------+------------------------------------------------------------------+
| Timing                      | Setup at SS +113.1 ps at 0.909 ns and +37.1 ps at 0.833 ns,      |
|                             | against +125.6 and +49.6 ps. Hold +35.5 ps at SS and +10.9 ps    |
|                             | at FF, against +28.7 and +10.6 ps.                               |
+-----------------------------+------------------------------------------------------------------+
| Power and drop              | 123.2 and 131.5 mW at TT in the workload run, against 122.9 and  |
|                             | 131.2 mW. The drop at 1.2 GHz is 1.75% on VDD and 1.88% on VSS,  |
|                             | against 1.75% and 1.89%.                                         |
+-----------------------------+------------------------------------------------------------------+
| Spares                      | The same 1,360 spares on the same grid, placed again. 2,214      |
|                             | setup endpoints at 0.833 ns lie below one spare stage's cost,    |
|                             | against 1,323 (Section 12).                                      |
+-----------------------------+------------------------------------------------------------------+

17.2 What stays
---------------

The outline, the pins and their places, the macro sites, the M8 and M9
straps, the LEF abstract's outline and pin shapes, the port budgets, the
reset rules apart from ``wr_tvalid``, the scan chains' ports, the two speed grades and their
periods, the names and kinds of the hand-off views, the approved cell list
and the spare plan. The read-back compares the abstract with release 1.1's
in its derivative mode and passes with release 2.1's offsets. The listing
of Section 16.2, written in the same form from run r23's LEF by
``scripts/compare_lef.py summary`` outside the run's steps, is equal line
for line, and the pin table that run r23 generates from the final DEF equals
release 2.1's.

17.3 Open
---------

The port skew misses the 10 ps aim on both clocks, and the count of
endpoints below a spare stage's cost is over its bound (run r23). Release
2.3 meets both (Section 18).

18. Release 2.3
===============

Release 2.3 is a new layout of release 2.2's synthesized netlist (equal by
SHA-256) on the same outline, pins and abstract. Its port registers are
balanced on each clock, and its setup leaves room for a spare stage. The
RTL, the constraints and the function are release 2.2's, one layout serves
both grades, and release 2.3 replaces release 2.2. Both grades are signed
off (SIGNOFF PASS). Figures in this section come from run r24, against run
r23.

18.1 What changes
-----------------

The following table gives what a chip that took release 2.2 must take from
release 2.3.

+-----------------------------+------------------------------------------------------------------+
| Item                        | Change against release 2.2                                       |
+=============================+==================================================================+
| Layout views                | The netlist, the supply-connected netlist, DEF, GDS, SPEF, spare |
|                             | map and cell-list audit are new. The placement before the clock  |
|                             | tree is release 2.2's.                                           |
+-----------------------------+------------------------------------------------------------------+
| Timing views                | The Liberty models and stand-alone SDC of both grades are new,   |
|                             | with the same pins, arcs and modes.                              |
+-----------------------------+------------------------------------------------------------------+
| Clock insertion delay and   | The mean arrival at the port registers is 330.2 ps on core_clk   |
| port skew                   | and 185.5 ps on noc_clk at SS, against 331.1 and 185.2 ps, and   |
|                             | the port skew 5.0 and 3.0 ps, against 22.7 and 10.3 ps (Section  |
|                             | 3). Seven leaf buffers of the trees were resized behind the tree |
|                             | and seven in the ECO stage, some to RVT buffers; the clock slew  |
|                             | at a register is at most 38.9 ps at TT, against 26.1 ps.         |
+-----------------------------+------------------------------------------------------------------+
| Timing                      | Setup at SS +113.5 ps at 0.909 ns and +37.5 ps at 0.833 ns,      |
|                             | against +113.1 and +37.1 ps. Hold +32.8 ps at SS and +10.5 ps    |
|                             | at FF, against +35.5 and +10.9 ps.                               |
+-----------------------------+------------------------------------------------------------------+
| Threshold voltages          | Global routing repairs setup towards a spare stage's cost by     |
|                             | threshold voltage alone, so 26.3% of the logic instances are LVT |
|                             | and 7.9% SLVT, against 7.7% SLVT before (LINTEL-AGG              |
|                             | Specification, Section 9.5).                                     |
+-----------------------------+------------------------------------------------------------------+
| Power and drop              | 123.4 and 131.7 mW at TT in the workload run, against 123.2 and  |
|                             | 131.5 mW; standard-cell energy 241.2 and 239.9 nJ, within 1% of  |
|                             | release 2.0.1's. The drop is 1.63% and 1.76% at 1.1 GHz and      |
|                             | 1.75% and 1.88% at 1.2 GHz, unchanged.                           |
+-----------------------------+------------------------------------------------------------------+
| Spares                      | The same 1,360 spares on the same grid. 1,271 setup endpoints at |
|                             | 0.833 ns lie below one spare stage's cost of 137.9 ps, against   |
|                             | 2,214 below 153.8 ps (Section 12).                               |
+-----------------------------+------------------------------------------------------------------+

18.2 What stays
---------------

The outline, the pins and their places, the macro sites, the M8 and M9
straps, the LEF abstract, the port budgets, the reset rules, the scan
chains and their ports, the two speed grades and their periods, the names
and kinds of the hand-off views, the approved cell list and the spare plan.
The read-back compares the abstract with release 1.1's in its derivative
mode and passes with release 2.1's offsets, and the pin table that run r24
generates from the final DEF equals release 2.2's.
