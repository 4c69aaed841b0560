.. ---------------------------------------------------------------------------
.. interface.rst  Ports, stream formats, registers and ordering
.. ---------------------------------------------------------------------------

====================
LINTEL-AGG Interface
====================

1. Ports
========

The slice has two 128-bit AXI4-Stream inputs and one 128-bit AXI4-Stream output
on noc_clk, a done and error sideband on core_clk, two clocks with their
resets, and scan ports. The following table lists every port.

+--------------+-------+--------+------------+------------------------------------------------------------+
| Port         | Dir   | Width  | Clock      | Description                                                |
+==============+=======+========+============+============================================================+
| core_clk     | in    | 1      | none       | Core clock, 1.1 GHz.                                       |
+--------------+-------+--------+------------+------------------------------------------------------------+
| core_rst_n   | in    | 1      | async      | Core reset, active low.                                    |
+--------------+-------+--------+------------+------------------------------------------------------------+
| noc_clk      | in    | 1      | none       | Network clock, 1.0 GHz, asynchronous to core_clk.          |
+--------------+-------+--------+------------+------------------------------------------------------------+
| noc_rst_n    | in    | 1      | async      | Noc reset, active low. It also resets the stream ports of  |
|              |       |        |            | the router.                                                |
+--------------+-------+--------+------------+------------------------------------------------------------+
| adj_tdata    | in    | 128    | noc_clk    | Adjacency stream with configuration packets.               |
+--------------+-------+--------+------------+------------------------------------------------------------+
| adj_tvalid   | in    | 1      | noc_clk    | Adjacency beat valid.                                      |
+--------------+-------+--------+------------+------------------------------------------------------------+
| adj_tlast    | in    | 1      | noc_clk    | Last beat of a configuration packet or a pass, and from    |
|              |       |        |            | release 1.3 on of any row (Section 3.2).                   |
+--------------+-------+--------+------------+------------------------------------------------------------+
| adj_tready   | out   | 1      | noc_clk    | Adjacency ready, straight from a flip-flop.                |
+--------------+-------+--------+------------+------------------------------------------------------------+
| col_tdata    | in    | 128    | noc_clk    | Column stream with layer-0 and combination packets.        |
+--------------+-------+--------+------------+------------------------------------------------------------+
| col_tvalid   | in    | 1      | noc_clk    | Column beat valid.                                         |
+--------------+-------+--------+------------+------------------------------------------------------------+
| col_tlast    | in    | 1      | noc_clk    | Last beat of a column packet.                              |
+--------------+-------+--------+------------+------------------------------------------------------------+
| col_tready   | out   | 1      | noc_clk    | Column ready, straight from a flip-flop.                   |
+--------------+-------+--------+------------+------------------------------------------------------------+
| wr_tdata     | out   | 128    | noc_clk    | Write stream of layer and combination records, from        |
|              |       |        |            | flip-flops.                                                |
+--------------+-------+--------+------------+------------------------------------------------------------+
| wr_tvalid    | out   | 1      | noc_clk    | Write beat valid, from a flip-flop ANDed with noc_rst_n.   |
+--------------+-------+--------+------------+------------------------------------------------------------+
| wr_tlast     | out   | 1      | noc_clk    | Last beat of a record, from a flip-flop.                   |
+--------------+-------+--------+------------+------------------------------------------------------------+
| wr_tready    | in    | 1      | noc_clk    | Write ready from the router.                               |
+--------------+-------+--------+------------+------------------------------------------------------------+
| sb_done      | out   | 1      | core_clk   | Tile done, from a flip-flop.                               |
+--------------+-------+--------+------------+------------------------------------------------------------+
| sb_error     | out   | 1      | core_clk   | Error seen since reset, from a flip-flop.                  |
+--------------+-------+--------+------------+------------------------------------------------------------+
| scan_en      | in    | 1      | none       | Scan shift enable, 0 in functional mode.                   |
+--------------+-------+--------+------------+------------------------------------------------------------+
| scan_in      | in    | 16     | none       | Scan chain inputs. Chains 0 to 13 run on core_clk and      |
|              |       |        |            | chains 14 and 15 on noc_clk.                               |
+--------------+-------+--------+------------+------------------------------------------------------------+
| scan_out     | out   | 16     | none       | Scan chain outputs, tied to 0 in the RTL and connected     |
|              |       |        |            | when the chains are stitched.                              |
+--------------+-------+--------+------------+------------------------------------------------------------+

2. Stream protocol
==================

A beat transfers when tvalid and tready are both 1 at a rising edge of
noc_clk. The streams carry no other AXI4-Stream signals. Either input may idle
for any number of cycles between beats.

The slice never lowers ``wr_tvalid``, and never changes ``wr_tdata`` or
``wr_tlast``, while ``wr_tvalid`` is 1 and ``wr_tready`` is 0. The one
exception is a noc reset, which clears ``wr_tvalid`` at once, because the
port's valid is ANDed with ``noc_rst_n``. ``wr_tvalid`` is therefore 0 at
every rising noc_clk edge while ``noc_rst_n`` is low, and a beat shown when it
falls is neither taken nor counted. The stream ports of the router are reset
by the same signal. ``adj_tready`` and ``col_tready`` fall at the third rising
noc_clk edge after ``noc_rst_n`` falls and are 0 from the fourth, or the fifth
if a synchronizer stage resolves late. AXI4-Stream allows any TREADY during
reset, and the router, in reset as well, offers no beat then.

Each input port feeds a crossing FIFO of 64 beats. Its ready falls when the
FIFO is full and while a reset closes the port (LINTEL-AGG Specification,
Section 5). After an error every input beat is discarded. Both readies are 1
by the third rising noc_clk edge after ``sb_error`` rises (within 3 noc_clk
cycles), whether or not the FIFOs have room, and stay 1 until reset. The error
is passed to the ports through a two-stage synchronizer on noc_clk, one
core_clk cycle before it reaches ``sb_error``. A first stage that resolves
late adds one edge.

3. Packet formats
=================

3.1 Beats and type codes
------------------------

Every beat holds eight 16-bit fields, with field k (fk) in bits [16k+15:16k].
A header carries a nonzero type code in bits 127:124, the top of f7. These
bits are 0 in an adjacency index beat, because an index never exceeds 1,023.
The following table lists the type codes.

+--------+--------------+--------------------------------+
| Code   | Stream       | Packet                         |
+========+==============+================================+
| 0x0    | adjacency    | index beat                     |
+--------+--------------+--------------------------------+
| 0x1    | adjacency    | configuration                  |
+--------+--------------+--------------------------------+
| 0x2    | adjacency    | row message                    |
+--------+--------------+--------------------------------+
| 0x3    | column       | layer-0 column                 |
+--------+--------------+--------------------------------+
| 0x4    | column       | combination                    |
+--------+--------------+--------------------------------+
| 0x5    | write        | layer record                   |
+--------+--------------+--------------------------------+
| 0x6    | write        | combination record             |
+--------+--------------+--------------------------------+

On an input stream, a code that the table does not give for that stream is an
unknown type code and an error (LINTEL-AGG Specification, Section 4).

3.2 Adjacency stream
--------------------

A tile on the adjacency stream is one configuration packet (Section 4)
followed by F + 2 pass packets. A pass packet holds, for each row i = 0 to
N - 1 in order, the row message followed by ceil(L/8) index beats. A row of
length 0 still has its row message. The last beat of a row is its row message
when L = 0 and its last index beat otherwise.

``adj_tlast`` ends a pass on the last beat of row N - 1. It may also be 1
on the last beat of any other row, so a pass may reach the slice as several
packets. This is the rule of release 2.0, and of parts built from release
1.3's masks, where ECO 1 made it in metal only. Parts built from release
1.2's masks take ``adj_tlast`` on no other beat of the pass. The following
table gives ``adj_tlast`` on each beat of a pass for each, and any other
value is an error (LINTEL-AGG Specification, Section 4.1).

+--------------------------------+-------------------+-------------------+-------------------+
| Beat of a pass                 | Release 1.2 masks | Release 1.3 masks | Release 2.0 (RTL) |
|                                |                   | (ECO 1, metal)    |                   |
+================================+===================+===================+===================+
| Last beat of row N - 1         | 1                 | 1                 | 1                 |
+--------------------------------+-------------------+-------------------+-------------------+
| Last beat of any other row     | 0                 | 0 or 1            | 0 or 1            |
+--------------------------------+-------------------+-------------------+-------------------+
| Any other beat                 | 0                 | 0                 | 0                 |
+--------------------------------+-------------------+-------------------+-------------------+

In release 2.0 a row end with ``adj_tlast`` costs the slice no cycle, because
the front end reads on past it into the next row. In release 1.3 each such
row end cost the adjacency decoder a cycle. With ``adj_tlast`` at every row
end, sign-off's workload run on release 1.3 gave 3.236 nonzeros per core
cycle at 0.909 ns, against 3.360 with ``adj_tlast`` once per pass (run r16,
and LINTEL-AGG Specification, Section 7.4).

The following table gives the fields of a row message.

+----------+------------+------------------------------------------------------+
| Field    | Bits       | Content                                              |
+==========+============+======================================================+
| f0       | 15:0       | Row index i.                                         |
+----------+------------+------------------------------------------------------+
| f1       | 31:16      | Row length L, 0 to 1,024.                            |
+----------+------------+------------------------------------------------------+
| f2       | 47:32      | Scale a(i) = d(i)^-1/2, unsigned with 15 fraction    |
|          |            | bits.                                                |
+----------+------------+------------------------------------------------------+
| f3       | 63:48      | Scale b(i) = d(i)^-1, unsigned with 15 fraction      |
|          |            | bits.                                                |
+----------+------------+------------------------------------------------------+
| f4 to f6 | 111:64     | 0, not checked.                                      |
+----------+------------+------------------------------------------------------+
| f7       | 127:112    | 0x2000.                                              |
+----------+------------+------------------------------------------------------+

An index beat holds the next min(8, remaining) column indices of the row in
f0 upward. The fields after them are pad fields, which are 0 and not checked.
The following table shows the beats of a pass for N = 3 and row lengths 2, 0
and 9, with ``adj_tlast`` for each release.

+--------+------------------------+------------------------------------+-------------+-------------+
| Beat   | Kind                   | Fields                             | adj_tlast,  | adj_tlast,  |
|        |                        |                                    | release 1.2 | releases    |
|        |                        |                                    |             | 1.3 and 2.0 |
+========+========================+====================================+=============+=============+
| 0      | row message, row 0     | f0 = 0, f1 = 2, f2 and f3 scales,  | 0           | 0           |
|        |                        | f7 = 0x2000                        |             |             |
+--------+------------------------+------------------------------------+-------------+-------------+
| 1      | index beat             | two indices of row 0 in f0 and     | 0           | 0 or 1      |
|        |                        | f1, six pad fields                 |             |             |
+--------+------------------------+------------------------------------+-------------+-------------+
| 2      | row message, row 1     | f0 = 1, f1 = 0                     | 0           | 0 or 1      |
+--------+------------------------+------------------------------------+-------------+-------------+
| 3      | row message, row 2     | f0 = 2, f1 = 9                     | 0           | 0           |
+--------+------------------------+------------------------------------+-------------+-------------+
| 4      | index beat             | eight indices of row 2             | 0           | 0           |
+--------+------------------------+------------------------------------+-------------+-------------+
| 5      | index beat             | ninth index of row 2 in f0, seven  | 1           | 1           |
|        |                        | pad fields                         |             |             |
+--------+------------------------+------------------------------------+-------------+-------------+

3.3 Column stream
-----------------

The column stream carries two kinds of packet. The following table gives
their layout.

+------------------+------------------------------------+------------------------------------------+
| Packet           | Header                             | Data beats                               |
+==================+====================================+==========================================+
| Layer-0 column   | f0 = g, f7 = 0x3000, other fields  | ceil(N/8) beats. Beat b holds x(0) of    |
| of feature g     | ignored.                           | nodes 8b to 8b+7, node 8b+j in field j.  |
|                  |                                    | Fields for nodes beyond N - 1 are        |
|                  |                                    | ignored. col_tlast is on the last data   |
|                  |                                    | beat.                                    |
+------------------+------------------------------------+------------------------------------------+
| Combination of   | f0 = g, f7 = 0x4000, other fields  | ceil(N/8) groups of four beats. Beat     |
| feature g        | ignored.                           | 4m+k holds E(k) of nodes 8m to 8m+7      |
|                  |                                    | (k = 0 to 3), node 8m+j in field j.      |
|                  |                                    | col_tlast is on the last beat.           |
+------------------+------------------------------------+------------------------------------------+

A layer-0 packet is 129 beats long and a combination packet 513 beats at
N = 1,024. Layer-0 packets come in feature order g = 0 to F - 1, exactly one of
each, and so do combination packets. The two kinds may interleave at packet
boundaries, except in the first tile after a reset, where the layer-0 column of
feature 0 must come before any combination packet. The front end discards
column packets until that column (LINTEL-AGG Specification, Section 5.3), so a
combination packet sent earlier is lost and the tile does not complete. Data
beats are arbitrary. A header is recognized only at a packet start, which is
the beat after one with ``col_tlast`` = 1, or the first beat taken after a
reset (LINTEL-AGG Specification, Section 5.3).

3.4 Write stream
----------------

The write stream carries two kinds of record. The following table gives their
layout.

+----------------------+--------------+----------------------------------------------------------+
| Record               | Beat         | Fields                                                   |
+======================+==============+==========================================================+
| Layer record         | 0,           | f0 node i, f1 value E(k)(i) (signed), f2 layer k (1, 2   |
|                      | wr_tlast = 1 | or 3), f3 feature f, f4 to f6 = 0, f7 = 0x5000.          |
+----------------------+--------------+----------------------------------------------------------+
| Combination record   | 0,           | f0 first node 8m, f1 feature g, f2 to f6 = 0,            |
|                      | wr_tlast = 0 | f7 = 0x6000.                                             |
+----------------------+--------------+----------------------------------------------------------+
| Combination record   | 1,           | Combined outputs of nodes 8m to 8m+7 in fields 0 to 7.   |
|                      | wr_tlast = 1 | Fields for nodes of N or more are 0.                     |
+----------------------+--------------+----------------------------------------------------------+

Each feature of a tile produces exactly N layer records for each of the layers
1, 2 and 3. Each combination packet produces exactly ceil(N/8) combination
records. Records leave in the order that Section 7 gives.

4. Configuration registers
==========================

The configuration packet is one beat with type code 0x1 and ``adj_tlast`` = 1.
The registers in the following table are loaded from it when it is accepted.
They cannot be read back.

+------------------+------------+----------+----------------+------------------------------------------+
| Register         | Beat bits  | Width    | Reset value    | Legal range                              |
+==================+============+==========+================+==========================================+
| Tile size N      | 15:0       | 11       | 0              | 1 to 1,024.                              |
+------------------+------------+----------+----------------+------------------------------------------+
| Feature count F  | 31:16      | 11       | 0              | 1 to 1,024.                              |
+------------------+------------+----------+----------------+------------------------------------------+
| Weight w(0)      | 47:32      | 16       | 0              | Any, signed with 14 fraction bits.       |
+------------------+------------+----------+----------------+------------------------------------------+
| Weight w(1)      | 63:48      | 16       | 0              | Any, signed with 14 fraction bits.       |
+------------------+------------+----------+----------------+------------------------------------------+
| Weight w(2)      | 79:64      | 16       | 0              | Any, signed with 14 fraction bits.       |
+------------------+------------+----------+----------------+------------------------------------------+
| Weight w(3)      | 95:80      | 16       | 0              | Any, signed with 14 fraction bits.       |
+------------------+------------+----------+----------------+------------------------------------------+
| Leaky slope      | 111:96     | 16       | 0              | Any, unsigned with 16 fraction bits.     |
+------------------+------------+----------+----------------+------------------------------------------+

Bits 127:112 hold 0x1000. A value of N or F outside its range is an error.
The reset values are never used, because no pass and no combination runs
before a configuration is accepted.

5. Hold rules
=============

The front end holds a packet by leaving its header at the head of the FIFO.
The FIFO still takes beats behind the header until it is full, and then the
ready of the port falls. The testbench must not rely on the number of beats
taken behind a held header. The following table lists when a packet is held.

+--------------------------------+----------------------------------------------------------+
| Packet                         | Held until                                               |
+================================+==========================================================+
| Layer-0 column, g = 0          | The configuration packet of the tile has been accepted,  |
|                                | also when it arrives before sb_done of the tile before.  |
+--------------------------------+----------------------------------------------------------+
| Layer-0 column, g >= 2         | Pass g - 1 has started, because the column overwrites    |
|                                | the half that pass g - 2 read.                           |
+--------------------------------+----------------------------------------------------------+
| Combination                    | Never held for ordering. Only back-pressure from the     |
|                                | write stream stops it.                                   |
+--------------------------------+----------------------------------------------------------+
| Adjacency beats of pass p + 1  | Pass p + 1 has started.                                  |
+--------------------------------+----------------------------------------------------------+

The layer-0 column of feature 1 is never held, because it goes into the half
that no engine reads before pass 1. A packet behind a held one waits with it.

6. Sideband
===========

``sb_done`` and ``sb_error`` are levels on core_clk. The LINTEL-AGG
Specification (Section 4) defines when they rise and fall, and when the host
may send the next configuration packet.

7. Meeting requests
===================

The following table lists every case in which requests meet on one address or
resource, with its outcome, or with the statement that the order is free.
Where the order is free, the testbench must accept any order.

+--------------------------------+------------------------------------------------------------------------+
| Case                           | Outcome                                                                |
+================================+========================================================================+
| Read and write of one          | Never happens. In pass p engine e reads half (p - e) mod 2 of buffer   |
| vector-buffer half             | e, while engine e - 1, or the front end for buffer 0, writes the other |
|                                | half. The barrier and the hold rules of Section 5 keep it so.          |
+--------------------------------+------------------------------------------------------------------------+
| Read and write of one macro    | Never happens. In a vector buffer it follows from the case above,      |
| address in the same cycle      | because the half is the top address bit. A nonzero queue reads a word  |
|                                | only in a cycle after the one that wrote it. A crossing FIFO reads a   |
|                                | word only after its write pointer has passed the synchronizer. The     |
|                                | macro models return X in this case, so a breach shows in simulation.   |
+--------------------------------+------------------------------------------------------------------------+
| Lanes requesting one bank      | Each of the four banks of an engine grants one lane per cycle, round   |
|                                | robin, first among the lanes whose older index lies in it and then, if |
|                                | there are none, among the lanes whose other index does. A lane that    |
|                                | loses requests again in the next cycle. The order among lanes is free, |
|                                | and the results do not depend on it because every row sum is exact.    |
+--------------------------------+------------------------------------------------------------------------+
| Rows at the row-end multiplier | One multiplier serves all lanes of an engine, round robin, and takes a |
|                                | row every two cycles. A lane with a complete row waits while the       |
|                                | multiplier is busy or the record queue of the engine is full. The      |
|                                | order of rows is free.                                                 |
+--------------------------------+------------------------------------------------------------------------+
| Three engines and the          | Round robin among the four sources at packet boundaries. The two beats |
| combination at the packer      | of a combination record are never separated. The order between sources |
|                                | is free. Within one engine, layer records leave in the order in which  |
|                                | the rows complete, which is free. Combination records leave in feature |
|                                | order, and those of one packet in node order.                          |
+--------------------------------+------------------------------------------------------------------------+
| Full nonzero queue             | The front end writes a queue word or a row message only when every     |
|                                | active engine has space, so one full queue stalls the shared stream    |
|                                | for every active engine. The adjacency FIFO then fills and adj_tready  |
|                                | falls.                                                                 |
+--------------------------------+------------------------------------------------------------------------+
| Write FIFO full, wr_tready low | The packer stalls, then the engines at their row ends, then the shared |
|                                | stream (as for a full queue), and the combination path with the column |
|                                | stream behind it. Nothing is lost, and the slice resumes when          |
|                                | wr_tready returns.                                                     |
+--------------------------------+------------------------------------------------------------------------+
| Writes to one vector buffer    | Never meet. Each buffer has one writer, the front end for buffer 0 and |
|                                | engine e - 1 for buffer e.                                             |
+--------------------------------+------------------------------------------------------------------------+
| Layer-0 column before its turn | Held as Section 5 gives. Combination packets are never held for        |
|                                | ordering.                                                              |
+--------------------------------+------------------------------------------------------------------------+
| Layer-0 and combination        | They interleave at packet boundaries in any order between the two      |
| packets on the column stream   | kinds, except in the first tile after a reset, where the layer-0       |
|                                | column of feature 0 must come before any combination packet. The front |
|                                | end discards column packets until that column (LINTEL-AGG              |
|                                | Specification, Section 5.3), so a combination packet sent earlier is   |
|                                | lost and the tile does not complete. Each kind keeps its own feature   |
|                                | order.                                                                 |
+--------------------------------+------------------------------------------------------------------------+
| Configuration packet during a  | Error (LINTEL-AGG Specification, Section 4).                           |
| tile                           |                                                                        |
+--------------------------------+------------------------------------------------------------------------+
| Reset request while the write  | A core reset lets the write port finish the packet whose first beat    |
| port is mid-packet             | the port has shown, for as long as wr_tready keeps it waiting, before  |
|                                | the slice enters reset. A packet starts only if its first beat is      |
|                                | shown by the third rising noc_clk edge after core_rst_n falls          |
|                                | (LINTEL-AGG Specification, Section 5.1), and the packets still in the  |
|                                | write FIFO are dropped. A noc reset clears wr_tvalid at once and       |
|                                | abandons the packet, and the stream ports of the router are reset with |
|                                | it.                                                                    |
+--------------------------------+------------------------------------------------------------------------+
| Reset request while an input   | A core reset closes the port, inside a packet if need be. The port     |
| port is mid-packet             | takes beats on at most the first three rising noc_clk edges after      |
|                                | core_rst_n falls (LINTEL-AGG Specification, Section 5.1). The beats    |
|                                | that an input port takes between the reset request and its closing     |
|                                | continue the old stream in order, and the router sends a new tile's    |
|                                | packets, or a pass from its first row, only after the ports reopen.    |
|                                | After the reset the noc side accepts and discards the rest of the      |
|                                | interrupted packet, up to its tlast. A beat that the router shows at a |
|                                | packet start when the port closes stays shown, as AXI4-Stream          |
|                                | requires, and is taken when the port reopens as the first beat of a    |
|                                | packet, which the router completes. A configuration packet or a        |
|                                | layer-0 packet of feature 0 taken this way is the first such packet    |
|                                | after the reset, so the router sends the rest of that tile after it    |
|                                | and does not send the packet again. Any other packet taken this way is |
|                                | discarded. A noc reset also resets the packet trackers and discards    |
|                                | nothing at the port. After either reset the front end discards whole   |
|                                | packets until a configuration packet, and until a layer-0 header of    |
|                                | feature 0.                                                             |
+--------------------------------+------------------------------------------------------------------------+
| Core reset and noc reset       | The noc reset governs. wr_tvalid is 0 at once, the input ports close   |
| together                       | as Section 2 gives, and no port waits for the write packet. Both       |
|                                | domains stay in reset while either input is low and for at least 4     |
|                                | cycles of each clock. The input ports reopen only after both domains   |
|                                | have left reset.                                                       |
+--------------------------------+------------------------------------------------------------------------+
| Error while traffic is in      | Processing stops, and the write port sends only the packets that       |
| flight                         | Section 8 allows. The input ports accept and discard every beat.       |
|                                | sb_error stays 1 until reset, and no further configuration is accepted |
|                                | before it.                                                             |
+--------------------------------+------------------------------------------------------------------------+
| sb_done against the write port | sb_done rises only when the packer is idle and the count of beats      |
|                                | accepted at the write port, returned to core_clk in Gray code, equals  |
|                                | the count pushed into the write FIFO. It therefore rises after the     |
|                                | last write handshake and never while a beat waits in the packer, the   |
|                                | FIFO or the output register.                                           |
+--------------------------------+------------------------------------------------------------------------+

8. Write port after an error
============================

Processing stops one core_clk cycle before ``sb_error`` rises, and after that
the output packer hands no beat to the write FIFO. A packet of which the FIFO
holds only a part is never sent. The write port still sends every
packet that the FIFO held whole, in order and each packet whole, as fast as
``wr_tready`` allows. After the last of them ``wr_tvalid`` stays 0 until
reset. The stream therefore stops after a beat with ``wr_tlast`` = 1, and a
combination record whose header left before ``sb_error`` rose is completed by
its second beat.

The following table derives the largest number of beats that can leave the
write port after ``sb_error`` rises.

+--------------------------------+--------+------------------------------------------------------+
| Store                          | Beats  | Reason                                               |
+================================+========+======================================================+
| Write FIFO storage             | 64     | Two fakeregfile_64x64 macros of 64 words. The        |
|                                |        | packer side stops taking beats when 64 are held.     |
+--------------------------------+--------+------------------------------------------------------+
| Prefetch buffer                | 3      | Three words behind the storage read, the read in     |
|                                |        | flight included.                                     |
+--------------------------------+--------+------------------------------------------------------+
| Output register                | 1      | The beat shown on wr_tdata.                          |
+--------------------------------+--------+------------------------------------------------------+
| Total                          | 68     | Reached when the write path is full as the error     |
|                                |        | occurs, as in the errors run of the testbench.       |
+--------------------------------+--------+------------------------------------------------------+

The at most two beats held in the packer never leave. No time bound applies,
because ``wr_tready`` can hold the port for any number of cycles. A reset ends
the drain as Section 7 gives for a write port in the middle of a packet.
