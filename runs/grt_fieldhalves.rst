grt_fieldhalves: the data macros by half, judged at global routing
==================================================================

Run :doc:`route_e0cbd52` cleared its global-route overflow only by detours around the macro field. The
crossings it detoured are the three 4:1 way selects over a 512-bit line, each of which joined ways 0 and 1,
whose pins face one channel, with ways 2 and 3, whose pins face the other. This trial keeps the plan's two
rows and two blocks of facing columns but puts the four low halves in the west block and the four high
halves in the east block (``DATA_FIELD=halves``: ways 0 and 1 in the upper row, 2 and 3 in the lower), so
that each select finds its four ways in one channel. Everything else is as in ``route_e0cbd52``: the same
synthesis, the AXI data pins over their FIFO pairs, the same placement, tree and repair scripts.

Both were routed by ``make grt_trial`` (``flow/scripts/grt_trial.tcl``: global routing of the clock-tree
database with twenty passes, then timing on its parasitics, with no repair), the halves with
``make -f flow/flow.mk BUILD_DIR=build/fp_halves DATA_FIELD=halves NUM_CORES=12 CONGESTION_ITERATIONS=20
floorplan place cts grt_trial`` and the plan's field on ``route_e0cbd52``'s own clock-tree database.
Timing is at SS in the functional mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan's field (``rows``)
     - By half (``halves``)
   * - final weighted congestion after global placement
     - 1.16
     - 1.16
   * - setup and hold after placement repair (ps)
     - +5.3 and +9.6
     - -25.2 and +7.7
   * - setup and hold after the tree and its repair (ps)
     - -31.8 and -7.5, 4,400 hold buffers
     - -45.8 and -3.4, 4,710 hold buffers
   * - global-route overflow after twenty passes
     - 129 (M6 79, M4 25, M2 20, M5 4, M3 1)
     - none, reached after sixteen passes
   * - routing resources used
     - 38.75%
     - 35.83%
   * - wire (mm)
     - 1,848
     - 1,707
   * - global routing time, machine shared
     - 62 min 54 s
     - 29 min 46 s
   * - setup WNS and TNS on global-route parasitics, no repair
     - -1,062.8 ps and -928.2 ns
     - -476.2 ps and -264.2 ns
   * - worst hold on global-route parasitics, no repair (ps)
     - -224.4
     - -151.2
   * - worst setup endpoints on core_clk
     - ``rs_prefix`` and ``rs_byte_full`` of the node cache, -1,063 to -1,033 ps
     - a clone of the lane clock gate's enable -476 ps, ``rs_prefix`` -417 ps, ``rs_byte_full`` -411 ps,
       a low data macro's write data -372 ps

.. image:: ../doc/images/grt_fieldhalves_congestion.png
   :width: 600

The picture is the router's congestion after the trial of the halves. The four FIFO pairs are clear; the
macro field and the row gap run full but not over.

The halves field routes without overflow, with 8% less wire and less than half the setup loss of the plan's
field at the same number of passes, and it is now the flow's default (``DATA_FIELD ?= halves``). It is not yet
timing-clean: the increment path (``rs_prefix``, ``rs_byte_full``) now picks a counter from both halves, which
stand in different blocks, and the placed design starts 30 ps worse. ``scripts/check_floorplan.tcl``, the
constraint checks of the CI flow and ``signoff run --early`` were run on its placed database.

Global routing with repair
--------------------------

The global-routing stage itself (``flow/scripts/route.tcl`` with ``ROUTE_STEP=global``, twenty passes, four
threads) was then run on the halves' clock-tree database. It took 3,518 s, against about 9,300 s before it was
stopped on the plan's field in :doc:`route_e0cbd52`.

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - global routing
     - no overflow, 24 min
   * - repair_design on global-route parasitics
     - 1,382 buffers on 578 nets (578 slew and 111 capacitance misses), about 10 min
   * - setup repair, 10 passes on the worst endpoint
     - -653.9 ps (2,308 endpoints) at its start, -212.8 ps and TNS -72.7 ns (1,445 endpoints) at its end;
       worst endpoints the walker's beat counters and the data macros' write inputs
   * - incremental routing after each repair
     - no overflow
   * - hold on global-route parasitics, not repaired at this stage
     - -86.4 ps, on scan inputs and the node cache's ``line_way_hot``

With no overflow, detailed routing may start on this database without the overflow guard's override.

Detailed routing, started
-------------------------

Detailed routing (``ROUTE_STEP=detailed``, 14 threads, up to 64 iterations) was started on that database at
the end of the session and stopped by hand during iteration 3, as the session ended. The router's own counts:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Time (min)
   * - 0
     - 57,823 (M2 end-of-line keep-out 16,019, M2 shorts 6,349, rechecks 4,999 on M2 and 3,711 on M3)
     - 19.5
   * - 1
     - 16,784
     - 18.0
   * - 2
     - 13,533
     - 16.0

Iteration 0 left about as many violations as on ``route_76f4bff`` (58,284), so they come from pin access in
the dense logic rather than from global-route overflow; iteration 1 removed 71% of them.
