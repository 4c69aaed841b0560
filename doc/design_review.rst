.. ---------------------------------------------------------------------------
.. design_review.rst  Faults found in review, fixes and covering runs
.. ---------------------------------------------------------------------------

========================
LINTEL-AGG Design Review
========================

The specification was reviewed before design work began, and again after its
stream, reset and done rules were revised. The findings R1 to R11 and S1 to S5
come from these reviews, and D1 to D7 are faults that the project's own runs
found in the design. D8 to D12 are gaps in the testbench that the mutant check
and a review of the error rules showed, D13 to D16 are gaps in the
project's own checks and hand-off found by reading the landed design, and
D17 is a fault of the 1.2 GHz grade's first layout that the read-back found. G1 to
G6 come from the review of the plan for the 1.2 GHz speed grade (LINTEL-AGG
Specification, Section 6), and H1 to H5 from the review of the plan for the
tape-out base with spare cells (LINTEL-AGG Specification, Section 9.6). I1 to
I5 come from the review of the plan for ECO 1, the metal-only change of the
adj_tlast rule (LINTEL-AGG Specification, Section 9.7), and J1 to J4 from the
review of the plan for release 2.0, the full-mask revision that carries that
rule in its RTL and recovers standard-cell power (LINTEL-AGG Specification,
Sections 7.4 and 12). K1 and K2 are faults of the testbench found after
release 2.0, when its row-end test stopped on its own guard. K1 is fixed in
release 2.0.1, which keeps release 2.0's layout, and K2 in release 2.1.1,
which keeps release 2.1's. L1 to L4 come from
the review of the plan for release 2.1, the same netlist on an outline drawn
for 52% starting utilization (LINTEL-AGG Specification, Section 9.1). M1
and M2 are faults of the signed-off slice found after release 2.1.1, fixed
in release 2.2 with a new layout of release 2.1's outline, and M3 and M4
are misses of release 2.2's layout, fixed in release 2.3. M5 is a gap in
the testbench found after release 2.3 with a one-line fault in the RTL. Each
row of the following table is a fault shown with a
concrete failing case, with its severity, the fix now in the design and the
LINTEL-AGG Specification or the reason for none, and the test or run that
covers it. Testbench runs are named by their ``+test`` argument, and results
are recorded in runs/.

+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| ID   | Failing case                             | Severity | Fix or reason for none                       | Covering test or run       |
+======+==========================================+==========+==============================================+============================+
| R1   | F = 4 with all layer-0 columns sent back | high     | Pass p + 1 waits for the layer-0 column of   | +test=columns              |
|      | to back. Column 2 lands in half 0 while  |          | feature p + 1, and column g is held until    |                            |
|      | pass 0 reads it, and a late column lets  |          | pass g - 1 starts. A misplaced col_tlast is  |                            |
|      | pass 1 read power-up data.               |          | an error.                                    |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| R2   | F = 4 gives 6 passes, and 6 of the 18    | high     | Engine e is active only when 0 <= p - e < F. | +test=small                |
|      | engine passes have no feature. Running   |          | An inactive engine gets no queue writes,     |                            |
|      | them reads unwritten halves, and idling  |          | emits nothing, is gated and counts as        |                            |
|      | them with full queues deadlocks pass 0.  |          | finished.                                    |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| R3   | A row of 300 nonzeros of +28,000 wraps   | medium   | A 2-bit wrap count, updated one cycle after  | +test=hub_rows,            |
|      | in a 24-bit sum and saturates to -32,768 |          | each 24-bit add, gives the exact 26-bit sum  | +test=model                |
|      | instead of +32,767.                      |          | at the row end.                              |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| R4   | An early cycle model gave about 3.4      | medium   | The bench figure sets a floor of 3.3 for     | +test=workload (FIGURE     |
|      | nonzeros per cycle at 8 lanes and 3.1 at |          | LANES, and the instance count chooses only   | engine_nnz_per_cycle),     |
|      | 6. Choosing LANES by instance count      |          | above it. The workload run (seed 1) gives    | engine cycle model         |
|      | alone could fall to 6 and miss 3.2.      |          | 3.36 at 6 lanes, 3.47 at 7 and 3.52 at 8, so |                            |
|      |                                          |          | LANES is 6.                                  |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| R5   | After core_rst_n falls, the input ports  | high     | A reset request closes the input ports and   | +test=reset_core,          |
|      | accept beats while the core logic is     |          | lets the write port finish its packet before | +test=reset_noc            |
|      | already in reset, and wr_tvalid drops in |          | the logic enters reset. The write FIFO       |                            |
|      | the middle of a held packet.             |          | starts only whole packets.                   |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| R6   | A noc_rst_n pulse in pass 3 of an F = 8  | high     | Either reset input resets the whole slice,   | +test=reset_noc            |
|      | tile leaves the core waiting for the     |          | and each stream restarts at a packet         |                            |
|      | pass, and the restart configuration is   |          | boundary with a header told by its type      |                            |
|      | flagged as an error.                     |          | code.                                        |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| R7   | A root clock gate left closed by its     | medium   | Every clock gate enable includes the         | Four-state reset           |
|      | power-up state at the first reset edge   |          | synchronized reset of its domain.            | simulation, gate-level     |
|      | keeps random lane state, so the barrier  |          |                                              | simulation in sign-off     |
|      | hangs or stray records appear.           |          |                                              |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| R8   | The last write beat waits in the output  | low      | sb_done waits until every write beat has     | +test=done_hold            |
|      | register with wr_tready low, and sb_done |          | been accepted at the port (made exact by     |                            |
|      | rises from a core-side empty flag.       |          | S1).                                         |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| R9   | An ICGx1 driving a 25 fF macro clock pin | low      | A gate that drives a macro clock pin is      | Clock checks of the first  |
|      | gives 203 ps of slew at TT against the   |          | ICGx5 or larger, or has a clock buffer after | sign-off run (runs/)       |
|      | 60 ps limit.                             |          | it, and its delay counts in the macro hold   |                            |
|      |                                          |          | budget.                                      |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| R10  | At 167 x 139 um a stripe is 105 um tall  | low      | The outline is computed from the first       | Floorplan check script on  |
|      | and three stacked macros leave 1.4 um    |          | synthesis, 12,356 um2 of cells and a core of | the first placement        |
|      | for halos. 6,500 um2 of cells is too     |          | 204.01 x 169.29 um with 11.5 um between      |                            |
|      | little for 10,300 flip-flops.            |          | stacked macros, with halos stated.           |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| R11  | The locked cell setting of 100,000 lets  | medium   | None. The setting stands as a ceiling on the | First placement record     |
|      | synthesis reach 150,000 cells, three     |          | synthesized netlist, and the placed count is | (runs/)                    |
|      | times the stated size of about 50,000    |          | reported with every placement. The stated    |                            |
|      | placed instances.                        |          | size is corrected to the measured one,       |                            |
|      |                                          |          | 71,102 cells and 81,848 placed instances at  |                            |
|      |                                          |          | six lanes.                                   |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| S1   | The last record is pushed into the write | low      | The noc side returns the count of beats      | +test=done_hold            |
|      | FIFO while the synchronized noc-side     |          | accepted at the port to core_clk in Gray     |                            |
|      | empty flag still shows it empty, so      |          | code, and sb_done needs it to equal the      |                            |
|      | sb_done rises before the record leaves   |          | count pushed.                                |                            |
|      | the port.                                |          |                                              |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| S2   | The header of layer-0 column 0 reaches   | high     | The layer-0 column of feature 0 is held      | +test=columns              |
|      | the front end before the configuration   |          | until the configuration is accepted.         |                            |
|      | packet sent with it on the other stream, |          |                                              |                            |
|      | and is flagged as a packet outside a     |          |                                              |                            |
|      | tile.                                    |          |                                              |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| S3   | A core-only reset interrupts an input    | high     | A noc-side packet tracker, reset only by     | +test=reset_core           |
|      | packet at the router, and after the      |          | noc_rst_n, discards the rest of the packet.  |                            |
|      | reset its remaining data beats are       |          | The front end discards whole packets until a |                            |
|      | decoded as headers.                      |          | configuration packet and a layer-0 header of |                            |
|      |                                          |          | feature 0.                                   |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| S4   | A row completes from the 24-bit sum      | medium   | A row completes only after the wrap-count    | +test=hub_rows             |
|      | before the wrap-count update of its last |          | update of its last add.                      |                            |
|      | add, and an overflowing hub row comes    |          |                                              |                            |
|      | out wrong.                               |          |                                              |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| S5   | A core reset pulse ends while the write  | high     | The reset request is latched, and the input  | +test=reset_stall          |
|      | port still waits on wr_tready, before    |          | ports stay closed until both domains have    |                            |
|      | the slice has entered reset, and the     |          | left reset. Completion depends on wr_tready. |                            |
|      | request is lost with the input ports     |          |                                              |                            |
|      | closed.                                  |          |                                              |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| D1   | A row whose last indices sit in a        | high     | Each queue word carries its index count. The | +test=small, which failed  |
|      | partial queue word, followed by 16 or    |          | front end writes a partial word when it      | before the fix             |
|      | more empty rows, fills the 16-entry      |          | stalls holding an index of a row whose       |                            |
|      | row-message FIFO, and the slice stops    |          | message is already in the queues, and the    |                            |
|      | (36 of 1,024 rows done in +test=small).  |          | dispatcher takes exactly the count.          |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| D2   | layer_combine sized its per-beat arrays  | high     | The arrays are sized by BEAT_W / VALUE_W.    | Every bench run at six     |
|      | by LANES instead of the eight nodes of a |          |                                              | lanes                      |
|      | beat, so at LANES = 6 or 7 nodes 4 to 7  |          |                                              |                            |
|      | of every combination record came out 0.  |          |                                              |                            |
|      | Every bench run failed with LANES set to |          |                                              |                            |
|      | 6.                                       |          |                                              |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| D3   | After an error an engine's clock stopped | low      | The read enables and x writes leave an       | +test=errors, only         |
|      | with its vector-buffer read enable left  |          | engine only while it runs, so they stop with | indirectly. It reaches the |
|      | on, which kept a macro clock gate open   |          | its clock.                                   | halt, but no check of the  |
|      | (2,932 cycles with a read enable on      |          |                                              | testbench looks at the     |
|      | after the halt in +test=errors).         |          |                                              | read enables after it.     |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| D4   | The RTL assertions fired in four-state   | low      | The assertions are disabled by rst !== 1'b0. | Four-state reset           |
|      | simulation before reset had acted,       |          |                                              | simulation                 |
|      | because disable iff (rst) does not       |          |                                              |                            |
|      | disable while rst is X.                  |          |                                              |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| D5   | 2,119 of the 2,198 markers of a trial    | medium   | A V4 blockage strip along the pin edge of    | The routed run (runs/)     |
|      | route lay at the register-file pin       |          | each macro keeps via cuts off the pins, and  |                            |
|      | edges. The M4 pin stubs stand 24 nm from |          | the router enters them on M4.                |                            |
|      | the M4 supply rails, and a via onto a    |          |                                              |                            |
|      | pin reached a rail.                      |          |                                              |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| D6   | A configuration accepted after the last  | medium   | The tile lasts until sb_done rises, so such  | Bench run done_hold        |
|      | pass and combination packet but before   |          | a configuration is an error and the pending  |                            |
|      | the write FIFO drained cleared the tile's|          | done still rises.                            |                            |
|      | pending done, so sb_done never rose.     |          |                                              |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| D7   | The node write copied its value into all | low      | The value goes into its own slot only, with  | The routed run (runs/)     |
|      | four slots, so eight data pins of two    |          | zero in the others, and each data pin has    |                            |
|      | macros shared one net, and the route left|          | its own driver.                              |                            |
|      | 13 markers at the pin edge.              |          |                                              |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| D8   | A mutant that holds bit 4 of the         | low      | None in the design, because no result        | make check-bound.          |
|      | first-round pointer of bank 3 of engine  |          | depends on the order. A first-round request  | With the mutant the        |
|      | 0 at 1 lets lane 4 win that bank again   |          | is now bounded to LANES cycles (LINTEL-AGG   | workload, reset_core,      |
|      | and again while the other lanes wait.    |          | Specification, Section 8.2), and an          | reset_noc and columns runs |
|      | Every bench run passed, because rows may |          | assertion bound into engine_bank_arbiter     | fail.                      |
|      | finish in any order and every sum is     |          | checks it. The sign-off bench may not bind   |                            |
|      | exact.                                   |          | into the design, so the mutant still         |                            |
|      |                                          |          | survives the sign-off mutant check.          |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| D9   | A mutant that holds the older-index flag | low      | None in the design. The rule that the older  | make check-bound.          |
|      | of lane 1 of engine 0 at 1 takes every   |          | index makes the first-round request is       | With the mutant 11 of the  |
|      | refill of the second issue register as   |          | stated (LINTEL-AGG Specification, Section    | 12 runs fail.              |
|      | older. The younger index keeps the       |          | 8.1), and an assertion bound into            |                            |
|      | first-round request and the older one    |          | engine_lane checks it against the order in   |                            |
|      | waits until the buffer drains. Only      |          | which the issue registers were loaded. The   |                            |
|      | timing changed (engine_nnz_per_cycle     |          | mutant survives the sign-off mutant check,   |                            |
|      | 3.348 against 3.360 in +test=workload),  |          | as in D8.                                    |                            |
|      | and every bench run passed.              |          |                                              |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| D10  | A mutant that holds bit 0 of the low     | none     | None needed. The equivalence tool proves a   | make equiv-mutant25        |
|      | partial product in the row end of engine |          | copy of the row end with that bit held at 1  | (equivalent), make         |
|      | 2 at 1 survived, and the sign-off proof  |          | equal to the RTL, and finds a difference     | equiv-mutant25-selftest (a |
|      | did not finish. An even product plus 1   |          | with bit 14 held at 1 instead.               | difference)                |
|      | never reaches the next multiple of 2^15  |          |                                              |                            |
|      | once 2^14 is added for rounding, so no   |          |                                              |                            |
|      | result changes.                          |          |                                              |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| D11  | The testbench allowed 500 ns or 80 beats | low      | The rule is given in the LINTEL-AGG          | +test=errors, whose last   |
|      | of write traffic after sb_error rose,    |          | Interface (Section 8): at most 68 beats      | case fills the write path  |
|      | which are not limits of the slice. With  |          | after sb_error rises, whole packets only and | and sees exactly 68 beats, |
|      | the write path full at the error, 68     |          | no time limit. The scoreboard counts the     | and +test=done_hold. The   |
|      | beats leave as fast as wr_tready allows, |          | beats from the rise of sb_error, and before  | errors run fails with      |
|      | and the time limit failed that correct   |          | each reset checks that the port is idle      | +error_drain_beats=67.     |
|      | drain in +test=errors.                   |          | after a beat with wr_tlast.                  |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| D12  | No check covered D3. With the read       | low      | An assertion bound into vector_buffer        | make check-bound, whose    |
|      | enables of the engines left ungated, as  |          | requires every read and write enable of the  | self-test ungates the      |
|      | before the fix of D3, every bench run    |          | banks to be 0 from one cycle after the halt  | read enables and sees the  |
|      | passed.                                  |          | until reset. The cycle is the write input    | errors run fail.           |
|      |                                          |          | register of the buffer. It runs outside the  |                            |
|      |                                          |          | sign-off bench, as in D8.                    |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| D13  | The idle-power check annotated the flow's| low      | The ECO stage writes the netlist and the     | Self-test of the idle      |
|      | netlist with the sign-off run's          |          | parasitics from the final database, and the  | power check (a net left    |
|      | parasitics, whose net names differed for |          | check fails when any loaded net has no       | out of the parasitics);    |
|      | about 30% of the nets, so those nets     |          | parasitics.                                  | closing run (runs/)        |
|      | carried no wire load and both figures    |          |                                              |                            |
|      | read low.                                |          |                                              |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| D14  | Clock gates that the tree builder cloned | low      | The flow's fanout limit is set before every  | Floorplan check on the     |
|      | joined the scan_en tree after it was     |          | repair_design, the ECO stage's included.     | final DEF, closing run     |
|      | built, and one net of the tree drove 66  |          |                                              | (runs/)                    |
|      | loads against the flow's limit of 64.    |          |                                              |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| D15  | The drop check's and the idle-power      | low      | Every self-test of the project's own checks  | make ci                    |
|      | check's self-tests did not run in CI, so |          | is a CI step.                                |                            |
|      | a broken check could land unseen.        |          |                                              |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| D16  | The constraints source the sign-off      | medium   | The hand-off writes stand-alone SDC for both | Read-back of the hand-off  |
|      | installation's port-budget helper, so    |          | modes from the final database, with the port | views (runs/)              |
|      | they cannot be handed to chip            |          | delays as figures. The files in constraints/ |                            |
|      | integration as they stand.               |          | stay the flow's source.                      |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| G1   | The faster grade's bench, power and drop | high     | The 1.2 GHz grade has its own design file    | Sign-off of                |
|      | run at 0.909 ns: the sign-off bench takes|          | (design_1200.json, 0.833 ns) and sign-off    | lintel_agg_1200 (runs/,    |
|      | +period_ns from the design file's first  |          | configuration; GRADE selects design file,    | r12 and r13: bench at      |
|      | clock, and 0.909 stood in the            |          | constraints' grade settings, flow settings,  | 0.833 ns); a search for    |
|      | constraints, the crossing bound, the     |          | the checks' period (read from the design     | 0.909 outside the 1.1 GHz  |
|      | Makefile's idle-power and four-state     |          | file) and build folders. The four-state      | grade's settings (r13)     |
|      | checks and the bound-check script.       |          | check stops without a period.                |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| G2   | One RTL and one flow for both grades     | high     | Each grade builds in build/CONFIG, with its  | Release run (runs/, r13):  |
|      | move release 1.0's layout, and both      |          | own sign-off output and checks folder. The   | both grades from one clean |
|      | grades share a build folder.             |          | flow change of r11 (final parasitics from    | checkout, the 1.1 GHz DEF  |
|      |                                          |          | sign-off's extraction) leaves the 1.1 GHz    | compared with release      |
|      |                                          |          | DEF byte for byte release 1.0's; its SPEF,   | 1.0's                      |
|      |                                          |          | models and stand-alone SDC change, are       |                            |
|      |                                          |          | rebuilt and read back, and the integration   |                            |
|      |                                          |          | notes say so.                                |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| G3   | The locked bound checks bind to the lane | medium   | No RTL change: the 1.2 GHz grade closed by   | make check-bound on the    |
|      | issue logic that a speed fix would       |          | synthesis at its period and the same repair  | grade's RTL (the same RTL, |
|      | change; a registered request breaks the  |          | margins, so every bound module, signal and   | at 0.833 ns)               |
|      | bind.                                    |          | rule stands.                                 |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| G4   | The throughput figure and the LANES      | medium   | Both taken again at the 1.2 GHz ratio before | Workload run at            |
|      | floor rest on the 1.1 GHz clock ratio;   |          | layout: 3.375 in the workload run and 3.36   | +period_ns=0.833 and cycle |
|      | at 0.833 ns the streams carry 85% and    |          | (3.32) in the cycle model, above the floor   | model --core-ghz 1.2       |
|      | 80%.                                     |          | of 3.3, so LANES stays 6 (Specification,     | (runs/, r11); sign-off's   |
|      |                                          |          | Section 8.3).                                | bench figure (r12)         |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| G5   | Closing to sign-off's slack left the     | medium   | Traced in r11 to the layout tool's           | make correlate (r11, r12); |
|      | chip's flat timing with the hand-off     |          | extraction (17% more wire capacitance) and   | the read-back's flat-slack |
|      | parasitics 14 ps short, and the          |          | to scan_en paths timed at speed. The final   | step, whose self-test      |
|      | read-back compared only constraints.     |          | SPEF and the hand-off come from sign-off's   | fails it on a setup slack  |
|      |                                          |          | extraction; the read-back fails on a         | of -3.25 ps                |
|      |                                          |          | negative flat slack.                         |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| G6   | Rebuilt clock trees move the insertion   | low      | The integration notes publish each grade's   | Integration notes, Section |
|      | delays that the chip balances against    |          | clock arrivals, insertion delays and skew    | 3, from the sign-off       |
|      | (335 ps core_clk, 190 ps noc_clk at SS   |          | per corner.                                  | figures and the Liberty    |
|      | in release 1.0).                         |          |                                              | models (r12, r13)          |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| D17  | The placer sets the pins after the first | high     | Every grade but 1.1 GHz places each signal   | Read-back of the 1.2 GHz   |
|      | global placement, so they move with the  |          | pin at the 1.1 GHz grade's position          | grade (lef grades step,    |
|      | netlist: the 1.2 GHz grade's first       |          | (flow/pin_positions.tcl, generated from its  | runs/, r12), and its       |
|      | layout had 411 of 432 signal pins        |          | final DEF by make pin-positions), from the   | self-test on an abstract   |
|      | elsewhere than release 1.0, and a chip   |          | floorplan on, and the read-back compares the | 8 um narrower              |
|      | floorplan could not take both grades.    |          | abstracts.                                   |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| H1   | Two spare flip-flops a cluster give 150  | high     | Every spare is named ``spare_*``. The scan   | check-scan-selftest and    |
|      | to 200 flip-flops in no chain, which the |          | check and the floorplan check exempt exactly | check-floorplan-selftest   |
|      | floorplan check in CI and the scan check |          | the prefixed instances of the DEF they read  | (one unchained flip-flop   |
|      | in make signoff count as unchained and   |          | (the final DEF in sign-off) and still fail   | without the prefix fails,  |
|      | off the scan_en tree.                    |          | on any other unchained flip-flop.            | a prefixed one is exempt); |
|      |                                          |          |                                              | r14: 160 flip-flops and 80 |
|      |                                          |          |                                              | clock gates exempted       |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| H2   | The worst paths are about 24 stages of   | high     | The base keeps +20 ps setup at SS at         | make spare-stage (r14):    |
|      | about 30 ps at SS; a fix through a spare |          | 0.833 ns and +10 ps hold at FF in sign-off.  | the cost of one spare      |
|      | 20 um away adds a stage and a 40 um      |          | The cost of one spare stage is derived from  | stage and the endpoints    |
|      | round trip, and a metal-only change      |          | a timing run, and the endpoints below it are | below it by unit, at both  |
|      | cannot resize or re-Vt to win it back.   |          | listed by unit with each release.            | periods                    |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| H3   | Spares placed as ordinary cells after    | high     | Spares sit at fixed sites (FIXED in the      | make check-spares on the   |
|      | global placement move in legalization;   |          | DEF), the map is generated from the final    | final DEF (r14), and       |
|      | a committed map still passes a distance  |          | DEF, and the distance check reads the final  | check-spares-selftest (a   |
|      | check while an ECO routes to places      |          | DEF.                                         | copy of the final DEF      |
|      | where other cells now sit.               |          |                                              | without its central        |
|      |                                          |          |                                              | cluster fails)             |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| H4   | Spares before the trees and hold repair  | medium   | The base's trees are aimed within 10 ps of   | The read-back's arrival    |
|      | on new parasitics build a third clock    |          | release 1.1's 1.1 GHz grade (core_clk        | step and its self-test,    |
|      | tree; a chip balanced to release 1.1's   |          | 335.1 ps, noc_clk 190.2 ps at SS), the       | and the integration notes' |
|      | 1.1 GHz figures can be about 30 ps off   |          | read-back compares them and the integration  | clock table (r14)          |
|      | at the noc ports while the abstract      |          | notes publish the base's figures as a        |                            |
|      | reads equal.                             |          | changed value.                               |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| H5   | The report and views reading the         | medium   | One extractor with sign-off's rules and via  | make correlate at both     |
|      | parasitics that the ECO stage read would |          | resistances runs on the routed database      | periods on the final       |
|      | lack its hold buffers and reroutes, and  |          | before the ECO stage, whose repairs read it, | layout (r14)               |
|      | the ECO stage's extraction omitted the   |          | and again on the final database for the      |                            |
|      | via resistances.                         |          | report and the views.                        |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| I1   | A row-length guard (L above N an error)  | high     | The guard is left out of ECO 1 and kept for  | The ECO's bench runs       |
|      | makes the locked model case illegal: its |          | a later base with an RTL change. ECO 1       | +test=model unchanged at   |
|      | hub rows of L = 300 and 1,024 at N = 64  |          | changes only the adj_tlast rule.             | both periods (r16)         |
|      | raise sb_error in row 8 of pass 0.       |          |                                              |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| I2   | Two syntheses match only in register     | medium   | The patch is written by hand in the spare    | Sign-off equiv of both ECO |
|      | names, so their difference is the whole  |          | kinds (v1.3's edit list). One spare AND2     | configurations, the edit   |
|      | fan-in cone of the error register, of    |          | gates the mismatch term of head_last and     | session's timing on        |
|      | cell kinds that no cluster holds; the    |          | row_is_last with the inverted head_last and  | estimated wire and the     |
|      | guard alone would take about 40 spare    |          | drives the term's two loads. It is timed on  | patch report (r16)         |
|      | gates.                                   |          | its spare before routing and proved by the   |                            |
|      |                                          |          | equivalence check against the resynthesized  |                            |
|      |                                          |          | patched RTL.                                 |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| I3   | The spare check fails any spare whose    | medium   | With the edit list, the check accepts        | eco-check-spares-selftest  |
|      | input is off its tie net or whose output |          | exactly the used spares and replaced gates   | (an unlisted connected     |
|      | is connected, so the first used spare    |          | that it names, writes the map with each      | spare fails), and the      |
|      | fails it; cells near the fix lose their  |          | spare marked used or unused, and reports the | spare check on the patched |
|      | nearest spare of the used kind.          |          | unused spares' distances as figures.         | layout (r16)               |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| I4   | The scan and floorplan checks exempt     | medium   | Both checks read the patched layout's spare  | eco-check-scan-selftest    |
|      | every spare_* instance, so a used spare  |          | map and exempt only the spares that it marks | and eco-check-floorplan-   |
|      | flip-flop in no chain passes both while  |          | unused. ECO 1 uses no spare flip-flop.       | selftest (a used,          |
|      | full scan is lost.                       |          |                                              | unchained spare flip-flop  |
|      |                                          |          |                                              | fails)                     |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| I5   | The beat buffer fetches nothing past a   | medium   | The patched bench's workload run sends       | The workload run in the    |
|      | tlast beat until it is decoded, so       |          | adj_tlast at every row end and is held to    | ECO's sign-off at both     |
|      | adj_tlast at every row end costs the     |          | 3.2 at both periods by the locked goal. It   | periods, and make          |
|      | decoder a cycle a row, while the locked  |          | meets the goal, so the fetch stop is         | throughput with both tlast |
|      | workload run sends adj_tlast once per    |          | unchanged.                                   | placements (r16)           |
|      | pass.                                    |          |                                              |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| J1   | The lock held the RTL and the base       | high     | ECO 1's RTL, model and bench changes are     | CI's lock, design and      |
|      | bench, so ECO 1's rule in rtl/ and the   |          | folded in by one commit, which also retires  | bench steps; the release   |
|      | patched bench in tb/ fail the lock check |          | the ECO 1 configurations, design files,      | run's lock comparison      |
|      | on every landing, and a new lock breaks  |          | targets and CI steps; the generic metal-fix  | (r19)                      |
|      | the rebuild of releases 1.2 and 1.3.     |          | stage stays. Releases 1.2 and 1.3 rebuild    |                            |
|      |                                          |          | from commit 153bf8a with the lock as it      |                            |
|      |                                          |          | stood at release 1.3 beside the clone.       |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| J2   | Sign-off's per-instance power table has  | medium   | Classes by cell kind with clock buffers      | make power-breakdown;      |
|      | no per-pin split and most logic cells    |          | found by connectivity, units by placement    | release 1.3 in r18,        |
|      | carry no unit in their names, so a       |          | region, the register clock-pin share from    | release 2.0 in r19; power- |
|      | ranking by unit and by register clock    |          | the project's power run with the data side   | breakdown-selftest         |
|      | pin would rest on a quarter of the       |          | held, and register-file energy by port from  |                            |
|      | cells.                                   |          | clock toggles and the Liberty energy per     |                            |
|      |                                          |          | edge (Section 12).                           |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| J3   | The register and datapath levers of the  | medium   | No RTL change for power: the breakdown shows | The breakdown before and   |
|      | plan are already gated in the RTL, and   |          | no register or register file loading without | after, with each trial's   |
|      | isolating the row-end multiplier would   |          | use. The clock gates that synthesis infers   | figure (r18, r19)          |
|      | add a stage to the worst path at 0.833   |          | are merged to up to 128 registers, and       |                            |
|      | ns.                                      |          | placement is packed to a density of 0.75     |                            |
|      |                                          |          | (Sections 9.2 and 10).                       |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| J4   | Downsizing and a higher Vt on paths with | medium   | No cell is downsized and no Vt raised for    | make spare-stage on        |
|      | slack push more endpoints below the cost |          | power; the levers are the clock gates and    | release 1.3 (r18) and on   |
|      | of one spare stage, so the next metal    |          | the placement density. The count of          | release 2.0 (r19)          |
|      | fix would need new masks.                |          | endpoints below 151.7 ps at 0.833 ns is held |                            |
|      |                                          |          | to release 1.3's 1,996.                      |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| K1   | test=small,seed=1 draws tile 10 (N = 96) | high     | The tiles draw from a stream of the bench's  | make check-digests over    |
|      | with row N-1 empty at 0.833 ns in the    |          | own (SplitMix64 from the seed), and each     | sign-off's bench, gate     |
|      | bench and mutant control and at 0.909 ns |          | source's gaps and the sink's stalls from     | runs on both netlists,     |
|      | in the coverage build and on the         |          | their own; a statement takes one draw. The   | coverage and mutant        |
|      | synthesized netlist (6 and 8 empty rows  |          | row-end tiles are built with an empty row, a | control at both periods,   |
|      | in the two draws of the same tile id):   |          | row of 17 or more and row N-1 as each case   | and the bench's runs with  |
|      | $urandom was one stream shared with the  |          | needs, as are the long row of reset_in_row   | other gaps and stalls;     |
|      | sources' gaps and the sink's stalls, so  |          | and row 20 of reset_core. The bench prints a | check-digests-selftest     |
|      | the tile followed the design's timing,   |          | digest of every tile and of each source's    | (r20)                      |
|      | and the test stopped on its guard before |          | beats.                                       |                            |
|      | judging the design.                      |          |                                              |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| K2   | With gaps and stalls where a test sets   | medium   | None in the slice: the bench's router was at | make check-k2,             |
|      | none (20% of 1 to 4 cycles, port stream  |          | fault. After a core reset request it now     | check-gap-runs,            |
|      | seed 5), reset_core seed 1 sees sb_error |          | offers only the rest of the interrupted pass | check-reset-seeds (20      |
|      | rise at 558.6 ns: the core reset waits   |          | (adjacency) or packet (column), in order,    | seeds of each reset test   |
|      | for a stalled write packet, and the row  |          | drops the old tile's later beats and holds   | at each period) and their  |
|      | decoder meanwhile reads the restarted    |          | every other beat until the ports have        | runs on both netlists;     |
|      | pass that the port took before it        |          | closed, so that a new tile's packets and a   | check-router-selftest; the |
|      | closed.                                  |          | pass from its first row are taken only after | assertion and the K2 case  |
|      |                                          |          | the ports reopen (interface, reset table).   | failed the old router      |
|      |                                          |          | An assertion of the bench states the rule.   | (r22)                      |
|      |                                          |          | Fixed in release 2.1.1, on release 2.1's     |                            |
|      |                                          |          | layout.                                      |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| L1   | The outline changes to 206.064 x 171.720 | high     | The read-back compares the abstract with     | make handoff-readback and  |
|      | um, and files that hold the old one as   |          | release 1.1's in a derivative mode, which    | handoff-readback-selftest  |
|      | figures fail: the read-back's abstract   |          | requires equal pin names, directions, uses,  | at both grades, CI's       |
|      | comparison fails on the size and on      |          | layers, widths, edges and order and equal    | self-tests, and sign-off's |
|      | every north pin, its self-test greps for |          | strap layers, widths and pitch, and reports  | drop check at both grades  |
|      | the literal old size, and 40 VSS feed    |          | every offset and the new size. Its self-test | (r21)                      |
|      | points of both sign-off configurations   |          | reads the size from the built abstract and   |                            |
|      | lie at x = 204.16 um, right of the new   |          | fails on a pin on another edge, out of order |                            |
|      | core edge, so the drop check can't run.  |          | or on another layer. make power-sources      |                            |
|      |                                          |          | writes both configurations' feed points from |                            |
|      |                                          |          | the final layout's M9 straps, and            |                            |
|      |                                          |          | runs/signoff.csv is recorded again.          |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| L2   | The plan put the area gain at 0.9 mm2,   | medium   | 36,281 - 35,385 = 896 um2 a slice, 2.5%,     | README and Section 9.1,    |
|      | where 36,281 - 35,395 um2 is 886 um2 a   |          | about 0.03 mm2 over 32 slices. The case for  | from the floorplan of r21  |
|      | slice and 0.028 mm2 over 32 slices.      |          | the derivative rests on the specification's  |                            |
|      |                                          |          | starting utilization and a tighter slice     |                            |
|      |                                          |          | pitch, not on silicon cost.                  |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| L3   | Both limits files hold a die area of     | medium   | Release 2.1 replaces 2.0.1 on the main line. | README, Release section    |
|      | 35,200 to 35,500 um2, so a metal fix on  |          | Release 2.0.1 rebuilds from commit 41fe1e3   |                            |
|      | release 2.0.1's masks (36,281 um2)       |          | with the lock of its time, and a fix on its  |                            |
|      | signed off from the main line would fail |          | masks is a job of its own from that commit   |                            |
|      | its goal.                                |          | with that lock put back.                     |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| L4   | On the new core the 10 by 8 spare grid's | medium   | The clusters are placed again from the new   | make check-spares-selftest |
|      | pitch is 20.17 x 20.93 um. With the      |          | core, and the self-test's hole takes the     | in CI on the new layout    |
|      | central cluster removed, cells beyond 20 |          | central cluster and its four neighbours      | (r21)                      |
|      | um of a spare of each gate type exist    |          | (25 um), so cells of every gate type fall    |                            |
|      | only in a strip about 0.36 um wide, and  |          | out of reach.                                |                            |
|      | the self-test could pass a bad layout.   |          |                                              |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| M1   | A noc reset that falls while the router  | high     | wr_tvalid is the output register's valid     | make check-noc-reset-valid |
|      | holds a write beat leaves wr_tvalid at 1 |          | ANDed with noc_rst_n, and the port's pop,    | (10 seeds at each period,  |
|      | at the first three rising noc_clk edges, |          | load, transfer flag and accepted count take  | RTL and both netlists, 0   |
|      | against AXI4-Stream and the reset table: |          | the valid as the port shows it. The common   | of 20 before the fix) and  |
|      | noc_rst_n reached the port only through  |          | reset bound times the gate against the write | its self-test; the write   |
|      | its two-stage synchronizer.              |          | port's output budget, and the gate's         | port's protocol check in   |
|      |                                          |          | crossings into the port are listed. The      | every test (r23)           |
|      |                                          |          | readies fall at the third edge, as the reset |                            |
|      |                                          |          | table now gives.                             |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| M2   | Both modes held scan_en at a constant,   | medium   | Shift mode leaves scan_en free at 5.0 ns     | Sign-off's slack,          |
|      | so no mode timed it to the 20,779 scan   |          | with its budget and times the paths between  | constrained and exceptions |
|      | enables or the clock gates' test         |          | the clocks as synchronous, and holds         | checks at both grades, the |
|      | enables, and its port budget constrained |          | noc_rst_n at 1. The flow checks shift-mode   | flow's shift-mode figures  |
|      | nothing.                                 |          | setup in each repair stage and repairs it    | in each repair stage (r23) |
|      |                                          |          | where it misses.                             |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| M3   | The 40 ps tree of release 2.2 spread the | medium   | Behind the tree and again on the routed      | Sign-off's port skew       |
|      | port registers at SS: 22.7 ps on         |          | parasitics, each port register further than  | items: 5.0 and 3.0 ps      |
|      | core_clk and 10.3 ps on noc_clk from     |          | 6 ps from its clock's mean has its leaf      | (r24)                      |
|      | their means, against the 10 ps target.   |          | buffer resized to bring the registers on     |                            |
|      |                                          |          | that leaf nearest the mean; one still early  |                            |
|      |                                          |          | may get a clock buffer of its own.           |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| M4   | 2,214 setup endpoints at 0.833 ns lay    | high     | make spare-stage fails over the limit.       | make spare-stage: fails on |
|      | below a spare stage's cost against the   |          | Global routing repairs setup towards 160 ps  | r23's layout, 1,271 below  |
|      | 1,632 allowed, and make spare-stage      |          | by Vt alone, to LVT, and gives registers     | 137.9 ps in r24            |
|      | passed.                                  |          | behind adder outputs, where a spare stage    |                            |
|      |                                          |          | costs most, 40 ps more.                      |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
| M5   | A beat buffer that reports busy only     | medium   | None in the design, which meets the bound.   | make check-done-fall, RTL  |
|      | while empty passed every test. With a    |          | Every bench run checks that sb_done falls    | and both netlists, and its |
|      | beat in both buffers and both input      |          | within 1 noc_clk cycle plus 8 core_clk       | self-test with this fault  |
|      | FIFOs empty the front end's clock stops, |          | cycles of a legal configuration beat taken   | (v25)                      |
|      | so a configuration beat behind a held    |          | while it is 1 (LINTEL-AGG Specification,     |                            |
|      | column header waits for the router's     |          | Section 4.2), and +test=done_fall idles both |                            |
|      | next beat, and sb_done falls late.       |          | streams after such beats.                    |                            |
+------+------------------------------------------+----------+----------------------------------------------+----------------------------+
