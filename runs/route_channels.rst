route_channels: detailed routing of the restructured RTL, and two trials against the pin-channel violations
===========================================================================================================

These three runs start from one clock tree database: ``make cts NUM_THREADS=6`` in a fresh clone of
``e93d24e`` (RTL of ``37bd484``), whose synthesis, placement and tree figures equal :doc:`clean_37bd484`'s
(81,206 synthesised cells, -3.68 ps of setup and +2.75 ps of hold after the tree, 5,469 hold buffers). On this
machine synthesis took 170 s, global placement 371 s, placement repair 68 s and the tree stage 400 s.

Each run is a scratch OpenROAD script, not committed, that does what the routing stage's global step does
before its repair (layer adjustment 0.07, ``-resistance_aware``, 30 congestion passes), reads setup and hold
on the global-route parasitics, and then routes in detail for four iterations
(``detailed_route -droute_end_iter 3``). There is no repair between them, so the figures show the routing
alone:

- A, control: the routing stage as it stands, at 5 threads.
- B: M4 obstructions over the west and east pin channels between the data macros (x 77.42 to 89.42 um and
  161.93 to 173.93 um, y 47.81 to 94.61 um and 110.74 to 157.54 um, 2 um from each macro edge), at 5 threads.
  The macros' pins are on M4 along those channels, where :doc:`clean_ea3b485` had most of its violations.
- C: the M4 adjustment raised to 0.5 alone, global routing only, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Point
     - A (control)
     - B (M4 obstructions)
     - C (M4 at 0.5)
   * - global routing
     - no overflow after 15 passes, 28 min 55 s
     - no overflow after 18 passes
     - 265 overflows after 30 passes (137 on M6, 64 on M4, 62 on M2)
   * - wire after global routing
     - 1,704,304 um
     - 1,721,931 um
     - 1,985,288 um
   * - M2 / M4 usage
     - 44.3% / 32.9%
     - 46.7% / 32.7%
     - 52.8% / 47.3%
   * - setup, TNS, hold (global route, no repair)
     - -44.91 ps, -4.06 ns, -4.64 ps
     - -48.01 ps, -4.77 ns, -4.76 ps
     - -1,394 ps, -684 ns, -108 ps
   * - router violations after iterations 0 to 3
     - 62,451; 18,183; 16,778; 4,869
     - 100,289; 47,546; 51,489; 28,095
     - not routed
   * - iteration times
     - 27, 27, 21 and 14 min
     - 30, 33, 25 and 27 min
     - 
   * - whole run, peak memory
     - 7,469 s, 21.3 GB
     - 9,487 s, 21.5 GB
     - 4,436 s, 3.1 GB

The obstructions moved wires out of the channels into the macros' pin rows, so that the router met more
conflicts, not fewer, and the raised adjustment took a quarter of M4's capacity away from the whole die, which
the global router could not give back. The routing stage keeps its setting. Against :doc:`clean_ea3b485`,
whose router had 13,674 violations left after iteration 3 on the old RTL, A had 4,869 after the
same iterations.
