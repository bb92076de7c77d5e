grt_ctrl3: global routing settings on the placement of place_ctrl3
==================================================================

The first global route of the committed RTL ``a0250390`` (placement of :doc:`place_ctrl3`, stock
adjustment of 0.25 on M2 to M7) ran its extra passes at about two minutes each without reporting an end
of overflow. To judge settings quickly we ran one pass of global routing after each placement below,
with ``-allow_congestion``, and saved the router's heat map.

.. list-table::
   :header-rows: 1

   * - Placement
     - Adjustment
     - Overflow after one pass
     - Max H / V
     - Wire (mm)
     - WNS before repair (ps)
   * - place_ctrl3 (density 0.60, timing driven)
     - 0.25
     - 58,193
     - 32 / 13
     - 1,333
     - -623
   * - density 0.45, routability driven, not timing driven
     - 0.25
     - 43,088
     - 26 / 19
     - 1,438
     - -1,179
   * - the same
     - 0.10
     - 14,676
     - 23 / 11
     - not read
     - -1,101

For comparison, the same placement flow without timing drive at density 0.60 read -1,082 ps before repair.
The heat map of the first row showed congestion over the whole logic area, worst above the west data
macros, around the centre pair and between the data macros and the FIFO macros, rather than at the macro
pin channels alone. The supply rails and macro obstructions are counted from their shapes at any
adjustment, so the stage now uses 0.10, and placement runs at density 0.45 with timing and routability
drive together. Detailed routing is the judge of whether 0.10 is too optimistic.
