clean_dd273fb: make signoff from a clean checkout, through global routing
=========================================================================

``make global_route NUM_THREADS=12`` in a fresh clone of ``dd273fb`` into an empty ``build/``, then ``make signoff
NUM_THREADS=12`` in the same clone once the B0 layout of :doc:`b0_54367b8` had left the memory, so that two
detailed routings (26 and 24 GB) would not run together. The RTL is that of ``cc3f3cb``; the flow differs from
:doc:`clean_ad79ad7` in the routing stage, which since ``9498594`` repairs slew once more after setup repair, and
in the ECO, which routes every net again. At ``dd273fb`` the ``signoff`` target signs off A0 alone (``388329e``
puts B0 back), so this run's make leaves B0 to ``make b0-signoff``. Figures are the stage logs' own, with the machine shared with the
B0 layout and two sign-off runs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 450.5
     - as clean_ad79ad7
   * - floorplan, scan swap, grid
     - 27.4 + 3.8 + 7.3
     -
   * - global placement and scan stitching, repair
     - 866.3 + 249.4
     - setup -7.75 ps, hold +8.41 ps (SS, estimated), as clean_ad79ad7
   * - clock tree and repair
     - 976.8
     - setup -44.94 ps, hold +0.93 ps, as clean_ad79ad7
   * - global routing and repair
     - 9,121.3
     - no overflow; setup -591.2 ps, TNS -52.2 ns, hold -47.1 ps after repair

The first make took 11,705.7 s to the end of global routing. Detailed routing started at 20:10 UTC and was
in its second iteration when this record was written. The machine was then replaced, and the run and its
build folder were lost before detailed routing ended, so this run has no routed database.

Global routing
--------------

Setup repair ended at -314.6 ps, as on clean_ad79ad7. The slew repair after it then put 226 buffers on 150
nets, and 1,300 buffers went ahead of scan inputs and 182 more for hold, which stopped at -46.7 ps on
``u_mem_port.fifo[2]``'s write macro (RSZ-0064). After the last global routing the stage read:

::

   [INFO RSZ-0038] Inserted 226 buffers in 150 nets.
   Global routing after repair: no overflow
   tns max -52182.36
   worst slack max -591.16
   worst slack min -47.12
   _136195_/A2                           320.00 1301.37 -981.37 (VIOLATED)

So the worst path is 277 ps worse than clean_ad79ad7's at the same point, while TNS is 14 ns better, and a
slew of 1.30 ns stands on ``_136195_/A2``. The path behind the -591 ps has not been traced yet.
