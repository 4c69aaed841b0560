.. ---------------------------------------------------------------------------
.. README.rst  Table of layout and sign-off runs
.. ---------------------------------------------------------------------------

======================
LINTEL-AGG Layout Runs
======================

Each run below took the slice to the stage named, with the RTL and flow of
the commit given. Slacks are the layout tool's estimates at the stage
reached, at SS for setup and FF for hold, except where the sign-off command
measured them on extracted parasitics. Hold is the worse of the two clocks.
Area is the standard-cell area at that stage, without macros. The record of
each run that decided something is beside this file.

=====  ========  ===============  =========  =======  ========  ================  =====  =============
Run    Commit    Stage reached    WNS (ps)   TNS      Hold      Overflow          DRC    Area (um2)
=====  ========  ===============  =========  =======  ========  ================  =====  =============
r01    c092508   global route     +2.7       0        +11.6     33 gcell edges    n/a    15,466 (fp)
r02    c092508   detailed route   n/a        n/a      n/a       n/a               2,198  n/a
r03    94a4586   placement        +56.2      0        n/a       n/a               n/a    12,356 (fp)
r04    94a4586   GDS              +18.1      0        +10.1     n/a               13     n/a
r05    e5a769b   sign-off         +30.7      0        +5.7      2 gcell edges     0      13,956
r06    0d750c5   GDS (la4)        +25.5      0        +10.1     0                 0      n/a
r07    78caba2   sign-off         +23.8      0        +7.6      n/a               0      13,716
r08    dcd92d6   sign-off         +18.0      0        +9.2      n/a               0      13,657
c1     7be145f   sign-off (part)  +17.4      0        +7.5      n/a               0      n/a
c2     (trial)   sign-off (part)  +38.4      0        +4.1      n/a               0      n/a
c3     90653c7   sign-off (part)  +38.3      0        +12.0     n/a               0      13,803
r09    e0187f8   sign-off         +38.3      0        +12.0     n/a               0      13,803
r12    de8dcec   sign-off, 1.2G   +42.8      0        +11.9     n/a               0      13,827
r13    5e7d1fd   sign-off         +38.3      0        +12.0     n/a               0      13,803
r13    5e7d1fd   sign-off, 1.2G   +31.6      0        +11.9     n/a               0      13,920
r10    d267bdd   sign-off, views  +38.3      0        +12.0     n/a               0      13,803
b1     (trial)   sign-off (part)  +21.3      0        +11.6     n/a               0      n/a
b2     (trial)   GDS              +31.9      0        +11.5     n/a               0      n/a
r14    fa6d1e0   sign-off, 1.2G   +43.2      0        +10.5     n/a               0      14,047
r14    fa6d1e0   sign-off         +119.2     0        +10.5     n/a               0      14,047
r15    66a2c14   sign-off, 1.2G   +43.2      0        +10.5     n/a               0      14,047
r15    66a2c14   sign-off         +119.2     0        +10.5     n/a               0      14,047
r16    7d19b38   ECO 1, 1.2G      +43.2      0        +10.5     n/a               0      14,047
r16    7d19b38   ECO 1, 1.1G      +119.2     0        +10.5     n/a               0      14,047
r17    153bf8a   ECO 1, 1.2G      +43.2      0        +10.5     n/a               0      14,047
r17    153bf8a   ECO 1, 1.1G      +119.2     0        +10.5     n/a               0      14,047
r17    153bf8a   sign-off, 1.2G   +43.2      0        +10.5     n/a               0      14,047
r18    e34ed26   GDS (trials)     +35.6      0        +12.4     4 gcell edges     0      13,707
r19    49eec9b   sign-off, 1.2G   +36.0      0        +12.4     n/a               0      13,707
r19    49eec9b   sign-off         +112.0     0        +12.4     n/a               0      13,707
r20    41fe1e3   sign-off, 1.2G   +36.0      0        +12.4     n/a               0      13,707
r20    41fe1e3   sign-off         +112.0     0        +12.4     n/a               0      13,707
d1     (trial)   GDS              +27.4      0        +12.8     4 gcell edges     0      n/a
d1     (trial)   sign-off (part)  +27.5      0        +12.7     n/a               0      n/a
d2     (trial)   sign-off (part)  +49.6      0        +10.6     n/a               0      n/a
r21    ce8c2b2   sign-off, 1.2G   +49.6      0        +10.6     4 gcell edges     0      13,704
r21    ce8c2b2   sign-off         +125.6     0        +10.6     4 gcell edges     0      13,704
s22    ce8c2b2   study, 0.769 ns  -14.4      -146.2   n/a       n/a               n/a    13,704
r22    d0f0109   sign-off, 1.2G   +49.6      0        +10.6     4 gcell edges     0      13,704
r22    d0f0109   sign-off         +125.6     0        +10.6     4 gcell edges     0      13,704
r23    1fac017   sign-off, 1.2G   +37.1      0        +10.9     4 gcell edges     0      13,793
r23    1fac017   sign-off         +113.1     0        +10.9     4 gcell edges     0      13,793
t6     (trial)   GDS              +54.4      0        n/a       n/a               0      n/a
t7     (trial)   GDS              +40.7      0        n/a       n/a               0      n/a
r24    c65756a   sign-off, 1.2G   +37.5      0        +10.5     2 gcell edges     0      13,828
r24    c65756a   sign-off         +113.5     0        +10.5     2 gcell edges     0      13,828
=====  ========  ===============  =========  =======  ========  ================  =====  =============

Area marked (fp) is the floorplan's standard-cell area with flip-flops at
their scan size. The r05, r07, r08 and r09 slacks and areas, and those of the
trials c1 to c3, are the sign-off command's figures on the routed and
extracted layout, with WNS at SS in func mode. The trials ran its slack and
electrical checks only (c3 also a whole run without the bench checks), and
c2 is the c3 flow without the ECO's hold margin. DRC counts router markers; the sign-off deck found no marker beyond a
stock block's on r05, r07 and r08. Overflow is given where the global router
reported edges over capacity; r05 had 2, each with free tracks, and the
chosen layout of r18 (release 2.0's) 4, each one track over, which the
detailed router cleared with no marker.

The records are r01_first_placement.rst (size and floorplan method),
r02_trial_route.rst (markers at the register-file pins), r03_six_lanes.rst
(lane count and inferred clock gates), r04_first_route.rst (shared
write-data nets), r05_signoff_first.rst (first whole sign-off run),
r06_hold_slew.rst (hold repair against the slew limit),
r07_signoff_drop.rst (sign-off runs against the static drop limit) and
r08_signoff_final.rst (the sign-off run of the final layout, SIGNOFF PASS)
r09_closing.rst (the closing run from a clean checkout, with the trials c1
to c3 that set the repair margins), r10_release.rst (the release run with
the read-back of the hand-off views), r11_correlation.rst (the flow, the
hand-off SPEF and sign-off compared endpoint by endpoint, and the throughput
at the 1.2 GHz clock ratio; no layout of its own) and r12_grade_1200.rst (the
first layout and sign-off of the 1.2 GHz grade, row "1.2G", at 0.833 ns;
the 1.1 GHz grade rebuilt beside it with release 1.0's final DEF) and
r13_release_1_1.rst (the release run of both grades from one clean
checkout, with the read-back of both grades' views) and r14_base.rst (the
tape-out base: one layout for both grades with spare cells; the trials b1,
a partial sign-off run of slack, clocks and electrical, and b2, the flow
to GDS, set the spare grid and the ECO stage's setup repair; the layout
of commit fa6d1e0, built before that commit from the same files) and
r15_release_1_2.rst (the release run of release 1.2 from one clean
checkout, both grades on the one layout), r16_eco1.rst and
r17_release_1_3.rst (ECO 1, release 1.3), r18_power.rst (release 1.3's
power breakdown and the trial layouts of release 2.0's power levers; the
row gives the chosen layout's flow figures) and r19_release_2_0.rst (the
release run of release 2.0, both grades SIGNOFF OPEN on one layout, with
the power comparison against release 1.3) and r20_release_2_0_1.rst (the
release run of release 2.0.1: release 2.0's layout, equal by hash and XOR,
signed off at both grades with the corrected testbench, the stimulus
digests and the energy against release 1.3 measured again on the new
workload tile) and r21_release_2_1.rst (the release run of release 2.1:
release 2.0.1's netlist on an outline drawn for 52% starting utilization,
signed off at both grades; the trials d1, the first layout on the new core
with the tool's own clock tree, and d2, the tree of 16-register sink
clusters, ran sign-off's slack and clock checks on the layout before the
trunk buffer) and s22_study_1300.rst (a study, not a sign-off: release
2.1's routed layout timed by the flow's timer at a core_clk period of
0.769 ns, with the classes of the failing paths and the causes of the port
skew and of the correlation miss) and r22_release_2_1_1.rst (the release
run of release 2.1.1: release 2.1's layout, equal by hash and XOR, signed
off at both grades with the corrected bench router, and the bench's runs
under gaps and stalls; r22_reset_requests.txt lists where each reset
request of those runs fell) and r23_release_2_2.rst (the release run of
release 2.2: the write port's valid gated by noc_rst_n and scan_en timed in
shift mode, a new layout on release 2.1's outline and pins, signed off at
both grades; r23_layout.sha256 holds its netlist's and DEF's hashes) and
r24_release_2_3.rst (the release run of release 2.3: release 2.2's netlist
laid out again with the port registers balanced and setup repaired towards
a spare stage's cost, signed off at both grades; its Section 3 gives the
trial layouts t1 to t8, of which the rows show t6 and t7 with the flow's
final setup at 0.833 ns, and r24_layout.sha256 holds the hashes) and
v25_done_fall.rst (a bench run, not a layout: the check of the fall of
sb_done after a configuration beat and the run done_fall on release 2.3's
RTL and netlists, with the fault that they catch).

The pictures are layout_2_3.png (release 2.3's routed design, r24, whose
placement is release 2.2's), place_2_2.png and layout_2_2.png (release 2.2's placed
and routed design, r23), place_2_1.png and layout_2_1.png (release 2.1's
placed and routed design, r21), place_2_0.png and layout_2_0.png (release 2.0's placed
and routed design, supply wires hidden, r19; release 2.0.1's layout is the
same, r20), place.png and layout.png (the
base's final layout of r14, releases 1.2 and 1.3), and layout_1200.png
(release 1.1's 1.2 GHz routed design, r13).
