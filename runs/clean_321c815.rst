clean_321c815: the flow from a clean checkout on a new machine, through global routing
=======================================================================================

The build folder of every earlier run was lost with the machine, so the final database of
:doc:`eco_ad79ad7` and B0's layout went with it, and :doc:`clean_dd273fb` ended in detailed routing. This run
is ``make global_route NUM_THREADS=8`` in a fresh clone of ``321c815`` into an empty ``build/``, on the RTL of
``cc3f3cb``, with trials and other runs beside it. Its tree database served the trials of
:doc:`grt_resistance` and :doc:`cts_distance`.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 298.3
     - 90,901 cells
   * - floorplan, scan swap, grid
     - 17.5 + 2.8 + 4.3
     - core 277.8 x 185.2 um, die 282.2 x 189.5 um
   * - global placement and scan stitching, repair
     - 474.1 + 159.6
     - setup -7.75 ps, TNS -38.9 ps, hold +8.41 ps (SS, estimated), as clean_dd273fb
   * - clock tree and repair
     - 586.8
     - setup -44.94 ps, hold +0.93 ps, as clean_dd273fb; latest core_clk pin 359.5 ps, mean 305.6 ps on the
       placement estimate
   * - global routing and repair
     - 7,388.8
     - no overflow; setup -374.1 ps, TNS -62.9 ns, hold +4.49 ps after repair

The make took 8,934.4 s in all. Global routing as the stage stood at ``321c815``, without the resistance
option of :doc:`grt_resistance`, then repair: slew and capacitance first (2,652 buffers on 1,116 nets), setup
on 2,283 failing endpoints (1,321 cells resized, ending at -599.3 ps and TNS -67.6 ns, ``RSZ-0062``), slew
again (214 buffers on 145 nets) and hold (377 endpoints, 246 buffers), then the last incremental routing:

::

   Global routing after repair: no overflow
   tns max -62892.25
   wns max -374.13
   worst slack max -374.13
   worst slack min 4.49

The same stage, with the same scripts and RTL, ended at -591.2 ps on :doc:`clean_dd273fb` at 12 threads, so
the thread count alone moved the result of this repair by 217 ps. :doc:`clean_ad79ad7`, at 14 threads and
without the second slew repair, ended at -314.6 ps. Slews
up to 823 ps remain (``_088300_/A``). The run stopped here by its target, and its database was kept for
the trials.
