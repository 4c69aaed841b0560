.. ---------------------------------------------------------------------------
.. r09_closing.rst  Closing sign-off run from a clean checkout
.. ---------------------------------------------------------------------------

=========================================
r09 Closing sign-off run, clean checkout
=========================================

Commit e0187f8 was cloned into an empty folder with an empty build folder and
built by ``make signoff SIGNOFF_FLAGS=--record THREADS=8 PLACE_THREADS=8``:
synthesis, every layout stage with the ECO, GDS, pictures, the whole sign-off
run and the project's own checks. The layout tool repeats exactly at a pinned
thread count, and the final DEF was byte for byte the one of a trial build
of the same flow (c3) that had been signed off in part before.

Against r08 the run changed three things in the flow and nothing in the RTL:
the outline is fixed in the settings (the locked die-area goal), the fanout
limit is set before every repair, so the scan_en tree keeps 64 loads a net
after the tree builder clones clock gates, and repair aims past zero (setup
20 ps after the tree and at global route, hold 10 ps again on the routed
parasitics in the ECO stage, 1,613 delay buffers). The bench gained the drain
rule after an error and a full-write-path error case.

The margins were chosen on three trial builds, each judged by the sign-off
command's slack and electrical checks alone (``--only slack,electrical``).
The following table gives them.

=====  ========================================  =========  =========
Trial  Flow                                      Setup SS   Hold FF
=====  ========================================  =========  =========
c1     fanout limit in every stage, no margins   +17.4 ps   +7.5 ps
c2     c1 with a 20 ps setup margin              +38.4 ps   +4.1 ps
c3     c2 with hold repaired to 10 ps in the     +38.3 ps   +12.0 ps
       ECO stage
=====  ========================================  =========  =========

In c2 routing had taken hold at FF to +4.1 ps on scan-in pins, under the
4 to 6 ps that flat timing at the chip level reads worse, which the ECO
repair of c3 restored. A whole sign-off run of c3 without the bench, gate-simulation,
coverage and mutant checks passed every check but the throughput goal, which
needs the bench.

The sign-off command gave SIGNOFF PASS::

    PASS  placement    4 of 4 items passed, 50 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  structure    6 of 6 items passed, 73 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  grid         7 of 7 items passed, 89 s
    PASS  crossings    8 of 8 items passed, 205 s
    PASS  equiv        6 of 6 items passed, 257 s
    PASS  parasitics   3 of 3 items passed, 313 s
    PASS  electrical   13 of 13 items passed, 314 s
    PASS  slack        36 of 36 items passed, 327 s
    PASS  corners      11 of 11 items passed, 328 s
    PASS  lvs          7 of 7 items passed, 394 s
    PASS  bench        16 of 16 items passed, 603 s
    PASS  macros       11 of 11 items passed, 765 s
    PASS  routing      6 of 6 items passed, 1038 s
    PASS  exceptions   3 of 3 items passed, 1318 s
    PASS  constrained  19 of 19 items passed, 1319 s
    PASS  clocks       16 of 16 items passed, 1319 s
    PASS  sdc          23 of 23 items passed, 1319 s
    PASS  rtl          7 of 7 items passed, 1391 s
    PASS  coverage     3 of 3 items passed, 1391 s
    PASS  power        4 of 4 items passed, 1408 s
    PASS  gatesim      24 of 24 items passed, 1546 s
    PASS  ir           2 of 2 items passed, 1643 s
    PASS  drc          3 of 3 items passed, 1747 s
    PASS  mutants      2 of 2 items passed, 1870 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS lintel_agg: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable in this run, because the sign-off
command found no locked limits to compare beside the clean checkout. The limits file of the
commit is the locked one unchanged (copied at commit 7d58cca). The goals now
include die_area_um2, which read 36,281 um2 against 36,200 to 36,400.

Of the own checks, the cell-list audit, scan shift, four-state reset, drop
and floorplan checks passed, and so did the new bound checks. The idle-power
check stopped: 19 full-adder CON outputs of the netlist have no net, and its
new annotation check asked the timer for their net's loads. The script was
fixed to skip a pin without a net (commit 715c63b), and the check was run
again on the same layout and passed. No other file changed::

    PASS scan: 16 chains of 519 to 1415 flip-flops shifted 64 bits each at 5.0 ns
    PASS xprop: 6 control outputs known in all 4215 samples from 15.3 ns to 2022.7 ns [netlist and RTL]
    PASS ir VDD: 11.4 mV, 1.63% of 0.7 V (limit 3.0%)
    PASS ir VSS: 12.5 mV, 1.79% of 0.7 V (limit 3.0%)
    PASS scan enable: 20779 SE pins behind 18 levels, at most 64 loads a net
    AUDIT PASS build/lintel_agg/6_final.v: 192579 instances, 0 unapproved
    VT build/lintel_agg/6_final.v: 87600 logic instances, L 14246 (16.3%)  R 68113 (77.8%)  SL 5241 (6.0%)
    power: parasitics from build/lintel_agg/6_final.spef on every loaded net
    PASS idle power: idle 2.172 mW is 6.9% of workload 31.428 mW (limit 15%), standard cells at TT

The following table compares the run with r08.

==============================  ==================  ==================
Figure                          r08 (dcd92d6)       r09 (e0187f8)
==============================  ==================  ==================
Setup slack, func, SS           +18.0 ps            +38.3 ps
Hold slack, FF                  +9.2 ps             +12.0 ps
Clock latency, skew             335 ps, 21.5 ps     335 ps, 20.1 ps
Cell area                       13,657 um2          13,803 um2
Placed utilization              56.1%               56.1%
Die                             208.66 x 173.88 um  208.66 x 173.88 um
Power (workload window)         126.2 mW            126.4 mW
Static drop VDD, VSS            1.63%, 1.78%        1.63%, 1.79%
Wire                            510,466 um          512,363 um
scan_en tree, loads a net       66 (over 64)        64
Idle against workload (TT)      7.0%, ~70% of nets  6.9%, every loaded
                                annotated           net annotated
Mutant survivors                1, 25, 106          1, 25, 106
==============================  ==================  ==================

The worst paths of each clock in func mode, from the sign-off timing reports,
were these (slack in ps, start and end point).

======  =====  ========  =====  ==========================================================================
Corner  Check  Clock     Slack  Path
======  =====  ========  =====  ==========================================================================
SS      setup  core_clk  38.3   u_engine_2.u_row_end.multiply_scale[3] to u_engine_2.u_row_end.part_low[26]
SS      setup  core_clk  38.4   u_engine_0.g_lane[1].u_lane.older to u_engine_0.g_lane[4].u_lane.read_pointer[3]
SS      setup  core_clk  39.4   u_engine_2.u_row_end.multiply_sum[0] to u_engine_2.u_row_end.part_high[25]
SS      setup  noc_clk   173.5  col_tvalid to u_col_fifo.keep_packet
SS      setup  noc_clk   187.3  col_tlast to u_col_fifo.in_packet
SS      setup  noc_clk   211.2  wr_tready to a clock gate of the write FIFO
SS      hold   core_clk  35.2   u_engine_2.u_dispatch.credit[21] to u_engine_2.u_dispatch.current_lane[2]
SS      hold   core_clk  35.9   u_engine_0.g_lane[2].u_lane.candidate_valid[0] to u_engine_0.g_lane[0].u_lane.candidate[6]
SS      hold   core_clk  35.9   u_engine_2.g_lane[3].u_lane.candidate_bank[3] to candidate_bank[7] of the same lane
SS      hold   noc_clk   47.8   u_wr_fifo.u_prefetch.third[83] to u_wr_fifo.u_prefetch.second[26]
SS      hold   noc_clk   49.4   u_wr_fifo.m_tdata[42] to u_wr_fifo.m_tdata[17]
SS      hold   noc_clk   49.9   u_wr_fifo.u_prefetch.third[18] to u_wr_fifo.u_prefetch.second[16]
FF      setup  core_clk  236.2  u_control.u_pass.sb_done to port sb_done
FF      setup  core_clk  269.3  u_control.u_pass.sb_error to port sb_error
FF      setup  core_clk  386.0  u_engine_2.g_lane[0].u_lane.sum[33] to port scan_out[12]
FF      setup  noc_clk   359.6  col_tvalid to u_col_fifo.keep_packet
FF      setup  noc_clk   365.3  col_tlast to u_col_fifo.in_packet
FF      setup  noc_clk   370.5  wr_tready to u_wr_fifo.u_prefetch.second[61]
FF      hold   core_clk  12.0   u_engine_1.u_row_end.multiply_scale[7] to u_engine_1.u_row_end.multiply_sum[17]
FF      hold   core_clk  12.6   u_control.u_pass.engine_feature[16] to u_nzq_2.word_held[3]
FF      hold   core_clk  12.6   u_engine_1.g_lane[0].u_lane.fifo_entry[18] to fifo_entry[78] of the same lane
FF      hold   noc_clk   13.7   u_wr_fifo.u_prefetch.third[83] to u_wr_fifo.u_prefetch.second[26]
FF      hold   noc_clk   14.6   u_wr_fifo.u_prefetch.third[114] to u_wr_fifo.u_prefetch.second[123]
FF      hold   noc_clk   14.8   u_wr_fifo.u_prefetch.second[120] to u_wr_fifo.u_prefetch.out_data[124]
======  =====  ========  =====  ==========================================================================

Before the margin, the worst setup paths ran into the row-end multiplies
(+17.4 ps in the trial c1 of the same flow) and from u_combine's phase
register into the first stage of its split multiply (+20.8 ps), as in r08.
Setup repair to a 20 ps margin, which sizes cells and swaps them to faster Vt
and changes no RTL, took the worst path to +38.3 ps, and no u_combine path
remains among the five worst core_clk paths of the report. The three worst
are now row-end multiplies and one lane issue path, each about 24 cells
deep. More margin could come from the same sizing at a larger margin, at the
cost of area and leakage. The SLVT share went from 5.2% to 6.0%, far below
its 28% limit. The hold
paths at FF are shift paths into scan inputs, which the ECO now holds above
10 ps.

The flow's own estimate after detailed routing read -17.9 ps of setup at SS,
against +38.3 ps in sign-off, and in c1 it read +0.4 ps against +17.4 ps.
The cause of this difference was not traced. The flow's post-route setup
figure is taken as a trend only, and the ECO stage repairs hold, not setup.

Not run or not judged: the lock comparison (no lock beside the clean
checkout), antenna rules (the kit has none), DRC classes that stock blocks
also break (63,951 markers in 14 rules, in 76 of the die's 378 windows), and
478 of 65,567 equivalence compare points in u_combine's split multiply rest
on 20,000 random cycles rather than a proof. The register files' timing,
power and drop figures are estimates on their typical-only view.
