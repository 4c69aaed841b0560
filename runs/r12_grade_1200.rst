.. ---------------------------------------------------------------------------
.. r12_grade_1200.rst  First layout and sign-off of the 1.2 GHz grade
.. ---------------------------------------------------------------------------

=====================================================
r12 First layout and sign-off of the 1.2 GHz grade
=====================================================

The 1.2 GHz grade was built with the flow, constraints and RTL of commit
de8dcec by ``make GRADE=1200 signoff`` (synthesis to GDS in 3.8 minutes on 8
threads, then the sign-off run and every project check), followed by
``make GRADE=1200 handoff-readback`` and ``make GRADE=1200 correlate``. The
grade's flow settings (flow/grade_1200.tcl) change nothing: synthesis reads
the grade's 0.833 ns and the repairs keep release 1.0's margins (setup 20 ps,
hold 10 ps). The 1.1 GHz grade was rebuilt from the same commit beside it.
The run decided that the grade closes with no RTL change, and that its pins
must be fixed at release 1.0's positions: its first layout passed every
sign-off check but ``record``, and its read-back then found the abstract's
pins elsewhere than the 1.1 GHz grade's (section 5). The second layout fixes
them.

1. The 1.1 GHz grade from the same commit
-----------------------------------------

``make eco extract report`` rebuilt the 1.1 GHz grade from synthesis. Its
final DEF is byte for byte release 1.0's (r09, r10). Its new SPEF, written
by the extraction stage, equals sign-off's SS SPEF of r10 but for the date,
and its views were rebuilt and read back (``make handoff-readback``, PASS):
the flat setup slack with the hand-off SPEF is now +38.3 ps at SS (release
1.0: +24.1 ps) and hold +12.0 ps at FF, equal to sign-off.

2. Stage figures of the 1.2 GHz grade, first layout
---------------------------------------------------

Synthesis at 0.833 ns estimated the clock missed by 102 ps with ideal clocks
and by 29 ps with trees (1.1 GHz: 53 and 1 ps), worst path again from
u_combine's phase register into its split multiply. Setup at SS, core_clk,
by stage (the layout tool's estimates, the last on the extraction stage's
SPEF):

==================  ========  ============  ========================================
Stage               Setup SS  Hold FF       Parasitics
==================  ========  ============  ========================================
Placement           -6.7 ps   n/a           placement estimate, ideal clocks
Clock trees         +40.2 ps  +10.0 ps      placement estimate, propagated clocks
Global route        +34.4 ps  +10.1 ps      global-route estimate
Final (report)      +42.7 ps  +11.9 ps      extraction stage, as sign-off extracts
Sign-off            +42.8 ps  +11.9 ps      sign-off's extraction
==================  ========  ============  ========================================

The final layout has 87,989 placed logic cells (release 1.0: 87,600), a
standard-cell area of 13,827 um2 (13,803), and an SLVT share of 9.2% of the
logic instances (6.0%; limit 28%). Setup repair behind the trees and at
global route left 2,853 more cells in SLVT and 1,578 more in LVT than at
1.1 GHz.

3. Sign-off of the first layout
-------------------------------

Every check but one passed; ``record`` failed because runs/signoff.csv had
no row for the new configuration yet, which a run with ``--record`` writes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        36 of 36 items passed, 539 s
    PASS  bench        16 of 16 items passed, 950 s
    PASS  power        4 of 4 items passed, 1195 s
    PASS  ir           2 of 2 items passed, 1442 s
    PASS  clocks       16 of 16 items passed, 1531 s
    PASS  mutants      2 of 2 items passed, 1764 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lintel_agg_1200: run once with --record, and commit it
    figures: bench_engine_nnz_per_cycle=3.359 ... power_mw=134.2 period_ns=0.833 setup_slack_ns=0.042772
             hold_slack_ns=0.011912 ... max_delays_ns=0.833
    SIGNOFF FAIL lintel_agg_1200 (not signed off): 28 passed; failed: record; not applicable: frozen,
             antenna, rebuilt, levels, faults

The bench ran at the grade's period (``the workload test=workload,seed=1
runs core_clk at 0.833 ns, and the mode func signs it off at 0.833 ns``) and
gave 3.359 nonzeros per core cycle, at least 3.2.

The three worst paths of each clock, func mode, setup at SS and hold at FF:

======  =====  ========  ======  =========================================================================
Corner  Check  Clock     ps      Path
======  =====  ========  ======  =========================================================================
SS      setup  core_clk  +42.8   u_engine_2.u_row_end.multiply_sum[19] to part_low[29] (row-end multiply)
SS      setup  core_clk  +45.3   u_engine_2.u_row_end.multiply_scale[4] to part_low[22]
SS      setup  core_clk  +46.8   u_engine_1.u_return_xbar.return_lanes[16] to g_lane[4].u_lane.sum[23]
SS      setup  noc_clk   +215.0  u_control.u_reset.u_sync_core_noc.q to u_wr_fifo.read_gray[5]
SS      setup  noc_clk   +222.8  u_control.u_reset.u_sync_core_noc.q to u_wr_fifo.read_gray[6]
SS      setup  noc_clk   +222.8  u_control.u_reset.u_sync_core_noc.q to u_wr_fifo.read_ptr[6]
FF      hold   core_clk  +11.9   u_engine_2.u_dispatch.row_store[55] to u_engine_2.u_row_end.record_count[2]
FF      hold   core_clk  +12.1   u_combine.record[267] to u_combine.result[123]
FF      hold   core_clk  +12.2   u_engine_1.u_dispatch.row_store[17] to row_store[75]
FF      hold   noc_clk   +13.0   u_wr_fifo.u_prefetch.third[24] to third[18]
FF      hold   noc_clk   +13.1   u_wr_fifo.u_prefetch.third[118] to out_data[108]
FF      hold   noc_clk   +13.1   u_wr_fifo.u_prefetch.third[40] to out_data[110]
======  =====  ========  ======  =========================================================================

The lane issue path from ``older`` to ``read_pointer``, second at 1.1 GHz, is
no longer among the three worst; no path needed a change of RTL, so the
modules, signals and rules that the bound checks bind to are unchanged.

4. Project checks of the first layout
-------------------------------------

Every project check passed on the grade's first final layout::

    AUDIT PASS build/lintel_agg_1200/6_final.def: 195199 instances, 0 unapproved
    VT build/lintel_agg_1200/6_final.def: 87989 logic instances, L 15824 (18.0%)  R 64071 (72.8%)  SL 8094 (9.2%)
    PASS scan: 16 chains of 517 to 1415 flip-flops shifted 64 bits each at 5.0 ns [build/checks_1200/6_final.v]
    PASS xprop: 6 control outputs known in all 4416 samples from 15.3 ns to 2022.7 ns [build/checks_1200/6_final.v]
    PASS xprop: 6 control outputs known in all 4416 samples from 15.3 ns to 2022.7 ns [RTL]
    PASS idle power: idle 2.122 mW is 6.4% of workload 33.025 mW (limit 15%), standard cells at TT
    PASS ir VDD: 12.3 mV, 1.75% of 0.7 V (limit 3.0%)
    PASS ir VSS: 13.4 mV, 1.92% of 0.7 V (limit 3.0%)
    PASS scan enable: 20779 SE pins behind 18 levels, at most 64 loads a net
    PASS bound checks: 12 runs at 0.833 ns, each PASS

The idle and workload windows of the power check were 87 to 3,037 ns and
8,337 to 16,425 ns. Power at TT rose from 126.4 mW to 134.2 mW (6.2%), of
which 101.2 mW is the register files' specified power (an estimate); the
drop rose from 1.63% and 1.79% to 1.75% and 1.92%.

5. Read-back and the pins
-------------------------

The views of the first layout were built and read back
(``make GRADE=1200 handoff-readback``). Every view passed, flat timing with
the hand-off SPEF included (setup +42.8 ps at SS, hold +11.9 ps at FF, equal
to sign-off), but the comparison of the abstracts failed::

    FAIL lef grades: exit 1
    lef grades: lintel_agg 208.656 x 173.88 um, 434 pins of which 2 supply pins with 93 shapes, in build/lintel_agg/handoff/lintel_agg.lef
    lef grades: pin adj_tdata[0]: shapes differ (1 against 1)
    ...
    FAIL lef grades: 411 differences between build/lintel_agg/handoff/lintel_agg.lef and build/lintel_agg_1200/handoff/lintel_agg.lef

Outline, supply straps and macro sites were equal, but 411 of the 432
signal pins sat elsewhere on their edges. The flow places the pins by
interface and edge, and places them again after the first global placement,
where they follow the cells; a new netlist therefore moves them. A chip
floorplan could not take both grades.

Fix (review row D17): flow/pin_positions.tcl, generated by
``make pin-positions`` from the 1.1 GHz grade's final DEF (release 1.0's),
places every signal pin of any other grade at release 1.0's layer, centre
and size from the floorplan on; the 1.1 GHz grade keeps placing its own, and
its final DEF stayed byte for byte release 1.0's when rebuilt with the
change.

6. Second layout
----------------

With the pins fixed (commit 5f0fb92), the grade's layout read,
by the layout tool: setup +32.0 ps at placement, +35.4 ps behind the trees,
+21.1 ps at global route, and in the final report on the extraction stage's
SPEF +31.6 ps at SS with hold +11.9 ps at FF. The worst path now runs from
the adjacency front end's ``remaining[0]`` to its ``acc[97]`` (13 cells),
ahead of the row-end multiplies (+31.9 ps). It has 89,223 placed logic cells
and an SLVT share of 7.6%. It reads about 11 ps less setup slack than the
first layout, with the pins as the only change of input.

On the second layout, sign-off's slack and electrical checks
(``signoff run --only slack,electrical,clocks,sdc,constrained``, stopped
after the first two had passed, to leave the machine to the release run)
read core_clk setup +31.6 ps at SS and hold +11.9 ps at FF::

    PASS  electrical   13 of 13 items passed, 258 s
    PASS  slack        36 of 36 items passed, 260 s

Its views were built and read back without a miss, the abstracts now equal::

    flat slack: ss alone_func_ss.txt: worst setup slack 31.591 ps (clock core_clk)
    flat slack: ff alone_func_ff.txt: worst hold slack 11.859 ps (clock core_clk)
    PASS lef grades: outline, every pin and every supply strap equal in build/lintel_agg_1200/handoff/lintel_agg.lef
    PASS read-back: every step ran and passed

The whole sign-off run, the project checks and the figures of this layout
come from the release run from a clean checkout (record r13).
