Runs
====

Each row is one run of the flow from committed files. The commit is that of the RTL and scripts the run used. Slack is
at the SS corner with 5% OCV, 10% on the register files and 40 ps setup uncertainty, with ideal clocks and placement
parasitics unless the stage says otherwise. Hold is at SS with ideal clocks up to placement, and at the corner named
once a clock tree is built. DRC is not counted before detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - cells placed
   * - `slice placement run 1 <slice_place_1.rst>`_
     - ``ha_slice``, ENTRIES 48
     - 14bd09a
     - placement
     - -13.1
     - not recorded
     - +16.3
     - not run
     - not run
     - 9,368 (64% of the core)
     - 51,131
   * - `slice placement run 2 <slice_place_2.rst>`_
     - ``ha_slice``, ENTRIES 32
     - 048375d
     - placement
     - +0.1
     - 0
     - +16.4
     - not run
     - not run
     - 6,917 (63% of the core)
     - 35,563 (33,664 without taps and ties)
   * - slice placement run 3
     - ``ha_slice``, ENTRIES 32
     - 74f742d
     - placement
     - +0.2
     - 0
     - +16.1
     - not run
     - not run
     - 6,956 (64% of the core)
     - 35,663
   * - `slice placement run 4a <slice_place_4.rst>`_
     - ``ha_slice``, ENTRIES 32, pins on the short ends
     - 85dca62
     - placement
     - -2.2
     - -26.8
     - +16.3
     - not run
     - not run
     - 7,072 (65% of the core)
     - 36,149
   * - `slice placement run 4b <slice_place_4.rst>`_
     - ``ha_slice``, ENTRIES 32, second review's RTL
     - e9acf42
     - placement
     - -67.7
     - -22,254
     - +17.1
     - not run
     - not run
     - 7,195 (65% of the core)
     - 36,560
   * - slice placement run 5
     - ``ha_slice``, ENTRIES 32, flit gates fenced at the pins
     - 0d93422
     - placement
     - +1.6
     - 0
     - +15.8
     - not run
     - not run
     - 7,071 (64% of the core)
     - 36,420
   * - `slice route run 1 <slice_route_1.rst>`_
     - ``ha_slice``, ENTRIES 32, pins on the short ends
     - da819a8 (flow), 85dca62 (floorplan)
     - global route; detailed route stopped after its first round
     - -6.9 (SS, global-route parasitics)
     - -7.7
     - -22.5 (FF)
     - 154
     - not finished (20,264 after the first round)
     - 6,271 (7,684 with the register files, 70% of the core)
     - 41,440
   * - `slice route run 2a <slice_route_2.rst>`_
     - ``ha_slice``, ENTRIES 32, slice route run 1's stages
     - 455bdf9
     - global route
     - -52.7 (SS, global-route parasitics)
     - -1,602.6
     - -8.2 (FF)
     - 16
     - not run
     - 6,415 (7,773 with the register files, 70% of the core)
     - 42,613
   * - `slice route run 2b <slice_route_2.rst>`_
     - ``ha_slice``, ENTRIES 32, trimmed clock tree
     - 13487ea
     - GDS and views; sign-off run fails on slack, transition, IR drop, structure and gate simulation
     - -43.9 (SS, extracted; -13.1 at global route)
     - -274.9
     - -7.6 (FF), -11.2 at SS
     - 2
     - 0 (router), DRC check passed
     - 6,403 (7,816 with taps and register files, 70% of the core)
     - 42,423
   * - `slice route run 3 <slice_route_3.rst>`_
     - ``ha_slice``, ENTRIES 32, ECO on run 2b's routed database
     - ea98989
     - ECO, GDS and views; sign-off run fails on routing, DRC and LVS (router patches lost) and 6 slew pins
     - +8.3 (SS, sign-off)
     - 0
     - +3.9 (FF, sign-off)
     - not counted (changed nets only)
     - 0 (router), 18,758 in the sign-off check
     - 6,428 (7,841 with taps and register files, 71% of the core)
     - 42,732
   * - `slice route run 4 <slice_route_4.rst>`_
     - ``ha_slice``, ENTRIES 32, ECO on run 2b's routed database
     - e3fc322
     - ECO, GDS and views; sign-off passes all but the transition row, open with 6 pins
     - +8.3 (SS, sign-off)
     - 0
     - +3.9 (FF, sign-off)
     - not counted (changed nets only)
     - 0 (router), 0 in the sign-off check
     - 6,428 (7,841 with taps and register files, 71% of the core)
     - 42,732
   * - `slice route run 5 <slice_route_5.rst>`_
     - ``ha_slice``, ENTRIES 32, whole chain from a clean clone
     - 314f391
     - ECO, GDS and views; sign-off open on the transition row alone
     - +8.3 (SS, sign-off)
     - 0
     - +3.9 (FF, sign-off)
     - not counted (changed nets only)
     - 0 (router), 0 in the sign-off check
     - 6,428 (7,841 with taps and register files, 71% of the core)
     - 42,732
   * - `slice route run 6 <slice_route_6.rst>`_
     - ``ha_slice``, ENTRIES 32, slew stage on the ECO database of make signoff run 1
     - e2b91ab
     - slew stage with two drivers resized and 4 nets routed again, GDS and views; SIGNOFF PASS
     - +8.4 (SS, sign-off)
     - 0
     - +3.9 (FF, sign-off)
     - not counted (changed nets only)
     - 0 (router), 0 in the sign-off check
     - 6,428 (7,841 with taps and register files, 71% of the core)
     - 42,732
   * - `slice route run 7 <slice_route_7.rst>`_
     - ``ha_slice``, ENTRIES 32, clean rebuild on a new machine
     - efcd712
     - GDS and views; SIGNOFF PASS, every figure as run 6
     - +8.4 (SS, sign-off)
     - 0
     - +3.9 (FF, sign-off)
     - not counted (changed nets only)
     - 0 (router), 0 in the sign-off check
     - 6,428 (7,841 with taps and register files, 71% of the core)
     - 42,732
   * - `slice route run 8 <slice_route_8.rst>`_
     - ``ha_slice``, ENTRIES 32, clock path held to 70 ps, clean rebuild
     - 0e1694e
     - GDS and views; SIGNOFF PASS
     - +9.6 (SS, sign-off)
     - 0
     - +5.0 (FF, sign-off)
     - not counted (changed nets only)
     - 0 (router), 0 in the sign-off check
     - 6,492 (71% of the core with taps and register files)
     - 43,589
   * - `slice rev B run 1 <slice_revb_1.rst>`_
     - ``ha_slice`` rev B, ECO on rev A's final database
     - 69c8bb3
     - ECO, GDS and views; sign-off fails on setup, hold, transition and record
     - -153.9 (SS, sign-off)
     - -4,017 (SS, sign-off)
     - -12.3 (FF, sign-off)
     - not counted (changed nets only)
     - 0 (router), 0 in the sign-off check
     - 6,651
     - 45,277
   * - `slice rev B run 2 <slice_revb_2.rst>`_
     - ``ha_slice`` rev B, ECO on rev A's final database
     - 171c6d5
     - ECO and GDS, not signed off
     - -270.1 (SS, the stage's extraction)
     - -4,284.4 (SS, the stage's extraction)
     - -5.8 (FF, the stage's extraction)
     - not counted (changed nets only, congested)
     - 0 (router)
     - 6,706
     - 45,232
   * - `slice rev B run 3 <slice_revb_3.rst>`_
     - ``ha_slice`` rev B, ECO on rev A's final database
     - 30be007
     - ECO and a repair round on the extracted slice, GDS and views; detailed route does not converge; not signed off
     - -23.4 (SS, the stage's extraction; -35.8 before the round)
     - -25.7 (SS, the stage's extraction)
     - +2.0 (FF, the stage's extraction)
     - none (changed nets only)
     - 2,758 (router)
     - 6,776
     - 45,978
   * - `top placement run 1 <top_place_1.rst>`_
     - ``djembe_ha``
     - 048375d
     - global route, failed
     - -310.1 (-758.9 at global route)
     - -5,243
     - not recorded
     - 1,383,826
     - not run
     - 6,007 (11% of the rows)
     - 44,858
   * - `top placement run 2 <top_place_2.rst>`_
     - ``djembe_ha``
     - b2609a7 (flow), with run 1's netlist and slice views
     - global route, failed
     - -78.3 (-873.6 at global route)
     - -2,534
     - not recorded
     - 1,295,094
     - not run
     - not recorded
     - 45,592
   * - `top placement run 3a <top_place_3.rst>`_
     - ``djembe_ha``, short-end slice pins
     - 5f37555 (flow), RTL of c9b7f77
     - global route, failed
     - -97.2 (-682.1 at global route)
     - -832
     - not recorded
     - 284,466
     - not run
     - not recorded
     - 45,589
   * - `top placement run 3b <top_place_3.rst>`_
     - ``djembe_ha``
     - 5f37555
     - placement
     - -45.4
     - -263
     - not recorded
     - not run
     - not run
     - not recorded
     - 47,581
   * - `top placement run 4 <top_place_4.rst>`_
     - ``djembe_ha``, run 3b's placement
     - 697b17a (global route)
     - global route, failed
     - -718.5 at global route
     - -325,467 at global route
     - not recorded
     - 257,664
     - not run
     - not recorded
     - 47,581
   * - `top placement run 5 <top_place_4.rst>`_
     - ``djembe_ha``
     - 82059e0
     - global route, failed
     - +16.9 (-639.4 at global route)
     - 0
     - not recorded
     - 164,554
     - not run
     - not recorded
     - 41,209
   * - `top placement run 6 <top_place_4.rst>`_
     - ``djembe_ha``
     - 5846bde
     - global route, failed
     - -0.7 (-1,143.2 at global route)
     - -0.7
     - not recorded
     - 88,341
     - not run
     - not recorded
     - 35,331
   * - `top placement run 7 <top_place_4.rst>`_
     - ``djembe_ha``, bands sized for the west arm
     - bd8a4ef with the middle band at 68.04 um and the south band at 16.2 um
     - global route, failed
     - -3.9 (-1,075.2 at global route)
     - -3.9
     - not recorded
     - 32,182
     - not run
     - not recorded
     - 36,141
   * - `top placement run 8 <top_place_4.rst>`_
     - ``djembe_ha``, a channel between every two slices
     - 0d93422 (flow), RTL of bd8a4ef
     - global route, failed
     - -3.4 (-878.0 at global route)
     - -3.4
     - not recorded
     - 489
     - not run
     - not recorded
     - 36,960
   * - `top placement run 9 <top_place_9.rst>`_
     - ``djembe_ha``, run 8's flow on a new machine
     - b90114d
     - global route, failed
     - -0.4 (-963.2 at global route)
     - -0.4
     - not recorded
     - 812
     - not run
     - not recorded
     - 38,018
   * - `top placement run 9b <top_place_9.rst>`_
     - ``djembe_ha``, run 9's placement, M7 freed over the slices
     - b90114d placement, f23fdbf global route
     - global route, failed
     - -0.4 (-1,262.2 at global route)
     - -0.4
     - not recorded
     - 1,110
     - not run
     - not recorded
     - 38,018
   * - `top placement run 10 <top_place_9.rst>`_
     - ``djembe_ha``, west pins level with the middle band
     - f23fdbf without the alignment pass
     - global route, failed
     - -2.7 (-1,069.3 at global route)
     - -2.7
     - not recorded
     - 587
     - not run
     - not recorded
     - 38,186
   * - `top placement run 11 <top_place_9.rst>`_
     - ``djembe_ha``, repair buffers aligned in one round
     - f23fdbf
     - global route, failed
     - -25.4 (-1,107.6 at global route)
     - -36.3
     - not recorded
     - 595
     - not run
     - not recorded
     - 38,186
   * - `top placement run 12 <top_place_9.rst>`_
     - ``djembe_ha``, whole tracks, clock net left out, two alignment rounds
     - ea959ec without its band round
     - global route, failed
     - -25.4 (-884.8 at global route)
     - -36.3
     - not recorded
     - 126
     - not run
     - not recorded
     - 38,186
   * - `top placement run 13 <top_place_9.rst>`_
     - ``djembe_ha``, three alignment rounds
     - ea959ec
     - global route, failed
     - -25.4 (-974.1 at global route)
     - -36.3
     - not recorded
     - 98
     - not run
     - not recorded
     - 38,186
   * - `top placement run 14 <top_place_9.rst>`_
     - ``djembe_ha``, mesh crossing buffers 20 rows into the north band
     - f1c216d
     - global route, failed
     - -4.1 (-584.8 at global route)
     - -4.1
     - not recorded
     - 32
     - not run
     - not recorded
     - 38,070
   * - `top placement run 15 <top_place_15.rst>`_
     - ``djembe_ha``, routed slice's views, returns merged by column
     - 354ca00
     - global route, failed
     - -54.3 (-854.8 at global route)
     - -194.9
     - not recorded
     - 136
     - not run
     - not recorded
     - 38,949
   * - `top placement run 16 <top_place_15.rst>`_
     - ``djembe_ha``, slice read without its M6 obstruction
     - 354ca00
     - global route
     - -54.3 (-73.0 at global route)
     - -194.9 (-1,622.1 at global route)
     - not recorded
     - 0
     - not run
     - not recorded
     - 38,949
   * - `top route run 1a <top_route_1.rst>`_
     - ``djembe_ha``, placement of top placement run 14, first clock tree
     - c1d6aba (flow), ed1ec48 (placement)
     - global route, stopped in its repair
     - -1,047.6 (SS, global route), -53.6 after the tree
     - -302,391
     - -143.4 (FF, global route), +4.8 after the tree
     - 883
     - not run
     - 6,157 (after the tree)
     - 49,375 (after the tree)
   * - `top route run 1b <top_route_1.rst>`_
     - ``djembe_ha``, clock buffers off the slices' levels
     - 5d8b02f (flow), ed1ec48 (placement)
     - global route, stopped in its repair
     - -1,140.0 (SS, global route), -79.9 after the tree
     - not recorded
     - -122.0 (FF, global route), +4.1 after the tree
     - 547
     - not run
     - 6,454 (after the tree)
     - 53,429 (after the tree)
   * - `top route run 2 <top_route_2.rst>`_
     - ``djembe_ha``, placement of top placement run 16
     - 5e73b19 (flow), 354ca00 (placement)
     - global route, stopped in its repair
     - -536.7 (SS, global route), -73.0 after the tree
     - -212,302.3 (global route), -750.7 after the tree
     - -73.5 (SS, global route), -1.6 after the tree
     - 366
     - not run
     - 6,524 (after the tree)
     - 54,800 (after the tree)
   * - `top route run 3 <top_route_3.rst>`_
     - ``djembe_ha``, placement of top placement run 16
     - 922f1a4 (tree, global route), a9a0fc0 (detailed route), 552a5a1 (GDS)
     - GDS and sign-off run
     - -439.1 (SS, sign-off)
     - -156,200 (SS, sign-off)
     - -47.2 (FF, sign-off)
     - 10
     - 2,510 (router)
     - 6,573
     - 55,408
   * - `top route run 4 <top_route_4.rst>`_
     - ``djembe_ha``, placement of top placement run 16
     - 1ae3c9c
     - clock tree
     - -90.6 (SS, after the tree)
     - -588.8 (after the tree)
     - +4.2 (FF, after the tree)
     - not run
     - not run
     - 6,359 (after the tree)
     - 52,503 (after the tree)
   * - `top route run 5 <top_route_4.rst>`_
     - ``djembe_ha``, placement of top placement run 16
     - 7f7d567
     - global route
     - -245.2 (SS, global route, after repair)
     - -26,871.7 (global route, after repair)
     - -8.6 (SS, global route, after repair)
     - 3
     - not run
     - 6,037 (global route)
     - 46,341 (global route)
   * - `top route run 6 <top_route_6.rst>`_
     - ``djembe_ha``, global route of top route run 5
     - a01e8a3
     - GDS
     - -501.9 (SS, final stage's extraction)
     - not recorded
     - -41.1 (FF, final stage's extraction)
     - 3
     - 595 (router)
     - see the record
     - see the record
   * - `top route run 7 <top_route_7.rst>`_
     - ``djembe_ha``, launch buffers and crossing tiers
     - e474704
     - global route, stopped in its repair
     - -2,628.4 (SS, global route)
     - not recorded
     - -97.0 (FF, global route)
     - 155,242
     - not run
     - not recorded
     - 46,054 (placement)
   * - `top route run 8 <top_route_7.rst>`_
     - ``djembe_ha``, flow of top route run 5 from the floorplan
     - e1ba4db
     - global route
     - -228.7 (SS, global route, after repair)
     - not recorded
     - +1.9 (FF, global route, after repair)
     - 43
     - not run
     - 5,982 (global route)
     - 45,754 (global route)
   * - `top route run 9 <top_route_9.rst>`_
     - ``djembe_ha``, flow of run 8 with top placement run 17's changes, slice route run 5's views
     - 456eab4
     - detailed route, stopped after three rounds
     - -51.5 (SS, global route, after repair)
     - not recorded
     - -22.1 (FF, global route, after repair)
     - 0
     - 35,853 (router, third round)
     - 6,007 (global route)
     - 46,273 (global route)
   * - `top ECO run 1 <top_eco_1.rst>`_
     - ``djembe_ha``, routed database of top route run 3
     - bf60744
     - ECO repairs, stopped in the incremental global route
     - -102.1 (SS, routed and estimated)
     - not recorded
     - +2.0 (FF, routed and estimated)
     - not reached
     - not run
     - not recorded
     - 62,265
   * - `top placement run 17 <top_place_17.rst>`_
     - ``djembe_ha``, placed slice's views
     - 314f391
     - placement
     - -8.8
     - -8.8
     - not recorded
     - not run
     - not run
     - 5,714
     - 38,959
   * - `top placement run 17a <top_place_17.rst>`_
     - ``djembe_ha``, each port's own hash masks
     - 259ad57 (masks only)
     - placement
     - -13.6
     - -18.0
     - not recorded
     - not run
     - not run
     - 5,694
     - 39,159
   * - `top placement run 17b <top_place_17.rst>`_
     - ``djembe_ha``, and crossing buffers over 12 rows
     - 259ad57 (12 rows for the drops)
     - global route, stopped in its repair
     - -23.7 (placement)
     - -23.7 (placement)
     - not recorded
     - 0
     - not run
     - 5,694 (placement)
     - 38,799
   * - `top placement run 17c <top_place_17.rst>`_
     - ``djembe_ha``, and the drops over 24 rows
     - 259ad57
     - placement
     - -45.1
     - -45.1
     - not recorded
     - not run
     - not run
     - 5,684
     - 38,757
   * - `top route run 10 <top_route_10.rst>`_
     - ``djembe_ha``, route stage of run 9 again, then its global route with the tree held
     - 171c6d5
     - detailed route, stopped in the third round; global route
     - -44.4 (SS, global route, after repair)
     - -333.2
     - +2.0 (FF, global route, after repair)
     - 0
     - 35,945 (router, second round)
     - 6,008 (global route)
     - 46,274 (global route)
   * - `top route run 11 <top_route_11.rst>`_
     - ``djembe_ha``, run 9's tree, tree held and strap columns obstructed at global route
     - be98a4a
     - detailed route, stopped in the third round
     - -41.6 (SS, global route, after repair)
     - not recorded
     - +2.0 (FF, global route, after repair)
     - 0
     - 51,259 (router, second round)
     - not recorded
     - not recorded
   * - `top placement run 18a <top_place_18.rst>`_
     - ``djembe_ha``, run 9 with the crossing buffers in one row
     - 171c6d5 (place.tcl of 2069209)
     - detailed route, first round
     - -48.9 (SS, global route, after repair)
     - not recorded
     - +1.3 (FF, global route, after repair)
     - 0
     - 68,513 (router, first round)
     - not recorded
     - not recorded
   * - `top placement run 18b <top_place_18.rst>`_
     - ``djembe_ha``, run 9 with one shared copy of the hash masks
     - 171c6d5 (canonicalize.tcl of 2069209)
     - detailed route, first round
     - -188.8 (SS, global route, after repair)
     - not recorded
     - -1.6 (FF, global route, after repair)
     - 18
     - 36,516 (router, first round)
     - 6,070 (global route)
     - 46,942 (global route)
   * - `top route run 12 <top_route_12.rst>`_
     - ``djembe_ha``, run 9's placement, grid stack two cuts wide
     - cf840ff
     - detailed route, stopped in the second round
     - -82.4 (SS, global route, after repair)
     - -1,880.5
     - -2.6 (FF, global route, after repair)
     - 0
     - 60,220 (router, first round)
     - not recorded
     - 38,878 (placement)
   * - `top placement run 19 <top_place_19.rst>`_
     - ``djembe_ha``, run 12 with the register block and die-to-die mask copy held in the middle band
     - cf840ff and the held boxes of its record
     - detailed route, first round
     - -123.6 (SS, global route, after repair)
     - -688.6
     - +1.5 (FF, global route, after repair)
     - 0
     - 56,718 (router, first round)
     - not recorded
     - 39,741 (placement)
   * - `top route run 13 <top_route_13.rst>`_
     - ``djembe_ha``, run 12's tree, grid stack one cut wide on the tracks
     - 5c28dd4 (grid without its minimum-area step)
     - final database and GDS, sign-off without its DRC verdict
     - -274.8 (SS, final stage's extraction; -34.8 at global route)
     - -52,340.5
     - -15.2 (FF, final stage's extraction; +2.0 at global route)
     - 0
     - 3,483 (router, eighth round)
     - not recorded
     - 38,878 (placement)
   * - `make signoff run 1 <make_signoff_1.rst>`_
     - ``ha_slice``, whole chain from a clean clone
     - 7fa507d
     - ECO, GDS and views; sign-off open on the transition row alone
     - +8.3 (SS, sign-off)
     - 0
     - +3.9 (FF, sign-off)
     - not counted (changed nets only)
     - 0 (router), 0 in the sign-off check
     - 6,428 (7,841 with taps and register files, 71% of the core)
     - 42,732
   * - `make signoff run 1 <make_signoff_1.rst>`_
     - ``djembe_ha``, whole chain from a clean clone on that run's slice views
     - 7fa507d
     - final database and GDS, then sign-off (see the record)
     - -264.1 (SS, final stage's extraction; -36.9 at global route, -52.6 at placement)
     - -50,748.7
     - -11.2 (FF, final stage's extraction; +2.0 at global route)
     - 0
     - 656 (router, sixteenth round)
     - 6,005 (placement)
     - 46,256 (placement)
   * - `top placement run 20 <top_place_20.rst>`_
     - ``djembe_ha``, rows at the slices' pin ends kept free of cells
     - 5c28dd4 and the blockages of its record
     - global route
     - -335.5 (SS, global route, before repair)
     - -117,960.2
     - -68.3 (SS, global route, before repair)
     - 468
     - not run
     - not recorded
     - 38,765 (placement)
   * - `slice rev B run 4 <slice_revb_4.rst>`_
     - ``ha_slice`` rev B, grown cells kept where the legalizer would move them far
     - cf840ff
     - detailed route, stopped by the router (DRT-0206) in its second attempt
     - +5.9 (SS, before routing)
     - 0.0
     - +3.0 (FF, before routing)
     - not run
     - 2,776 (router, fourth round)
     - not recorded
     - 45,916 (before routing)
   * - `top placement run 21 <top_place_21.rst>`_
     - ``djembe_ha``, sixth floorplan, the eight slices in one row, bands of 51.3 um
     - 0b7975d with the bands, scan pins, repairs and tree of its record
     - global route, stopped after its setup repair
     - -388.3 (SS, global route, after setup repair)
     - -526,823.2
     - -84.7 (SS, global route, before repair)
     - 631
     - not run
     - not recorded
     - 38,652 (placement)
   * - `top placement run 22 <top_place_22.rst>`_
     - ``djembe_ha``, sixth floorplan, bands of 67.5 and 72.9 um
     - 0b7975d
     - global route
     - -50.1 (SS, global route, after repair)
     - -379.2
     - -6.2 (FF, global route, after repair)
     - 0
     - not run
     - 99,718 (design, with the slices)
     - 38,366 (placement)
   * - `top placement run 23 <top_place_23.rst>`_
     - ``djembe_ha``, clock trim to the 99th percentile, on the placement of run 22
     - 0ef85f8 and the trim target of its record
     - global route, stopped by the router (GRT-0183) in its incremental route
     - -83.0 (SS, global route, after setup repair)
     - not recorded
     - -27.1 (FF, global route, before repair)
     - 0
     - not run
     - 99,959 (design, after the tree)
     - 38,366 (placement)
   * - `top placement run 24 <top_place_24.rst>`_
     - ``djembe_ha``, designed clock trunk to the slice pins and ten taps, on the placement of run 22
     - d944be9
     - global route
     - -20.2 (SS, global route, after repair)
     - -29.6
     - +1.2 (FF, global route, after repair)
     - 0
     - not run
     - 99,084 (design, with the slices)
     - 38,366 (placement)
   * - `top placement run 25 <top_place_25.rst>`_
     - ``djembe_ha``, keep-outs at the slices' pin ends and over the channels, M7 straps every 9.92 um
     - 55ef650
     - global route, stopped in its repair (GRT-0183)
     - -145.5 (SS, global route, before repair)
     - not recorded
     - -24.2 (SS), -15.8 (FF), global route, before repair
     - 0
     - not run
     - not recorded
     - 39,692 (placement)
   * - `top placement run 26 <top_place_26.rst>`_
     - ``djembe_ha``, run 25 with the slice pin buffers and the wire estimate of top correlation run 1
     - aac33d8
     - global route, stopped in its repair
     - -205.2 (SS, global route, before repair)
     - not recorded
     - -45.4 (SS), -50.6 (FF), global route, before repair
     - 470
     - not run
     - not recorded
     - 65,264 (placement)
   * - `top placement run 27 <top_place_27.rst>`_
     - ``djembe_ha``, runs 24 to 26 together: keep-outs, M7 at 9.92 um, new estimate, slice pin buffers, trunk
     - c648b4e (placement of aac33d8); global route again with 5113d2d
     - global route
     - -0.9 (SS, global route, after repair; -143.0 before the crossings were aligned)
     - -0.9
     - -0.3 (FF, global route, after repair)
     - 0 (470 before the crossings were aligned)
     - not run
     - not recorded
     - 65,264 (placement)
   * - `top route run 14 <top_route_14.rst>`_
     - ``djembe_ha``, sixth floorplan, routed on the global route of top placement run 22, signed off
     - 0b7975d
     - GDS and sign-off (FAIL: clocks; open: routing, ir, drc, lvs, slack, electrical)
     - -230.2 (SS, sign-off)
     - -94,810
     - -41.6 (SS, sign-off; -33.5 at FF)
     - 0 at global route
     - 590 (router, 16 rounds)
     - 6,198 (cells, sign-off)
     - 48,238 (final)
   * - `top IR run 1 <top_ir_1.rst>`_
     - ``djembe_ha``, sixth floorplan, M7 straps every 9.92 um, static drop of the placed top 1.54% (VDD) and
       1.53% (VSS), against 3.01% and 2.97% at 19.84 um
     - a0fb3e2
     - placement (that of top placement run 22, line for line)
     - -27.9 (SS, placement)
     - -27.9
     - not run
     - 118 (a plain global route of the placement, 118 at 19.84 um too)
     - not run
     - 98,702 (design, with the slices)
     - 38,366 (placement)
   * - `top timing run 1 <top_timing_1.rst>`_
     - ``djembe_ha``, the final database of top route run 14, scan pins' setup a false path in the functional mode
     - 0b7975d with the functional constraints of its record
     - sign-off timing group only
     - -230.2 (SS, sign-off; +89.4 at TT)
     - -92,920
     - -41.6 (SS, sign-off; -33.5 at FF)
     - not run
     - not run
     - 6,198 (cells, as run 14)
     - 48,238 (as run 14)
   * - `top correlation run 1 <top_correlation_1.rst>`_
     - ``djembe_ha``, wire estimates against the extraction, on the databases of top route run 14
     - 0b7975d (databases) and the scripts of its record
     - measurement, no stage run
     - +0.4 (SS, placement estimate), -83.3 (SS, global route again), -230.2 (SS, extracted)
     - not recorded
     - not run
     - 0 (global route again)
     - not run
     - not recorded
     - not recorded
   * - `top ECO run 2 <top_eco_2.rst>`_
     - ``djembe_ha``, routed database of top route run 14, 6 threads
     - c1d85d8
     - ECO repairs and global route of the changed nets; detailed route stopped in its first round
     - -152.9 (SS, routed and estimated)
     - -1,798.6
     - -34.8 (FF, routed and estimated; +2.1 at SS)
     - 3,121 (ECO global route)
     - not reached
     - 7,722 (cells, routed and estimated)
     - 57,478
   * - `slice rev B run 5 <slice_revb_5.rst>`_
     - ``ha_slice`` rev B, stage of run 4 to its global route, then its detailed route alone
     - 2b35628
     - detailed route, stopped by the router (DRT-1231) in its third round
     - +5.9 (SS, before routing)
     - 0.0
     - +3.0 (FF, before routing)
     - not run
     - 2,922 (router, second round)
     - 6,769 (before routing)
     - 45,915 (before routing)
   * - `slice rev B run 6 <slice_revb_6.rst>`_
     - ``ha_slice`` rev B, every signal net routed again on its guides
     - 0ad48fd
     - GDS and sign-off (FAIL: grid, LVS, IR drop; open: routing, transition)
     - +2.9 (SS, sign-off)
     - 0
     - +2.0 (FF, sign-off)
     - not run
     - 0 (router), 0 in the sign-off check
     - 6,781
     - 46,032
   * - `slice rev B run 7 <slice_revb_7.rst>`_
     - ``ha_slice`` rev B, grown cells kept in their orientation, repair round at a 10 ps slew margin
     - 97fc0c6
     - GDS and sign-off (FAIL: setup; open: transition)
     - -28.3 (SS, sign-off)
     - -52.5
     - +1.7 (FF, sign-off)
     - not run
     - 0 (router), 0 in the sign-off check
     - 6,800
     - 46,207
   * - `top placement run 28 <top_place_28.rst>`_
     - ``djembe_ha``, RTL freeze efcd712, scripts of run 27, slice of slice route run 7
     - efcd712
     - global route
     - -10.7 (SS, global route after repair; -93.4 placement)
     - not recorded
     - +2.0 (FF, global route)
     - 0
     - not run
     - not recorded
     - 65,690 (placement)
   * - `top placement run 29 <top_place_29.rst>`_
     - ``djembe_ha``, run 28's placement, gate copies of the tree builder in the register groups
     - a56cad6
     - global route
     - +0.1 (SS, global route after repair)
     - not recorded
     - +1.1 (FF, global route)
     - 0
     - not run
     - not recorded
     - 65,690 (placement)
   * - `slice rev B run 8 <slice_revb_8.rst>`_
     - ``ha_slice`` rev B, grown cells of the repair round kept, on slice route run 7
     - efcd712
     - GDS, views and sign-off (OPEN: setup, transition, record)
     - -28.2 (SS, sign-off)
     - -28.2
     - +2.0 (FF, stage extraction)
     - not run
     - 0 (router), 0 in the sign-off check
     - 6,799
     - 46,207
   * - `top route run 15 <top_route_15.rst>`_
     - ``djembe_ha``, RTL freeze efcd712, routed on the global route of top placement run 29, signed off
     - efcd712 (tree stage a56cad6; final stage and sign-off entries 75cf471)
     - GDS and sign-off (FAIL: structure, crossings, grid; open: routing, ir, drc, lvs, slack, clocks,
       electrical); after 75cf471 structure, crossings, grid and IR pass
     - -100.5 (SS, sign-off)
     - -8,956
     - -25.1 (FF, sign-off; -11.5 at SS)
     - 0 at global route
     - 257 (router, 16 rounds)
     - 10,734 (cells, sign-off)
     - 68,996 (final)
   * - `slice rev B run 9 <slice_revb_9.rst>`_
     - ``ha_slice`` rev B, the threshold stage on the routed extraction, on slice route run 7
     - dcdf2ee
     - GDS, views and sign-off (PASS)
     - +5.9 (SS, sign-off)
     - 0
     - +2.0 (FF, sign-off)
     - not run
     - 0 (router), 0 in the sign-off check
     - 6,800
     - 46,207
   * - `slice rev B run 10 <slice_revb_10.rst>`_
     - ``ha_slice`` rev B, the stages of run 9, on slice route run 8
     - 0e1694e
     - GDS, views and sign-off (FAIL, 14 data pins over 100 ps)
     - +1.4 (SS, flow)
     - 0
     - +1.4 (FF, flow)
     - not run
     - not counted
     - 6,872
     - 47,181

From top placement run 5 on, the top's placement estimates long wires at M6 rather than at the platform's mixed
value, so its placement slack reads better than that of earlier runs for the same paths. The slack at global route
uses the routed lengths and layers in every run.

Slice placement run 5 is the CI flow on a fresh clone of commit 0d93422, with the second review's RTL and the flit
gates and the grant's fan-out fenced at each port's end during global placement (slice route run 1). Its worst path
is a die-to-die grant-to-flit feedthrough at +1.6 ps, and SLVT is 12.0% of the cells.

Slice placement run 3 is the CI flow on a fresh clone of commit 74f742d, which adds two RTL fixes to run 2's slice.
It repeats run 2 within a few cells and 0.1 ps (7,945 scan flops, SLVT 12.6%), so the flow rebuilds from committed
files alone.

Slice route run 2a repeats slice route run 1's clock tree and global route on the placement of commit 455bdf9, and
slice route run 2b takes the same placement to GDS with the trimmed clock tree. Slice route run 3 is the ECO stage on
run 2b's routed database, followed by the threshold swaps for transitions, fill, GDS and views. Slice route run 4 is
the ECO stage again on the same database, with its database written before extraction. Its picture is
`ha_slice_routed.png <ha_slice_routed.png>`_. Slice rev B run 1 is the rev B ECO stage on the final
database of rev A, rebuilt by the flow of slice route run 4. Slice rev B runs 2 and 3 are the same stage on the same database, run 3 with the
changed nets routed around the kept wires and the repairs run again after legalization.

The layout pictures of the placed levels are `ha_slice_placed.png <ha_slice_placed.png>`_ (slice placement
run 4a), `ha_slice_placed_run2.png <ha_slice_placed_run2.png>`_ (slice placement run 2, pins on the east edge),
`djembe_ha_placed_run27.png <djembe_ha_placed_run27.png>`_ (top placement run 27, the placement stage's own
picture scaled to 1,000 pixels with ImageMagick's ``convert``, the slice pin buffers in rows along the pin ends),
`djembe_ha_placed_run22.png <djembe_ha_placed_run22.png>`_ (top placement run 22, the sixth floorplan),
`ha_slice_routed_run8.png <ha_slice_routed_run8.png>`_ (slice route run 8, routed, the clock path held to 70 ps),
`djembe_ha_routed_run15.png <djembe_ha_routed_run15.png>`_ (top route run 15, routed, the RTL freeze efcd712),
`djembe_ha_routed_run14.png <djembe_ha_routed_run14.png>`_ (top route run 14, routed),
`djembe_ha_cts_run24.png <djembe_ha_cts_run24.png>`_ (top placement run 24, the clock trunk after the tree stage),
`djembe_ha_placed.png <djembe_ha_placed.png>`_ (top placement run 16),
`djembe_ha_placed_run2.png <djembe_ha_placed_run2.png>`_ (top placement run 2) and
`djembe_ha_placed_run1.png <djembe_ha_placed_run1.png>`_ (top placement run 1).
