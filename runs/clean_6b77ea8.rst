clean_6b77ea8: the repaired RTL from a clean checkout
======================================================

``make route NUM_THREADS=8`` in a fresh clone of ``6b77ea8`` into an empty ``build/``: the restructured node
cache and walker with the functional repairs of the interface document's rules (REPARENT fetch failures, the
response credit, CREATE and KEY behind their domain's requests, the root limit, retry wakes and held top
leaves), and the flow constraints with B0's tag-path reserve (:doc:`tag_reserve`). The routing stage was
started again from the tree database, at 10 threads, once it ran as three sessions that each route the whole
design (:doc:`grt_e93d24e`, commit ``284d269``); the stages before it are keyed on unchanged inputs and were
kept. Times are the
stage logs' own (``/usr/bin/time``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 154.0
     - 81,689 cells
   * - floorplan, scan swap, grid
     - 10.1 + 1.5 + 2.3
     - 13,931 flops swapped, 52 synchroniser flops kept
   * - global placement and scan stitching
     - 253.8
     - 
   * - repair after placement
     - 62.0
     - setup +5.24 ps, hold +7.73 ps (SS, estimated, with the reserve on the way-hit registers)
   * - clock tree and repair
     - 340.5
     - setup -2.20 ps, TNS -4.2 ps, hold -0.60 ps, 5,338 hold buffers, 92,256 cells; core_clk 708 buffers,
       9,113 registers, mean arrival 287.6 ps on the placement estimate
   * - global routing and slew repair (first session)
     - running
     - no overflow after 19 min 53 s at 10 threads; setup -32.39 ps and TNS -0.41 ns before repair (with the
       reserve); 1,006 buffers on 416 nets

The later sessions of the routing stage, detailed routing, the ECO, the final stage and sign-off had not run
when this record was written.
