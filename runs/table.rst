Runs
====

Runs 1 to 12 placed the first netlist (25,991 cells, depth 16), run 13 the later one
(26,198 cells), and runs 14 to 16 both. Every run went through detailed placement, at the slow
corner with the functional constraints and ideal clocks. Slack is priced on the global routes.
Hold is with ideal clocks, before the macros are clocked early. Overflow is the global route's,
in tracks. No run reached detailed routing, so no DRC count exists yet. Area is that of the cells
and macros.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (mm2)
     - record
   * - 1
     - placement
     - -4.329 [#]_
     - -8.336
     - -0.654
     - 43
     - not run
     - 2.385
     - placement-1
   * - 2
     - placement
     - +0.556
     - 0.000
     - -0.656
     - 32
     - not run
     - 2.388
     - placement-1
   * - 3
     - placement
     - +0.574
     - 0.000
     - -0.653
     - 63
     - not run
     - 2.392
     - placement-2
   * - 4
     - placement
     - +0.514
     - 0.000
     - -0.652
     - 28
     - not run
     - 2.389
     - placement-2
   * - 5
     - placement
     - +0.603
     - 0.000
     - -0.655
     - 9
     - not run
     - 2.391
     - placement-2
   * - 6
     - placement
     - +0.592
     - 0.000
     - -0.651
     - 5
     - not run
     - 2.390
     - placement-3
   * - 7
     - placement
     - +0.600
     - 0.000
     - -0.654
     - 2
     - not run
     - 2.389
     - placement-3
   * - 8
     - placement
     - +0.594
     - 0.000
     - -0.652
     - 0
     - not run
     - 2.389
     - placement-3
   * - 9
     - placement
     - -0.075
     - -0.209
     - -0.650
     - 0
     - not run
     - 2.396
     - placement-4
   * - 10
     - placement
     - +0.633
     - 0.000
     - -0.649
     - 0
     - not run
     - 2.400
     - placement-4
   * - 11
     - placement
     - +0.550
     - 0.000
     - -0.650
     - 2
     - not run
     - 2.402
     - placement-3
   * - 12
     - placement
     - +0.540
     - 0.000
     - -0.659
     - 0
     - not run
     - 2.399
     - placement-3
   * - 12, seed 2
     - placement
     - +0.623
     - 0.000
     - -0.656
     - 0
     - not run
     - 2.400
     - placement-3
   * - 12, seed 3
     - placement
     - +0.546
     - 0.000
     - -0.657
     - 0
     - not run
     - 2.400
     - placement-3

   * - 13
     - placement
     - +0.512
     - 0.000
     - -0.646
     - 10
     - not run
     - 2.409
     - placement-5
   * - 13, seed 2
     - placement
     - +0.527
     - 0.000
     - -0.651
     - 1
     - not run
     - 2.405
     - placement-5
   * - 13, seed 3
     - placement
     - +0.531
     - 0.000
     - -0.648
     - 1
     - not run
     - 2.409
     - placement-5
   * - 14, first netlist
     - placement
     - +0.512
     - 0.000
     - -0.660
     - 4
     - not run
     - 2.400
     - placement-5
   * - 14, later netlist
     - placement
     - +0.474
     - 0.000
     - -0.645
     - 4
     - not run
     - 2.406
     - placement-5

   * - 15, first netlist
     - placement
     - +0.378
     - 0.000
     - -0.654
     - 38
     - not run
     - 2.403
     - placement-5
   * - 15, later netlist
     - placement
     - +0.463
     - 0.000
     - -0.652
     - 6
     - not run
     - 2.408
     - placement-5

   * - 16, first netlist
     - placement
     - +0.494
     - 0.000
     - -0.659
     - 1
     - not run
     - 2.399
     - placement-6
   * - 16, later netlist
     - placement
     - +0.509
     - 0.000
     - -0.646
     - 7
     - not run
     - 2.408
     - placement-6

   * - 17, first netlist
     - GDS
     - +0.272 [#]_
     - 0.000
     - +0.040
     - 5
     - 0 [#]_
     - 2.461
     - route-1
   * - 18, depth 8
     - finish
     - +0.758
     - 0.000
     - +0.024
     - 3
     - 0
     - not kept
     - route-1, route-2
   * - 19, depth 8
     - GDS
     - +0.200
     - 0.000
     - +0.103
     - 6
     - 0
     - 2.259
     - route-2
   * - 20, depth 8
     - GDS
     - +0.242
     - 0.000
     - +0.101
     - 2
     - 0
     - 2.262
     - route-2
   * - 21, depth 8, clean clone of cac4ff8
     - whole sign-off
     - +0.242
     - 0.000
     - +0.101
     - 2
     - 0
     - 2.262
     - signoff-1
   * - 22, no placement buffering, shared ties
     - global route
     - +0.710 [#]_
     - 0.000
     - +0.077
     - 6
     - not run
     - -
     - route-3
   * - 23, no rail vias by the south mouth
     - global route
     - +0.503
     - 0.000
     - +0.077
     - 3
     - not run
     - -
     - route-3
   * - 24, straps 100 um apart
     - global route
     - +0.519
     - 0.000
     - +0.088
     - 34
     - not run
     - -
     - route-3
   * - 25, rail vias at cut width
     - global route
     - +0.796
     - 0.000
     - +0.077
     - 12
     - not run
     - -
     - route-3
   * - 26, cells at 50% above the south strip
     - global route
     - +0.556
     - 0.000
     - +0.007
     - 43
     - not run
     - -
     - route-3
   * - 27, 4 um straps centred in gcells
     - global route
     - +1.070
     - 0.000
     - +0.084
     - 29
     - not run
     - -
     - route-3
   * - 28, macro taps after the tree
     - GDS
     - +1.043
     - 0.000
     - +0.085
     - -
     - 0
     - -
     - clock-tree-1
   * - 29, tree without the macros
     - GDS
     - +0.631
     - 0.000
     - +0.079
     - 3
     - 0
     - -
     - clock-tree-1
   * - 30, frozen RTL 4b2ca7d, whole sign-off
     - GDS
     - +0.102
     - 0.000
     - +0.059
     - 3
     - 0
     - 2.249
     - signoff-2
   * - E1, ECO on run 29
     - GDS
     - +0.604
     - 0.000
     - +0.085
     - -
     - 0
     - -
     - eco-1
   * - E2, ECO on run 29, register leaves
     - GDS
     - +0.605
     - 0.000
     - +0.079
     - -
     - 0
     - -
     - eco-1
   * - 31, trim cells beside the pins, second sizing
     - GDS
     - +1.079
     - 0.000
     - +0.078
     - 7
     - 0
     - -
     - clock-tree-1
   * - 32, release 1.0 (d820860 and c12f555), whole sign-off
     - GDS
     - +1.106
     - 0.000
     - +0.098
     - 6
     - 0
     - 2.249
     - release-1.0
   * - E3, ECO on run 30, whole sign-off
     - GDS
     - +0.102
     - 0.000
     - +0.058
     - -
     - 0
     - 2.250
     - signoff-2
   * - E4, ECO on run 32, release 1.0
     - GDS
     - +0.244
     - 0.000
     - +0.098
     - -
     - 0
     - 2.250
     - release-1.0
   * - T1, trim stage on run 32's route, sizes only (failed as it must)
     - trim
     - +1.118
     - 0.000
     - +0.053
     - -
     - 0
     - 2.249
     - clock-tree-2
   * - 33, release 1.1 attempt 1 (bf53cf4), whole sign-off
     - GDS
     - +1.106
     - 0.000
     - +0.098
     - 6
     - 0
     - 2.249
     - release-1.1
   * - E5, ECO on run 33, release 1.1 attempt 1
     - GDS
     - +0.245
     - 0.000
     - +0.098
     - -
     - 0
     - 2.250
     - release-1.1
   * - e3, ECO flops by their logic on run 32
     - GDS
     - +1.031
     - 0.000
     - +0.098
     - -
     - -
     - 2.250
     - eco-2
   * - e4, the same ECO on run 33
     - GDS
     - +1.031
     - 0.000
     - +0.098
     - -
     - -
     - 2.250
     - release-1.1
   * - 34, release 1.1 (f7d065b), whole sign-off
     - GDS
     - +1.106
     - 0.000
     - +0.098
     - 6
     - 0
     - 2.249
     - release-1.1
   * - E6, ECO on run 34, release 1.1
     - GDS
     - +1.031
     - 0.000
     - +0.098
     - -
     - 0
     - 2.250
     - release-1.1
   * - 35, spare islands (20) and decap, tie nets named as their cells
     - GDS
     - +1.016 [#]_
     - 0.000
     - +0.078
     - 8
     - 0
     - 2.256
     - spares-1
   * - 36, tie nets renamed
     - GDS
     - +1.016
     - 0.000
     - +0.078
     - 8
     - 0
     - 2.256
     - spares-1
   * - E7, ECO on run 35
     - GDS
     - +0.752
     - 0.000
     - +0.078
     - -
     - 0
     - -
     - spares-1
   * - M1, metal revision on E7
     - GDS
     - +0.752
     - 0.000
     - +0.078
     - -
     - 0
     - -
     - spares-1
   * - 37, staggered spare grid (24 islands)
     - GDS
     - +1.016
     - 0.000
     - +0.078
     - 21
     - 0
     - 2.265
     - spares-1
   * - E8, ECO on run 37
     - GDS
     - +0.483
     - 0.000
     - +0.072
     - -
     - 0
     - 2.267
     - spares-1
   * - M2, metal revision on E8, buffered long nets
     - GDS
     - +0.483
     - 0.000
     - +0.072
     - -
     - 0
     - 2.267
     - spares-1
   * - 38, release 1.2 (4eabc33), whole sign-off
     - GDS
     - +0.005
     - 0.000
     - +0.102
     - 21
     - 0
     - 2.265
     - release-1.2
   * - E9, ECO on run 38, release 1.2
     - GDS
     - +0.115
     - 0.000
     - +0.102
     - -
     - 0
     - 2.267
     - release-1.2
   * - M3, metal revision on E9, release 1.2
     - GDS
     - +0.115
     - 0.000
     - +0.102
     - -
     - 0
     - 2.267
     - release-1.2
   * - N1, run 38's flow without decap
     - GDS
     - +0.089 [#]_
     - 0.000
     - +0.099
     - 23
     - 0
     - -
     - closure-1.3
   * - EN1, ECO on N1
     - GDS
     - +0.091
     - 0.000
     - +0.100
     - -
     - 0
     - -
     - closure-1.3
   * - 39, timing as sign-off, transition bound, decap after global route, 8 threads
     - GDS
     - +0.800
     - 0.000
     - +0.111
     - 3
     - 0
     - 2.280
     - closure-1.3
   * - 40, the same at 4 threads
     - GDS
     - +0.800
     - 0.000
     - +0.111
     - 3
     - 0
     - 2.280
     - closure-1.3
   * - E10, ECO on run 40
     - GDS
     - +1.054
     - 0.000
     - +0.111
     - -
     - 0
     - 2.282
     - closure-1.3
   * - M4, metal revision on E10
     - GDS
     - +1.054
     - 0.000
     - +0.111
     - -
     - 0
     - 2.282
     - closure-1.3
   * - 41, release 1.3 (3a6823d), whole sign-off
     - GDS
     - +0.800
     - 0.000
     - +0.111
     - 3
     - 0
     - 2.280
     - release-1.3
   * - E11, ECO on run 41, release 1.3
     - GDS
     - +1.054
     - 0.000
     - +0.111
     - -
     - 0
     - 2.282
     - release-1.3
   * - M5, metal revision on E11, release 1.3
     - GDS
     - +1.054
     - 0.000
     - +0.111
     - -
     - 0
     - 2.282
     - release-1.3

   * - 42, first gated RTL, buffer-only tree at 60 ps [#]_
     - finish
     - +0.850
     - 0.000
     - +0.130
     - not kept
     - 0
     - -
     - closure-1.4
   * - 43, all sixteen gates, buffers from drive 2
     - finish, after the SRAM trim failed once
     - +0.857
     - 0.000
     - +0.128
     - 16
     - 0
     - -
     - closure-1.4
   * - 44, delay-cell first hold pass
     - finish
     - +0.857
     - 0.000
     - +0.128
     - 16
     - 0
     - -
     - closure-1.4
   * - 45, hold chains as delay cells
     - finish
     - +0.857
     - 0.000
     - +0.109
     - 16
     - 0
     - 2.269
     - closure-1.4
   * - E12, ECO revision on 45
     - finish; frozen placement fails (one cell)
     - +1.030
     - 0.000
     - +0.109
     - -
     - 0
     - 2.271
     - closure-1.4
   * - M6, metal revision on E12
     - layout, 17 spares
     - -
     - -
     - -
     - -
     - 0
     - -
     - closure-1.4
   * - 46, release 1.4 attempt 1
     - GDS, SIGNOFF PASS
     - +0.857
     - 0.000
     - +0.109
     - 16
     - 0
     - 2.269
     - release-1.4
   * - E13, ECO revision on 46
     - GDS, frozen fails, stopped
     - -
     - -
     - -
     - -
     - 0
     - -
     - release-1.4
   * - 47, release 1.4 attempt 2
     - GDS, SIGNOFF PASS
     - +0.857
     - 0.000
     - +0.109
     - 16
     - 0
     - 2.269
     - release-1.4
   * - E14, ECO revision on 47
     - GDS, SIGNOFF PASS, correlation check fails
     - +1.030
     - 0.000
     - +0.109
     - -
     - 0
     - 2.271
     - release-1.4
   * - M7, metal revision on E14
     - GDS, SIGNOFF PASS
     - +1.030
     - 0.000
     - +0.109
     - -
     - 0
     - 2.271
     - release-1.4

   * - 48, release 1.4
     - GDS, SIGNOFF PASS
     - +0.857
     - 0.000
     - +0.109
     - 16
     - 0
     - 2.269
     - release-1.4
   * - E15, ECO revision on 48, release 1.4
     - GDS, SIGNOFF PASS
     - +1.030
     - 0.000
     - +0.109
     - -
     - 0
     - 2.271
     - release-1.4
   * - M8, metal revision on E15, release 1.4
     - GDS, SIGNOFF PASS
     - +1.030
     - 0.000
     - +0.109
     - -
     - 0
     - 2.271
     - release-1.4
   * - G1, 133 MHz grade, base's flow at 7.5 ns [#]_
     - GDS, SIGNOFF FAIL (record only)
     - +0.360
     - 0.000
     - +0.102
     - 6
     - 0
     - 2.267
     - closure-1.5
   * - T2a, G1 with the tree from drive 4
     - GDS, flow only
     - +0.289
     - 0.000
     - +0.096
     - 4
     - 0
     - 2.276
     - closure-1.5
   * - T2b, T2a with the keep-out west of the south mouth
     - GDS, flow only
     - +0.442
     - 0.000
     - +0.107
     - 1
     - 0
     - 2.277
     - closure-1.5
   * - G2, the grade as committed (T2b rebuilt)
     - GDS, SIGNOFF PASS
     - +0.444
     - 0.000
     - +0.107
     - 1
     - 0
     - 2.277
     - closure-1.5
   * - 49, release 1.5 (run 48 byte for byte)
     - GDS, SIGNOFF PASS
     - +0.857
     - 0.000
     - +0.109
     - 16
     - 0
     - 2.269
     - release-1.5
   * - E16, ECO revision on 49, release 1.5
     - GDS, SIGNOFF PASS
     - +1.030
     - 0.000
     - +0.109
     - -
     - 0
     - 2.271
     - release-1.5
   * - M9, metal revision on E16, release 1.5
     - GDS, SIGNOFF PASS
     - +1.030
     - 0.000
     - +0.109
     - -
     - 0
     - 2.271
     - release-1.5
   * - G3, 133 MHz grade, release 1.5 (G2 byte for byte)
     - GDS, SIGNOFF PASS
     - +0.444
     - 0.000
     - +0.107
     - 1
     - 0
     - 2.277
     - release-1.5
   * - D1, 2:1 derivative, three-row plan [#]_
     - global route
     - -1.994
     - -3.702
     - -0.665
     - 1,993
     - not run
     - 2.291
     - closure-1.6
   * - D1b, D1 with a 100 um passage west of the middle row
     - global route
     - +0.072
     - 0.000
     - -0.528
     - 1,113
     - not run
     - 2.272
     - closure-1.6
   * - D2, two-row plan
     - GDS, flow only
     - +0.694
     - 0.000
     - +0.104
     - 16
     - 0
     - 2.264
     - closure-1.6
   * - D3, D2 with 80 um free west of each column band
     - global route
     - +1.106
     - 0.000
     - +0.097
     - 18
     - not run
     - 2.258
     - closure-1.6
   * - D4, D2 with the passage between the mouths free
     - global route
     - +1.022
     - 0.000
     - +0.092
     - 0
     - not run
     - 2.255
     - closure-1.6
   * - D5, D4 with the hold margins and spare pitch
     - GDS, SIGNOFF FAIL (DRC M1.e)
     - +1.119
     - 0.000
     - +0.122
     - 3
     - 60
     - 2.272
     - closure-1.6
   * - D6, D5 with bank 1 off the track window
     - GDS, SIGNOFF PASS, overflow over
     - +0.791
     - 0.000
     - +0.126
     - 7
     - 0
     - 2.270
     - closure-1.6
   * - D7, D6 with the column bands' mouths free
     - GDS, SIGNOFF PASS
     - +1.181
     - 0.000
     - +0.116
     - 2
     - 0
     - 2.270
     - closure-1.6
   * - D8, the derivative as committed (D7 byte for byte)
     - GDS, checks 5/5
     - +1.181
     - 0.000
     - +0.116
     - 2
     - 0
     - 2.270
     - closure-1.6
   * - 50, release 1.6 attempt 1 (run 49 byte for byte)
     - GDS, SIGNOFF PASS
     - +0.857
     - 0.000
     - +0.109
     - 16
     - 0
     - 2.269
     - release-1.6
   * - E17, ECO revision on 50, release 1.6 attempt 1
     - GDS, SIGNOFF PASS
     - +1.030
     - 0.000
     - +0.109
     - -
     - 0
     - 2.271
     - release-1.6
   * - M10, metal revision on E17, release 1.6 attempt 1 (M9 byte for byte)
     - GDS, sign-off killed (out of memory)
     - -
     - -
     - -
     - -
     - -
     - 2.271
     - release-1.6
   * - G4, 133 MHz grade, release 1.6 attempt 1 (G3 byte for byte)
     - GDS, SIGNOFF PASS
     - +0.444
     - 0.000
     - +0.107
     - 1
     - 0
     - 2.277
     - release-1.6
   * - D9, 2:1 derivative, release 1.6 attempt 1 (D8 byte for byte)
     - GDS, SIGNOFF PASS
     - +1.181
     - 0.000
     - +0.116
     - 2
     - 0
     - 2.270
     - release-1.6
   * - 51, base with the STAT_POP mend [#]_
     - GDS, SIGNOFF FAIL (record only)
     - +0.817
     - 0.000
     - +0.110
     - 4
     - 0
     - 2.271
     - stat-pop-mend
   * - E18, ECO revision on 51
     - ECO fix stage, stopped (DPL-0033)
     - -
     - -
     - -
     - -
     - -
     - -
     - stat-pop-mend
   * - E19, E18 with every base net held
     - GDS, SIGNOFF FAIL (record only)
     - +0.281
     - 0.000
     - +0.110
     - -
     - 0
     - -
     - stat-pop-mend
   * - E20, E19 with the nets the patch joins free
     - GDS, SIGNOFF FAIL (record only)
     - +0.691
     - 0.000
     - +0.110
     - -
     - 0
     - 2.273
     - stat-pop-mend
   * - M11, metal revision on E19
     - GDS, sign-off stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - stat-pop-mend
   * - M12, metal revision on E20
     - GDS, SIGNOFF FAIL (record only)
     - +0.691
     - 0.000
     - +0.110
     - -
     - 0
     - 2.273
     - stat-pop-mend
   * - G5, 133 MHz grade with the STAT_POP mend
     - macro trim, stopped (u_ram_ctx5 0.480 ns)
     - -
     - -
     - -
     - -
     - -
     - -
     - stat-pop-mend
   * - G6, G5 with a tap reach of 2,000 um
     - macro trim, stopped (u_ram_ctx5 0.709 ns)
     - -
     - -
     - -
     - -
     - -
     - -
     - stat-pop-mend
   * - G7, G6 with a reach of 2,700 um and four trials
     - GDS, SIGNOFF FAIL (record only), overflow over the bound
     - +0.383
     - 0.000
     - +0.111
     - 62
     - 0
     - 2.287
     - stat-pop-mend
   * - t1, G7 with 150 x 150 um free east of the south mouth
     - GDS, flow only
     - +0.427
     - 0.000
     - +0.104
     - 31
     - 0
     - 2.282
     - stat-pop-mend
   * - t2, t1 with the mouth's keep-out 80 um deep
     - GDS, flow only
     - +0.316
     - 0.000
     - +0.099
     - 16
     - 0
     - 2.280
     - stat-pop-mend
   * - G8, t2 with a fast hold aim of 0.13 ns
     - GDS, flow only
     - +0.310
     - 0.000
     - +0.118
     - 16
     - 0
     - 2.284
     - stat-pop-mend
   * - D10, 2:1 derivative with the STAT_POP mend
     - GDS, SIGNOFF FAIL (record only)
     - +1.152
     - 0.000
     - +0.122
     - 0
     - 0
     - 2.273
     - stat-pop-mend
   * - 52, clean clone of 3a26889 (run 51 byte for byte)
     - GDS, SIGNOFF PASS
     - +0.817
     - 0.000
     - +0.110
     - 4
     - 0
     - 2.271
     - stat-pop-mend
   * - E21, ECO revision on 52 (E20 byte for byte)
     - GDS, SIGNOFF PASS
     - +0.691
     - 0.000
     - +0.110
     - -
     - 0
     - 2.273
     - stat-pop-mend
   * - M13, metal revision on E21 (M12 byte for byte)
     - GDS, SIGNOFF PASS
     - +0.691
     - 0.000
     - +0.110
     - -
     - 0
     - 2.273
     - stat-pop-mend
   * - G9, 133 MHz grade (G8 byte for byte)
     - GDS, SIGNOFF PASS, overflow over the bound
     - +0.310
     - 0.000
     - +0.118
     - 16
     - 0
     - 2.284
     - stat-pop-mend
   * - D11, 2:1 derivative (D10 byte for byte)
     - GDS, SIGNOFF PASS
     - +1.152
     - 0.000
     - +0.122
     - 0
     - 0
     - 2.273
     - stat-pop-mend
   * - E22, E21 with the ECO fix stage's setup margin at 0.8 ns
     - GDS, flow only
     - +0.830
     - 0.000
     - +0.113
     - -
     - 0
     - 2.273
     - eco-3
   * - M14, metal revision on E22
     - GDS, flow only
     - +0.830
     - 0.000
     - +0.113
     - -
     - 0
     - 2.273
     - eco-3
   * - 53, clean clone of 9d0c5b3 (run 52 byte for byte)
     - GDS, SIGNOFF PASS
     - +0.817
     - 0.000
     - +0.110
     - 4
     - 0
     - 2.271
     - eco-3
   * - E23, ECO revision on 53 (E22 byte for byte)
     - GDS, SIGNOFF PASS
     - +0.816
     - 0.000
     - +0.110
     - -
     - 0
     - 2.273
     - eco-3
   * - M15, metal revision on E23 (M14 byte for byte)
     - GDS, SIGNOFF PASS
     - +0.816
     - 0.000
     - +0.110
     - -
     - 0
     - 2.273
     - eco-3
   * - G10, 133 MHz grade (G9 byte for byte)
     - GDS, SIGNOFF PASS, overflow over the bound
     - +0.310
     - 0.000
     - +0.118
     - 16
     - 0
     - 2.284
     - eco-3
   * - D12, 2:1 derivative (D11 byte for byte)
     - GDS, SIGNOFF PASS
     - +1.152
     - 0.000
     - +0.122
     - 0
     - 0
     - 2.273
     - eco-3
.. [#] Run 1 is priced on the placement estimate. On the global routes it read +0.611 ns.
.. [#] Runs 17 and 18 are the stages' own extraction at the slow corner in the functional mode, and runs 19
   and 20 sign-off's worst over both modes and all corners, with propagated clocks. Hold is the worst over the
   corners.
.. [#] From run 17 on, DRC is the router's own count after the last stage. The kit's decks are named in the
   records where they ran.
.. [#] Runs 22 to 29 and E1 and E2 give the stages' own figures on the flow's extraction at the slow corner in the
   functional mode (global routes for runs 22 to 27) and hold at the fast corner; run 30 gives sign-off's worst over
   both modes and all corners. The RTL changed between runs 22 and 29 as its last changes landed (runs/rtl-freeze-2.rst).
.. [#] Runs 35 to 37, E7, E8, M1 and M2 give the stages' own figures on the flow's extraction at the slow corner
   in the functional mode and hold at the fast corner; runs 38, E9 and M3 give sign-off's worst over both modes
   and all corners.
.. [#] Runs N1 to M4 give sign-off's worst over both modes and all corners, from runs of its timing,
   layout and frozen groups alone (runs/closure-1.3.rst); runs 41, E11 and M5 from the whole run.
.. [#] Runs 42 to 45 give the finish stage's own figures on extraction at slow (setup) and fast (hold);
   runs 46 and later and E12 to M8 give sign-off's worst over both modes and all corners. Overflow is the last
   global route's (runs/closure-1.4.rst).
.. [#] Runs G1 to G3 are the 133 MHz grade at 7.5 ns. G1, G2 and G3 give sign-off's worst over both modes and all
   corners; T2a and T2b the finish stage's own figures on extraction at slow (setup) and fast (hold). Overflow
   is the last global route's, and area the flow's design area with the macros.
.. [#] Runs D1 to D8 are the 2:1 derivative at 8.333 ns. Runs reaching global route give the global route
   stage's own figures on the global routes after the tree and its repair (hold at the fast corner); runs D2, D6
   and D8 the finish stage's own figures on extraction; runs D5 and D7 sign-off's worst over both modes and all
   corners. Overflow is the last global route's, and area the flow's design area with the macros.
.. [#] Runs 51 to D12 give sign-off's worst over both modes and all corners where sign-off ran, and the
   finish stage's own figures on extraction at slow (setup) and fast (hold) for t1, t2, G8, E22 and M14. Overflow is
   the last global route's final count, which the target checks read, and area the flow's design area with
   the macros.
