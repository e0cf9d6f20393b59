Runs
====

Each row is one run of the flow at the commit named, at the SS corner in
``func``. Rows at global placement use placement parasitics and ideal clocks,
and their overflow is the global placer's final density overflow; rows at the
clock tree use placement parasitics and the built tree; rows at global routing
use global-route parasitics, and their overflow is the global router's.

.. list-table::
   :header-rows: 1
   :widths: 6 12 12 10 12 10 10 8 14

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 1
     - 4c8ad0e
     - global placement
     - -1637.2
     - -1602.9
     - -71.2
     - 0.099
     - not run
     - 20,232 synthesized, 24,081 placed
   * - 2
     - a8fbc6c
     - global placement
     - -704.9
     - -750.5
     - -64.8
     - 0.099
     - not run
     - 21,577 synthesized, 23,511 placed
   * - 3
     - aa5c8e4 (RTL 90e190d)
     - clock tree, repaired
     - -66.8
     - -3.0
     - 9.8
     - not routed
     - not run
     - 189,016 instances
   * - 3
     - aa5c8e4 (RTL 90e190d)
     - global routing, repaired
     - -22.6
     - -1.0
     - 9.7
     - 0
     - not run
     - 189,016 instances
   * - 4
     - ec0ca42
     - global placement
     - -424.4
     - -39.4
     - -70.8
     - not recorded
     - not run
     - 20,202 synthesized
   * - 5
     - 91ea6ed
     - global placement
     - -376.3
     - -31.0
     - -71.1
     - not recorded
     - not run
     - 20,184 synthesized
   * - 5
     - 7c6153e (RTL 91ea6ed)
     - clock tree, repaired
     - -3.3
     - -0.003
     - 9.3
     - not routed
     - not run
     - 170,962 instances
   * - 5
     - 7c6153e (RTL 91ea6ed)
     - global routing, repaired
     - -2.1
     - -0.006
     - 9.3
     - 0
     - not run
     - 172,305 instances
   * - 5
     - aa3aaa6 (RTL 91ea6ed)
     - detailed routing, extracted
     - -20.7
     - -0.593
     - 9.7
     - 0
     - 0 (router)
     - 410,530 instances with fill, 172,305 without
   * - 9
     - c8a66d9 tree (fetch only, no target)
     - global placement
     - -92.3
     - -1.68
     - -52.4
     - not recorded
     - not run
     - 21,838 synthesized
   * - 10
     - c8a66d9
     - global placement
     - -44.2
     - -0.573
     - -69.6
     - not recorded
     - not run
     - 19,299 synthesized
   * - 11
     - c8a66d9 with a 1050 ps target
     - global placement
     - -237.3
     - -104.8
     - -34.3
     - not recorded
     - not run
     - not recorded
   * - 12
     - 33d4cc6 (RTL c8a66d9)
     - global placement
     - -44.2
     - -0.573
     - -69.6
     - not recorded
     - not run
     - 19,299 synthesized, 22,204 placed
   * - 12
     - 2c0ddcf (RTL c8a66d9)
     - clock tree, repaired
     - 2.5
     - 0.0
     - 8.6
     - not routed
     - not run
     - 161,851 instances
   * - 12
     - 2c0ddcf (RTL c8a66d9)
     - global routing, repaired
     - 3.9
     - 0.0
     - 9.1
     - 0
     - not run
     - 166,120 instances
   * - 13
     - d4cd511 (RTL c8a66d9)
     - global placement
     - -44.2
     - -0.573
     - -69.6
     - 0.100
     - not run
     - 19,299 synthesized, 22,204 placed
   * - 13
     - d4cd511 (RTL c8a66d9)
     - clock tree, repaired
     - 2.5
     - 0.0
     - 8.6
     - not routed
     - not run
     - 161,851 instances
   * - 13
     - d4cd511 (RTL c8a66d9)
     - global routing, repaired
     - 4.4
     - 0.0
     - 7.9
     - 0
     - not run
     - 166,287 instances
   * - 13
     - d4cd511 (RTL c8a66d9)
     - detailed routing, extracted (hold at FF)
     - -10.9
     - -0.025
     - -10.7
     - 0
     - 0 (router)
     - 166,287 instances
   * - 13
     - d4cd511 (RTL c8a66d9)
     - ECO, 10 threshold swaps, extracted (hold at FF)
     - 21.6
     - 0.0
     - 0.3
     - 0
     - 0 (router)
     - 166,287 instances
   * - 13
     - d4cd511 (RTL c8a66d9)
     - final, extracted (hold at SS)
     - 21.7
     - 0.0
     - 26.6
     - 0
     - 0 (router)
     - 392,133 instances with fill and decap, 166,287 without
   * - 14
     - 0cead7d ECO on run 13's routing
     - ECO, 11 threshold swaps, extracted (hold at FF)
     - 21.6
     - 0.0
     - 0.3
     - 0
     - 0 (router)
     - 166,287 instances
   * - 14
     - ad412b7 (RTL c8a66d9)
     - sign-off, worst of SS, TT and FF in func
     - 21.6
     - 0.0
     - 0.3
     - 0
     - 49,886 deck markers, routing rules failed (patch wires lost)
     - 21,941 in 159,073 cells
   * - 15
     - 55a5f4c ECO on run 13's routing
     - sign-off of drc, lvs, parasitics and routing only
     - 21.6 (final stage's report)
     - 0.0
     - 26.6 (SS)
     - 0
     - pass
     - 159,073 cells
   * - 16
     - 6efae17 (RTL c8a66d9, synthesis of a033f0e)
     - global placement
     - -159.4
     - -3.748
     - -6.4
     - 0.099
     - not run
     - 19,292 synthesized, 21,480 placed
   * - 16
     - 6efae17 (RTL c8a66d9)
     - clock tree, repaired
     - 2.0
     - 0.0
     - 9.2
     - not routed
     - not run
     - 157,667 instances
   * - 16
     - 6efae17 (RTL c8a66d9)
     - global routing, before repair
     - -60.8
     - -1.863
     - -3.8
     - 0
     - not run
     - 1.24 m of global routes
   * - 16
     - 9f21ddf (RTL c8a66d9)
     - global routing, repaired
     - 11.1
     - 0.0
     - 10.0
     - 0
     - not run
     - 159,938 instances
   * - 16
     - f6ddb13 ECO on 9f21ddf's routing
     - detailed routing, extracted (hold at FF)
     - -19.6
     - -0.029
     - -6.2
     - 0
     - 0 (router)
     - 159,938 instances
   * - 16
     - f6ddb13 ECO on 9f21ddf's routing
     - ECO, 140 threshold swaps, extracted (hold at FF)
     - 11.5
     - 0.0
     - -6.2
     - 0
     - 0 (router)
     - 159,938 instances
   * - 16
     - f6ddb13
     - final, extracted (hold at SS)
     - 11.5
     - 0.0
     - 24.6
     - 0
     - 0 (router)
     - 385,950 instances with fill and decap
   * - 17
     - 39c85cd (RTL c8a66d9), clean clone
     - global placement
     - -159.4
     - -3.748
     - -6.4
     - 0.099
     - not run
     - same netlist as run 16
   * - 17
     - 39c85cd (RTL c8a66d9), clean clone
     - clock tree, repaired
     - 2.0
     - 0.0
     - 9.2
     - not routed
     - not run
     - 157,667 instances
   * - 17
     - 39c85cd (RTL c8a66d9), clean clone
     - global routing, repaired
     - 11.1
     - 0.0
     - 10.0
     - 0
     - not run
     - 159,938 instances
   * - 17
     - cd5bc9f repair stage on 39c85cd's routing
     - repair stage, after its clock and shift steps (worst of SS and FF, hold at FF)
     - -27.3
     - not recorded
     - -11.6
     - 0
     - stopped (DRT-1231 in the third pass)
     - 161,058 instances after the repair
   * - 18
     - 93d510e (RTL c8a66d9), clean clone, release run
     - global placement
     - -159.4
     - -3.748
     - -6.4
     - not recorded
     - not run
     - 135,295 cells synthesized
   * - 18
     - 93d510e (RTL c8a66d9), clean clone, release run
     - clock tree, repaired
     - 2.0
     - 0.0
     - 9.2
     - not routed
     - not run
     - 157,667 instances
   * - 18
     - 93d510e (RTL c8a66d9), clean clone, release run
     - global routing, repaired
     - 11.1
     - 0.0
     - 10.0
     - 0
     - not run
     - 159,938 instances
   * - 18
     - 883d076 repair stage on 93d510e's routing
     - repair stage, after its clock and shift steps (worst of SS and FF, hold at FF)
     - -30.8
     - -0.554
     - -10.9
     - 0
     - router stopped three times (DRT-1231); full re-route 0 violations, 900 nets without wires, stage stopped
     - 161,086 instances after the repair
   * - 19
     - 5c9d510 (RTL c8a66d9), clean clone, release run
     - global routing, repaired
     - 11.1
     - 0.0
     - 10.0
     - 0
     - not run
     - 159,938 instances
   * - 19
     - 5c9d510 (RTL c8a66d9), clean clone, release run
     - detailed routing
     - not timed
     - not timed
     - not timed
     - 0
     - 0 violations, 999,049 um
     - 159,938 instances
   * - 19
     - 5c9d510 (RTL c8a66d9), clean clone, release run
     - repair stage before its changes, extracted (worst of SS and FF, hold at FF)
     - -27.3
     - -0.513
     - -11.6
     - 0
     - full route after the repair: 0 violations, 1,003,563 um
     - 161,058 instances after the repair
   * - 19
     - 5c9d510 (RTL c8a66d9), clean clone, release run
     - ECO stage, extracted, after 88 threshold swaps (setup at SS, hold at FF)
     - -13.2
     - -0.022
     - -50.3
     - 0
     - 0
     - 161,058 instances
   * - 19
     - 5c9d510 (RTL c8a66d9), clean clone, release run
     - sign-off, final database (setup at SS, hold at FF)
     - 1.5
     - 0.0
     - -50.3
     - 0
     - drc, lvs, routing pass
     - 153,844 cells placed, 21,639 um2 of cells
   * - 20
     - 94909b3 (RTL c8a66d9), clean clone, release run
     - clock tree, repaired (gates sized and cloned at the tree stage)
     - 0.9
     - 0.0
     - 5.0
     - not routed
     - not run
     - 160,690 instances
   * - 20
     - 94909b3 (RTL c8a66d9), clean clone, release run
     - global routing, repaired
     - 4.9
     - 0.0
     - 8.5
     - 0
     - not run
     - 163,172 instances
   * - 20
     - 94909b3 (RTL c8a66d9), clean clone, release run
     - detailed routing
     - not timed
     - not timed
     - not timed
     - 0
     - 0 violations, 1,004,704 um
     - 163,172 instances
   * - 20
     - 94909b3 (RTL c8a66d9), clean clone, release run
     - repair stage before its changes, extracted (worst of SS and FF, hold at FF)
     - -14.5
     - -0.041
     - 0.1
     - 0
     - full route after the repair: 0 violations, 1,004,571 um
     - 163,477 instances after the repair
   * - 20
     - 94909b3 (RTL c8a66d9), clean clone, release run
     - ECO stage, extracted, after 25 threshold swaps (setup at SS, hold at FF)
     - 14.0
     - 0.0
     - 4.0
     - 0
     - 0
     - 163,477 instances
   * - 20
     - 94909b3 (RTL c8a66d9), clean clone, release run
     - sign-off, final database (setup at SS, hold at FF)
     - 3.6 (shift); 14.0 (func)
     - 0.0
     - 0.9 (shift); 4.0 (func)
     - 0
     - drc, lvs, routing pass
     - 156,263 cells placed, 21,877 um2 of cells
   * - test
     - 1d058b7 (RTL c8a66d9), tree stage alone on run 20's stitched database
     - clock tree, repaired (balancing target fixed, trunks built again after the gate step)
     - 0.1
     - 0.0
     - 7.7
     - not routed
     - not run
     - 157,686 instances
   * - 21
     - 1d058b7 (RTL c8a66d9), clean clone, release run
     - clock tree, repaired
     - 0.1
     - 0.0
     - 7.7
     - not routed
     - not run
     - 157,686 instances
   * - 21
     - 1d058b7 (RTL c8a66d9), clean clone, release run
     - global routing, repaired
     - 11.9
     - 0.0
     - 9.9
     - 0
     - not run
     - 159,932 instances
   * - 21
     - 1d058b7 (RTL c8a66d9), clean clone, release run
     - detailed routing
     - not timed
     - not timed
     - not timed
     - 0
     - 0 violations, 1,001,105 um
     - 159,932 instances
   * - 21
     - 1d058b7 (RTL c8a66d9), clean clone, release run
     - repair stage before its changes, extracted (worst of SS and FF, hold at FF)
     - 14.3
     - 0.0
     - -8.4
     - 0
     - full route after the repair: 0 violations, 1,001,033 um
     - 160,337 instances after the repair
   * - 21
     - 1d058b7, clean clone; the ECO stage again at f198bf9 on the same build
     - ECO stage, extracted, after 5 hold swaps and 1 slew swap (setup at SS, hold at FF)
     - 19.2
     - 0.0
     - 7.0
     - 0
     - 0
     - 160,337 instances
   * - 21
     - 1d058b7, clean clone; the ECO stage again at f198bf9 on the same build
     - sign-off, final database (setup at SS, hold at FF)
     - 13.5 (shift); 19.2 (func)
     - 0.0
     - -5.96 (shift, 1 endpoint); 7.0 (func)
     - 0
     - drc, lvs, routing pass
     - 153,123 cells placed, 21,650 um2 of cells
   * - 21b
     - 80e26cc on run 21's build, from the repair stage
     - repair stage before its changes, extracted (worst of SS and FF, hold at FF)
     - 14.3
     - 0.0
     - -8.4
     - 0
     - full route after the repair: 0 violations, 1,001,084 um
     - 160,338 instances after the repair
   * - 21b
     - 80e26cc on run 21's build, from the repair stage
     - ECO stage, extracted, after 6 hold swaps and 1 slew swap (setup at SS, hold at FF)
     - 17.4
     - 0.0
     - 6.2
     - 0
     - 0
     - views committed in fd37490; sign-off not run
   * - 22
     - 80e26cc (RTL c8a66d9), clean clone, release run
     - clock tree and global routing, repaired
     - 0.1; 11.9
     - 0.0
     - 7.7; 9.9
     - 0
     - not run
     - as run 21 (tree database equal; one net's guides differ)
   * - 22
     - 80e26cc (RTL c8a66d9), clean clone, release run
     - detailed routing
     - not timed
     - not timed
     - not timed
     - 0
     - 0 violations, 1,001,060 um
     - 159,932 instances
   * - 22
     - 80e26cc (RTL c8a66d9), clean clone, release run
     - repair stage before its changes, extracted (worst of SS and FF, hold at FF)
     - 18.6
     - 0.0
     - -7.9
     - 0
     - full route after the repair: 0 violations, 1,001,161 um
     - 160,372 instances after the repair
   * - 22
     - 80e26cc (RTL c8a66d9), clean clone, release run
     - ECO stage, extracted, after 3 hold swaps and 1 slew swap (setup at SS, hold at FF)
     - 17.4
     - 0.0
     - 7.9
     - 0
     - 0
     - 160,372 instances
   * - 22
     - 80e26cc, clean clone moved to fd37490 (views only)
     - sign-off, final database (setup at SS, hold at FF)
     - 16.0 (shift); 17.4 (func)
     - 0.0
     - 7.2 (shift); 7.7 (func)
     - 0
     - drc, lvs, routing pass
     - 153,158 cells placed, 21,652 um2 of cells
   * - 22
     - 8cb5c9a on run 22's build (its views and csv), second sign-off
     - sign-off, final database (setup at SS, hold at FF): SIGNOFF PASS, 30 passed
     - 16.0 (shift); 17.4 (func)
     - 0.0
     - 7.2 (shift); 7.7 (func)
     - 0
     - drc, lvs, routing pass
     - rebuilt 10 of 10, record 18 of 18
   * - 23
     - af941bf, clone with run 22's checkpoints up to global routing
     - detailed routing from a full global route of the placement
     - not timed
     - not timed
     - not timed
     - 0
     - 0 violations, 1,002,149 um (a second route from another global routing database: equal DEF)
     - 159,932 instances
   * - 23
     - af941bf
     - repair stage before its changes, extracted (setup at SS, hold at FF)
     - 18.2
     - 0.0
     - -16.2
     - 0
     - routing step: 0 violations, 154,804 nets
     - 160,324 instances after the repair
   * - 23
     - af941bf
     - ECO stage, extracted, after 1 setup, 5 hold and 1 slew swap (setup at SS, hold at FF)
     - 12.8
     - 0.0
     - 3.8
     - 0
     - 7 slew violations left
     - 160,324 instances
   * - 23
     - af941bf
     - sign-off, final database (setup at SS, hold at FF): SIGNOFF FAIL, 26 passed; slack, electrical, rebuilt failed
     - -0.68 (func, capture); shift passes
     - 0.0
     - passes
     - 0
     - drc, lvs, routing pass; 7 pins over 320 ps (worst 336.8 ps)
     - rebuilt 1 of 10 against run 22's views
   * - 24
     - 162e88f
     - repair stage before its changes, extracted, parasitics read before the constraints (setup at SS, hold at FF); run 23's checkpoints up to the routing stage
     - 16.6
     - 0.0
     - -17.7
     - 0
     - routing step: 0 violations, 154,742 nets, 1,000,959 um
     - 160,262 instances after the repair
   * - 24
     - 162e88f
     - ECO stage, extracted, after 5 setup, 10 hold and 12 slew swaps (9 cells to SLVT) (setup at SS, hold at FF)
     - 20.3
     - 0.0
     - 4.0
     - 0
     - no pin over 304 ps (8 over 320 ps and 22 over 304 ps before)
     - 160,262 instances
   * - 24
     - 162e88f
     - sign-off, final database (setup at SS, hold at FF): SIGNOFF FAIL, 26 passed; slack and electrical failed only on their pending rows, rebuilt open against run 22's views
     - 20.3 (func, capture); 4.96 (shift)
     - 0.0
     - 4.0 (func, capture); 6.5 (shift)
     - 0
     - drc, lvs, routing pass; worst slew 301.9 ps
     - rebuilt 1 of 10 against run 22's views; run 24's views committed in 180e576
   * - 25
     - 162e88f (moved to 180e576 before sign-off, no stage input changed)
     - clean run, routing stage (second try; the first was killed for want of memory beside run 24's sign-off)
     - as run 23
     - as run 23
     - as run 23
     - 0
     - guides and report equal to run 23's
     - as run 23
   * - 25
     - 162e88f, 180e576
     - sign-off, final database (setup at SS, hold at FF): SIGNOFF PASS, 29 passed; the final DEF and netlist equal run 24's
     - 20.3 (func, capture); 4.96 (shift)
     - 0.0
     - 4.0 (func, capture); 6.5 (shift)
     - 0
     - drc, lvs, routing pass; worst slew 301.9 ps
     - rebuilt 10 of 10 against run 24's views; own checks: clock tree and model window fail
   * - 26
     - 8701283 (RTL df74304)
     - placement (global placement, repair and legalization), placement parasitics
     - -206.4
     - -4.968
     - -6.5
     - not recorded
     - not run
     - 167,626 instances
   * - 26
     - 8701283
     - clock tree and repair (placement parasitics, built tree)
     - 0.3
     - 0.0
     - 6.4
     - n/a
     - not run
     - 158,844 instances; shift stage at SS: scan_en setup -1104.9 ps before, +48.7 and +100.6 ps after its two repair calls; shift hold +9.8 ps (SS) and +9.9 ps (FF)
   * - 26
     - 8701283
     - global routing and repair (global-route parasitics)
     - -47.9 routed; 10.7 repaired
     - -2.069 routed; 0.0 repaired
     - -5.2 routed; 5.7 repaired
     - 0
     - not run
     - 161,327 instances; 1,237,397 um of global routes; 2837 s at 12 threads, beside CI
   * - 26
     - 8701283
     - detailed routing (routing stage)
     - n/a
     - n/a
     - n/a
     - 0
     - 0 violations
     - 998,785 um, 1,495,719 vias; 5316 s at 12 threads, 48.9 GB peak with swap
   * - 26
     - 8701283
     - repair stage on the extracted routed design, before its full route (setup at SS, hold at FF)
     - -24.5
     - -0.029
     - -9.3
     - 0
     - 35 slew violations before
     - scan_en in shift at SS +37.0 ps on the routed parasitics (no change needed against the 30 ps margin); shift hold at FF -11.5 ps before, +10.0 ps after (234 buffers); func: 340 instances changed or added, 161,654 instances
   * - 26
     - 8701283
     - repair stage's full route
     - n/a
     - n/a
     - n/a
     - 0
     - 0 violations
     - 999,244 um, 1,498,164 vias; 4600 s at 12 threads, 49.0 GB peak with swap
   * - 26
     - 8701283
     - ECO stage, extracted, after 3 setup, 14 hold and 11 slew swaps (setup at SS, hold at FF)
     - 11.5
     - 0.0
     - 4.2
     - 0
     - 3 pins over 320 ps at SS after the swaps, worst 332.1 ps, drivers already SLVT (11 over 320 ps and 24 over 304 ps before)
     - 8 SLVT cells; -0.3 ps setup and +3.9 ps hold before the swaps
   * - 26
     - 8701283
     - final stage (filler, extraction; SS)
     - 11.5
     - 0.0
     - 28.9 (SS)
     - 0
     - wire20668/A 332.1 ps against 320 ps
     - 387,034 instances with filler
   * - 26
     - 6b60ff0 (documents only since 8701283)
     - sign-off, final database (setup at SS, hold at FF): SIGNOFF OPEN, 28 passed; electrical open on its pending row (3 pins over 320 ps)
     - 11.5
     - 0.0
     - 4.2 (FF)
     - n/a
     - drc 3 of 3
     - ir fed at the bump points: VDD 0.83% (5.26 mV), VSS 0.91% (5.76 mV); shift own check 2.61% (VDD, group 1); 70.55 mW
   * - 27
     - 0ea44a3 (run 26's build up to the repair stage)
     - ECO stage: threshold swaps, then the slew step (2 drivers resized) and its routing step (8 nets)
     - 11.5
     - 0.0
     - 4.2 (FF)
     - n/a
     - 0 violations
     - router passes 113, 35, 27, 0 violations; 3722.7 s at 12 threads, 49.0 GB peak; 23 nets differ from run 26's final DEF
   * - 27
     - 0ea44a3
     - final stage (filler, extraction; SS)
     - 11.6
     - 0.0
     - 28.9 (SS)
     - n/a
     - no pin over 320 ps
     - 387,033 instances with filler; 999,237 um, 1,498,188 vias
   * - 27
     - 731f2ba
     - sign-off, final database (setup at SS, hold at FF): SIGNOFF PASS, 29 passed (the first sign-off on 0414ddf failed electrical on the stale slew row alone)
     - 11.6
     - 0.0
     - 4.2 (FF)
     - n/a
     - drc 3 of 3
     - worst slew 302.2 ps at SS; ir 0.83% (VDD) and 0.91% (VSS) at the bump points; 70.55 mW
   * - 28
     - 46b6c9e (run 27's build, ``flow/eco_trunk_slvt.tcl`` outside the build)
     - trunk ECO: the 181 ``vclk`` trunk buffers to SLVT, no wire changed
     - 15.5
     - 0.0
     - 5.9 (FF)
     - n/a
     - no wire changed
     - flow timing of the swap on run 27's final database; ``vclk`` latest register 379.4 to 344.2 ps at SS
   * - 28
     - 46b6c9e
     - final stage (filler, extraction; SS)
     - 15.5
     - 0.0
     - 29.8 (SS)
     - n/a
     - no pin over 320 ps
     - 387,033 instances with filler; 632.2 s at 8 threads
   * - 28
     - a3506b7
     - sign-off, final database (setup at SS, hold at FF): SIGNOFF PASS, 29 passed
     - 15.5
     - 0.0
     - 5.9 (FF)
     - n/a
     - drc 3 of 3
     - own clock tree check passes (344.2 ps, port registers inside); models' window 2.2 ps under its low end; ir 1.04% (VDD) and 1.10% (VSS); 71.99 mW
   * - 29
     - f7b72b4 (clean clone, ``make signoff THREADS=10``)
     - clock tree and repair (placement parasitics, built tree)
     - 0.8
     - 0.0
     - 9.7
     - n/a
     - not run
     - 157,495 instances; balancing target 370.1 ps (run 26: 410.0 ps), 1129 delay buffers; shift stage at SS: scan_en setup -1104.6 ps before, +48.8 and +100.3 ps after its two repair calls; shift hold +10.2 ps (SS) and +10.0 ps (FF)
   * - 29
     - f7b72b4
     - global routing and repair (global-route parasitics)
     - -50.2 routed; 9.8 repaired
     - -1.325 routed; 0.0 repaired
     - -6.4 routed; 9.3 repaired
     - 0
     - not run
     - 160,084 instances; 1,234,554 um of global routes; 4319 s at 10 threads, of which about 31 minutes paused while CI ran
   * - 29
     - f7b72b4
     - detailed routing (routing stage)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 violations
     - 996,126 um, 1,489,246 vias, 3700 s at 10 threads, 48.9 GB peak with swap
   * - 29
     - f7b72b4
     - repair stage (routed extraction; clock, ``scan_en``, shift and func steps, full route)
     - -14.1 routed
     - -61.3 routed
     - -7.2 routed
     - n/a
     - 0 violations
     - 1 clock gate sized up and cloned; ``scan_en`` in shift +32.5 ps; shift hold at FF +10.0 ps with 339 buffers; 497 func instances changed or added; full route of 155,050 nets, 2979 s, 48.9 GB
   * - 29
     - f7b72b4
     - ECO stage (swaps, slew step and its routing)
     - 13.8
     - 0.0
     - -5.4 (FF)
     - n/a
     - 0 violations
     - 97 threshold swaps; 3 drivers resized; the slew step's routing 2129 s
   * - 29
     - f7b72b4
     - final stage (SS)
     - 14.6
     - 0.0
     - 29.8 (SS)
     - n/a
     - not run
     - own clock tree check on a copy: pass at SS (346.9 ps, mean 317.9 ps), fail at FF (21 port registers up to 2.3 ps over); func hold at FF -5.3 ps at ``u_queue.macro[1].u_ram.u_macro/wd_in[179]``; stopped while writing the views
   * - 30
     - 219f4c1 (run 29's build)
     - ECO stage (trunk levels 3 and 4 to SLVT, swaps, slew and hold steps, routing)
     - 11.3
     - 0.0
     - -5.0 (FF) before the buffers
     - n/a
     - 0 violations
     - 6 trunk buffers to SLVT, 82 threshold swaps, 3 drivers resized, 140 delay buffers at 139 endpoints; 288 nets routed again, 2873 s, 48.5 GB
   * - 30
     - 219f4c1
     - final stage (SS)
     - 10.2
     - 0.0
     - 36.6 (SS)
     - n/a
     - 6 pins over 320 ps
     - own clock tree check pass at SS and FF; flow timing func hold at FF +4.9 ps, shift hold at FF -2.4 ps; its sign-off, stopped after 22 minutes (memory), had failed ``electrical`` on these 6 pins and ``slack`` on shift hold at FF (-2.356 ps, ``scan_in[9]``)
   * - 31
     - ac9c749 and c9132cb (clean clone)
     - clock tree and repair
     - 0.8
     - 0.0
     - 9.7
     - n/a
     - not run
     - ``1_synth.v``, ``4_place.odb``, ``5_scan.odb`` and ``6_cts.odb`` identical byte for byte to run 29's
   * - 32
     - 9a0af08 (run 29's build)
     - ECO stage (as run 30, and the shift hold step)
     - 11.3
     - 0.0
     - -5.0 (FF) before the buffers
     - n/a
     - 0 violations
     - 141 delay buffers at 140 endpoints (1 from shift); 290 nets routed again, 3141 s, 48.9 GB
   * - 32
     - 1f42159
     - slew swap stage (routed extraction)
     - 12.2
     - 0.0
     - 4.9 (FF)
     - n/a
     - no wire changed
     - 6 pins over 320 ps before (worst 357.9 ps), none after: 2 INVx1 drivers to SLVT, worst 313.1 ps
   * - 32
     - 1f42159
     - final stage (SS)
     - 11.7
     - 0.0
     - 36.6 (SS)
     - n/a
     - no pin over 320 ps
     - 386,327 instances with filler; 585 s
   * - 32
     - df0caff
     - sign-off, final database (setup at SS, hold at FF): SIGNOFF PASS, 29 passed
     - 11.7
     - 0.0
     - 4.9 (FF)
     - n/a
     - drc 3 of 3
     - own checks pass but the models' window (6.7 ps under its low end at SS, 6.3 ps at FF); clock tree 336.3 ps, port registers inside at SS and FF; ir 1.11% (VDD) and 0.76% (VSS); 69.95 mW
   * - 31
     - 8473dfd and 8beb10f (clean clone)
     - detailed routing (routing stage)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 violations
     - 996,126 um, 1,489,246 vias, as run 29; 5525 s at 10 threads with 27 minutes paused during CI, 48.9 GB peak
