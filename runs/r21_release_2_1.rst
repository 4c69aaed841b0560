.. ---------------------------------------------------------------------------
.. r21_release_2_1.rst  Release run of 2.1, the derivative outline
.. ---------------------------------------------------------------------------

=====================================
r21 Release run of 2.1
=====================================

Release 2.1 is commit ce8c2b2: release 2.0.1's RTL, bench and constraints,
whose synthesized netlist is put on an outline drawn for 52% starting
utilization, with a new floorplan, layout and masks. The run rebuilt it from
one clean clone of that commit, with an empty build folder and the lock
beside the clone (``signoff lock`` passed; the lock holds the limits with
the new die-area goal, the model case and release 2.0.1's bench), on 8
threads for the layout and sign-off and 4 for the rest. Its ``--record``
runs wrote both configurations' figures into runs/signoff.csv, recorded
again because the die area moved by 2.5%, and ``make pin-table`` and ``make
grade-table RUN=r21`` rewrote the pin table and the grades' tables of the
integration notes; all three files are committed with this record, with the
pictures place_2_1.png and layout_2_1.png and the layout hashes in
r21_layout.sha256. Sections 2 and 3 give the development of the layout
before the run, whose figures come from the flow and from partial sign-off
runs on trial builds, and name the run they come from where it was sign-off.

1. Steps
--------

The following table gives each step, its exit status and its time.

====================================================  ======  ========
Step                                                  Exit    Time
====================================================  ======  ========
``signoff lock``                                      0       0 s
``make signoff GRADE=1200 SIGNOFF_FLAGS=--record``    0       1,927 s
synthesized netlist against r20 (SHA-256)             0       0 s
``make check-floorplan`` on the final DEF             0       9 s
``make spare-stage``                                  0       136 s
``make check-spares-selftest``                        0       20 s
``make handoff handoff-readback GRADE=1200``          0       925 s
``make handoff-readback-selftest GRADE=1200``         0       10 s
``make handoff handoff-readback GRADE=1100``          0       860 s
``make compare-views`` against r20                    2       2 s
``make signoff SIGNOFF_FLAGS=--record``               0       1,488 s
``make check-digests`` with r20's runs                0       11 s
``make correlate``, both grades                       2, 2    99, 107 s
``make power-breakdown``, both grades                 0, 0    134, 131 s
``make energy-compare`` against 2.0.1, both grades    0, 0    183, 196 s
``make energy-compare`` against 1.3, both grades      0, 0    200, 220 s
``make pin-table``, ``make grade-table RUN=r21``      0, 0    2, 1 s
``make throughput``                                   0       11 s
``make changed-mutants``                              0       809 s
====================================================  ======  ========

Each ``make signoff`` was followed by every project check, all of which
passed. The steps took 2 hours 5 minutes in all. The view comparison named
r20's build folder in place of its hand-off folder and found no file; it
was run again
by hand on the same clone after the run, against r20's hand-off folder
(Section 5). ``make correlate`` fails at both grades on the flow's timing
of 7 endpoints (Section 5).

2. Outline and floorplan
------------------------

The floorplan derives the core from the synthesized netlist, which equals
r20's by SHA-256 (1d8394ff...). Its log gives the derivation:

::

   floorplan: core derived for 52.0% of 17554.0 um2 is 3736 sites by 620 rows, 201.744 x 167.400 um
   floorplan: cells 11936.0 um2, macros 5617.9 um2, core 201.74 x 167.40 um, die 206.06 x 171.72 um (aspect 1.200), utilization 52.0%
   macros: stripe 67.25 x 133.40 um, 10.87 um between stacked macros

Section 12 of the plan had worked the outline to 3,737 sites from about
17,560 um2; the netlist's own 17,554 um2 rounds to 3,736 sites with the die
height snapped first, 206.064 x 171.720 um and 35,385 um2. The band depth
(34 um), the halos, the pin-edge strips and the FIFO channel depend on the
macros alone and keep their values; the stripes, the stack gaps and the
spare grid follow from the core. The first placement at density 0.75 put
57.2% of the core under cells against 55.8% on release 2.0.1's, global
routing left the same four congested edges as release 2.0.1's, one track
over capacity each, and detailed routing ended with no violation, so the
density stayed at 0.75. The picture (runs/place_2_1.png) shows the same
topology as release 2.0.1's.

3. Clock trees
--------------

The first layout on the new core (trial d1), with the flow of release 2.0.1
unchanged, built a core_clk tree of 2,077 leaf buffers where release 2.0.1's had 1,349,
11 levels deep. It closed at +27.4 ps of setup at SS in the flow, and ``make
spare-stage`` counted 4,116 endpoints below a stage cost of 158.3 ps, over
the 1,632 allowed. Sign-off's timing and clock checks (``--only
slack,clocks,electrical``) on it gave 347.7 ps on core_clk and 220.9 ps on
noc_clk at the port registers, 12.6 and 30.7 ps from release 1.1's 1.1 GHz
grade, and a port skew of 12.0 ps.

The tree builder fills each sink cluster up to its slew aim, and on the new
placement it made clusters of 7 to 11 registers where release 2.0.1's held
11 to 17. Three layouts were built to compare cluster limits. The following
table gives the flow's figures and those of sign-off's timing and clock
checks where they were run.

=====================  ===========  ==========  =============  ==============  ===================
Tree                   Leaf         Setup SS    Below stage    core_clk,       noc_clk arrival
                       buffers      (flow)      cost           sign-off        (sign-off)
=====================  ===========  ==========  =============  ==============  ===================
Tool's own choice      2,077        +27.4 ps    4,116          347.7, skew     220.9 ps
                                                               12.0 ps
At most 12 a cluster   1,728        +34.7 ps    4,358          not run         not run
At most 16 a cluster   1,472        +49.6 ps    1,323          345.4, skew     190.0 ps
                                                               12.3 ps
At most 20 a cluster   1,389        +37.7 ps    3,134          not run         not run
16, BUFx16f root       2,077        +37.3 ps    2,302          not run         not run
=====================  ===========  ==========  =============  ==============  ===================

The count below the stage cost moved widely between trees of similar size,
and only the 16-register tree met the bound of 1,632. With a BUFx16f root
the 16-register limit gave 2,077 leaf buffers again. In the flow's own
arrivals at the port registers (late, at SS) the 20-register and BUFx16f
trees came in 7 and 9 ps later than the 16-register tree. Clusters of at most 16 registers were kept. Their tree
(trial d2) came in 10.3 ps late on core_clk, so the first trunk buffer
below the root (BUFx8) is made one size stronger. Done behind the tree
builder, ahead of its repairs, that change cost 14 ps of setup (+35.6 ps)
and pushed 3,216 endpoints below a stage cost of 176.3 ps, because the
repairs then worked on other paths; with the second level upsized as well,
one of whose three buffers was already the largest, the port registers
spread by 25.6 ps. The ECO stage therefore resizes the first trunk buffer
alone on the routed tree, which moves every core_clk register by the same
5 ps and changes no path between them: the flow's setup stays at +49.6 ps
and the count at 1,323.

The port skew of core_clk stays above 10 ps. Its 30 port registers are the
scan chains' first and last flip-flops and the two sideband registers,
spread over the core and, for three of them, hung directly on merged clock
gates. Moving a port register to a sibling leaf under the same parent gains
at most 2 ps, since the tree balances siblings, and a clock delay buffer of
its own on each of the 7 early ones added 18 to 30 ps at SS, which made them
the latest (392.7 ps against a mean of 373.9 ps in the flow's own figures),
so neither was kept.

4. Verdicts and closure
-----------------------

::

   SIGNOFF PASS lintel_agg_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lintel_agg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both grades are signed off. The pending list (tb/pending) holds no row.
The synthesized netlist equals r20's by SHA-256 (1d8394ff34f7b717...), and
the final DEF of this run equals by SHA-256 that of the development build
made before the run from the same sources but one comment in the flow
settings (91977492e4875acb...). Every run of the bench passed at each
period (12 of 12), every gate-level run on the synthesized and the final
netlist from four starts (24 of 24 at each period), the coverage build
(99.508% of lines, 99.208% of branches) and the mutant check (28 of 30, 19
of 20 in control; survivors 1 and 106, and 25 proved equivalent by ``make
equiv-mutant25``).

=============================================  ===============  ===============  ==================
Figure                                         0.909 ns         0.833 ns         Release 2.0.1 (r20)
=============================================  ===============  ===============  ==================
Setup at SS                                    +125.6 ps        +49.6 ps         +112.0, +36.0 ps
Hold at SS, at FF                              +28.7, +10.6 ps  the same         +29.9, +12.4 ps
Clock arrival at port registers, SS            340.2, 190.0 ps  the same         339.8, 184.7 ps
Port skew at SS, core_clk and noc_clk          12.1, 3.9 ps     the same         17.3, 5.0 ps
Clock slew at TT                               35.0 ps          the same         31.2 ps
Static drop, VDD and VSS                       1.63%, 1.77%     1.75%, 1.89%     1.64/1.77, 1.76/1.89%
Power at TT, workload                          122.9 mW         131.2 mW         123.2, 131.6 mW
Endpoints below a spare stage (144.0 ps)       34               1,323            291, 1,632 (151.9 ps)
Die area                                       35,385 um2       the same         36,281 um2
=============================================  ===============  ===============  ==================

The read-back passed at both grades, with the abstract compared with
release 1.1's in the derivative mode:

::

   lef release: size 206.064 x 171.72 um against the reference's 208.656 x 173.88 um, change -2.592 x -2.16 um
   lef release: north edge: 395 signal pins against 395, offsets dx -2.448 to -0.192 dy -2.16 to -2.16 um
   lef release: west edge: 37 signal pins against 37, offsets dx 0 to 0 dy -2.16 to -2.16 um
   PASS lef release: a derivative of flow/abstract_release_1.1.txt: every signal pin's name, direction, use, layer, shape size, edge and order, and the supply straps' layers, widths and pitch, equal in build/lintel_agg/handoff/lintel_agg.lef
   arrival: core_clk at SS 340.3 ps at the port registers (...), reference 335.1 ps (release 1.1, 1.1 GHz grade), difference +5.2 ps: within 10 ps
   arrival: noc_clk at SS 190.2 ps at the port registers (...), reference 190.2 ps (release 1.1, 1.1 GHz grade), difference -0.0 ps: within 10 ps

The flat timing with the stand-alone constraints gives +125.6 and +49.6 ps
of setup at SS and +9.6 ps of hold at FF, on the input adj_tdata[24]
against its own port register's arrival (release 2.0.1: +12.4 ps on
core_clk), 0.4 ps under the 10 ps that a metal fix keeps. Sign-off's hold
at FF, against the mean arrival, is +10.6 ps. The floorplan check on the
final DEF passed every item (outline 206.06 x 171.72 um, starting
utilization 52.0%, placed 57.2%). The spare check passed: 1,360 spares,
1.51% of 90,178 logic instances, every logic cell within 17.57 um of each
gate type and 17.01 um of a spare flip-flop, and its self-test with the
central cluster and its four neighbours taken out failed as it must.

5. Views, digests and correlation
---------------------------------

``make compare-views`` against r20's hand-off folder finds all 33 view
files different, as a new layout must:

::

   views: 0 equal, 0 equal apart from dates, 33 differ, 0 missing, of 33

``make check-digests`` read this run's sign-off runs of both grades, the
bench's own runs with other gaps and stalls and r20's sign-off bench and
final-netlist runs of both grades:

::

   PASS digests: 12 stimuli, 420 logs in 15 sets, every log of a stimulus prints the same digests

``make correlate`` compares the flow's and the hand-off SPEF's timing of
sign-off's 50 worst core_clk endpoints at SS with sign-off's:

::

   correlate: flow against signoff: worst 49.5 ps, same startpoint on 50 of 50
     slack      -1.2     -6.9      0.1
   FAIL correlate: flow: 7 endpoints differ by more than 5.0 ps, first u_engine_2.u_row_end.part_high[27]$_DFFE_PP_/D
   correlate: handoff: every endpoint within 5.0 ps

The hand-off SPEF agrees within 0.0 ps. The flow's figures on the same
parasitics are 6.6 to 6.9 ps pessimistic on 7 endpoints of u_engine_2's
row-end multiply, all through one AO221x2_ASAP7_75t_SL, whose A1 to Y delay
the layout tool's timer gives as 57.1 ps and sign-off's as 50.5 ps at the
same input slew (53.9 ps) and load (4.75 fF). The cell has conditional
arcs. The check stays failing and is listed in the README.

6. Power and energy
-------------------

``make energy-compare`` ran the power check of release 2.0.1 in a clone of
commit 41fe1e3 built in r20 (DEF 5197808ac67eb151...) and of release 1.3 in
the clone of commit 153bf8a (DEF 413ba467a4b3ba11...), each with this
commit's bench, and compared the standard cells' workload energy with this
run's power check. Every run printed the same stimulus digests.

==============================  ===================  ===================
Figure                          0.909 ns             0.833 ns
==============================  ===================  ===================
Release 2.1, standard cells     27.081 mW, 8,775 ns  29.452 mW, 8,033 ns
Energy                          237.6 nJ             236.6 nJ
Release 2.0.1                   240.3 nJ             239.3 nJ
Change (limit +1%)              -1.1%                -1.1%
Release 1.3                     278.7 nJ             277.9 nJ
Change (limit -10%)             -14.7%               -14.9%
Idle, and share of workload     1.754 mW, 6.5%       1.869 mW, 6.3%
==============================  ===================  ===================

Sign-off's power table gives 122.9 mW at 0.909 ns and 131.2 mW at 0.833 ns
at TT with the register files' estimate, 1,078.4 and 1,054.1 nJ over the
windows. By class (``make power-breakdown``) the standard cells take 236.4
and 235.4 nJ: clock buffers 51.6, clock gates 16.1, flip-flops 98.7, hold
buffers 7.6 and other combinational 61.4 nJ at 0.833 ns, against 52.4,
17.4, 99.1, 8.4 and 60.8 nJ in release 2.0.1. The tree has 1,663 clock
buffers.

7. Throughput and mutants of the changed lines
----------------------------------------------

``make throughput`` gives 3.397 nonzeros per core cycle at 0.909 ns and
3.400 at 0.833 ns, with ``adj_tlast`` at every row end and once per pass
alike, equal to r20's. ``make changed-mutants`` killed 66 of 66 mutants of the lines changed since
release 1.2, with the unmutated control passing every run.

8. Picture and not run
----------------------

place_2_1.png and layout_2_1.png in this folder are the placed and the
final layout of this run. The CI steps did not run in this clone; a clone
of commit b59ba5d, which differs from the release commit in documents
alone, ran 38 of 38 in 1,034 s with an empty HOME while this run's
hand-off steps ran beside it, and a clone of commit a9fad6d, which adds
this record, ran 38 of 38 in 940 s on an otherwise idle machine after it. The port skew of core_clk (12.1 ps) stays
over its 10 ps aim, and the flow correlation and the read-back's flat hold
at FF are the misses above.
