route_fieldhalves: the data macros by half, detail-routed
========================================================

This run takes the global-routed database of :doc:`grt_fieldhalves` (low halves of the data macros in the west
block, high halves in the east, no global-route overflow, setup -212.8 ps after repair) through detailed
routing. Its stages up to global routing are that trial's databases, made stage by stage from the frozen RTL's
synthesis; the floorplan stage was run again with the committed ``flow/scripts/floorplan.tcl`` of ``21b4451``
and gave the same macro and pin placement. They were copied into ``build/witham_ite`` with the stage keys of
``91d7602`` set by hand, so that ``make`` went on from global routing.

Detailed routing to convergence
-------------------------------

``make route NUM_THREADS=14`` (``ROUTE_STEP=detailed``, up to 64 iterations) ran for 3 h 4 min and was stopped
by hand during iteration 16, with 119 violations left and each iteration taking a quarter of an hour on one
thread. The router's own counts:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Elapsed (min)
     - CPU (min)
   * - 0
     - 57,823
     - 22.1
     - 284.8
   * - 1
     - 16,784
     - 21.8
     - 271.3
   * - 2
     - 13,533
     - 15.1
     - 190.3
   * - 3
     - 2,834
     - 8.1
     - 82.7
   * - 4
     - 1,630
     - 4.8
     - 22.9
   * - 5
     - 1,231
     - 4.4
     - 11.6
   * - 6
     - 1,072
     - 4.2
     - 8.7
   * - 7
     - 927
     - 4.3
     - 7.8
   * - 8
     - 803
     - 6.3
     - 10.0
   * - 9
     - 533
     - 7.0
     - 9.0
   * - 10
     - 381
     - 7.8
     - 8.9
   * - 11
     - 281
     - 9.8
     - 14.0
   * - 12
     - 201
     - 12.6
     - 13.2
   * - 13
     - 182
     - 16.2
     - 16.9
   * - 14
     - 125
     - 15.6
     - 16.4
   * - 15
     - 119
     - 16.7
     - 17.9

From iteration 5 on, 1,076 of 1,231 violations lay in one patch of 20 by 15 um (x 70 to 90 um, y 35 to
50 um), and after iteration 15, 112 of the 119; 89 of the 119 name a read-data net of a low
half (``data_low_read``). That patch is the south mouth of the 12 um pin channel between the low
halves of ways 2 and 3. The macro's 256 read-data pins take the lowest 12.3 um of its pin edge at the M4
pitch, so in the lower row the two macros put 512 read-data pins on facing sides of the channel just above its
mouth. The way selects that take them were placed south and west of the lower west macro: the three loads of
each low read-data bit lie between y 38 and 97 um (tenth and ninetieth percentile), with their median at x
56 um, y 57 um, for all four ways alike. So the read data of the upper row's low halves comes down the same
channel, and the mouth carries up to about a thousand nets across some 250 M5 tracks. Global routing counts that mouth in whole gcells and found room; pin access at 48 nm does not.

What would cure it, not yet tried: turning the lower row over (MX, and R180 for the flipped column), so that
its read-data pins face the row gap where the upper row's already stand and where the way selects belong, and
a soft placement blockage over the channel mouths, which keeps the placer's logic out of them.

Detailed routing to eight iterations
------------------------------------

So that a routed database could reach the ECO, the final stage and sign-off in this session, detailed routing
was started a second time on the same database at 13 threads with ``DROUTE_END_ITER=8``, beside the first
(the same stage script and settings, run by hand into ``build/witham_ite_i8``). Its counts matched the first
run's iteration for iteration, and it ended after iteration 8 with 803 violations, 1,500.7 mm of wire and no
antenna violation, in 5,874 s (22.5 GB at peak). The first run was stopped during its iteration 16 to free its
memory for the later stages. The stage keys of that folder were then set for ``DROUTE_END_ITER=8``, and
``make eco final NUM_THREADS=14 DROUTE_END_ITER=8`` went on from there.

Post-route ECO
--------------

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - timing on extracted parasitics, before repair
     - setup -277.4 ps (TNS -212.7 ns), hold -102.1 ps
   * - repair_design
     - 141 buffers on 308 nets, 7 cells resized (307 slew misses)
   * - setup repair, 2,704 endpoints
     - -268.3 ps to -131.6 ps, end-point TNS -203.9 ns to -29.5 ns; 2,399 cells resized, 59 cloned, 5 buffers
   * - buffers ahead of scan inputs
     - 625 on 247 scan inputs (239 in round 0, 8 in round 1, none left in round 2)
   * - hold repair
     - 556 buffers on 276 endpoints, worst +5.0 ps on estimates
   * - rerouting
     - 1,386 cells added, 4,826 nets cleared and routed again
   * - detailed routing of the ECO
     - stopped by hand: it read guides for all 101,663 nets, and half-way through its iteration 0, 13 minutes
       in, it counted 2,361,319 violations with 28.6 GB in use

The rerouting step of the ECO stage treated the whole routed design as new, so the stage does not work on this
database; the cause was not found in this run. Its repairs were therefore not kept. The final stage
(``flow/scripts/final.tcl`` and the GDS merge, as ``make final`` runs them) was run by hand on the routed
database of the eight iterations, with that database standing in for the ECO's, in 15 s and 34 s.

.. image:: ../doc/images/routed_fieldhalves.png
   :width: 600

The picture is the final database: the eight data macros by half in the centre with the keep-out between the
rows, the two FIFO macros of each pair along the south edge, the walker and root store macros on the east edge,
wiring over the macros on M5 to M7.

The stage was then changed to extract the routed database in a session of its own
(``flow/scripts/extract.tcl``): on this database extraction had rewritten the routed wires it read, whose
encoded length (``dbWire::length`` summed over the nets) fell from 14,564,891 to 6,369,980. Run again by hand
on the same routed database at ten threads beside the sign-off run, the repairs gave the same figures, and the
router counted 14,640 violations at 30% of its iteration 0, where it had counted 2,361,319. It still read
1,253,853 guides, one set for every net, and ended iteration 0 with 46,909 violations after 19 minutes (57,823
for the first detailed routing of this database), so it was still routing most of the design again. It was
stopped there, at the end of the session. The global router, started incrementally in a fresh session, gave
every net a new guide (it warned of congestion, GRT-0115), and that is the likely cause; it has not been
checked.

Sign-off
--------

``signoff run signoff/witham_ite.toml -j 13 --record`` on that final database, its GDS and the synthesised
netlist, from a checkout of ``bce3f47`` (the RTL before ``cc3f3cb``), took 2,536 s::

    SIGNOFF OPEN witham_ite (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks, electrical,
    goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failure is on the pending list, whose rows now carry this run's figures.

.. list-table::
   :header-rows: 1

   * - Check
     - route_76f4bff
     - route_fieldhalves
   * - routing items failing
     - 39 of 42 (58,284 router violations)
     - 27 of 30 (803 router violations, one patch)
   * - drc items failing
     - 17 of 20
     - 7 of 10, 2 to 4 markers each, all at x 75 to 79 um, y 44 to 49 um
   * - lvs, shorts
     - 2,668
     - 53
   * - slack, setup at SS
     - -172 ps, 1,115 endpoints
     - -277 ps, 2,829 endpoints
   * - slack, hold at FF
     - -50 ps, 357 endpoints
     - -102 ps, 277 endpoints
   * - electrical, slew at SS
     - 680 pins
     - 863 pins, and 3 capacitance misses
   * - clocks, port skew at SS
     - 56.7 ps, 29 of 900 over
     - 119.3 ps, 47 of 901 over
   * - clocks, clock-pin slew at TT
     - 81 ps on 14 pins
     - 76 ps on 1 pin
   * - ir
     - 2.22% VDD, 1.38% VSS
     - 2.21% VDD, 1.38% VSS
   * - power
     - 116.56 mW
     - 116.31 mW
   * - wire
     - 1,453 mm
     - 1,501 mm

Worst paths, as sign-off reported them (key lines of its path reports)::

    func, SS, setup
    Startpoint: u_engine.u_walker.slot_data[1][141]$_DFFE_PP_
    Endpoint: u_engine.u_walker.beat_count[0]$_SDFF_PN0_
         51.6465    0.4997    0.2249    0.5790 v u_engine.u_walker.slot_data[1][141]$_DFFE_PP_/QN
          0.9973    0.0464    0.3433    0.9224 v _111873_/Y (OA211x2_ASAP7_75t_R)
                                        1.2106   data required time
                                       -1.4881   data arrival time
                                       -0.2774   slack (VIOLATED)

    func and shift, FF, hold
    Startpoint: u_engine.u_node_cache.se_way[1]$_DFF_P_
    Endpoint: u_engine.u_node_cache.line_way_hot[3]$_DFF_P_
                                        0.3602   data required time
                                       -0.2581   data arrival time
                                       -0.1021   slack (VIOLATED)

    shift, SS, setup
    Startpoint: mem_rst_n (input port)
    Endpoint: axi_bready (output port clocked by mem_clk)
                                        8.8963   slack (MET)

The worst setup path starts on a walker flop whose output drives 51.6 fF at 500 ps of slew, one of the three
capacitance misses, and loses 570 ps in its first two cells: the electrical repair that the ECO would make
after routing is missing. The hold misses are those that the tree's repair left and the ECO would mend.

Own checks on the final database: ``scripts/check_final.tcl`` fails placed_cells (98,279) and passes the SLVT
share (7.9%) and the keep-out cells and supply shapes, final utilisation 58.6%. ``scripts/check_keepout_routing.py``
passes (no signal shape on M1 to M4 in the keep-out, 1,102,629 segments read). ``scripts/clock_report.tcl``
fails core_clk insertion at 333.1 ps (mean 299.3, skew 87.7, macro lead 12.6 to 53.9 ps); mem_clk 190.3 ps.
``scripts/scan_shift.sh`` passes all 16 chains with a 1,024-bit pattern on the final netlist (352 s).
``scripts/check_floorplan.tcl`` failed its scan-chain item on this database, since repair at global routing
had put seven buffers on some long scan wires, one more than its trace followed. It now follows sixteen and
then finds all 13,623 scan flops in 16 chains, and every other item passes.
