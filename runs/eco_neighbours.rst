eco_neighbours: the post-route ECO on clean_d10fc93 with nets over new cells routed again
==========================================================================================

The ECO stage of ``3c2fec9`` (``flow/scripts/eco.tcl``, which now routes again the nets with wires on M1 or
M2 over an added, moved or resized cell and keeps the wires of threshold-voltage swaps) on the routed
database of :doc:`clean_d10fc93`. It ran as ``make eco`` at 6 threads from a checkout of ``057c5a4`` (whose
stage keys match that run's database) with the two ECO files of ``3c2fec9``, in a build folder of its own
made of hard links to the run's databases.

Repairs
-------

On the parasitics extracted from the routed database (97.3 s): setup -359.05 ps, hold -134.51 ps, TNS
-290.8 ns before. The repairs were those of :doc:`clean_d10fc93`'s first ECO attempt: repair_design put 219
buffers on 345 nets; setup repair resized 2,894 cells (787 up, 2,107 threshold voltage), swapped pins on
335, cloned 50 and reached -178.4 ps; 1,234 buffers went ahead of 471 scan inputs and repair_timing -hold
added 986, to +5.0 ps. The stage's own lines:

::

   ECO: 2982 cells added, moved or of another footprint; 1711 changed master in place
   ECO: 2260195 wire shapes read, 5993 nets over the new cells
   ECO: 5993 more nets lose their wires over added, moved or resized cells
   ECO: 2491 cells added, 2426 nets rerouted
   ECO: 95819 nets keep their wires, 14149 nets to route

So 1,711 cells changed master in place and kept their wires, and 5,993 nets lost theirs for running over the
2,982 cells that did not; the first attempt, which kept those wires, had 8,518 nets to route.

Before routing, the saved placed state (``5_3_eco_placed.odb``) was read by the router's own DRC
(``drt::check_drc_cmd`` over the whole die): 545 markers, 326 of them end-of-line keep-out, all on wires
left by removed nets. The new cells themselves broke no rule against the kept wires.

Routing
-------

The stage's routing was stopped at 50% of the first iteration when a memory guard of this trial ended it (a
diagnostic run beside it had taken the memory). The same placed state was then routed by hand at 12 threads
(``detailed_route -droute_end_iter 3``, 22.9 GB), with these counts from the router's ``DRT-0199`` lines, against
the routing stage of :doc:`clean_d10fc93`, which routed every net:

.. list-table::
   :header-rows: 1

   * - Iteration
     - ECO, 14,149 nets
     - Routing stage, every net
   * - 0
     - 141,877 (60,523 of them shorts)
     - 64,296
   * - 1
     - 17,848
     - 18,218

The third iteration counted 16,239 at 40% and then stopped the router, after 3,464 s in all (22.9 GB at its
peak):

::

   [ERROR DRT-1231] Pin u_engine.u_front_end.rsp_data_q\[34\]$_DFFE_PP_/SI does not have access point

The stage itself removes the wires of that pin's cell and routes again when this happens (at most twice); the
trial by hand did not.

Each iteration took about 26 minutes, as long as one of the full routing, since the router's first
iterations visit the whole die. With this many nets among fixed wires the ECO's routing costs about what a
full routing costs, and eight iterations would have left hundreds of violations where the routing stage left
29. The ECO of ``04bbe22`` therefore repairs setup by threshold-voltage swaps alone, which keep every wire;
hold, slew and clock-pin slew still get buffers, and the routing stage now repairs hold before detailed
routing, so that the ECO has few to add.
