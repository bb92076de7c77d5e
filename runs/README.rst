Runs
====

Each flow run is listed here, newest last. A run that decided something has its own record beside
this table. Timing is setup at the slow corner in the functional mode, with scan flops, clock gates,
5% OCV and uncertainty in, and ideal clocks until the clock tree is built. Figures that rest on the
memory macros' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - RTL snapshot
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - :doc:`place_rtl2014`
     - 2026-12-25
     - 20:14, ``ebc461d1``
     - placement
     - -553
     - -1220
     - +10
     - 0.10
     - not routed
     - 103,511
     - 30,257
   * - :doc:`ci_rtl2014`
     - 2026-12-25
     - 20:14, ``ebc461d1``
     - placement, then the shift check failed
     - -553
     - -1220
     - +10
     - 0.10
     - not routed
     - 103,511
     - 30,257
   * - :doc:`place_b0_rtl2014`
     - 2026-12-25
     - 20:14, ``ebc461d1``
     - placement with setup repair, stopped after 600 s of repair
     - -347
     - -1,136
     - not read
     - not routed
     - not routed
     - not written
     - not written
   * - :doc:`cts_rtl2014`
     - 2026-12-25
     - 20:14, ``ebc461d1``
     - clock tree, without setup repair
     - -805
     - -2,527
     - -171
     - not routed
     - not routed
     - 131,596
     - 32,233
   * - :doc:`cts_rtl2014`
     - 2026-12-25
     - 20:14, ``ebc461d1``
     - global route, five passes
     - -877
     - -3,137
     - -226
     - 7,601
     - not routed
     - 131,596
     - 32,233
   * - :doc:`place_lane1`
     - 2026-12-25
     - 22:53, ``1cf5eb45``
     - placement, without setup repair
     - -510
     - -1,000
     - +10
     - 0.099
     - not routed
     - 91,626
     - 28,631
   * - :doc:`place_ctrl3`
     - 2026-12-25
     - 23:13, ``a0250390``
     - placement, without setup repair
     - -623
     - -851
     - +10
     - 0.100
     - not routed
     - 92,597
     - 28,717
   * - :doc:`cts_ctrl3`
     - 2026-12-26
     - 23:13, ``a0250390``
     - clock tree trials, stopped before repair
     - not read
     - not read
     - -283 to -130 before repair
     - not routed
     - not routed
     - not read
     - not read
   * - :doc:`grt_ctrl3`
     - 2026-12-26
     - 23:13, ``a0250390``
     - one pass of global routing, three settings
     - -623 to -1,179 before repair
     - not read
     - not read
     - 58,193 to 14,676
     - not routed
     - not read
     - not read
   * - :doc:`place_c20aa56` (place_5a076ed)
     - 2026-12-26
     - commit ``5a076ed``
     - clock tree, with setup and hold repair
     - -90.7
     - -17.6
     - +4.4
     - not routed
     - not routed
     - not read
     - 29,598
   * - :doc:`place_c20aa56`
     - 2026-12-26
     - commit ``c20aa56``
     - placement, with setup repair on the worst path
     - +2.3
     - 0
     - +9.5
     - not routed
     - not routed
     - 91,709 without taps
     - 28,944
   * - :doc:`route_e5b72e2`
     - 2026-12-26
     - commit ``e5b72e2`` (frozen)
     - GDS, detailed routing cut after two iterations
     - -641 (global routing)
     - -634 (global routing)
     - -174 (global routing)
     - 565
     - 24,882 (router)
     - 100,447 without taps, after the tree
     - 29,860 after the tree
   * - :doc:`ir_grid`
     - 2026-12-26
     - commit ``e5b72e2`` (frozen), grid only
     - supply grid rebuilt on the clock-tree database of route_e5b72e2, drop solved
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - as route_e5b72e2
     - as route_e5b72e2
   * - :doc:`grt_301809c`
     - 2026-12-26
     - commit ``301809c``, clock tree of ``e0cf3ca``
     - global routing with 30 and with 5 passes, repair at global routing, stopped in hold repair
     - -311 before, -170 after repair (global routing)
     - -31.0 after repair (global routing)
     - -48 (global routing, not finished)
     - 274 (30 passes), 6,939 (5 passes)
     - not routed
     - about 101,000 after repair
     - not read
   * - :doc:`route_76f4bff`
     - 2026-12-26
     - commit ``76f4bff`` (RTL frozen at ``e5b72e2``)
     - GDS and full sign-off, detailed routing cut after one iteration
     - -172 (sign-off, SS)
     - -49.5 (sign-off, SS)
     - -50 (sign-off, FF)
     - 5,869
     - 58,284 (router)
     - 98,560 without fill, decap and taps
     - 29,451 (cells 13,852 and macros 15,599)
   * - :doc:`route_e0cbd52`
     - 2026-12-26
     - commit ``e0cbd52`` (RTL frozen at ``e5b72e2``)
     - ``make signoff`` from a clean checkout, stopped in setup repair at global routing after 11,285 s
     - -1,035 at the start of repair at global routing (+5.3 placed, -31.8 after the tree)
     - -76.3 (global routing)
     - -7.5 after the tree
     - 129 (20 passes)
     - not routed
     - about 101,000 after repair_design at global routing
     - 29,733 after the tree (59%)
   * - :doc:`grt_fieldhalves`
     - 2026-12-26
     - commit ``e0cbd52`` with ``DATA_FIELD=halves`` (RTL frozen at ``e5b72e2``)
     - global-routing trial without repair, 20 passes, then the global-routing stage with repair
     - -476 (global routing, no repair), -212.8 after the stage's repair (-25.2 placed, -45.8 after the tree)
     - -264.2 (no repair), -72.7 after repair
     - -3.4 after the tree, -151 on global-route parasitics
     - 0 (after 16 passes)
     - not routed
     - not counted
     - 29,588 after the tree (59%)
   * - :doc:`route_fieldhalves`
     - 2026-12-27
     - ``grt_fieldhalves``'s databases, then commits ``91d7602`` and ``bce3f47`` (RTL frozen at ``e5b72e2``)
     - detailed routing to 15 iterations (stopped), a copy to 8; GDS and full sign-off of the copy without
       the ECO, whose rerouting failed
     - -277 (sign-off, SS)
     - -213.1 (sign-off, SS)
     - -102 (sign-off, FF)
     - 0
     - 803 (router, 8 iterations); 119 after 15
     - 98,279 without fill, decap and taps
     - 29,643 (cells 14,044 and macros 15,599)
   * - :doc:`eco_guides`
     - 2026-12-27
     - ``route_fieldhalves``'s routed copy (8 iterations), trial script outside the flow
     - detailed routing of 50 cleared nets with every other net's guides removed, three iterations
     - not read
     - not read
     - not read
     - not counted
     - 803 (router; 1,027 after the first iteration)
     - 98,279 (unchanged)
     - unchanged
   * - :doc:`clean_d10fc93`
     - 2026-12-27
     - commit ``d10fc93`` (RTL of ``cc3f3cb``), 16 um pin channels
     - ``make signoff`` from a clean checkout through detailed routing (iterations 0 to 20, 18,843 s of stages), then final, GDS and sign-off by hand
     - -238.6 after repair at global routing (-7.75 placed, -44.9 after the tree)
     - -74.4 (global routing)
     - +0.93 after the tree, -114.2 on global-route parasitics
     - 0 (after 18 passes)
     - 29 (router, 21 iterations)
     - not counted
     - 29,931 after the tree (58%)
   * - :doc:`cts_clusters`
     - 2026-12-27
     - ``clean_d10fc93``'s placed database, clock tree stage of ``3c2fec9`` with one change per trial
     - clock tree stage and clock report, two trials (leaf clusters of 30 registers in 60 um; with larger buffers too)
     - -5.2 (A), -58.1 (B) after the tree
     - not read
     - -2.0 (A), +2.6 (B) after the tree
     - not routed
     - not routed
     - not counted
     - not read
   * - :doc:`eco_neighbours`
     - 2026-12-27
     - ``clean_d10fc93``'s routed database, ECO stage of ``3c2fec9``
     - ECO repairs and legalisation; its routing stopped in the first iteration, then routed by hand for three
       iterations
     - -178.4 (ECO estimate on extracted parasitics)
     - not read
     - +5.0 (ECO estimate)
     - not counted
     - 17,848 (router, after the second iteration)
     - 2,491 added
     - not read
   * - :doc:`clean_f463fd8`
     - 2026-12-27
     - commit ``f463fd8`` (RTL of ``cc3f3cb``), hold repaired at global routing, tree leaf clusters of 30
     - ``make signoff`` from a clean checkout through detailed routing (17,416.8 s of stages), then final, GDS
       and sign-off of the routed database beside the make's ECO
     - -394.1 (sign-off, SS, no ECO); -301.7 after repair at global routing
     - -327.3 (sign-off, SS)
     - -23.0 (sign-off, FF)
     - 0 (after 18 passes)
     - 6 (router, 21 iterations); DRC passes
     - 105,221 without fill, decap and taps
     - 14,719 (cells, sign-off)
   * - :doc:`clean_ad79ad7`
     - 2026-12-28
     - commit ``ad79ad7`` (RTL of ``cc3f3cb``), tree leaf clusters of the builder's own sizes
     - ``make route`` from a clean checkout at 14 threads (21,298.0 s of stages)
     - -314.6 after repair at global routing
     - -66.2 (global-route estimate)
     - -36.0 (global-route estimate, worst of SS and FF)
     - 0 (after 17 passes)
     - 15 (router, 21 iterations)
     - not counted
     - not read
   * - :doc:`eco_ad79ad7`
     - 2026-12-28
     - ``clean_ad79ad7``'s routed database, ECO stage of ``d3ad0d2`` (every net routed again)
     - ECO (swaps, slew, clock-pin and hold repair, 20 router iterations, 11,595 s at 12 threads), final, GDS,
       ``signoff run -j 8`` (3,714 s) and the own checks
     - -448.9 (sign-off, SS); -369.0 before the ECO
     - -112.3 (ECO's extraction, SS)
     - -21.2 (sign-off, FF); -69.8 before the ECO
     - 0 (global routing of clean_ad79ad7)
     - 17 (router, 20 iterations); DRC passes, 4 LVS shorts
     - 107,082 without fill, decap and taps
     - 14,947 (cells, sign-off)
   * - :doc:`eco_ad79ad7`, sign-off again
     - 2026-12-28
     - the same final database, checkout of ``b2746cb``
     - ``signoff run -j 4`` (5,776 s): SIGNOFF OPEN, every open item pending
     - -448.9 (sign-off, SS)
     - -113.2 (sign-off, SS, sum of misses)
     - -21.2 (sign-off, FF)
     - 0 (global routing of clean_ad79ad7)
     - 17 (router); DRC passes, 4 LVS shorts
     - 107,082 without fill, decap and taps
     - 14,947 (cells, sign-off)
   * - :doc:`b0_54367b8`
     - 2026-12-28
     - revision B0 (``eco/b0_rtl.patch``) on eco_ad79ad7's final database, ``b0_eco.tcl`` of ``54367b8``
     - B0 change (37 cells), every net routed again (20 iterations, 13,865 s at 10 threads), fill, GDS,
       ``signoff run -j 6``
     - -466.8 (sign-off, SS)
     - -781.5 (sign-off, SS, sum of misses)
     - -20.8 (sign-off, FF)
     - 0 (A0's guides)
     - 18 (router, 20 iterations); DRC passes, 1 LVS short
     - 107,119 without fill, decap and taps (A0's and 37 more)
     - not read
   * - :doc:`clean_dd273fb`
     - 2026-12-28
     - commit ``dd273fb`` (RTL of ``cc3f3cb``), slew repaired again after setup repair at global routing
     - ``make global_route``, then ``make signoff``, from a clean checkout at 12 threads (11,705.7 s to global
       routing); lost with the machine in detailed routing
     - -591.2 after repair at global routing
     - -52.2 (global-route estimate)
     - -47.1 (global-route estimate)
     - 0
     - not routed yet
     - not counted
     - not read
   * - :doc:`clean_321c815`
     - 2026-12-29
     - commit ``321c815`` (RTL of ``cc3f3cb``)
     - ``make global_route`` from a clean checkout at 8 threads on a new machine (8,934.4 s)
     - -374.1 after repair at global routing (-44.9 after the tree)
     - -62.9 (global-route estimate)
     - +4.49 (global-route estimate)
     - 0
     - not routed
     - not counted
     - 29,933 after the tree (58%)
   * - :doc:`cts_distance`
     - 2026-12-29
     - ``clean_321c815``'s placed database, clock tree stage with buffer spacing options
     - clock tree and clock report, one trial
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not counted
     - not read
   * - :doc:`grt_resistance`
     - 2026-12-29
     - ``clean_321c815``'s tree database, global routing trials without repair
     - global routing, five trials without repair (one at an adjustment of 0.07), then the routing stage's
       global step with the option
     - -1,152.8 as the stage routes, -78.4 with ``-resistance_aware``; -32.3 after the stage's repair
     - -1,187.7 and -8.4; -0.14 after repair
     - -165.4 and +2.2; +5.73 after repair
     - 0 in each trial; 3 (one track each) after the stage's last incremental routing
     - not routed
     - not counted
     - not read
   * - :doc:`keep_lane`
     - 2026-12-29
     - commit ``9a1279d`` with ``SYNTH_KEEP_MODULES = witham_mac_lane``
     - clock tree stage, then a global routing trial with ``-resistance_aware``
     - -110.6 after the tree, -33.2 at the trial
     - -1.27 after the tree, -1.03 at the trial
     - -52.1 after the tree, -43.9 at the trial
     - 0
     - not routed
     - not counted
     - not read
   * - :doc:`clean_ea3b485`
     - 2026-12-29
     - ``ea3b485``, RTL of ``cc3f3cb``
     - global route with repair (resistance option, adjustment 0.07)
     - +0.18
     - 0
     - +5.09
     - 0
     - not routed
     - 102,907 movable cells after repair
     - not read
   * - :doc:`place_ee12197` (place_f04fa65)
     - 2026-12-29
     - commit ``f04fa65``
     - placement, with setup repair on the worst path
     - +1.56
     - 0
     - +10.18
     - not routed
     - not routed
     - 95,684
     - 28,792
   * - :doc:`place_ee12197` (place_0737799)
     - 2026-12-29
     - commit ``0737799``
     - placement, with setup repair on the worst path
     - +2.33
     - 0
     - +10.14
     - not routed
     - not routed
     - 96,711
     - 28,892
   * - :doc:`place_ee12197`
     - 2026-12-29
     - commit ``ee12197``
     - placement, with setup repair on the worst path
     - +2.11
     - 0
     - +7.35
     - not routed
     - not routed
     - 96,103
     - 28,671

   * - :doc:`clean_37bd484`
     - 2026-12-29
     - ``37bd484``
     - clock tree with repair
     - -3.68
     - -0.009
     - +2.75
     - not routed
     - not routed
     - 92,501 movable cells after the tree
     - not read
   * - :doc:`route_channels`
     - 2026-12-30
     - ``e93d24e``, RTL of ``37bd484``
     - global route without repair, then four router iterations (three trials)
     - -44.91 (control)
     - -4.06
     - -4.64
     - 0 (control)
     - 4,869 router violations after iteration 3 (control)
     - not counted
     - not read
   * - :doc:`tag_reserve`
     - 2026-12-30
     - ``e93d24e``, RTL of ``37bd484``, flow constraints with B0's reserve
     - clock tree with repair
     - -0.07
     - -0.0001
     - +2.87
     - not routed
     - not routed
     - not counted
     - not read
   * - :doc:`grt_e93d24e`
     - 2026-12-30
     - ``e93d24e``, RTL of ``37bd484``
     - global route with repair and incremental routing (the stage before ``route_all``)
     - -481.25
     - -37.2
     - -15.94
     - left
     - not routed
     - not counted
     - not read
   * - :doc:`clean_6b77ea8`
     - 2026-12-30
     - ``6b77ea8``, routing stage of ``284d269``, ECO and final stage of ``7b76681`` with ``ECO_REROUTE=0``
     - sign-off of the final database (SIGNOFF FAIL on drc and record)
     - -38.8
     - -0.39
     - -7.9
     - 0
     - 42 router violations after 20 iterations
     - 93,700 without fill, decap and taps
     - 13,454 cells
   * - :doc:`b0_6b77ea8`
     - 2026-12-31
     - ``de7901a``, RTL of ``6b77ea8`` (before the walker's change of ``98945e9``), revision B0 with ``ECO_REROUTE=0``
     - sign-off of B0's final database (SIGNOFF FAIL on drc and record)
     - -30.1
     - not read
     - -8.2
     - 0
     - 83 router violations after 20 iterations
     - 93,769 without fill, decap and taps
     - not read
   * - :doc:`clean_98945e9`
     - 2026-12-31
     - ``98945e9``
     - global route, three sessions, stopped with overflow
     - -1,141.6
     - not read
     - -107.6
     - 520
     - not routed
     - not counted
     - 26,181 synthesised
   * - :doc:`place_slots`
     - 2026-12-31
     - ``ef3ba68`` with beat-slot regions in placement (taken back), RTL of ``98945e9``
     - global route, first session, stopped with overflow
     - -69.0 (clock tree)
     - -0.28 (clock tree)
     - -7.9 (clock tree)
     - 1,169
     - not routed
     - not counted
     - not read
   * - :doc:`fifo_pairs`
     - 2026-12-31
     - ``ef3ba68`` with the floorplan of ``2993535``, RTL of ``98945e9``, ``ECO_REROUTE=0``
     - sign-off of the final database (SIGNOFF OPEN, every open item pending)
     - -63.9
     - -0.59
     - -7.5
     - 0
     - 0 router violations after 19 iterations
     - 94,768 without fill, decap and taps
     - 13,595 cells
   * - :doc:`b0_fifo_pairs`
     - 2026-12-31
     - as ``fifo_pairs``, revision B0 with ``ECO_REROUTE=0``
     - sign-off of B0's final database (SIGNOFF OPEN, every open item pending)
     - -50.8
     - -2.53
     - -8.6
     - 0
     - 1 router violation after 20 iterations
     - 94,836 without fill, decap and taps
     - 13,604 cells

The snapshot column gives the time the RTL was copied and the first digits of
``sha256sum rtl/*.v | sha256sum``, or the commit once runs were made from commits. Hold is read at the slow corner before the clock tree, so it only
shows that nothing is grossly wrong. After the clock tree it is the worst of the slow and fast
corners. Overflow is the placer's until global routing, and the router's after it. Cells count every
placed standard cell, taps and end caps included.
