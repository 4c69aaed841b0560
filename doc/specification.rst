.. ---------------------------------------------------------------------------
.. specification.rst  Slice function, formats, schedule and physical design
.. ---------------------------------------------------------------------------

========================
LINTEL-AGG Specification
========================

1. Design
=========

1.1 Function
------------

LINTEL-AGG is the graph-propagation slice of a recommendation inference
accelerator. It runs three LightGCN propagation layers over a tile of at most
1,024 nodes, one embedding feature at a time, on signed 16-bit features. It
also combines the four layer columns of each feature into one output column.
The slice is one flat level, ``lintel_agg``, built on ASAP7. The algorithm,
the feature pipeline between the layers and the layer combination follow the
S-LGCN paper on LightGCN acceleration (Sections III.A, IV.C and IV.D).

For a tile with adjacency matrix A and diagonal degree matrix D, each layer
computes the following product::

    E(k+1) = D^-1/2 A D^-1/2 E(k)        k = 0, 1, 2

The graph is unweighted, so each nonzero of A costs one gather and one add.

1.2 Normalization
-----------------

The host computes two scales for each row i of degree d(i) and sends them with
the row, so the slice never divides. They are a(i) = d(i)^-1/2 and
b(i) = d(i)^-1. With x(k) = D^-1/2 E(k), row i of layer k sums x(k)(j) over
its nonzero columns j into s(i). The row end then forms two results from that
one sum::

    E(k+1)(i) = a(i) * s(i)      leaves on the write stream
    x(k+1)(i) = b(i) * s(i)      fills the vector buffer of the next layer

The host sends the layer-0 column already scaled, as x(0). Each result is
rounded and saturated once, at the row end, from the exact sum of the row.

1.3 Layers and combination
--------------------------

Three layer engines compute the three layers. Engine e reads x(e) from vector
buffer e and puts E(e+1) on the write stream. Engines 0 and 1 also write
x(e+1) into vector buffer e+1. The engines share one adjacency stream and work
on successive features, so engine e+1 works on the feature that engine e
finished in the pass before.

The combination path takes E(0) to E(3) of one feature, which the host reads
back from memory and sends on the column stream. For each node it applies a
leaky ReLU to each layer value, multiplies the result by the layer weight w(k)
and sums the four products. The weights and the leaky slope come from the
configuration packet of the tile.

2. Number formats and rounding
==============================

The following table gives the format of every quantity in the datapath.

+--------------------------------+------------------------------------+------------------------------------+
| Quantity                       | Format                             | Range                              |
+================================+====================================+====================================+
| Features E(k)(n) and x(k)(n)   | signed 16-bit integer              | -32,768 to 32,767                  |
+--------------------------------+------------------------------------+------------------------------------+
| Row scales a(i) and b(i)       | unsigned 16-bit, 15 fraction bits  | 0 to 2 - 2^-15                     |
+--------------------------------+------------------------------------+------------------------------------+
| Layer weights w(0) to w(3)     | signed 16-bit, 14 fraction bits    | -2 to 2 - 2^-14                    |
+--------------------------------+------------------------------------+------------------------------------+
| Leaky slope                    | unsigned 16-bit, 16 fraction bits  | 0 to 1 - 2^-16                     |
+--------------------------------+------------------------------------+------------------------------------+
| Row sum s                      | signed 26-bit, exact               | -2^25 to 1,024 x 32,767            |
+--------------------------------+------------------------------------+------------------------------------+
| Combination sum                | signed 34-bit, exact               | at most 2^32 in magnitude          |
+--------------------------------+------------------------------------+------------------------------------+

Results are bit exact. They follow the rules below, where ``>>>`` is an
arithmetic right shift (floor), ``sat16`` clamps to the range -32,768 to
32,767, and every product is formed at full width::

    E(k+1)(i) = sat16((s * a(i) + 2^14) >>> 15)
    x(k+1)(i) = sat16((s * b(i) + 2^14) >>> 15)

    lr(v)     = v                              when v >= 0
    lr(v)     = (v * slope + 2^15) >>> 16      when v < 0

    out(n)    = sat16((lr(E(0)(n)) * w(0) + lr(E(1)(n)) * w(1)
                     + lr(E(2)(n)) * w(2) + lr(E(3)(n)) * w(3) + 2^13) >>> 14)

Every rounding adds half an LSB and then floors, so ties round toward positive
infinity. A row of length 0 gives 0 for both results. The value of lr(v)
always fits in 16 bits, because the slope is below 1.

The lane adds in 24 bits (sum24) and keeps a 2-bit wrap count beside the sum.
The count is updated one cycle after each add from the signed overflow of that
add, by +1 on a positive overflow and by -1 on a negative one, modulo 4. The
exact sum is then recovered as follows::

    s = (sign-extend(sum24) + wrap * 2^24) mod 2^26, read as a signed 26-bit number

A row completes only after the wrap-count update of its last add, because the
row end reads both parts of the sum.

3. Pass schedule
================

3.1 Passes
----------

A tile of F features takes F + 2 passes, numbered p = 0 to F + 1. In pass p,
engine e works on feature f = p - e and is active only when 0 <= f < F. An
inactive engine gets no queue writes, emits nothing, has its clock gated and
counts as finished. The following table shows the schedule for F = 4.

+--------+--------------+--------------+--------------+
| Pass   | Engine 0     | Engine 1     | Engine 2     |
+========+==============+==============+==============+
| 0      | feature 0    | inactive     | inactive     |
+--------+--------------+--------------+--------------+
| 1      | feature 1    | feature 0    | inactive     |
+--------+--------------+--------------+--------------+
| 2      | feature 2    | feature 1    | feature 0    |
+--------+--------------+--------------+--------------+
| 3      | feature 3    | feature 2    | feature 1    |
+--------+--------------+--------------+--------------+
| 4      | inactive     | feature 3    | feature 2    |
+--------+--------------+--------------+--------------+
| 5      | inactive     | inactive     | feature 3    |
+--------+--------------+--------------+--------------+

Each pass streams the whole adjacency of the tile once, as one packet that
holds every row in index order (LINTEL-AGG Interface, Section 3.2). Every
active engine reads every nonzero of that packet. Because every row appears in
every pass, every vector-buffer entry that a pass reads was written earlier in
the tile, and no result depends on the power-up contents of a macro.

3.2 Buffer halves
-----------------

Each vector buffer holds two halves of 1,024 entries. The following table
gives the writer and the reader of each buffer in pass p.

+----------------+------------------------------------------+------------------------------------------+
| Buffer         | Written                                  | Read                                     |
+================+==========================================+==========================================+
| u_vbuf_0       | by the front end, layer-0 column of      | by engine 0, feature p, half p mod 2     |
|                | feature g into half g mod 2              |                                          |
+----------------+------------------------------------------+------------------------------------------+
| u_vbuf_1       | by engine 0, x(1) of feature p into half | by engine 1, feature p - 1, half (p - 1) |
|                | p mod 2                                  | mod 2                                    |
+----------------+------------------------------------------+------------------------------------------+
| u_vbuf_2       | by engine 1, x(2) of feature p - 1 into  | by engine 2, feature p - 2, half (p - 2) |
|                | half (p - 1) mod 2                       | mod 2                                    |
+----------------+------------------------------------------+------------------------------------------+

In every pass the half that is written differs from the half that is read in
the same buffer. In buffer 0 this holds because the column stream admits the
layer-0 column of feature g (g >= 2) only after pass g - 1 has started, when
engine 0 reads half (g - 1) mod 2 (LINTEL-AGG Interface, Section 5).

3.3 Barrier
-----------

Pass p + 1 starts only when both of the following hold:

- Every engine has finished pass p. All N rows are complete, every record has
  been accepted by the output packer and every x value has been written.
- For p + 1 < F, the layer-0 column of feature p + 1 is complete in vector
  buffer 0.

Pass 0 starts when the configuration packet has been accepted and the layer-0
column of feature 0 is complete. Until pass p + 1 starts, the front end takes
no adjacency beat of pass p + 1, and those beats wait in the adjacency FIFO.
The barrier cannot deadlock, because a held layer-0 column waits only for a
pass whose inputs come earlier on the same streams.

A random tile of 1,024 nodes and average degree 16 holds 16,384 nonzeros. At
3.3 nonzeros per core cycle a pass therefore takes about 4,965 core cycles
(4.5 us).

4. Errors and done
==================

4.1 Errors
----------

A tile is in progress from the acceptance of its configuration packet until
``sb_done`` rises. The following table lists the conditions that are errors.

+--------------+------------------------------------------------------------------------+
| Stream       | Condition                                                              |
+==============+========================================================================+
| Adjacency    | Unknown type code.                                                     |
+--------------+------------------------------------------------------------------------+
| Adjacency    | Index beat where a header is due, or header where an index beat is     |
|              | due.                                                                   |
+--------------+------------------------------------------------------------------------+
| Adjacency    | Configuration packet during a tile, or configuration beat without      |
|              | adj_tlast.                                                             |
+--------------+------------------------------------------------------------------------+
| Adjacency    | Configuration with N = 0, N > 1,024, F = 0 or F > 1,024.               |
+--------------+------------------------------------------------------------------------+
| Adjacency    | Row index other than the next expected row.                            |
+--------------+------------------------------------------------------------------------+
| Adjacency    | Row length above 1,024.                                                |
+--------------+------------------------------------------------------------------------+
| Adjacency    | Column index of N or more in a field that holds one of the indices of  |
|              | the row. Pad fields are not checked.                                   |
+--------------+------------------------------------------------------------------------+
| Adjacency    | adj_tlast missing on the last beat of row N - 1 (the pass ends late),  |
|              | or set on a beat that is not the last beat of a row (the pass ends     |
|              | early, see below).                                                     |
+--------------+------------------------------------------------------------------------+
| Adjacency    | Any beat outside a tile other than a configuration packet. Packets     |
|              | discarded after a reset (Section 5.3) are not errors. A configuration  |
|              | beat without adj_tlast is an error also as the first packet after a    |
|              | reset.                                                                 |
+--------------+------------------------------------------------------------------------+
| Column       | Unknown type code at a packet start.                                   |
+--------------+------------------------------------------------------------------------+
| Column       | Layer-0 feature out of order, or F or more (the next tile's layer-0    |
|              | column of feature 0 is held, LINTEL-AGG Interface, Section 5).         |
+--------------+------------------------------------------------------------------------+
| Column       | Combination feature out of order, or F or more.                        |
+--------------+------------------------------------------------------------------------+
| Column       | col_tlast on the wrong beat, or missing on the last beat of a packet.  |
+--------------+------------------------------------------------------------------------+
| Column       | Packet outside a tile. A layer-0 packet of feature 0 is held until the |
|              | configuration is accepted (LINTEL-AGG Interface, Section 5), and       |
|              | packets discarded after a reset are not errors.                        |
+--------------+------------------------------------------------------------------------+

The router may end an adjacency packet on the last beat of any row, so a
pass can arrive as several packets, and it must end one on the last beat of
row N - 1, which ends the pass (LINTEL-AGG Interface, Section 3.2). This is
the rule of the RTL from release 2.0 on. Parts built from release 1.3's
masks take the same rule, made there in metal only (Section 9.7), and parts
built from release 1.2's masks take adj_tlast within a pass only on the last
beat of row N - 1. The following table gives the adj_tlast errors of each.

+----------------------------------+----------------------+----------------------+----------------------+
| Beat of a pass                   | Release 1.2 masks    | Release 1.3 masks    | Release 2.0 (RTL)    |
|                                  |                      | (ECO 1, metal)       |                      |
+==================================+======================+======================+======================+
| Last beat of row N - 1           | Error without        | Error without        | Error without        |
|                                  | adj_tlast            | adj_tlast            | adj_tlast            |
+----------------------------------+----------------------+----------------------+----------------------+
| Last beat of any other row       | Error with adj_tlast | No error             | No error             |
+----------------------------------+----------------------+----------------------+----------------------+
| Row message of a row with L > 0, | Error with adj_tlast | Error with adj_tlast | Error with adj_tlast |
| or an index beat before the last |                      |                      |                      |
| of its row                       |                      |                      |                      |
+----------------------------------+----------------------+----------------------+----------------------+

The last beat of a row is its row message when L = 0 and its last index beat
otherwise. A row length above N is not an error, as long as every index of
the row is below N, because the model run of the testbench sends hub rows of
L = 300 and 1,024 at N = 64.

Each error sets ``sb_error``, which stays 1 until the next reset. After an
error all processing stops. The write FIFO still sends the whole packets it
holds, and a packet that was only partly written into it is never sent. Both
``adj_tready`` and ``col_tready`` then go to 1 (LINTEL-AGG Interface,
Section 2) and stay 1, and every input beat is discarded, so the router is
never blocked.

4.2 Done
--------

``sb_done`` rises when all of the following hold:

- All F + 2 passes are complete.
- All F combination packets are complete, with every record accepted by the
  output packer.
- The output packer is idle. It holds no beat and grants no record.
- The write FIFO is drained.

The noc side counts the beats accepted at the write port and returns the count
to core_clk in Gray code. The write FIFO is drained when this count equals the
core-side count of beats pushed into the FIFO, so ``sb_done`` cannot rise while
a beat waits in the FIFO or in the output register. ``sb_done`` falls when the
next configuration packet is accepted.

The following table gives the largest delay of each edge of ``sb_done``,
derived from the RTL. Each bound takes the synchronizer on the path to capture
on the first core_clk edge after its input changes. A first stage that
resolves late adds one core_clk cycle.

+------------------------+------------------------------------+---------------------------------------------+
| Edge of sb_done        | Largest delay                      | Path                                        |
+========================+====================================+=============================================+
| Rise, after the last   | 1 noc_clk cycle plus 5 core_clk    | The accepted count is updated at the next   |
| write handshake of the | cycles (5.5 ns at 0.909 ns, 5.2 ns | noc_clk edge and crosses a two-stage        |
| tile                   | at 0.833 ns)                       | synchronizer. Three more core_clk edges     |
|                        |                                    | convert it, compare it with the pushed      |
|                        |                                    | count and set sb_done.                      |
+------------------------+------------------------------------+---------------------------------------------+
| Fall, after the next   | 1 noc_clk cycle plus 8 core_clk    | The beat is written into the adjacency FIFO |
| configuration beat is  | cycles (8.3 ns at 0.909 ns, 7.7 ns | at the next noc_clk edge, and its write     |
| taken at the adjacency | at 0.833 ns)                       | pointer crosses a two-stage synchronizer.   |
| port                   |                                    | The pointer conversion, the macro read, the |
|                        |                                    | prefetch buffer, the front end's beat       |
|                        |                                    | buffer and decoder and the pass control     |
|                        |                                    | take the other six core_clk cycles.         |
+------------------------+------------------------------------+---------------------------------------------+

The host must wait for ``sb_done`` before it sends the next configuration
packet. A configuration packet that arrives earlier, even after the last pass
and the last combination packet are complete, is a configuration during a
tile and sets ``sb_error``. The tile's own ``sb_done`` still rises once its
last beat has left the write port, because the tile was complete.

An error leaves ``sb_done`` as it is. No pass and no combination packet
completes after an error, so ``sb_done`` can still rise only when the passes
and combination packets of the tile were all complete before it, and the
packer holds no beat. No configuration is accepted after an error, so both
outputs then keep their values until the next reset. Both ``sb_done`` and
``sb_error`` are 0 during reset and right after it.

5. Resets
=========

5.1 Reset sequence
------------------

``core_rst_n`` and ``noc_rst_n`` are asynchronous active-low inputs. Each is
synchronized into both domains by ``sync_2ff``, and either one resets the whole
slice once noc_rst_n has been asserted after power-up. At power-up noc_rst_n
must be asserted, alone or with core_rst_n, because a core reset alone keeps
the packet trackers and finishes a write packet that the port shows, and no
logic can tell their power-up state from a packet in flight. Both domains are
always reset together, because the crossing FIFOs and the tile state cannot
stay consistent across a reset of one side. The only state that a core reset
leaves alone is the noc-side packet tracker of each input stream (Section 5.3).
Registers use synchronous resets, because no ASAP7 scan flip-flop has an
asynchronous one. Both clocks must run during reset.

A reset sequencer in ``u_control``, in the noc domain, orders the steps. The
following table compares a reset of each domain alone.

+------------------+----------------------------------------+----------------------------------------+
| Step             | Core reset (core_rst_n low)            | Noc reset (noc_rst_n low)              |
+==================+========================================+========================================+
| Request          | Synchronized into noc_clk and latched, | Acted on without waiting.              |
|                  | so that a short pulse is not lost.     |                                        |
+------------------+----------------------------------------+----------------------------------------+
| Input ports      | adj_tready and col_tready fall at the  | adj_tready and col_tready fall at the  |
|                  | third rising noc_clk edge after        | third rising noc_clk edge after        |
|                  | core_rst_n falls, so beats are taken   | noc_rst_n falls and are 0 from the     |
|                  | on at most the first three of these    | fourth. A synchronizer stage that      |
|                  | edges and on none from the fourth. A   | resolves late adds one edge. The       |
|                  | synchronizer stage that resolves late  | router's ports, reset by the same      |
|                  | adds one edge.                         | signal, offer no beat meanwhile.       |
+------------------+----------------------------------------+----------------------------------------+
| Write port       | Finishes the packet whose first beat   | wr_tvalid is 0 at once, because the    |
|                  | the port has shown, for as long as     | port's valid is gated by noc_rst_n. A  |
|                  | wr_tready keeps it waiting. A packet   | beat shown when it falls is neither    |
|                  | starts only if its first beat is shown | taken nor counted. The router's ports  |
|                  | by the third rising noc_clk edge after | are reset by the same signal.          |
|                  | core_rst_n falls, or the fourth if a   |                                        |
|                  | synchronizer stage resolves late. The  |                                        |
|                  | packets still in the write FIFO are    |                                        |
|                  | dropped.                               |                                        |
+------------------+----------------------------------------+----------------------------------------+
| Entry            | Both domains enter reset together      | Both domains enter reset without       |
|                  | after the write packet ends. The core  | waiting.                               |
|                  | domain acknowledges through a          |                                        |
|                  | synchronizer.                          |                                        |
+------------------+----------------------------------------+----------------------------------------+
| Duration         | Both stay in reset while either raw    | The same.                              |
|                  | reset is asserted, and for at least 4  |                                        |
|                  | cycles of each clock.                  |                                        |
+------------------+----------------------------------------+----------------------------------------+
| Exit             | Both domains leave reset. The input    | The same.                              |
|                  | ports reopen only after both have left |                                        |
|                  | it, at most 13 noc_clk cycles plus 9   |                                        |
|                  | core_clk cycles after both reset       |                                        |
|                  | inputs are high and the write packet   |                                        |
|                  | has ended, or 16 plus 15 if core_rst_n |                                        |
|                  | falls while the slice leaves reset.    |                                        |
+------------------+----------------------------------------+----------------------------------------+
| Packet trackers  | Kept.                                  | Reset.                                 |
+------------------+----------------------------------------+----------------------------------------+

The reopening bounds in the table are derived from the RTL. At core_clk
periods of 0.909 and 0.833 ns they come to 21.2 and 20.5 ns, and the larger
one to 29.6 and 28.5 ns. They hold for reset pulses of at least the minimum
length (Section 5.2) and take each synchronizer on the path to capture on the
first edge of its clock after its input changes. A first stage that resolves
late adds one cycle of its own clock. A core reset request that arrives while
the slice leaves reset starts a second entry, which gives the larger figure.

When both resets are asserted together, the noc reset governs and no port
waits for the write packet. No port accepts a transfer while the logic behind
it is in reset.

5.2 Minimum reset pulse
-----------------------

A reset pulse must last at least 3 periods of the slower clock, which is 3 ns
in func mode and 15 ns in shift mode. A shorter pulse can be missed by
the synchronizers. A core reset request is latched, so a pulse of this length
takes the slice through a full reset even when it ends before the slice has
entered reset. The completion of a core reset depends on ``wr_tready``,
because the write port first finishes its packet.

5.3 Stream resynchronization
----------------------------

Each input stream has a noc-side packet tracker, one flip-flop that records
whether the port is inside a packet. Only ``noc_rst_n`` resets it. After a
core-only reset the noc side accepts and discards the rest of a packet that
the reset interrupted, so the FIFOs only ever hold whole packets from a packet
start.

After any reset the front end discards whole adjacency packets until a
configuration packet, and whole column packets until a layer-0 header of
feature 0, which it then holds until the configuration is accepted.
Discarding is not an error.

5.4 Clock gates in reset
------------------------

Every instantiated clock gate has the synchronized reset of its domain in its
enable. A gate that synthesis infers is enabled by the load condition of its
registers, which includes the reset for every register that has one. A gate
that its power-up state leaves closed therefore still lets its registers
reset.

6. Clocks and modes
===================

The two clocks are asynchronous to each other. The following table gives
their periods and uncertainties in both modes.

+------------+------------------------+------------------------+--------------------+--------------------+
| Clock      | Period in func mode    | Period in shift mode   | Setup uncertainty  | Hold uncertainty   |
+============+========================+========================+====================+====================+
| core_clk   | 0.909 or 0.833 ns (a)  | 5.0 ns (200 MHz)       | 27 ps              | 8 ps               |
+------------+------------------------+------------------------+--------------------+--------------------+
| noc_clk    | 1.000 ns (1.0 GHz)     | 5.0 ns (200 MHz)       | 30 ps              | 8 ps               |
+------------+------------------------+------------------------+--------------------+--------------------+

(a) 0.909 ns (1.1 GHz) in the 1.1 GHz grade and 0.833 ns (1.2 GHz) in the
1.2 GHz grade; see the table of speed grades below.

In func mode both clocks run at speed and ``scan_en`` is 0. In shift mode both
clocks run at 5.0 ns and ``noc_rst_n`` is held at 1. ``scan_en`` is free in
shift mode, because a tester switches it between shift and capture at that
period, so its paths to every scan enable and clock-gate test enable are timed
against its budget. Every crossing uses Gray pointers or ``sync_2ff``, and its
path is bounded by ``set_max_delay`` of at most one core_clk period of the
speed grade. The same bound holds the paths of both reset inputs, and in func
mode the gate from ``noc_rst_n`` to ``wr_tvalid`` also meets the write port's
output budget.

The slice comes in two speed grades, which are speed bins of one layout.
The layout is closed at the faster grade's period, and each grade signs the
same netlist, DEF and GDS off at its own period. The grades differ only in
the core_clk period of func mode and in what follows from it, as the
following table gives. Everything else, noc_clk, the shift mode, the port
budgets in ns, the uncertainties, the cell list and the other targets, and
the outline, pins, macro sites and M8 and M9 grid, is the same, so a chip
floorplan takes either grade without a change to its geometry.

+------------------------------+------------------------------------+------------------------------------+
| Item                         | 1.1 GHz grade (release 1.0)        | 1.2 GHz grade                      |
+==============================+====================================+====================================+
| core_clk in func mode        | 0.909 ns                           | 0.833 ns                           |
+------------------------------+------------------------------------+------------------------------------+
| Crossing bound               | 0.909 ns                           | 0.833 ns                           |
+------------------------------+------------------------------------+------------------------------------+
| Build selection              | ``GRADE=1100`` (the default)       | ``GRADE=1200``                     |
+------------------------------+------------------------------------+------------------------------------+
| Sign-off configuration       | lintel_agg                         | lintel_agg_1200                    |
+------------------------------+------------------------------------+------------------------------------+
| Design file (bench period)   | design.json                        | design_1200.json                   |
+------------------------------+------------------------------------+------------------------------------+
| Layout                       | The one layout, closed at 0.833 ns (build/lintel_agg)                   |
+------------------------------+------------------------------------+------------------------------------+
| Timing views                 | Liberty and stand-alone SDC at     | Liberty and stand-alone SDC at     |
|                              | 0.909 ns                           | 0.833 ns                           |
+------------------------------+------------------------------------+------------------------------------+

The grade's settings are the only place that holds its period:
constraints/lintel_agg_grade_GRADE.tcl (core period and crossing bound, in
ps) and the design file (in ns, read by the bench, gate simulation, power and
the project's checks). Synthesis and every layout stage read the constraints
at the 1.2 GHz grade's period whatever grade is selected. Until release 1.1
each grade had a layout of its own; commit 5e7d1fd still builds
both.

Timing is checked at the three corners of the kit in the following table,
with 5% OCV derates, early and late.

+----------+------------+----------------+--------------------------------------+
| Corner   | Supply     | Temperature    | Checks                               |
+==========+============+================+======================================+
| SS       | 0.63 V     | 100 C          | Setup and hold.                      |
+----------+------------+----------------+--------------------------------------+
| TT       | 0.70 V     | 25 C           | Clock slew and power.                |
+----------+------------+----------------+--------------------------------------+
| FF       | 0.77 V     | 0 C            | Hold.                                |
+----------+------------+----------------+--------------------------------------+

The kit describes both fakeregfile macros at 0.70 V and 25 C only, so sign-off
times their paths from that view with a 10% derate. Figures on
macro paths at SS and FF rest on that model and are estimates.

7. Units, instances and macros
==============================

7.1 Units
---------

The following table lists the units of ``lintel_agg`` with their instances and
macros.

+--------------------+------------------------------+----------------+------------------------------------------+
| Unit               | Instances                    | Module         | Macros                                   |
+====================+==============================+================+==========================================+
| Crossing FIFOs     | u_adj_fifo and u_col_fifo    | stream_fifo    | 2 x fakeregfile_64x64 each, through      |
|                    | (noc to core), u_wr_fifo     |                | ram_64x64_2clk (u_ram_lo, u_ram_hi)      |
|                    | (core to noc)                |                |                                          |
+--------------------+------------------------------+----------------+------------------------------------------+
| Stream front end   | u_front_end                  | front_end      | none                                     |
+--------------------+------------------------------+----------------+------------------------------------------+
| Nonzero queues     | u_nzq_0, u_nzq_1, u_nzq_2    | nz_queue       | 1 x fakeregfile_128x64 each, through     |
|                    |                              |                | ram_128x64_1r1w (u_ram)                  |
+--------------------+------------------------------+----------------+------------------------------------------+
| Layer engines      | u_engine_0, u_engine_1,      | layer_engine   | none                                     |
|                    | u_engine_2                   |                |                                          |
+--------------------+------------------------------+----------------+------------------------------------------+
| Vector buffers     | u_vbuf_0, u_vbuf_1, u_vbuf_2 | vector_buffer  | 4 x fakeregfile_128x64 each, through     |
|                    |                              |                | ram_128x64_1r1w (u_bank_0 to u_bank_3)   |
+--------------------+------------------------------+----------------+------------------------------------------+
| Layer combination  | u_combine                    | layer_combine  | none                                     |
+--------------------+------------------------------+----------------+------------------------------------------+
| Output packer      | u_packer                     | output_packer  | none                                     |
+--------------------+------------------------------+----------------+------------------------------------------+
| Slice control      | u_control                    | slice_control  | none                                     |
+--------------------+------------------------------+----------------+------------------------------------------+

The slice thus holds 15 fakeregfile_128x64 macros (12 vector banks and 3
queues) and 6 fakeregfile_64x64 macros (two for each crossing FIFO). Each
crossing FIFO is 64 beats of 128 bits, with the low and high halves of a beat
in separate macros.

7.2 Wrappers and macros
-----------------------

SRAMs, clock gates and synchronizers sit behind the wrappers in the following
table. The package ``lintel_pkg`` holds ``LANES`` (6), the datapath widths and
the stream type codes.

+------------------+----------------------------+------------------------------------------------+
| Wrapper          | Contents                   | Notes                                          |
+==================+============================+================================================+
| ram_128x64_1r1w  | fakeregfile_128x64         | One clock. rclk and wclk each have a gate of   |
|                  | (u_macro)                  | their own, enabled by ren and wen.             |
+------------------+----------------------------+------------------------------------------------+
| ram_64x64_2clk   | fakeregfile_64x64          | wclk and rclk are separate clocks, each with a |
|                  | (u_macro)                  | gate of its own.                               |
+------------------+----------------------------+------------------------------------------------+
| clock_gate       | ICGx2_ASAP7_75t_R, or      | Ports clk, enable, test_enable and gated_clk.  |
|                  | ICGx5_ASAP7_75t_R with     |                                                |
|                  | MACRO = 1                  |                                                |
+------------------+----------------------------+------------------------------------------------+
| sync_2ff         | two flip-flops             | Ports clk, d and q.                            |
+------------------+----------------------------+------------------------------------------------+

Both macros have the pins rclk, wclk, ren_in, raddr_in, rdata_out, wen_in,
waddr_in, wdata_in and wmask_in. The 128x64 macro has 7-bit addresses and the
64x64 macro 6-bit addresses, and both have 64-bit data with a write mask for
every bit. Read data appears after the rclk edge that samples ren_in and
raddr_in, a latency of one cycle registered in the macro.

The project keeps its own simulation models of both macros, because the kit's
Verilog models have other ports than the macros' LEF and Liberty views. In
these models a read that meets a write to the same address in the same cycle
returns X. The design never does this (LINTEL-AGG Interface, Section 7).

7.3 Data placement
------------------

Node n of a tile lies in bank n[1:0], word {half, n[9:4]} and slot n[3:2],
where slot s occupies bits [16s+15:16s] of the word. A bank thus holds 256
nodes in each half. A write from the previous layer is one masked 16-bit write.
A layer-0 beat b, which holds nodes 8b to 8b+7, is one masked write of two
slots into each bank. Bank j takes node 8b+j into slot {b[0], 0} and node
8b+4+j into slot {b[0], 1}, both in word {half, b[6:1]}.

A nonzero queue holds 128 words. A queue word is 42 bits wide and holds one to
four 10-bit indices, index k in bits 10k+9:10k, with the index count less one
in bits 41:40. In the register file each index takes the low 10 bits of a
16-bit slot, and the count is stored in bits 11:10 of slot 0. Unused index
fields are 0. A row-message FIFO of 16 entries sits beside the queue and holds
the row index (10 bits), the row length (11 bits) and the two scales (16 bits
each).

The front end packs the indices of a pass densely across row boundaries into
a staging register of 16 indices and writes a word when four are held. It
writes a partial word of one to three indices in two cases:

- At the end of the pass.
- When the decoder took no beat in the cycle before and the partial word holds
  an index of a row whose row message is already in the queues.

The second case is needed because an engine can be waiting for that index
while the row messages of the rows behind fill the row-message FIFO, and the
word would then never fill (LINTEL-AGG Design Review, finding D1).

7.4 Adjacency fetch
-------------------

A beat buffer of two beats sits between the adjacency FIFO and the decoder
of the front end and fetches whenever it has room. It stops behind a beat
with adj_tlast until the decoder has taken that beat, so that the next
packet stays in the FIFO until the decoder is ready for it. The stop applies
at the end of a pass (the last beat of row N - 1), after a beat with
adj_tlast that is not the last beat of a row, which is an error, and in
every decoder state other than row and index decode, the search for a
configuration packet included. At the last beat of any other row the
decoder lets the buffer fetch on, because the next packet is the next row of
the same pass. A row end with adj_tlast therefore costs the decoder no
cycle.

Until release 1.3 the buffer stopped behind every beat with adj_tlast, so
each row end that carried it cost the decoder a cycle. The following table
gives the workload figure of the slowest engine with adj_tlast at every row
end and once per pass (release 1.3 from run r16, release 2.0 from
``make throughput`` at commit 8651509). The project's bench build draws
another random tile than sign-off's, so its figures are higher.

+-------------------------------------+--------------------+--------------------+
| Build and release                   | adj_tlast at every | adj_tlast once     |
|                                     | row end            | per pass           |
+=====================================+====================+====================+
| Sign-off's bench, release 1.3,      | 3.236              | 3.360              |
| 0.909 ns                            |                    |                    |
+-------------------------------------+--------------------+--------------------+
| Sign-off's bench, release 1.3,      | 3.235              | 3.359              |
| 0.833 ns                            |                    |                    |
+-------------------------------------+--------------------+--------------------+
| Project's bench, release 1.3, both  | 3.262              | 3.375              |
| periods                             |                    |                    |
+-------------------------------------+--------------------+--------------------+
| Project's bench, release 2.0, both  | 3.375              | 3.375              |
| periods                             |                    |                    |
+-------------------------------------+--------------------+--------------------+

8. Engine structure
===================

8.1 Dispatcher and lanes
------------------------

An engine has ``LANES`` row lanes. Each lane has a buffer of 24 indices, two
issue registers ahead of it and two row slots, so that one row drains while
the next one fills. Every buffered index carries the row slot it belongs to.

The dispatcher works through one queue word at a time, together with the row
messages beside it, and takes exactly as many indices from a word as its count
gives. In one cycle it gives the indices of the word to at most two rows, the
end of the current row and the start of one new row. A new row starts only when the current row ends
in the same cycle or has ended before, and never on the lane of the current
row. It goes to the lane with the most free buffer entries among the lanes
with a free row slot, the lower lane on a tie. This choice is registered one
cycle ahead of its use. A row of length 0 takes a start and no indices. The
dispatcher counts the free buffer entries of each lane and never gives a lane
more indices than its buffer has room for.

The two issue registers of a lane hold its two oldest unissued indices, which
may belong to different rows. The lane requests the bank of each and issues
at most one gather per cycle. One refill per cycle from the buffer keeps up
with one issue per cycle. The older index is the one loaded from the buffer
first, and it keeps that rank until it issues, also while the other register
is refilled behind it. Only the older index makes a first-round request
(Section 8.2). A lane therefore issues its indices in buffer order, and the
row in its earlier row slot is served first, except where the younger index
takes a bank that no older index requests.

8.2 Banks and gathers
---------------------

Each of the four banks grants one lane per cycle in two stages, both round
robin from the pointer of the bank. A bank first grants one of the lanes whose
older index lies in it. A bank that no older index requests then grants one
lane without a grant elsewhere whose other index lies in it. After each grant
the pointer moves just past the granted lane. A first-round request stands
until it is granted, and meanwhile the bank grants a first-round request in
every cycle and its pointer passes each other lane at most once. A lane whose
older index lies in a bank is therefore granted within LANES cycles of the
engine clock, the cycle of the grant included (6 cycles at six lanes). The
return crossbar brings the selected 16-bit slot back with its lane and
row-slot tag.
The following table lists the stages of a gather without a bank conflict.

+--------+----------------------------------------------------------+
| Cycle  | Stage                                                    |
+========+==========================================================+
| 1      | Issue in the lane.                                       |
+--------+----------------------------------------------------------+
| 2      | Bank request register.                                   |
+--------+----------------------------------------------------------+
| 3      | Macro read.                                              |
+--------+----------------------------------------------------------+
| 4      | Read-data register with slot select.                     |
+--------+----------------------------------------------------------+
| 5      | Return crossbar register.                                |
+--------+----------------------------------------------------------+
| 6      | Accumulate.                                              |
+--------+----------------------------------------------------------+

The lane loop takes one cycle, a 4:1 return select and a 24-bit add, and the
wrap count of Section 2 follows in the next cycle. A row completes when all
its gathers have returned and the wrap-count update of its last add is done.

One row-end multiplier per engine serves the lanes round robin. It takes a new
row every two cycles and forms E and then x, one cycle apart. Each product is
formed as two partial products, one for each byte of the scale, which the next
pipeline stage adds and rounds. A row enters only with an entry reserved in
the record queue, which holds five layer records (the output register and four
behind it), so the pipeline never stalls. A lane with a complete row waits
while the multiplier is busy or the record queue is full.

The ``finished`` flag of an engine is 1 after reset. It falls when a pass
starts on the engine, and rises again once the packer has accepted N layer
records and N x values have been written. An inactive engine gets no pass
start, so it stays finished. The read enables and x writes of an engine leave
it only while it runs, so that a halt, which stops its clock, cannot leave a
macro clock gate open (LINTEL-AGG Design Review, finding D3).

8.3 Sizing
----------

``LANES`` is the sizing parameter of the engine and is set to 6. Its floor is
the smallest value whose bench figure is at least 3.3 nonzeros per cycle
(LINTEL-AGG Design Review, finding R4). Above that floor, ``LANES`` takes the
value whose placed instance count comes nearest 50,000. Every value places
above 50,000, so the nearest is the floor itself, and the stated size is
corrected to the measured one (Section 9.1).

The slowest engine must sustain at least 3.2 nonzeros per core cycle on a
random tile of 1,024 nodes with average degree 16 (uniform random columns,
Poisson row lengths). The goal is 3.3. The workload run of the testbench
measures this as ``FIGURE engine_nnz_per_cycle``, the lowest of the three
engines over the passes in which all three are active. The following table
gives the workload run (seed 1) at three values of ``LANES`` beside the engine
cycle model (``python3 model/engine_cycles.py``, seeds 1 to 8, mean and lowest
figure).

+---------+---------------------------+-------------------------------+
| LANES   | Workload run              | Cycle model, mean (lowest)    |
+=========+===========================+===============================+
| 6       | 3.36                      | 3.36 (3.32)                   |
+---------+---------------------------+-------------------------------+
| 7       | 3.47                      | 3.46 (3.44)                   |
+---------+---------------------------+-------------------------------+
| 8       | 3.52                      | 3.53 (3.48)                   |
+---------+---------------------------+-------------------------------+

The figures above are taken at the 1.1 GHz grade's clock ratio. At the
1.2 GHz grade a pass of the same core cycles takes fewer noc_clk cycles, so
both were taken again at that ratio before its layout (runs/, record r11):
the workload run at ``+period_ns=0.833`` gives 3.375 at 6 lanes (seed 1; 3.385,
3.383, 3.363 and 3.348 at seeds 2 to 5), the same as at 0.909 ns, and the
cycle model with ``--core-ghz 1.2`` gives 3.36 (3.32), unchanged. The floor
rule holds for each grade, so the 1.2 GHz grade keeps ``LANES`` = 6. The
model first loses throughput at 1.5 GHz (3.13).

The model has the staged bank grant of Section 8.2. With first indices alone
its floor rises to 10, and with a grant that requests both banks at once to 9.
It differs from the engine as built in the following points:

- Its 24-index buffer includes the two indices a lane issues from, and these
  must belong to one row.
- Its front end stages 12 indices and writes a partial word only at the end of
  a pass.
- It leaves out the record queue, back-pressure from the write stream and the
  pass barrier.

The stream and the front end alone limit the model to about 3.8.

8.4 Stream margins
------------------

The following table derives the load on each stream when every engine
sustains 3.3 nonzeros per cycle on the random tile above. A pass then takes
16,384 / 3.3 = 4,965 core cycles, which is 4,513 noc_clk cycles.

+----------------------+------------------------------------------------+------------------+----------+
| Stream               | Demand in one pass                             | Capacity in one  | Load     |
|                      |                                                | pass             |          |
+======================+================================================+==================+==========+
| Adjacency port       | 1,024 rows of 3.43 beats on average (a row     | 4,513 beats      | 78%      |
|                      | message and E[ceil(L/8)] = 2.43 index beats),  |                  |          |
|                      | 3,517 beats                                    |                  |          |
+----------------------+------------------------------------------------+------------------+----------+
| Queue writes         | 16,384 / 4 = 4,096 queue words                 | 4,965 words      | 82%      |
+----------------------+------------------------------------------------+------------------+----------+
| Write port           | 3,072 layer records and 128 combination        | 4,513 beats      | 74%      |
|                      | records of two beats, 3,328 beats              |                  |          |
+----------------------+------------------------------------------------+------------------+----------+
| Column port          | 129 layer-0 beats and 513 combination beats,   | 4,513 beats      | 14%      |
|                      | 642 beats                                      |                  |          |
+----------------------+------------------------------------------------+------------------+----------+

At the 1.2 GHz grade the same pass of 4,965 core cycles is 4,138 noc_clk
cycles, so the adjacency port carries 85%, the write port 80% and the column
port 16% of its capacity; the queue writes, in core cycles, stay at 82%.

The front end must write a row message in the same cycle as a queue word. With
a cycle of its own for each row message, a pass would need 5,120 write cycles,
103% of its length. At the peak of 4 nonzeros per cycle the write port would
carry 89% of its capacity. The queue writes above count full words only. The
partial words written when the decoder stalls (Section 7.3) add to them, and
the workload figure includes their cost.

8.5 Layer combination
---------------------

The combination unit takes one beat of a combination packet every two cycles
and works on four nodes per cycle. The multiplications by the leaky slope and
by the layer weight are each split into two partial products at bit 8 of the
16-bit operand, in pipeline stages of their own, and a 34-bit sum for each
node adds the four layer terms. A group of eight nodes starts only when one of
the two record buffers is free for it, so the pipeline never stalls.

This rate is enough because the layer records bound the write stream. A pass
in which all three engines are active puts three layer records of one beat on
the write port for each node. The port takes at most one beat per noc cycle,
so such a pass lasts at least 3N noc cycles, about 3.3N core cycles. The unit
combines a packet of N nodes in about N core cycles, and a tile has F
combination packets against F + 2 passes.

9. Floorplan and clocking
=========================

9.1 Sizes
---------

The following table derives the main sizes. The outline of release 2.1 is
drawn for the netlist of release 2.0: its cells, each flip-flop counted at
the size of its scan twin, and its macros fill the core to 52% at the
floorplan. The floorplan derives the core from the netlist at every build.
It keeps the core of the flow settings, and with it the pins and the
abstract, while the netlist fills that core within half a percentage point
of 52%, and stops otherwise. Release 2.2's netlist, about 50 um2 larger, derives
a core one row taller and fills release 2.1's to 52.1%, so release 2.2 keeps
release 2.1's outline. Release 2.0.1 and earlier kept the outline fixed at
RTL freeze from the frozen netlist of run r08, which the netlist of release
2.0 fills to 50.7%. The instance counts come from the first placement at six
lanes.

+----------------------+--------------------------+--------------------------+--------------------------------------------+
| Item                 | Release 2.0.1            | Release 2.1              | Derivation                                 |
+======================+==========================+==========================+============================================+
| fakeregfile_128x64   | 15 macros, 4,213 um2     | the same                 | 8.36 x 33.6 um = 280.9 um2 each.           |
+----------------------+--------------------------+--------------------------+--------------------------------------------+
| fakeregfile_64x64    | 6 macros, 1,404 um2      | the same                 | 8.36 x 28.0 um = 234.1 um2 each.           |
+----------------------+--------------------------+--------------------------+--------------------------------------------+
| Macro area           | 5,618 um2                | the same                 | Sum of the two rows above.                 |
+----------------------+--------------------------+--------------------------+--------------------------------------------+
| Standard cells       | 12,378 um2 (r08)         | 11,936 um2 (release      | Cells of the netlist, each flip-flop       |
|                      |                          | 2.2: 11,987 um2)         | counted at the size of its scan twin.      |
+----------------------+--------------------------+--------------------------+--------------------------------------------+
| Core outline         | 204.336 x 169.560 um     | 201.744 x 167.400 um     | (cells + macros) / 0.52, in a die of       |
|                      | (3,784 sites, 628 rows)  | (3,736 sites, 620 rows)  | aspect 1.2 with the long side north. The   |
|                      |                          |                          | rows are rounded from the die height that  |
|                      |                          |                          | solves (1.2 h - 4.32) (h - 4.32) = core    |
|                      |                          |                          | area, and the sites from 1.2 times the     |
|                      |                          |                          | snapped die height.                        |
+----------------------+--------------------------+--------------------------+--------------------------------------------+
| Starting utilization | 51.9% (r08), 50.7%       | 52.0% (17,554 um2 of     | Cells and macros over the core.            |
|                      | (release 2.0 netlist)    | 33,772 um2), release     |                                            |
|                      |                          | 2.2 52.1% (17,605 um2)   |                                            |
+----------------------+--------------------------+--------------------------+--------------------------------------------+
| Die                  | 208.656 x 173.880 um,    | 206.064 x 171.720 um,    | Core with a margin of 2.16 um on each      |
|                      | 36,281 um2               | 35,385 um2, aspect 1.200 | side.                                      |
+----------------------+--------------------------+--------------------------+--------------------------------------------+
| North band           | 34 um deep               | 34 um deep               | The 28.0 um FIFO macros with 3 um above    |
|                      |                          |                          | and below. Neither depends on the core.    |
+----------------------+--------------------------+--------------------------+--------------------------------------------+
| Engine stripes       | three of 68.11 x 135.56  | three of 67.25 x 133.40  | Core width / 3, and core height less the   |
|                      | um                       | um                       | band.                                      |
+----------------------+--------------------------+--------------------------+--------------------------------------------+
| Stripe channel       | 51.4 um wide             | 50.5 um wide             | Stripe less two macro columns of 8.36 um.  |
+----------------------+--------------------------+--------------------------+--------------------------------------------+
| Macro column         | 100.8 um of 135.56 um,   | 100.8 um of 133.40 um,   | Three stacked 128x64 macros, the lowest on |
|                      | 11.59 um above each      | 10.87 um above each      | the south core edge, share the rest of the |
|                      | macro                    | macro                    | stripe equally.                            |
+----------------------+--------------------------+--------------------------+--------------------------------------------+
| Halo and buffer room | 1.0 um halo, 5.0 um      | the same                 | Room for about five hold buffers on each   |
|                      | strip on the pin edge    |                          | macro input (Section 9.2); the macros and  |
|                      |                          |                          | their pins are unchanged.                  |
+----------------------+--------------------------+--------------------------+--------------------------------------------+
| FIFO channel         | 20 um between the two    | the same                 | The FIFO's own logic between its macros,   |
|                      | macros of a stream       |                          | at about 45% density (249 to 320 um2 of    |
|                      |                          |                          | cells in 20 x 28 um).                      |
+----------------------+--------------------------+--------------------------+--------------------------------------------+
| Synthesized netlist  | 71,428 cells, of which   | release 2.0's, equal by  | Frozen netlist (r08); release 2.0's        |
|                      | 20,779 are registers     | SHA-256                  | netlist merges clock gates (Section 10).   |
|                      | (r08)                    |                          |                                            |
+----------------------+--------------------------+--------------------------+--------------------------------------------+
| Placed instances     | 81,848 at the first      | reported with each       | First placement at six lanes.              |
|                      | placement (r08)          | placement                |                                            |
+----------------------+--------------------------+--------------------------+--------------------------------------------+

At eight lanes and without inferred clock gates, synthesis gave 99,100 cells
and placement 117,054 instances. The size of about 50,000 placed instances
stated before the first synthesis is replaced by the measured counts above.

9.2 Placement
-------------

The data flows from north to south and from west to east. A north band holds
the column FIFO and the combination unit at the west, the adjacency FIFO and
the front end in the centre, and the write FIFO and the packer at the east,
each beside its pins. The pin sides are given in the LINTEL-AGG Integration
Notes (Section 1).

Three engine stripes lie below the band, engine 0 at the west. Each stripe has
a macro column at its west edge, mirrored (MY) with its pins facing east, and
one at its east edge, unmirrored (R0) with its pins facing west. The lanes and
crossbars of the engine fill the channel between the columns. A stripe holds
the four bank macros of its vector buffer, two in each column, and its
nonzero-queue macro at the top of one column, below the north band. Vector
buffer e therefore sits with engine e, which reads it. Neighbouring stripes put
their macros back to back, and the writes from engine e - 1 into vector buffer
e cross that wall on M5 to M7, registered on both sides.

Macros keep R0 or MY orientation, so that their M4 pins stay horizontal. Each
macro gets a halo and room for about five hold buffers on each input pin. The
M4 pin stubs of the register files stand 24 nm from the M4 supply rails of the
macro, so the M4 landing and minimum-area patch of a via dropped onto a pin
from M5 would reach a rail. A V4 blockage strip along the pin edge of each
macro therefore keeps via cuts off the pins, and the router enters every pin
on M4.

Global placement aims at a cell density of 0.75 (0.62 until release 1.3),
which shortens the switched wires of the data and of the gated clock trees.
In run r18 this cut the standard-cell power of the workload by 1.45 mW at
0.833 ns on the netlist with merged clock gates (Section 10), and a density
of 0.80 gave part of it back with a deeper tree. Release 2.1 keeps 0.75 on
its smaller core, where the cells fill 57.1% of the core once placed,
against 55.8% on release 2.0.1's. Global routing of the new placement left
the same four congested edges as release 2.0.1's, one track over each, and
detailed routing ended with no violation, so the density had no reason to
move. The floorplan check holds the starting utilization within half a
percentage point of the 52% that the flow settings list.

9.3 Power grid
--------------

Signals route on M1 to M7, and M8 and M9 carry power only. The grid has M1 and
M2 rails, M5 and M6 straps, sparse M7 straps, and M8 and M9 meshes. The M5
straps also run over the M4 supply pins of the macros. The supply pins of the
slice are its M9 straps.

Static IR drop must stay under 3% on each rail. The analysis counts 1.5 mW for
each bank or queue macro and 1.0 mW for each FIFO macro, 28.5 mW in all, and
adds the standard-cell power of the workload run. The supplies are fed only at
assumed chip bump sites, one for each rail on a 40 um grid on M9. No point of
the core then lies farther than about 28 um from a feed of each rail. The
standard-cell power and the drop are to be measured at the first placement.

9.4 Clock trees
---------------

``core_clk`` enters on the west edge and ``noc_clk`` on the north edge, and
each has its own tree. The macro clock pins are disconnected before clock-tree
synthesis and joined to the register tree after it. A macro clock pin is
25 fF, and the clock slew at it must stay within 60 ps. A gate that drives a
macro clock pin is therefore an ICGx5, and its delay counts in the macro hold
budget.

Each clock gate that synthesis infers drives up to 128 registers (Section 10),
and the tree builder builds a tree behind it, which toggles only while the
gate's enable is on. The free-running tree thus drives the clock pins of 866
gates in release 2.0, against 2,819 in release 1.3.

Chips balance their clocks against the insertion delays that release 1.1's
1.1 GHz grade published, the mean arrival at SS at the registers that face
the ports, 335.1 ps on core_clk and 190.2 ps on noc_clk. A tree that comes in
early is delayed at its root by BUFx4_ASAP7_75t_L buffers, and one that comes
in late has the buffers of its first levels below the root one size
stronger, in the ECO stage. Both move every register of that clock alike.
noc_clk takes one root buffer. The first trunk buffer of core_clk is
already a BUFx12, the largest of the tree's cells, so the ECO step changes
nothing on it.

The trees are built of LVT buffers with a skew goal of 40 ps and sink
clusters of at most 16 registers. At 40 ps the tree builder keeps its own
balance, 7 to 10 levels on core_clk. A tighter goal pads the early branches
to the deepest one and brings the registers in later than release 1.1's
insertion delay by more than stronger trunk buffers win back. Clusters of
at most 16 registers hold the leaf buffers to about 1,500 on core_clk; the
builder's own, larger clusters leave many more endpoints below a spare
stage's cost.

The tree is balanced over all 20,800 clock pins, not over the port
registers, whose arrivals would spread with the tree's own skew (about
40 ps at the tree). The 30 port registers of core_clk are the first and
last flip-flops of its 14 scan chains and the sideband registers, and they
lie all over the core; noc_clk has 789. The flow therefore balances them
behind the tree, before the repairs, and again in the ECO stage on the
routed parasitics. Each port register further than 6 ps from the mean of
its clock's port registers has the leaf buffer that drives it resized,
among LVT buffers of BUFx3 to BUFx12 and RVT ones of BUFx3 to BUFx8, to the
size that brings the port registers on that leaf nearest the mean. One that
is still early then gets a clock buffer of its own, kept only where it
brings the register nearer the mean, since the smallest such buffer adds
about 15 to 25 ps at SS. In release 2.3 seven leaf buffers were resized
behind the tree and seven more in the ECO stage, and no port register
needed a buffer of its own (r24). The resized leaves raise the largest
clock slew at a register to 38.9 ps at TT, against the limit of 60 ps.
The following table gives the mean arrival and the port skew, the largest
distance of a port register's arrival from that mean, at SS in sign-off.

+-----------+--------------+-----------------------+-----------------------+
| Clock     | Target (ps)  | Release 2.2, r23 (ps) | Release 2.3, r24 (ps) |
+===========+==============+=======================+=======================+
| core_clk  | 335.1        | 331.1, skew 22.7      | 330.2, skew 5.0       |
+-----------+--------------+-----------------------+-----------------------+
| noc_clk   | 190.2        | 185.2, skew 10.3      | 185.5, skew 3.0       |
+-----------+--------------+-----------------------+-----------------------+

The skews above are func mode's. In shift mode scan_en makes every scan
flip-flop a port register, and sign-off's port skew over both clocks and
modes is 24.3 ps in release 2.3 (core_clk, shift mode, r24). No target
applies to shift mode's skew.

9.5 Repair margins
------------------

Timing repair in the flow aims past zero slack by the margins in the
following table, because the flow's estimates differ from sign-off and the
chip level reads the slice's paths in flat timing.

+--------+--------+----------------------------------------------------------------+
| Check  | Margin | Reason                                                         |
+========+========+================================================================+
| Setup  | 20 ps  | With setup repaired to zero, sign-off read 17 ps at SS on the  |
|        |        | row-end and combination multiplies, which leaves the chip no   |
|        |        | room for the 5% OCV on a longer clock tree.                    |
+--------+--------+----------------------------------------------------------------+
| Hold   | 10 ps  | Flat timing at the chip level reads hold inside a block 4 to   |
|        |        | 6 ps worse than the block alone, and routing takes a few ps    |
|        |        | more. The ECO stage restores the margin on the routed design.  |
+--------+--------+----------------------------------------------------------------+
| Setup  | 30 ps  | ECO stage only. Routing took up to 9 ps from paths that repair |
| (ECO)  |        | behind the tree had left at 20 ps, and the base must keep      |
|        |        | 20 ps at SS in sign-off for a metal-only fix.                  |
+--------+--------+----------------------------------------------------------------+
| Setup  | 160 ps | Global routes only, after the repair to 20 ps, by a change of  |
| (spare |        | threshold voltage alone and to LVT at most. A metal-only fix   |
| stage) |        | adds one spare stage to a path, about 140 to 160 ps at SS      |
|        |        | (Section 9.6), and at most 1,632 endpoints may lie below that  |
|        |        | cost (Section 12). Sizing, buffering and SLVT were left out    |
|        |        | because they cost far more energy for each endpoint won, and   |
|        |        | the energy target (Section 12) leaves about 1%.                |
+--------+--------+----------------------------------------------------------------+
| Setup  | +40 ps | Global routes only, on registers whose data input an FAx1 or   |
| (adder |        | HAxp5 output drives directly, on top of the two setup margins  |
| output)|        | above, by a larger clock uncertainty on their clock pins       |
|        |        | during those repairs. Behind these outputs, the weakest in the |
|        |        | library, a spare stage costs 190 to 220 ps, and once a few of  |
|        |        | them are among the 50 worst paths they set the cost that every |
|        |        | endpoint is counted against (Section 9.6).                     |
+--------+--------+----------------------------------------------------------------+

The ECO stage repairs on the parasitics of the extraction stage, which uses
sign-off's rules and the kit's via resistances, and the final layout is
extracted again for the report and the views.

9.6 Spare cells
---------------

The layout carries spare cells for a functional fix made in metal only. They
sit in 80 clusters on a grid of 10 columns by 8 rows over the core (20.2 by
20.9 um on release 2.1's core, 20.4 by 21.2 um before). A cluster whose grid
point falls on a macro takes the nearest free sites within one pitch. The
pitch leaves little margin on the 20 um bound below, so the spare check's
self-test takes out the central cluster and its four neighbours, which
leaves cells of every gate type out of reach. Each cluster holds the cells in the following table,
in two rows of about 4 um, and every spare instance is named
``spare_COLUMN_ROW_KIND``.

+----------------------------+---------------------------+-------+
| Kind                       | Cell                      | Count |
+============================+===========================+=======+
| Inverter                   | INVx1_ASAP7_75t_L         | 2     |
+----------------------------+---------------------------+-------+
| Buffer                     | BUFx2_ASAP7_75t_L         | 2     |
+----------------------------+---------------------------+-------+
| NAND2, NOR2, AND2, OR2,    | NAND2xp5, NOR2xp67,       | 1     |
| XOR2, XNOR2, AOI21, OAI21  | AND2x2, OR2x2, XOR2xp5,   | each  |
|                            | XNOR2xp5, AOI21xp5,       |       |
|                            | OAI21xp5 (all _L)         |       |
+----------------------------+---------------------------+-------+
| Flip-flop                  | SDFHx1_ASAP7_75t_R and    | 2     |
|                            | SDFHx1_ASAP7_75t_L        |       |
+----------------------------+---------------------------+-------+
| Clock gate                 | ICGx2_ASAP7_75t_L         | 1     |
+----------------------------+---------------------------+-------+
| Tie cells                  | TIELOx1_ASAP7_75t_R and   | 2     |
|                            | TIEHIx1_ASAP7_75t_R       |       |
+----------------------------+---------------------------+-------+

The gates are LVT, so that a fix path through a spare loses less time, and
no spare flip-flop or clock gate is SLVT. Spares are added after global
placement and before the clock trees, at fixed sites, so that legalization
and every later stage place around them. Every input is tied to the
cluster's TIELO output and every output is left open. The gates, tie cells
and tie nets are dont_touch. The flip-flops and the clock gate are not,
because the tree builder stops on a dont_touch register, but their clock
pins are tied low, so no tree takes them, and they are added after scan
stitching, so no chain takes them. The scan and floorplan checks exempt
exactly the instances with the prefix in the final DEF. On a patched layout
they exempt only the spares that the layout's spare map marks unused, so a
used spare flip-flop must join a chain in the same metal change.

Every logic cell must lie within 20 um of a spare of each gate type and
within 30 um of a spare flip-flop (centre to centre), and every unit must
reach at least 50 spare gates and 8 spare flip-flops within those
distances. The spare check reads the final DEF, and the spare map
(instance, cell, place, cluster) is generated from it.

A fix through a spare adds one stage and up to 40 um of wire. The endpoints
whose setup slack at SS lies below that cost are listed with each release,
by unit, since a metal-only change cannot resize a cell or change its Vt to
win the time back. ``make spare-stage`` measures the cost on the final
layout as the 90th percentile, over the 50 worst core_clk paths at SS, of
the slack that the slowest of the spare gate types takes when it is put
into the path's last net with 20 um of wire each way, and fails when more
endpoints at 0.833 ns lie below that cost than Section 12 allows.

9.7 Metal-only change
---------------------

A functional fix to released masks can be made in metal only, with the
spares of Section 9.6. The cells, their places, the fill, the pins, the
outline, the clock trees and every shape from V4 to M9 stay as released, and
only M1 to M4 and V1 to V3 change. The fix is given as an edit list of the
spares used, the gates replaced and the pins moved, in the base's net names.
A scripted stage applies the list to the base's final database, checks each
chosen spare, times the patch on estimated wire before anything is routed,
and removes the wiring of every net that gains or loses a pin. Those nets
are then routed on M2 to M4 in a session in which every other net's wiring
is held as fixed shapes, and only their wiring is written back into the
base's DEF.

The patched layout must keep the base's margins at its patched endpoint
(setup of 20 ps at SS at 0.833 ns, hold of 10 ps at FF). Every other
endpoint must stay within 5 ps of its base slack at SS and FF, or be listed
with its cause. The RTL change is proved against the patched netlist by
sign-off's equivalence check, with the patched RTL synthesized by the base's
synthesis script. The stage and its checks stay in the flow for a fix to
release 2.0's masks.

Release 1.3 was such a fix, ECO 1, made on release 1.2's layout for the
adj_tlast rule of Section 4.1. One spare AND2 gated the term that the row
and index checks share (the mismatch of head_last and row_is_last) with the
inverted head_last, and four nets were routed again. Its edits and figures are recorded with release 1.3 (run r16, and LINTEL-AGG
Integration Notes, Section 13). Release 2.0 carries the rule in its RTL.

10. Clock gating and scan
=========================

``clock_gate`` wraps an ICG cell, ICGx2_ASAP7_75t_R for logic and
ICGx5_ASAP7_75t_R for a macro clock pin. Its test_enable is ``scan_en``, and
its enable includes the synchronized reset of its domain. The RTL instantiates
the following gates:

- A root gate (u_root_gate) in the front end, in each engine, in the
  combination unit and in the packer. Such a unit computes the enable from
  ungated inputs (valids and control levels) and its own busy state. The reset
  opens the gate, and an error closes it. The root gates stop whole subtrees
  of an idle unit, because the idle power limit counts the clock tree.
- One gate for each lane, below the root gate of its engine.
- One ICGx5 for each macro clock pin, on the clock of its domain and enabled
  by the read or write enable of the macro.
- Gates on the storage of the crossing FIFOs, the row-message FIFOs and the
  prefetch buffers.

Synthesis also infers ICGx1_ASAP7_75t_R gates for every register enable of
eight bits or more, with up to 128 registers behind one gate. The inferred
gates come with their test enable tied low, so the scan swap joins the test
enable of every gate to ``scan_en``, and every gated register shifts.

Without a register limit, synthesis sized the gates by their drive and split
each enable over gates of five to eight registers. Release 1.3 had 2,734 inferred gates on 828 enables, and a gate's clock pin (2.19 fF,
against 0.47 fF for a flip-flop) made those gates the largest load on the
free-running tree (run r18). With the limit, release 2.0 has 866 clock
gates in all, the instantiated ones included, against 2,819. The clock tree
builder puts a tree behind each gate (Section 9.4), and the synthesized cell
area falls from 16,412 to 15,925 um2.

Scan is inserted after synthesis. Every flip-flop becomes an SDFH scan
flip-flop. Chains 0 to 13 hold core_clk flip-flops and chains 14 and 15 hold
noc_clk flip-flops, so no chain changes clock and none needs a lockup latch.
No chain ends on the first stage of a synchronizer. The flip-flops are swapped
after the floorplan and stitched by location after the first global placement.
The RTL carries ``scan_en``, used by the clock gates, and the ``scan_in`` and
``scan_out`` ports, with ``scan_out`` tied to 0 until the chains are stitched.

11. Cell list
=============

A script derives the approved cell list at build time from the installed
Liberty files. It only removes cells, so the decks and extraction of the kit
stand. It removes the following cells:

- Every weakest-drive (xp33) cell in every Vt, which removes some complex
  gates entirely.
- Every SLVT sequential cell, clock gates included.

The script writes the dont-use list that synthesis and every repair step read.
It also audits every saved netlist, repair and hold buffers included, and
reports the SLVT share. Flip-flops are LVT or RVT. SLVT cells make up at most
28% of the instances and go only where a path needs them. LVT is unrestricted.

12. Targets
===========

The following table lists the targets of the slice and the run that measures
each one. Each result is recorded in runs/ with the run that made it.

+----------------------------+--------------------------------------------+--------------------------------+
| Target                     | Limit                                      | Measured by                    |
+============================+============================================+================================+
| Setup, func mode           | No violation at SS (0.63 V, 100 C) with 5% | Sign-off timing, and flat      |
|                            | OCV, core_clk 0.909 ns (1.1 GHz grade) or  | timing with the hand-off SPEF  |
|                            | 0.833 ns (1.2 GHz grade) and noc_clk       | in the read-back.              |
|                            | 1.000 ns.                                  |                                |
+----------------------------+--------------------------------------------+--------------------------------+
| Hold, func mode            | No violation at SS and FF.                 | Sign-off timing.               |
+----------------------------+--------------------------------------------+--------------------------------+
| Shift mode                 | No setup or hold violation at 5.0 ns on    | Sign-off timing.               |
|                            | both clocks.                               |                                |
+----------------------------+--------------------------------------------+--------------------------------+
| Clock crossings            | set_max_delay of at most the grade's       | Sign-off timing.               |
|                            | core_clk period on every crossing path.    |                                |
+----------------------------+--------------------------------------------+--------------------------------+
| Adjacency ports            | 400 ps input and output delay.             | Sign-off timing.               |
+----------------------------+--------------------------------------------+--------------------------------+
| Column ports               | 450 ps input and output delay.             | Sign-off timing.               |
+----------------------------+--------------------------------------------+--------------------------------+
| Write ports                | 400 ps input and output delay.             | Sign-off timing.               |
+----------------------------+--------------------------------------------+--------------------------------+
| Sideband ports             | 500 ps output delay.                       | Sign-off timing.               |
+----------------------------+--------------------------------------------+--------------------------------+
| Ports in shift mode        | 30% of the 5.0 ns period on every port.    | Sign-off timing.               |
+----------------------------+--------------------------------------------+--------------------------------+
| Port environment           | Inputs driven by BUFx2_ASAP7_75t_R,        | Assumed in the constraints of  |
|                            | outputs loaded with 10 fF.                 | both modes.                    |
+----------------------------+--------------------------------------------+--------------------------------+
| Clock slew                 | At most 60 ps at the clock pins of         | Sign-off clock checks.         |
|                            | registers and macros, at TT.               |                                |
+----------------------------+--------------------------------------------+--------------------------------+
| Throughput                 | At least 3.2 nonzeros per cycle (goal      | Workload run (FIGURE           |
|                            | 3.3).                                      | engine_nnz_per_cycle).         |
+----------------------------+--------------------------------------------+--------------------------------+
| Approved cells             | No unapproved instance in any saved        | Cell-list audit.               |
|                            | netlist.                                   |                                |
+----------------------------+--------------------------------------------+--------------------------------+
| SLVT share                 | At most 28% of instances.                  | Cell-list audit.               |
+----------------------------+--------------------------------------------+--------------------------------+
| Idle power                 | Standard-cell power with clocks running    | Idle and workload runs.        |
|                            | and streams empty at most 15% of the       |                                |
|                            | workload figure.                           |                                |
+----------------------------+--------------------------------------------+--------------------------------+
| Energy, release 2.0        | Standard-cell energy of the workload run   | Power breakdown of sign-off's  |
|                            | at least 10% below release 1.3's at each   | run at each grade, against     |
|                            | grade (278.1 nJ at 0.909 ns, 277.3 nJ at   | release 1.3's in run r18.      |
|                            | 0.833 ns), and the total with the register |                                |
|                            | files below release 1.3's (1,132.0 and     |                                |
|                            | 1,107.4 nJ).                               |                                |
+----------------------------+--------------------------------------------+--------------------------------+
| Energy, release 2.1        | Standard-cell energy of the workload run   | Energy comparison with the     |
|                            | at most 1% above release 2.0.1's at each   | project's power check against  |
|                            | grade (240.3 nJ at 0.909 ns, 239.3 nJ at   | a built 2.0.1 tree, with equal |
|                            | 0.833 ns in run r20) and still at least    | stimulus digests.              |
|                            | 10% below release 1.3's on the same tile.  |                                |
+----------------------------+--------------------------------------------+--------------------------------+
| Outline                    | Aspect 1.2, long side north, drawn for     | Floorplan check script and     |
|                            | 52% +/- 0.5% starting utilization of the   | sign-off (die_area_um2).       |
|                            | netlist to a die of 35,200 to 35,500 um2   |                                |
|                            | (Section 9.1). Until release 2.0.1 the     |                                |
|                            | outline was fixed at RTL freeze to a die   |                                |
|                            | of 36,200 to 36,400 um2.                   |                                |
+----------------------------+--------------------------------------------+--------------------------------+
| Routing layers             | Signals on M1 to M7, power on M8 and M9.   | Floorplan check script and     |
|                            |                                            | sign-off.                      |
+----------------------------+--------------------------------------------+--------------------------------+
| Static IR drop             | Under 3% on each rail.                     | Sign-off power grid check.     |
+----------------------------+--------------------------------------------+--------------------------------+
| Size                       | Synthesized cells at most 1.5 times the    | Sign-off and every placement.  |
|                            | locked setting of 100,000. The placed      |                                |
|                            | instance count is reported with every      |                                |
|                            | placement (81,848 at the first placement). |                                |
+----------------------------+--------------------------------------------+--------------------------------+
| Scan                       | Every flip-flop but the spares on one of   | Scan shift simulation.         |
|                            | 16 chains. Shift passes through every      |                                |
|                            | chain.                                     |                                |
+----------------------------+--------------------------------------------+--------------------------------+
| Margin for a metal fix     | Setup at SS at least +20 ps at 0.833 ns    | Sign-off timing, and flat      |
|                            | and hold at FF at least +10 ps, on the one | timing with the hand-off SPEF  |
|                            | layout.                                    | in the read-back.              |
+----------------------------+--------------------------------------------+--------------------------------+
| Spare cells                | About 1.5 to 2% of the logic instances.    | Spare check on the final DEF.  |
|                            | Every logic cell within 20 um of a spare   |                                |
|                            | of each gate type and 30 um of a spare     |                                |
|                            | flip-flop; 50 gates and 8 flip-flops       |                                |
|                            | within reach of every unit.                |                                |
+----------------------------+--------------------------------------------+--------------------------------+
| Endpoints below a spare    | At most 1,632 setup endpoints at 0.833 ns  | Spare-stage estimate on the    |
| stage                      | with less slack at SS than one spare stage | final layout.                  |
|                            | costs on the layout itself (Section 9.6),  |                                |
|                            | which is release 2.0's count against       |                                |
|                            | 151.9 ps (1,996 against 151.7 ps until     |                                |
|                            | release 2.0.1).                            |                                |
+----------------------------+--------------------------------------------+--------------------------------+
| Clock insertion delay      | Mean arrival at the port registers at SS   | Read-back of the hand-off      |
|                            | within 10 ps of release 1.1's 1.1 GHz      | views.                         |
|                            | grade, which is 335.1 ps on core_clk and   |                                |
|                            | 190.2 ps on noc_clk.                       |                                |
+----------------------------+--------------------------------------------+--------------------------------+
| Port skew                  | Every port register's arrival at SS within | Sign-off clock checks          |
|                            | 10 ps of the mean of its clock's port      | (port_skew_ns).                |
|                            | registers, on core_clk and noc_clk, from   |                                |
|                            | release 2.1.                               |                                |
+----------------------------+--------------------------------------------+--------------------------------+
| Reset                      | No control output unknown after reset.     | Four-state reset simulation.   |
+----------------------------+--------------------------------------------+--------------------------------+
| Metal fix masks            | Cells, places, fill, pins, outline, clock  | Sign-off frozen check of the   |
|                            | trees and V4 to M9 as in the base release. | fix's configurations, and the  |
|                            |                                            | patch report.                  |
+----------------------------+--------------------------------------------+--------------------------------+
| Metal fix function         | The patched layout equal to the patched    | Sign-off equivalence check.    |
|                            | RTL, synthesized by the base's script.     |                                |
+----------------------------+--------------------------------------------+--------------------------------+
| Metal fix timing           | The patched endpoint at least +20 ps setup | Endpoint slack comparison of   |
|                            | at SS at 0.833 ns and +10 ps hold at FF.   | the two layouts.               |
|                            | Every other endpoint within 5 ps of its    |                                |
|                            | base slack, or listed with its cause.      |                                |
+----------------------------+--------------------------------------------+--------------------------------+
| Metal fix spares           | Exactly the spares and gates of the edit   | Spare, scan and floorplan      |
|                            | list used or replaced, and used spare      | checks with the fix's spare    |
|                            | flip-flops in a chain.                     | map.                           |
+----------------------------+--------------------------------------------+--------------------------------+

The energy of a class is its power in sign-off's workload window times the
window. The power breakdown takes sign-off's power of each instance and puts
it in one class: clock buffers (buffers and inverters that drive only clock
pins, found by connectivity), clock gates, flip-flops, hold buffers (HB delay
cells included), other combinational cells, spares, fill, tap and decap cells,
and the register files. A register file counts its Liberty power and the fixed
figure that sign-off's drop analysis adds (1.0 mW for a 64x64 macro, 1.5 mW
for a 128x64 one). The standard cells are every class but the register files,
and the classes must add up to sign-off's total within 0.5%. The breakdown
also gives each class by region (the three engine stripes and the thirds of
the north band), the flip-flops' clock-pin share from the project's own power
run with their data, scan and output pins held, and each register file's read
and write energy from its rclk and wclk toggles at 1.345 pJ an edge.
