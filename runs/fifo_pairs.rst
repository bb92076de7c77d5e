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

A second trial made beside this one kept clean_98945e9's placement and lowered the global router's layer
adjustment from 0.07 to 0: its first global routing ended with no overflow and 1,623,710 um of wire (-31.5 ps
before repair), and the slew repair then stopped on ``GRT-0183`` (heap underflow during 3D maze routing, net
``net32624``) in its incremental routing. It was not pursued, since this floorplan routed with the margin
kept and less wire.
