.. ---------------------------------------------------------------------------
.. r10_release.rst  Release run and read-back of the hand-off views
.. ---------------------------------------------------------------------------

======================================================
r10 Release run and read-back of the hand-off views
======================================================

The release commit d267bdd (tagged v1.0) was cloned into an empty folder
where the sign-off command finds the locked limits to compare, with an empty
build folder, and rebuilt by
``make signoff SIGNOFF_FLAGS=--record THREADS=8 PLACE_THREADS=8`` followed
by ``make handoff handoff-readback THREADS=4 -j3``. Both ended with exit 0,
in 44 minutes together. The run decided the release: every result of the
README and every hand-off view rebuilds from committed files.

The final DEF was byte for byte the one of r09, so every layout and timing
figure equals r09's, and ``--record`` left runs/signoff.csv unchanged. The
sign-off command gave SIGNOFF PASS with 28 checks, the lock comparison
included, which r09 could not run::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 431 s
    PASS  mutants      2 of 2 items passed, 1764 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS lintel_agg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed on the final layout, the idle-power check with
the fix of commit 715c63b::

    PASS scan: 16 chains of 519 to 1415 flip-flops shifted 64 bits each at 5.0 ns
    PASS xprop: 6 control outputs known in all 4215 samples from 15.3 ns to 2022.7 ns [netlist and RTL]
    PASS idle power: idle 2.172 mW is 6.9% of workload 31.428 mW (limit 15%), standard cells at TT
    PASS ir VDD: 11.4 mV, 1.63% of 0.7 V (limit 3.0%)
    PASS ir VSS: 12.5 mV, 1.79% of 0.7 V (limit 3.0%)
    PASS scan enable: 20779 SE pins behind 18 levels, at most 64 loads a net
    PASS bound checks: 12 of 12 runs

The hand-off views were built from build/lintel_agg/6_final.odb alone, and
each was read back once by the program that chip integration would use:
KLayout for the GDS, the layout tool for the abstract, and the timer for the
netlist, SPEF, stand-alone SDC and the Liberty model in a small top. The
read-back report was identical to the one made on r09's database. Its main
lines were these::

    readback gds: top cells lintel_agg
    readback gds: 328 cells below lintel_agg
    readback gds: outline 0.000 0.000 208.656 x 173.880 um, LEF SIZE 208.656 x 173.880 um: equal
    PASS readback gds
    readback lef: lintel_agg class BLOCK, size 208.656 x 173.880 um
    readback lef: supply pin VDD (POWER) shapes by layer: M8 21 M9 25
    readback lef: supply pin VSS (GROUND) shapes by layer: M8 21 M9 26
    readback lef: 432 signal pins, by layer and edge: {M5 north} 395 {M4 west} 37
    readback lef: M1 obstructed by 1 rectangles, 0.000 um2 open, 0 open pieces away from pins, 0 pin overlaps
    readback lef: M2 obstructed by 1 rectangles, 0.000 um2 open, 0 open pieces away from pins, 0 pin overlaps
    readback lef: M3 obstructed by 1 rectangles, 0.000 um2 open, 0 open pieces away from pins, 0 pin overlaps
    readback lef: M4 obstructed by 75 rectangles, 0.288 um2 open, 0 open pieces away from pins, 0 pin overlaps
    readback lef: M5 obstructed by 397 rectangles, 3.072 um2 open, 0 open pieces away from pins, 0 pin overlaps
    readback lef: M6 obstructed by 1 rectangles, 0.000 um2 open, 0 open pieces away from pins, 0 pin overlaps
    readback lef: M7 obstructed by 1 rectangles, 0.000 um2 open, 0 open pieces away from pins, 0 pin overlaps
    PASS readback lef
    liberty ss: cell lintel_agg, 432 pins (282 inputs, 150 outputs), arcs: hold_rising 277, max_clock_tree_path 2, min_clock_tree_path 2, min_pulse_width 2, minimum_period 2,
    liberty ss: core_clk insertion delay 301.3 to 420.7 ps (rising, at 0 ps input slew)
    liberty ss: noc_clk insertion delay 154.1 to 244.3 ps (rising, at 0 ps input slew)
    liberty tt: cell lintel_agg, 432 pins (282 inputs, 150 outputs), arcs: hold_rising 277, max_clock_tree_path 2, min_clock_tree_path 2, min_pulse_width 2, minimum_period 2,
    liberty tt: core_clk insertion delay 224.5 to 307.5 ps (rising, at 0 ps input slew)
    liberty tt: noc_clk insertion delay 114.5 to 175.3 ps (rising, at 0 ps input slew)
    liberty ff: cell lintel_agg, 432 pins (282 inputs, 150 outputs), arcs: hold_rising 277, max_clock_tree_path 2, min_clock_tree_path 2, min_pulse_width 2, minimum_period 2,
    liberty ff: core_clk insertion delay 179.6 to 243.1 ps (rising, at 0 ps input slew)
    liberty ff: noc_clk insertion delay 91.7 to 136.5 ps (rising, at 0 ps input slew)
    spef: 91108 nets read with the SPEF, 0 loaded nets unannotated, 95 drivers without a load and so without a wire
    sdc func ss: core_clk setup WNS flow 24.120 ps, stand-alone 24.120 ps, difference 0.000 ps: same (limit 1.0 ps)
    sdc func ss: core_clk hold WNS flow 35.462 ps, stand-alone 35.462 ps, difference 0.000 ps: same (limit 1.0 ps)
    sdc func ss: noc_clk setup WNS flow 167.064 ps, stand-alone 167.064 ps, difference 0.000 ps: same (limit 1.0 ps)
    sdc func ss: noc_clk hold WNS flow 49.420 ps, stand-alone 49.420 ps, difference 0.000 ps: same (limit 1.0 ps)
    sdc func ss: 860 port slacks, largest difference 0.001 ps at wr_tdata[17] setup: within 1.0 ps
    sdc shift ss: core_clk setup WNS flow 3188.633 ps, stand-alone 3188.633 ps, difference 0.000 ps: same (limit 1.0 ps)
    sdc shift ss: core_clk hold WNS flow 43.910 ps, stand-alone 43.910 ps, difference 0.000 ps: same (limit 1.0 ps)
    sdc shift ss: noc_clk setup WNS flow 3114.192 ps, stand-alone 3114.192 ps, difference 0.000 ps: same (limit 1.0 ps)
    sdc shift ss: noc_clk hold WNS flow 53.170 ps, stand-alone 53.170 ps, difference 0.000 ps: same (limit 1.0 ps)
    sdc shift ss: 860 port slacks, largest difference 0.001 ps at scan_in[9] hold: within 1.0 ps
    model func ss: col_tvalid setup slack flat 167.064 ps, through the model 167.114 ps, difference 0.050 ps
    model func ss: col_tvalid hold slack flat 105.595 ps, through the model 105.430 ps, difference -0.165 ps
    model func ss: not compared, bounded by set_max_delay in the flat design: core_rst_n setup flat 752.219 model 914.285
    model func ss: not compared, bounded by set_max_delay in the flat design: noc_rst_n setup flat 820.057 model 982.061
    model func ss: 854 clocked port slacks compared, largest difference -5.426 ps at adj_tvalid hold: within 10.0 ps
    model func ff: col_tvalid setup slack flat 358.394 ps, through the model 358.624 ps, difference 0.230 ps
    model func ff: col_tvalid hold slack flat 43.920 ps, through the model 40.202 ps, difference -3.718 ps
    model func ff: not compared, bounded by set_max_delay in the flat design: core_rst_n setup flat 832.280 model 926.478
    model func ff: not compared, bounded by set_max_delay in the flat design: noc_rst_n setup flat 865.532 model 959.878
    model func ff: 854 clocked port slacks compared, largest difference -3.791 ps at adj_tvalid hold: within 10.0 ps
    PASS read-back: every step ran and passed

The stand-alone SDC files were first written by the layout tool. In shift
mode, the port-budget helper of the flow's constraints then picked other
reference registers there than in the timer that sign-off runs, and the
read-back found the worst slacks 2.6 and 3.5 ps apart and one port 7.8 ps
apart. The files are now written by the timer from the final netlist and
parasitics, and every slack agrees within 0.001 ps.

The following table compares the views' figures with sign-off's.

==============================  ==================  ==================
Figure                          Sign-off (r09)      Hand-off views
==============================  ==================  ==================
Setup slack, func, SS           +38.3 ps            +24.1 ps (flat,
                                                    hand-off SPEF)
Hold slack, func, SS            +35.2 ps            +35.5 ps
core_clk insertion, SS          335.1 ps (mean at   301.3 to 420.7 ps
                                port registers)     (model, all
                                                    registers)
noc_clk insertion, SS           190.2 ps            154.1 to 244.3 ps
==============================  ==================  ==================

A chip that times the slice flat with the hand-off SPEF therefore sees
+24.1 ps of setup at SS, against sign-off's +38.3 ps on its own extraction of
the layout. Both are positive. The cause of the 14 ps was not traced.

Not checked: the TT model and TT constraints are written and parsed but not
timed back; shift mode has no model; the reset inputs' arcs through the model
are printed but not compared, because the model turns their set_max_delay
into setup arcs; the top reads one warning from the SDC's current_design
line. The register files stay empty cells in the GDS.
