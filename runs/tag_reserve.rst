tag_reserve: the way-hit registers repaired with B0's 80 ps reserve
====================================================================

The specification's budget keeps 80 ps of the tag path for B0's domain compare, but no constraint of the flow
held it. On the tree database of the control trial of :doc:`route_channels` (``e93d24e``, RTL of ``37bd484``)
the four way-hit registers' setup slack at SS on the placement estimate was -9.2, +34.4, +88.8 and +36.9 ps,
so the reserve was gone before B0. Since ``read_flow_constraints`` (``flow/scripts/load.tcl``) the flow gives
their clock pins 110 ps of setup uncertainty, core_clk's 30 ps and the reserve, so every repair stage treats a
tag path without its reserve as failing. Sign-off's constraints do not carry it and read the reserve as slack.

This trial is ``make cts NUM_THREADS=6`` with that change in a clone of ``e93d24e``, from the same synthesis
(floorplan 12 s, global placement 390 s, placement repair 69 s, tree stage 377 s).

.. list-table::
   :header-rows: 1

   * - Point
     - without the reserve (route_channels)
     - with the reserve
   * - setup after placement repair (SS, estimate)
     - +3.86 ps
     - +6.22 ps
   * - setup, TNS and hold after the tree
     - -3.68 ps, -9.0 ps, +2.75 ps
     - -0.07 ps, -0.07 ps, +2.87 ps
   * - hold buffers after the tree
     - 5,469
     - 5,074
   * - way-hit slack beyond the reserve, ways 0 to 3 (tree database, placement estimate)
     - -89.2, -45.6, +8.8, -43.1 ps
     - +96.3, +50.2, +32.0, +31.6 ps

The reserve cost nothing elsewhere: the tree stage ended closer to zero than without it. On the worst way-hit path
without the reserve, from the tag set register tg_set_high_hot[0] through nine gates into way 0's hit
register, the tree clocked the hit register 88 ps before the register that launches the path. B0's own
change (``flow/scripts/b0_eco.tcl``) reads the constraints without the reserve, since it is what uses it.
