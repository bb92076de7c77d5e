grt_e93d24e: the routing stage's global step on the restructured RTL, and what its incremental routing costs
============================================================================================================

``make global_route NUM_THREADS=8`` on the tree database of :doc:`route_channels` (clone of ``e93d24e``, RTL
of ``37bd484``), with ``flow/scripts/route.tcl`` as it stood. The stage took 11,435 s and ended with overflow
left, so the database could not go on to detailed routing.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - global routing, 20 passes
     - no overflow after 26 min 18 s, 1,704,304 um (as route_channels' control)
   * - slew and capacitance repair
     - 1,549 buffers on 640 nets, then incremental routing with legalisation
   * - setup repair (worst endpoint only)
     - 1,949 failing endpoints, WNS -625.0 ps and TNS -190.4 ns at the start; -446.4 ps after 1,174 resizes
   * - second slew repair
     - 804 buffers on 426 nets
   * - hold repair
     - 891 buffers ahead of scan inputs, 473 hold buffers
   * - last incremental routing
     - overflow left; setup -481.25 ps, TNS -37.2 ns, hold -15.94 ps

Where the timing went
---------------------

A scratch session on the same tree database repeated the stage's first steps and read setup after each
(global-route parasitics, SS):

.. list-table::
   :header-rows: 1

   * - Point
     - WNS
     - TNS
   * - after global routing
     - -44.91 ps
     - -4.06 ns
   * - after slew and capacitance repair, before any new routing
     - -73.04 ps
     - -0.63 ns
   * - after incremental routing and legalisation
     - -625.03 ps
     - -190.37 ns
   * - the same design routed again in full (34 min 14 s at 10 threads, no overflow, 1,744,953 um)
     - -30.59 ps
     - -0.51 ns

Hold on the full routing was -4.53 ps. The full routing of the repaired design left slew misses of up to 819
ps, from buffers that the repair had placed against the detoured routes; the stage's second slew repair
takes those.

The worst paths after the incremental routing run from the core reset through the walker's write-data
select (``_118719_``, a NOR2x1) to 256 ``write_data_q`` registers. That gate's output net has two pins 88 um
apart, at x 148 and 60 um on y 40 um along the south strip, and its guides after the incremental routing
reach y 121 um: the net went 80 um north and back, its load rose to 45.3 fF, and its slew to 716 ps. The
incremental router routes the nets that the repair and legalisation changed among the fixed routes of all
others, and with congestion allowed it takes such detours instead of moving other nets out of the way.

A second full global routing in the same session, with the same settings, read -737.05 ps: the router does
not start afresh when called again. The stage therefore runs as three openroad sessions with one global
routing each (commit after ``a8a2cbe``): routing and slew repair, routing and timing repair, routing and the
reports.
