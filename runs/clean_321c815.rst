clean_321c815: the flow from a clean checkout on a new machine, through global routing
=======================================================================================

The build folder of every earlier run was lost with the machine, so the final database of
:doc:`eco_ad79ad7` and B0's layout went with it, and :doc:`clean_dd273fb` ended in detailed routing. This run
is ``make global_route NUM_THREADS=8`` in a fresh clone of ``321c815`` into an empty ``build/``, on the RTL of
``cc3f3cb``, with trials and a helper run beside it. Its tree database served the trials of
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
