fifo_pairs: the walker change's RTL with no FIFO pair under the west block's east column
=========================================================================================

``make global_route NUM_THREADS=7 ECO_REROUTE=0`` in a clone of ``ef3ba68`` with the floorplan of commit
``2993535`` (FIFO pairs centred under the data field's columns 1, 3 and 4 and one east of the field), from
the synthesis of :doc:`clean_98945e9` (the same RTL and synthesis settings, so the same stage key). Detailed
routing then ran as ``make route NUM_THREADS=14 ECO_REROUTE=0`` in the same clone. Times are the stage
logs' own (``/usr/bin/time``).

The floorplan follows from :doc:`place_slots`: at x 95 um, where the west block's east column and FIFO pair
1 stood one above the other, only M6 ran horizontally over 122 of the 187 um of height, and global routing
kept its overflow there.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - floorplan, scan swap, grid
     - 17.1 + 2.3 + 4.0
     - FIFO pairs at x 45.4, 129.9, 179.2 and 212.4 um; ``scripts/check_floorplan.tcl`` on the placed
       database: 0 failures
   * - global placement and scan stitching
     - 300.1
     -
   * - repair after placement
     - 75.5
     - setup -181.8 ps before, -3.48 ps after (SS, estimated)
   * - clock tree and repair
     - 472.8
     - setup -22.0 ps, TNS -54.9 ps, hold +5.39 ps, 5,512 hold buffers, 94,028 cells; HPWL 1,070,214 um
       (1,113,746 on clean_98945e9, 1,080,628 on clean_6b77ea8)
   * - global routing, first session: slew repair
     - 1,407.8
     - no overflow (85 on clean_98945e9), 1,470,414 um of wire (1,881,343); setup -29.4 ps and TNS -1.96 ns
       before repair; 585 buffers on 222 nets
   * - global routing, second session: setup and hold repair
     - 1,007.4
     - no overflow; setup -35.9 ps before, -29.9 ps after 98 resized cells; 109 buffers on 66 nets for slew;
       2 hold buffers
   * - global routing, third session: the whole design routed again for the guides
     - 863.8
     - no overflow, 1,493,513 um; setup -29.86 ps, TNS -305.6 ps, hold +6.56 ps (global-route estimate);
       130 slew misses, worst 491 ps at ``_079154_/A``

The first global routing's crossing demand at the column x 90 to 100 um (each net whose pins lie on both
sides of it spreads one track over its height) summed to 2,698 tracks, against 3,898 on clean_98945e9 and
3,410 on clean_6b77ea8. The congestion map of the third session is ``doc/images/grt_congestion_fifo_pairs.png``
(clean_98945e9's: ``doc/images/grt_congestion_clean_98945e9.png``).

Detailed routing and the ECO
----------------------------

Detailed routing (``make route NUM_THREADS=14``) took 3,418.3 s, 22.0 GB at its peak, and ended with no
violation and no antenna violation. Violations after iterations 0 to 19: 50,941; 12,490; 10,068; 924; 273;
180; 85; 41; 36; 36; 32; 27; 27; 2; 2; 1; 1; 1; 1; 0 (clean_6b77ea8: 42 left after 20 iterations in 8,078.6
s).

``make final NUM_THREADS=14 ECO_REROUTE=0`` (extraction 55.5 s, swaps 142.0 s, ECO 254.1 s, final 8.7 s,
GDS 18.7 s): on the extracted routing, setup -137.81 ps (595 endpoints, TNS -12.36 ns) and hold -7.50 ps
before repair. 277 threshold-voltage swaps for setup (2 that change a footprint taken back), 65 for slew
(396 pins over their limit to 307) and 6 for hold (18 endpoints under 3 ps to 14; 7 short of hold) left
setup -63.86 ps, TNS -580.3 ps, hold -7.50 ps, 307 slew misses and 1 capacitance miss, no clock pin over
60 ps. With ``ECO_REROUTE=0`` the routed database was kept with its wires (337 cells changed flavour).

Sign-off
--------

``signoff run signoff/witham_ite.toml -j 6 --out build/signoff/full`` in the working checkout at
``18fb6ae`` (the same flow files as the clone), its build folder on this run's, 2,190 s for its longest
check (rtl):

::

   FAIL  lvs          7 of 8 items passed (pending row witham_ite:lvs:shorts with nothing failing under it)
   FAIL  clocks       16 of 17 items passed (pending row witham_ite:clocks, likewise)
   FAIL  routing      5 of 6 items passed (pending row witham_ite:routing, likewise)
   FAIL  drc          3 of 4 items passed (pending row witham_ite:drc, likewise)
   OPEN  slack        39 of 42 items passed
   OPEN  electrical   1 of 13 items passed
   OPEN  goals        0 of 1 items passed
   FAIL  record       17 of 20 items passed (excepted endpoints, setup slack and wire length moved)
   SIGNOFF FAIL witham_ite (not signed off): 21 passed; failed: routing, drc, lvs, clocks, record; open:
   slack, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults

The four pending rows were removed, the power sources were generated again from this placement (the file
still described a 279.720 x 187.920 um die), and the changed checks were run again with ``--record``
(below).

.. list-table::
   :header-rows: 1

   * - Check
     - fifo_pairs
   * - setup, func, SS / TT / FF
     - -63.9 / +20.1 / +69.2 ps; 33 of 31,375 endpoints at SS, worst
       ``data_way[0].u_high.u_macro/rd_out[167]`` to ``data_way[3].u_high.u_macro/wd_in[167]`` (typical-only
       macro views); mem_clk +60.5 ps
   * - hold, both modes
     - -7.5 ps at FF on 7 endpoints (worst ``u_mem_port.read_entry[0].id[3]`` to ``rdd_id_q[3]``), +22.0 ps
       at SS, +11.4 ps at TT
   * - electrical
     - slew 306 pins at SS, 182 at TT, 160 at FF (worst 0.548 ns against 0.32 at ``_079154_/A``); one
       capacitance miss (``_119993_/Y``, 26.4 fF against 23.04)
   * - clocks
     - port skew 30.6 ps (core_clk) and 37.9 ps (mem_clk) at SS, none over; clock-pin slew 41.1 ps at TT
   * - routing, lvs, drc
     - pass (DRC on 107 of the die's 532 windows)
   * - power, IR
     - 117.2 mW; IR 2.44% on VDD, 1.46% on VSS with the old power sources (2.41% with the new)
   * - goals
     - lane_node_cycles 29.2 against 8

Bench (16 of 16), mutants, coverage, gate simulation (24 of 24), equivalence (6 of 6), the RTL check (81 of
47,125 compare points on random cycles), crossings, structure, macros, grid, corners, parasitics, power,
IR and the constraint checks pass.

``make own-checks NUM_THREADS=1 ECO_REROUTE=0`` in the clone: floorplan, keep-out (cells, supply metal and
signal routing on M1 to M4), macros, routing layers, the B0 region and all 16 scan chains (shift simulation,
250 s) pass; placed cells (94,768 against about 50,000) and the core_clk insertion delay (latest pin 382.2
ps, mean 296.7 ps, against 300) fail; SLVT is 7.1%. ``scripts/way_hit_report.tcl`` with the reserve at SS on
that extraction: tag path +132.0, +130.1, +36.8 and +30.8 ps (ways 0 to 3); the way-hit registers sit on
the leaves ``clknet_leaf_17_core_clk`` (12 pins, worst 24.3 ps) and ``clknet_leaf_18_core_clk`` (18 pins,
25.3 ps).

After the rows were removed and the power sources generated again, ``signoff run signoff/witham_ite.toml
--only lvs,clocks,routing,drc,ir,size,placement,exceptions,constrained,slack,bench,power --record -j 6 --out
build/signoff/recheck`` read ``SIGNOFF PARTIAL witham_ite (not signed off): 11 passed; open: slack``: lvs 7
of 7, clocks 16 of 16, routing 5 of 5 and drc 3 of 3 pass, and IR drop is 2.41% on VDD and 1.46% on VSS
with the new sources. ``runs/signoff.csv`` holds that run's figures.

A last full run, ``signoff run signoff/witham_ite.toml -j 12 --out build/signoff/full2``, read::

   SIGNOFF OPEN witham_ite (not signed off): 26 passed; open: slack, electrical, goals; not applicable:
   frozen, antenna, rebuilt, levels, faults

``make handoff NUM_THREADS=1 ECO_REROUTE=0`` wrote the hand-off views, and their abstract passed
``scripts/check_abstract_keepout.py``: ``witham_ite 278.532 x 187.11 um, keep-out (106.413 97.911) to
(116.413 107.911), 0 of 252 M1 to M4 shapes over it``, the die and keep-out that the integration notes give.

A second trial made beside this one kept clean_98945e9's placement and lowered the global router's layer
adjustment from 0.07 to 0: its first global routing ended with no overflow and 1,623,710 um of wire (-31.5 ps
before repair), and the slew repair then stopped on ``GRT-0183`` (heap underflow during 3D maze routing, net
``net32624``) in its incremental routing. It was not pursued, since this floorplan routed with the margin
kept and less wire.
