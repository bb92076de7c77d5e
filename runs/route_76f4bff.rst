route_76f4bff: second full pass, new synthesis, grid and clock tree
==================================================================

The frozen RTL with the changes of this pass, all in the flow: synthesis keeping the RTL's state
encodings and table registers (``301809c``), the denser upper supply mesh (:doc:`ir_grid`), the reworked
clock tree (``c34bdb9``), five global-routing passes and repair at global routing (:doc:`grt_301809c`,
``76f4bff``). Taken by ``make`` into an empty ``build/witham_ite`` at 8 threads, stage by stage, with
``CONGESTION_ITERATIONS=5``. Timing below is the flow's own, at SS in the functional mode.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Other figures
   * - synthesis
     - 311
     - not timed
     - not timed
     - 86,937 cells (87,141 before the change)
   * - floorplan, scan swap, grid
     - 26
     - not timed
     - not timed
     - core 275.40 x 183.60 um
   * - global placement
     - 615
     - not timed
     - not timed
     - density 0.45, timing and routability driven
   * - repair at placement
     - 112
     - +9.1
     - +10.1
     - design area 28,752 um2 (57%)
   * - clock tree and repair
     - 682
     - -13.1
     - -17.5
     - 5,211 hold buffers; core_clk 237.2 to 378.3 ps (mean 292.2, skew 141.1), macro lead -3.3 to +56.9 ps
   * - global routing, 5 passes, and repair
     - 2,322
     - -278.9 before repair, -77.1 after (281 endpoints), -80.0 after the last incremental pass (TNS -8.4 ns)
     - -41.8, not repaired
     - 5,869 overflows (M4 2,620, M6 2,122, M2 1,092) before repair; 1,616 mm of wire; 879 buffers on 359
       nets for slew and capacitance; scan-enable pins at up to 545 ps of slew after the last pass

The worst setup endpoints after repair at global routing are the node cache's last-stage registers
(``rs_prefix``) and the data macros' write inputs. Hold repair at global routing was tried twice in this pass
and stopped each time: it ran over 450 iterations at -21.4 ps and -102 ps of TNS on scan inputs of the
walker, adding and removing buffers, past both ``-max_iterations`` and ``-max_buffer_percent``. It is now left
out of that stage.

Detailed routing ran on this database at 14 threads with one iteration
(``DROUTE_END_ITER=0 ALLOW_OVERFLOW=1``), so that the final database, the GDS and a full sign-off run fit in
this pass. It took 1,956 s (26 min in the router, 20.4 GB at peak) and left 58,284 violations, against 70,427
after the same iteration on the first pass; 1,453 mm of wire. Most are again on M2 (end-of-line keep-out
15,433, shorts 6,312) and M3, spread over the logic area. check_antennas found none. Fill and GDS followed (67 s).

.. list-table::
   :header-rows: 1

   * - Violations after iteration 0
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - end-of-line keep-out
     - 15,433
     - 2,812
     - 3,210
     - 838
     - 756
     - 39
   * - shorts
     - 6,312
     - 1,805
     - 1,924
     - 556
     - 1,586
     - 38
   * - metal spacing
     - 1,353
     - 2,905
     - 1,120
     - 248
     - 337
     - 20
