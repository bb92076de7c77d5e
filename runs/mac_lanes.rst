mac_lanes: choosing the number of MAC lanes
===========================================

The plan sets MAC_LANES after the first synthesis to the value, from 1 to 3, whose expected placed
cell count comes nearest 50,000, where the expected count is the synthesised cells plus the
macro-input hold buffers and repair.

First synthesis and placement
-----------------------------

The first full synthesis (run :doc:`place_rtl2014`, MAC_LANES = 2) gave 95,967 cells, and placement
103,511. A lane alone synthesises to 9,762 cells (Yosys and ABC on the RVT SS library, lane unit
alone). The first clock tree (run :doc:`cts_rtl2014`) added 16,076 hold buffers on that placement,
far more than the 6,000 to 16,000 the plan allowed for, but on a design that misses setup by 750 ps
and whose macro clock pins were not yet hung early as intended.

.. list-table:: Expected placed cells before the clock tree
   :header-rows: 1

   * - MAC_LANES
     - Expected placed cells
     - Distance from 50,000
   * - 1
     - 103,511 - 9,762 = 93,700 (about)
     - 43,700
   * - 2
     - 103,511 (placed)
     - 53,500
   * - 3
     - 103,511 + 9,762 = 113,300 (about)
     - 63,300

Decision
--------

MAC_LANES is 1. Every choice is far above 50,000, because the control core came out at about twice
its estimate, and one lane comes nearest. One lane verifies a node every 8 cycles at most, which
does not limit the design today: the workload run measures 44.3 core cycles per verified node at
one lane and 44.79 at two (bench runs of 22:53 and 22:41), since one sequencer sets up every walk.
The choice should be revisited once walks overlap as the plan needs.

With one lane, synthesis gave 83,403 cells and placement 91,626 (run :doc:`place_lane1`), against
95,729 synthesised cells at two lanes on the same RTL (a run stopped after synthesis), so a lane
costs about 12,300 synthesised cells in the flow.
