route_e0cbd52: make signoff from a clean checkout, stopped in repair at global routing
=====================================================================================

The frozen RTL with three flow changes of commit ``e0cbd52``: the AXI data pins of each slice stand over
its FIFO pair's channel (they were spread evenly along the south edge, about 25 um east of their pair),
global routing gets twenty passes, and the post-route ECO stage comes ahead of the final stage. Taken by
``make signoff NUM_THREADS=12`` in a fresh clone of that commit, with an empty ``build/``. The run was
stopped by hand after 11,285 s, during setup repair at global routing, for the reason given below.
Timing is the flow's own, at SS in the functional mode.

Why the pins moved
------------------

``scripts/congestion_map.py`` on the congestion report that run ``route_76f4bff`` left after repair at
global routing put 3,200 of its 4,236 overflows in the south strip (y under 40 um, x 60 to 160 um), all
horizontal. The nets there were the FIFOs' data, the AXI write data and the memory port's table: each
slice's 128 data pins stood about 25 um east of its FIFO pair, so those wires crossed the write FIFO of
the slice on M6 or squeezed under it.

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
     - 357
     - not timed
     - not timed
     - 86,937 cells, as ``route_76f4bff``
   * - floorplan, scan swap, grid
     - 36
     - not timed
     - not timed
     - core 275.40 x 183.60 um
   * - global placement
     - 774
     - not timed
     - not timed
     - routability inflation 16.6%, final weighted congestion 1.16 (1.14 on ``route_76f4bff``)
   * - repair at placement
     - 137
     - +5.3
     - +9.6
     - design area 29,064 um2 (57%)
   * - clock tree and repair
     - 668
     - -31.8 (TNS -2.0 ns)
     - -7.5
     - 4,400 hold buffers; core_clk 235.0 to 418.3 ps (mean 293.2, skew 183.3), macro lead 17.9 to 58.2 ps;
       mem_clk 112.5 to 190.7 ps (``scripts/clock_report.tcl`` on ``4_cts.odb``)
   * - global routing, 20 passes
     - 3,015
     - see below
     - not read
     - 129 overflows (M6 79, M4 25, M2 20, M5 4, M3 1), 1,848 mm of wire
   * - repair at global routing
     - about 6,200, stopped
     - -1,035 at the start of setup repair (2,772 endpoints), -901 after 191 iterations
     - not read
     - repair_design: 1,596 buffers on 746 nets, in about 80 minutes, then an incremental pass of about 10

The CI flow's checks were run by hand on this run's placed database: the constraint checks in func,
shift and layout, ``scripts/check_floorplan.tcl`` (all eleven items pass, pins on their sides) and
``signoff run --early`` (5 passed). A like-for-like global-routing trial without repair
(``make grt_trial``, below) was run on the same clock-tree database.

Diagnosis
---------

Twenty passes took the overflow from 5,869 (five passes, old pin order, ``route_76f4bff``) to 129. The
router cleared the rest by detours around the macro field: wire grew 14%, and the worst setup paths,
the node cache's data macro write inputs and its ``rs_prefix`` registers, were 750 ps worse than at five
passes (-1,035 ps against -279 ps before repair). No repair recovers that, and the setup repair moved
by 134 ps in 191 iterations, so the run was stopped. The crossings that the router detours are the way
selects: each of the three 4:1 selects over a 512-bit line (hit data, increment candidates, auxiliary
read) joins ways 0 and 1, whose pins face one channel, with ways 2 and 3, whose pins face the other,
across 69 um of back-to-back macros where only M6 runs horizontally. In the congestion report of
``route_76f4bff`` the read data of the data macros were the most frequent named nets in the congested
cells over the macros. The trial of ``DATA_FIELD=halves`` (:doc:`grt_fieldhalves`) tests the remedy.

The ECO stage on a routed database
----------------------------------

The ECO stage of this commit was run on ``route_76f4bff``'s routed database up to its rerouting, at four
threads. Extraction took 3.5 minutes and gave setup -172.3 ps and hold -51.5 ps, against sign-off's -172 ps and -50 ps.
repair_design took 33 s; setup repair 193 s, from -172.3 ps to -51.2 ps (TNS -51.2 to -28.5 ns). The
scan inputs short of hold got 1,515 buffers in front of 509 pins in one round, after which none was
left, and the general hold repair then met +5.0 ps with 166 buffers in 22 s, without stalling. The
stage would then have rerouted 2,442 nets; that part was not run, since the database still had the
58,284 violations of its single router iteration.

Outcome
-------

``make signoff`` from a clean checkout does not yet reach the GDS: with twenty passes it gets through
global routing with 129 overflows, which its overflow guard would still refuse, and timing is lost to
detours. Its time to that point was 11,285 s at twelve threads. The pin order stays; the number of
passes is judged again with the macro field of :doc:`grt_fieldhalves`.
