clean_37bd484: the restructured node cache and walker through the clock tree
===========================================================================

This run is ``make global_route NUM_THREADS=4`` in a fresh clone of ``37bd484``, the first layout of the
node cache and walker as restructured for the placed-cell target (README, RTL freeze). It started with an
empty build folder. The figures beside it are :doc:`clean_ea3b485`'s, on the RTL of ``cc3f3cb``, whose
stages up to placement were :doc:`clean_321c815`'s.

.. list-table::
   :header-rows: 1

   * - Point
     - cc3f3cb
     - 37bd484
   * - synthesised cells
     - 90,901
     - 81,206
   * - movable cells after placement repair (legaliser's count)
     - 95,046
     - 85,556
   * - setup and hold after placement, SS (hold estimated)
     - -7.75 ps, +8.41 ps
     - +3.86 ps, +8.24 ps
   * - movable cells after the tree and its repair
     - 101,450
     - 92,501
   * - setup, TNS and hold after the tree
     - -44.96 ps, -0.57 ns, +1.17 ps
     - -3.68 ps, -9.0 ps, +2.75 ps
   * - hold buffers after the tree
     - 4,972
     - 5,469
   * - core_clk registers and mean arrival (placement estimate)
     - 9,319, 305.2 ps
     - 9,019, 287.0 ps

Synthesis took 371.7 s, global placement 851.2 s and placement repair 141.4 s at 4 threads, and the
clock tree stage 886.6 s. Against the old RTL the design lost about 9,000 cells at every point, and setup
after the tree came within 4 ps.

Not run yet: global routing (running at the end of the session), detailed routing, the ECO and sign-off.
