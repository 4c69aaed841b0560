.. ---------------------------------------------------------------------------
.. integration.rst  Datasheet of the slice for chip integration
.. ---------------------------------------------------------------------------

============================
LINTEL-AGG Integration Notes
============================

LINTEL-AGG is delivered as a hardened block of ASAP7 standard cells and 21
register-file macros, with its own clock trees, power grid and scan chains,
in two speed grades: core_clk at 1.1 GHz (release 1.0) and at 1.2 GHz. Both
grades have the same outline, pins, macro sites and supply straps, so a chip
floorplan takes either without a change to its geometry; Section 11 gives
each grade's timing, clocks, power and drop side by side. The 1.1 GHz
grade's layout is release 1.0's (sign-off run r09, rebuilt byte for byte).
Figures without a named run come from the 1.1 GHz grade's run r09 and from
the hand-off views built from its final database in the release run r13. Figures that rest on the
register files' typical-only timing view or on their specified power are
estimates.

1. Outline and layers
=====================

The die is a rectangle with the long side on the north edge. The following
table gives its outline and the use of each metal layer.

+------------------------+------------------------------------------------------+
| Item                   | Value                                                |
+========================+======================================================+
| Die                    | 208.656 x 173.880 um (36,281 um2), origin at the     |
|                        | south-west corner                                    |
+------------------------+------------------------------------------------------+
| Core                   | 204.336 x 169.560 um, 2.16 um inside each die edge   |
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

Every ready and valid output comes straight from a flip-flop, and so do
``wr_tdata``, ``wr_tlast``, ``sb_done`` and ``sb_error``.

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
clocks are asynchronous to each other, and every path between them inside
the slice goes through a crossing FIFO or a synchronizer under a
set_max_delay of one core_clk period of the grade. Each clock has its own tree inside the
slice, built of LVT buffers, so the chip only brings each clock to its pin. In
shift mode both clocks run at 5.0 ns.

The following table gives the insertion delay of each tree, taken as the mean
arrival at the registers that face the ports, and the spread of those
arrivals (port skew), from sign-off run r09 for the 1.1 GHz grade; Section
11 gives both grades. The chip tree must deliver each
clock to its pin so that the slice's port registers and the router's
registers see the same edge, which means the router's registers are balanced
against the pin arrival plus this insertion delay. The Liberty models carry
the range of each tree's insertion delay over all its registers (Section 8).

+-----------+--------+------------------------+-----------------+
| Clock     | Corner | Insertion delay (ps)   | Port skew (ps)  |
+===========+========+========================+=================+
| core_clk  | SS     | 335.1                  | 9.3             |
+-----------+--------+------------------------+-----------------+
| core_clk  | TT     | 248.4                  | 7.8             |
+-----------+--------+------------------------+-----------------+
| core_clk  | FF     | 199.0                  | 5.9             |
+-----------+--------+------------------------+-----------------+
| noc_clk   | SS     | 190.2                  | 6.9             |
+-----------+--------+------------------------+-----------------+
| noc_clk   | TT     | 138.3                  | 6.8             |
+-----------+--------+------------------------+-----------------+
| noc_clk   | FF     | 109.1                  | 6.5             |
+-----------+--------+------------------------+-----------------+

The skew over all 20,800 clock pins is 20.1 ps, and the clock slew at the
register and macro clock pins is at most 30.9 ps at TT (limit 60 ps).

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
| scan_en, scan_in, scan_out       | own chain  | 30% of the     | 30% of the     |
|                                  | clock      | period         | period         |
+----------------------------------+------------+----------------+----------------+

The constraints in constraints/ are the flow's source. They take the
insertion delay from the sign-off installation's port-budget helper, so they
are not handed to chip integration. The hand-off holds stand-alone SDC files
of each mode and corner instead, in which every port delay is a figure
against its clock, with that corner's insertion delay already added.

5. Resets
=========

``core_rst_n`` and ``noc_rst_n`` are asynchronous and active low. Each is
synchronized into both domains, and either one resets the whole slice. The
sequence is given in the LINTEL-AGG Specification (Section 5). The following
table gives what the chip must provide for each reset alone.

+------------------+----------------------------------------+----------------------------------------+
| Rule             | Core reset alone                       | Noc reset alone                        |
+==================+========================================+========================================+
| Clocks           | Both clocks run during the reset.      | Both clocks run during the reset.      |
+------------------+----------------------------------------+----------------------------------------+
| Pulse            | At least 3 periods of the slower       | The same.                              |
|                  | clock: 3 ns in func mode, 15 ns in     |                                        |
|                  | shift mode.                            |                                        |
+------------------+----------------------------------------+----------------------------------------+
| Write port       | The router must go on accepting write  | wr_tvalid drops without waiting for    |
|                  | beats after core_rst_n falls, because  | wr_tready. The chip must connect       |
|                  | the slice first finishes the packet it | noc_rst_n to the reset of the router's |
|                  | has started. While wr_tready stays 0   | stream ports as well.                  |
|                  | the slice keeps its inputs closed and  |                                        |
|                  | does not enter reset.                  |                                        |
+------------------+----------------------------------------+----------------------------------------+
| Input ports      | Closed from the request until both     | The same.                              |
|                  | domains have left reset.               |                                        |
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
at x = 8.16 + 8k um (k = 0 to 24) and VSS straps at x = 4.16 + 8k um
(k = 0 to 25), each 1.6 um wide and running the height of the core. The chip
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
remains of the chip's budget. The slice draws 126.4 mW in the workload
window at TT, of which 95.3 mW is the register files' specified power
(an estimate).

7. Scan
=======

Scan chain k runs from ``scan_in[k]`` to ``scan_out[k]``. ``scan_en`` at 1
selects shift, and it also opens every clock gate of the slice, so that every
register shifts. In func mode ``scan_en`` must be held at 0. Every chain holds
flip-flops of one clock, so no chain needs a lockup latch. Each scan
flip-flop passes its QN to the next, and the chains also pass through
inverting buffers, so a chain inverts its data when the count of inversions
along it is odd. The following table gives each chain as stitched in run
r09, with that polarity.

=====  ========  ===========  ========
Chain  Clock     Flip-flops   Inverts
=====  ========  ===========  ========
0      core_clk  1,406        no
1      core_clk  1,412        no
2      core_clk  1,407        yes
3      core_clk  1,407        yes
4      core_clk  1,406        no
5      core_clk  1,406        no
6      core_clk  1,407        yes
7      core_clk  1,406        no
8      core_clk  1,415        yes
9      core_clk  1,415        yes
10     core_clk  1,414        no
11     core_clk  1,406        no
12     core_clk  1,406        no
13     core_clk  1,407        yes
14     noc_clk   540          no
15     noc_clk   519          yes
=====  ========  ===========  ========

Shift mode runs both clocks at 5.0 ns with ``scan_en`` at 1, and every scan
port has 30% of the period as its budget. The scan shift simulation of run r09
shifted a pattern through all 16 chains of the final netlist at that period.

8. Hand-off views
=================

``make handoff`` builds the views in the following table from the final
routed database of the flow (6_final.odb) and from nothing else, and
``make handoff-readback`` reads each one back once. What the read-back saw is
recorded in runs/.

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
| lintel_agg_ss.lib,            | Timing models of func mode, one session a corner,    | flow/handoff_model.tcl           |
| lintel_agg_tt.lib,            | with setup, hold and clock-to-output arcs of every   |                                  |
| lintel_agg_ff.lib             | port and each clock's insertion delay.               |                                  |
+-------------------------------+------------------------------------------------------+----------------------------------+
| lintel_agg_func_{ss,tt,ff}.sdc| Stand-alone constraints of each mode and corner,     | flow/handoff_sdc.tcl             |
| lintel_agg_shift_{ss,tt,ff}   | written from the final netlist and parasitics. They  |                                  |
| .sdc                          | source nothing.                                      |                                  |
+-------------------------------+------------------------------------------------------+----------------------------------+
| cell_list_audit.txt           | Audit of every netlist and DEF of the build, with    | scripts/cell_list.py             |
|                               | the SLVT share.                                      |                                  |
+-------------------------------+------------------------------------------------------+----------------------------------+

The read-back of the 1.1 GHz grade's views saw the following figures (views
rebuilt in the release run r13 from release 1.0's final layout with the
parasitics of the extraction stage).

+-------------------+-----------------------------------------------------------------------+
| View              | Seen on read-back                                                     |
+===================+=======================================================================+
| GDS               | Top cell lintel_agg with 328 cells below it, 2 of them empty (the     |
|                   | register files), 43 layers, outline 208.656 x 173.880 um, equal to    |
|                   | the LEF's SIZE, with every shape inside it.                           |
+-------------------+-----------------------------------------------------------------------+
| LEF               | Class BLOCK, 432 signal pins (395 on M5 north, 37 on M4 west), VDD on |
|                   | 21 M8 and 25 M9 straps, VSS on 21 M8 and 26 M9 straps, M1 to M7       |
|                   | obstructed with no opening away from the pins.                        |
+-------------------+-----------------------------------------------------------------------+
| Netlist and SPEF  | 91,108 nets read, no loaded net unannotated. 95 drivers have no load  |
|                   | and so no wire (unused full-adder carry outputs and register-file     |
|                   | read bits).                                                           |
+-------------------+-----------------------------------------------------------------------+
| Stand-alone SDC   | Read with no warning. At SS its worst slack per clock equals the      |
|                   | flow's constraints' in both modes (func: core_clk setup +38.3 ps,     |
|                   | hold +35.2 ps), and every port slack agrees within 0.001 ps.          |
+-------------------+-----------------------------------------------------------------------+
| Liberty and LEF   | A top that holds the block once, timed through the model with the     |
| in a top          | stand-alone SDC, against the flat block: col_tvalid setup +167.1 ps   |
|                   | flat and +167.1 ps through the model at SS. Over 854 clocked port     |
|                   | slacks the largest difference is 5.4 ps at SS and 3.8 ps at FF, both  |
|                   | on input hold, with the model on the safe side. The top reads the     |
|                   | SDC's current_design line with one warning.                           |
+-------------------+-----------------------------------------------------------------------+
| Liberty           | 432 pins with 281 setup, 277 hold and 300 clock-to-output arcs.       |
|                   | Insertion delay of core_clk 301 to 421 ps at SS, 225 to 308 ps at TT  |
|                   | and 180 to 243 ps at FF; of noc_clk 154 to 244 ps at SS, 115 to 175   |
|                   | ps at TT and 92 to 137 ps at FF.                                      |
+-------------------+-----------------------------------------------------------------------+

The flat block with the hand-off SPEF reads +38.3 ps of setup at SS and
+12.0 ps of hold at FF, equal to sign-off: the SPEF is now sign-off's own
extraction. Release 1.0's SPEF came from the layout tool's extraction, which
gives 17% more wire capacitance, and read +24.1 ps (runs/ record r11). The
read-back fails on any negative flat slack at SS (setup and hold), at FF
(hold) and in shift mode.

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
- The Liberty models cover func mode only. Shift mode is given by the
  stand-alone shift constraints on the netlist and SPEF.
- The models' clock-to-output arcs carry no OCV derate. The chip must apply
  its 5% derate to the slice's arcs as to its own cells, as the stand-alone
  constraints do.
- The models turn the set_max_delay of the reset inputs into setup arcs, which
  read looser than the flat design (by about 160 ps at SS). The reset inputs
  are asynchronous, so the chip should time them as the flat netlist does.
- The LEF abstract carries no antenna data, and ASAP7 has no antenna rules.
- The SPEF comes from one set of RC rules for all corners.
- Which of the two extractions that were compared (runs/ record r11) is
  physically closer was not decided by a field solver or a measurement. The
  views follow sign-off's.

11. Speed grades
================

Both grades are built from one commit: ``make signoff``, ``make handoff`` and
``make handoff-readback`` build the 1.1 GHz grade into build/lintel_agg/, and
the same targets with ``GRADE=1200`` build the 1.2 GHz grade into
build/lintel_agg_1200/. Each grade's hand-off folder (handoff/ in its build
folder) holds the files of Section 8 under the same names. The 1.2 GHz
grade's read-back also compares its LEF abstract with the 1.1 GHz grade's and
fails on any difference in size, pins (direction, use, layer and rectangle)
or supply straps; the abstracts were found equal. Only the Liberty models,
netlists, DEF, GDS, SPEF and stand-alone SDC differ between the grades.

The chip must balance its router registers against the clock arrivals of
the grade it takes. The 1.2 GHz grade's trees are built on its own netlist,
so its arrivals differ from the 1.1 GHz grade's: at SS the mean arrival at
the port registers is 343.1 ps on core_clk (1.1 GHz grade: 335.1 ps) and
222.5 ps on noc_clk (190.2 ps). Its own figures in the following tables
stand for it. The tables come from the release run r13 (runs/), both grades
built from one clean checkout of the release commit.

.. include:: integration_grades.rst

The 1.1 GHz grade's views changed after release 1.0 in one way: the SPEF now
comes from sign-off's extraction instead of the layout tool's, so the SPEF,
the Liberty models and the stand-alone SDC, which are timed on it, changed,
and the flat setup slack at SS rose from +24.1 ps to +38.3 ps. The final
DEF, GDS, netlists, LEF abstract and cell list are release 1.0's.
