clean_f463fd8: make signoff from a clean checkout, routing stage hold repair and the new tree clusters
=====================================================================================================

``make signoff NUM_THREADS=12`` in a fresh clone into an empty ``build/``, RTL of ``cc3f3cb`` as in
:doc:`clean_d10fc93`. The clone was made from ``3c2fec9`` at 16:26:37 UTC (routing stage repairs hold, ECO
reroutes the nets over new cells). Its make was stopped three minutes into the clock tree stage so that the
tree's new leaf clusters (``f463fd8``, :doc:`cts_clusters`) went in: the clone took ``f463fd8`` and ``make
signoff`` started again at 16:47:04, taking synthesis, floorplan and placement by their keys, which the
later commit does not change. The figures below are the stage logs' own (``/usr/bin/time``), 12 threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 279.4
     - 90,901 cells (same keys as clean_d10fc93)
   * - floorplan, scan swap, grid
     - 15.9 + 2.7 + 4.2
     - as clean_d10fc93
   * - global placement and scan stitching
     - 545.0
     - 16 chains, 14,137 scan flops
   * - repair after placement
     - 167.5
     - setup -7.75 ps, TNS -38.9 ps, hold +8.41 ps (SS, estimated), as clean_d10fc93
   * - clock tree and repair
     - 579.0
     - setup -61.9 ps, TNS -834.6 ps, hold +1.19 ps, 5,552 hold buffers; core_clk mean 297.2 ps, latest
       343.3 ps (clock report on the tree's database)
   * - global routing and repair
     - 6,496.6
     - no overflow after 18 passes (34 min 32 s); repair_design put 2,431 buffers on 1,062 nets; setup
       -301.7 ps after repair (TNS -112.0 ns, 2,103 endpoints); then 915 buffers ahead of 441 scan inputs and 152
       hold buffers, hold +0.04 ps on global-route parasitics (the ECO read -18.65 ps on extracted ones)
   * - detailed routing
     - 9,326.5
     - 6 violations after 21 iterations, 1,597.7 mm of wire, 23.8 GB at its peak

Synthesis to the routed database took 17,416.8 s of stages (4 h 50 min); the stopped tree stage of the first
start is not counted.

Detailed routing, the router's counts after each iteration (``DRT-0199``): 63,310; 18,335; 16,324; 2,817;
1,482; 956; 705; 532; 401; 334; 258; 237; 122; 62; 52; 52; 14; 14; 14; 6; 6. On clean_d10fc93 they were
64,296 after the first and 29 after the last. The six left are three M3 spacing and three M2 shorts, all at
x 52 to 94 um, y 46 to 50 um: the south mouths of the low halves' pin channels.

Sign-off of the routed database
-------------------------------

When the routing stage wrote its stamp, a script stopped the make, had the clone take the latest commit and
started ``make signoff`` again, which went on with the ECO (below). Beside it, a second clone of ``04edbd5``
took the routed database by hard link, linked it as ``5_3_eco.odb`` and ran the final stage (13.6 s), the GDS
(25.9 s), ``signoff run signoff/witham_ite.toml -j 8 --record`` (2,976 s) and the own checks: a sign-off of
the design as routed, without the post-route ECO.

::

   SIGNOFF FAIL witham_ite (not signed off): 21 passed; failed: drc; open: routing, lvs, slack, clocks, electrical, goals

The failure is sign-off's own rule for the pending list: DRC now passes all its items, so its pending row
had to go (``fail pending/*: nothing fails under the pending row witham_ite:drc: remove the row``); it has
been removed. Against clean_d10fc93:

.. list-table::
   :header-rows: 1

   * - Check
     - clean_f463fd8 (no ECO)
     - clean_d10fc93 (no ECO)
   * - drc
     - passes (103,862 markers in the 18 rules that stock blocks break, not judged)
     - 1 rule, 2 markers
   * - lvs
     - 3 shorts (M2, x 86.5 to 89.2 um, y 46.0 to 47.4 um)
     - 7 shorts
   * - routing
     - 3 of 6 items fail: 3 M3 spacing, 3 M2 shorts
     - 8 of 11 fail, 29 violations
   * - setup, func, SS / TT / FF
     - -394.1 / -280.2 / -224.2 ps; 3,658 endpoints at SS
     - -359 / -219 / -157 ps; 3,822 endpoints
   * - hold, both modes
     - -23.0 ps at FF on 63 endpoints (aes_pad_data[16] to u_pad_link.pad_data[16]); SS and TT pass
     - -135 ps at FF, -117 at TT, -87 at SS
   * - clocks
     - port skew 68.8 ps at SS against 50 (63 of 901 port registers); clock-pin slew 324.1 ps at TT on 57
       of 14,193 pins (g_lane[0].u_lane.odd_expected[54])
     - port skew passes (28.4 ps); clock-pin slew 130.7 ps on 21 pins
   * - electrical
     - slew 1,013 pins at SS, 585 at TT, 531 at FF (worst 0.989 ns against 0.32); scan port buffers pass (0 ports without buffer)
     - slew 1,224 pins at SS; 8 scan ports without buffer
   * - power, IR
     - 116.4 mW; IR 2.31% on VDD and 1.53% on VSS
     - 119.1 mW; 2.32% and 1.53%

Bench (16 of 16), mutants, coverage, gate simulation (24 of 24), equivalence, the RTL check, crossings,
structure, macros, grid, corners, parasitics and the constraint checks pass.

The worst setup path at SS in the functional mode (shift mode has no setup miss):

::

   Startpoint: u_engine.u_node_cache.aux_read_way[0]$_DFFE_PP_
   Endpoint: u_engine.u_walker.write_data_q[193]$_DFFE_PP_
        3    4.9210    0.0627    0.0897    0.4134 v u_engine.u_node_cache.aux_read_way[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        7   78.0120    0.0178    0.0452    0.4968 v wire36231/Y (BUFx16f_ASAP7_75t_SL)
        4   12.9851    0.0717    0.4132    0.9100 v place27563/Y (BUFx3_ASAP7_75t_SL)
       43   71.1477    0.1083    0.1446    1.0934 v place27560/Y (BUFx5_ASAP7_75t_SL)
        1    0.4991    0.1142    0.2126    1.3060 ^ _090938_/Y (NAND2x1_ASAP7_75t_SL)
        1   39.6258    0.0190    0.0527    1.4955 v wire34905/Y (BUFx16f_ASAP7_75t_SL)
        1    0.6709    0.0187    0.0294    1.6394 v _136421_/Y (AO221x1_ASAP7_75t_SL)
                                           1.2453   data required time
                                          -0.3941   slack (VIOLATED)

The next ones run from data_way[2].u_low's read data to rs_prefix[55] (-386.6 ps) and from the walker's
aux_zero_q into data_way[0].u_high's write data (-358.5 ps): the paths across the macro field that
:doc:`clean_d10fc93` describes. The worst hold path, the same in both modes at FF:

::

   Startpoint: aes_pad_data[16] (input port clocked by core_clk)
   Endpoint: u_pad_link.pad_data[16]$_DFF_P_
                       0.1860 ^ u_pad_link.id_slot[10].id[4]$_DFF_P_/CLK   (reference register of the input delay)
                       0.2827   data arrival time (eight hold buffers on the way)
                       0.2889 ^ u_pad_link.pad_data[16]$_DFF_P_/CLK       (capture, 103 ps later)
                      -0.0230   slack (VIOLATED)

The capture register is clocked 103 ps after the register that the port budget counts from: the port skew
that the new tree clusters brought (68.8 ps against 28.4 on clean_d10fc93) costs the input ports their hold.

Own checks on the final database: floorplan checks pass, keep-out routing passes (1,167,777 low-layer
segments read), SLVT 6.5%, final utilization 58.9%, placed cells 105,221 (fail), core_clk insertion 346.9 ps
at the latest pin, mean 298.8 ps, skew 105.3 ps (fail; 362.2 ps on clean_d10fc93), mem_clk 184.3 ps, and the scan shift passes all 16 chains (a pattern of 1,088 bits, 278 s).

Pictures: ``doc/images/routed_clean_f463fd8.png`` (final database, supply nets hidden) and
``doc/images/grt_congestion_clean_f463fd8.png`` (global-route congestion after the stage's repair), saved by
the flow's own picture steps.

The make's ECO
--------------

The restarted make ran the ECO stage of ``04edbd5`` on the routed database: extraction in its own session,
then on those parasitics setup -394.14 ps, hold -18.65 ps, TNS -328.1 ns. Its repairs:

::

   ECO: 108 clock pins over 55.0 ps of slew at the slow corner, 23 buffers beside them
   [INFO RSZ-0038] Inserted 174 buffers in 317 nets.
       final |       0 |    2560 |        0 |      0 |     0 |    +0.0% | -385.731 |   -48555.6 |   -37633.4 |    632 | u_engine.u_node_cache.rs_prefix\[55\]$_DFF_P_/D
   Hold: 127 buffers ahead of scan inputs
       final |       0 |     116 |            0 |    +0.0% |   5.050 |   0.000 | u_mem_port.fifo[3].u_read_data.u_macro/wdata_in[38]
   ECO: 448 cells added, moved or of another footprint; 2552 changed master in place
   ECO: 1603 more nets lose their wires over added, moved or resized cells
   ECO: 440 cells added, 427 nets rerouted
   ECO: 101321 nets keep their wires, 7646 nets to route

Threshold-voltage swaps alone took setup only from -394 to -386 ps (2,560 swaps); the hold repair needed 243
buffers where clean_d10fc93's needed 2,220. The routing then stopped 23.5 minutes into the stage, in its first
iteration:

::

   [ERROR DRT-1231] Pin u_engine.u_walker.write_data_q\[35\]$_DFFE_PP_/SE does not have access point
   Error: eco.tcl, 357 ECO: detailed routing stopped: DRT-1231

The flop was unchanged and its scan-enable net kept its wires; its clock net was one of those routed again.
The stage's retry for this error looked for the pin's name in the error message, which holds only
``DRT-1231``, so it never matched, and the make stopped. ``aa0efef`` captures the router's log, reads the
pin from it, removes the wires of that cell's nets and gives them guides over their pins, and routes again.
The clone took that commit and ``make signoff`` started again at 21:49, repeating the ECO stage from its
extraction. Its second routing attempt cleared the flop's 4 nets and went on past the point of the first stop (28,148
violations at 30% to 50% of its first iteration), then stopped again the same way 25 minutes into that
iteration:

::

   [ERROR DRT-1231] Pin u_engine.u_walker.slot_data\[1\]\[246\]$_DFFE_PP_/SE does not have access point
   ECO: detailed routing stopped without an access point, 5 more nets cleared, attempt 3

Both stops were on the scan-enable pin of an unchanged flop whose other net was being routed while its
scan-enable net kept its wires. A script on the ECO's saved placed state counted 2,200 such flops on 222
scan-enable nets. Found one stop at a time, at about 25 minutes each, they would not fit in the stage's five
attempts, so the make was stopped in its third attempt and ``ca9cf56`` routes those scan-enable nets again
from the start. The clone took that commit and ``make signoff`` started again at 22:48, once more from the
ECO's extraction. The repairs came out as before, and 196 scan-enable nets lost their wires besides
(7,842 nets to route). This time the first iteration of its routing finished without a stop, in 16.5 minutes
at 12 threads (25.5 GB at its peak), with 93,011 violations (40,884 of them shorts):

::

   ECO: 196 scan-enable nets lose their wires beside nets to route
   ECO: 101125 nets keep their wires, 7842 nets to route
   [INFO DRT-0199]   Number of violations = 93011.

The second iteration counted 71,279 at 30% to 50%. As in :doc:`eco_neighbours`, routing some thousands of
nets among fixed wires starts like a full routing, and eight iterations of it take about as long. That
routing was still running when this record was written, and the working session ended before it could
finish; the ECO has not yet completed on a routed database.
