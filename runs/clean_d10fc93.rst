clean_d10fc93: make signoff from a clean checkout, 16 um pin channels, RTL of cc3f3cb
=====================================================================================

This run is ``make signoff NUM_THREADS=12`` from a fresh clone of commit ``d10fc93`` into an empty
``build/``, started at 08:44:49 UTC. It is the first layout run of the RTL after the change of ``cc3f3cb``
(walker read issuer, child flags cleared on eviction), and the first with pin channels of 16 um instead of
12 (``flow/scripts/floorplan.tcl``), made because detailed routing of :doc:`route_fieldhalves` stalled at
the south mouth of the west channel. Detailed routing stops after 20 iterations (``DROUTE_END_ITER``).

A first start, from ``ec7575a``, was stopped in synthesis so that the ECO change of ``ce9a34e`` went in. A second
start, from ``ce9a34e``, also held the area below each channel's south mouth at 20% placement
density. Its global placement stopped:

::

   [INFO GPL-0014] Region name: b0_hit.
   [INFO GPL-0015] Region area:                   300.000 um^2
   [INFO GPL-0017] Fixed instances area:          630.789 um^2
   [INFO GPL-0019] Utilization:                    -3.856 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The placer counted the mouth blockages into the B0 fence's region as well: the same floorplan read with and without
the two mouth blockages gave 630.8 and 258.6 um2 of fixed cells in that region. The blockages were taken out
(``d10fc93``), and the clone was made again from that commit.

Stages
------

Times are the stage logs' own (``/usr/bin/time``), at 12 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 415.9
     - 90,901 cells, 26,888 um2 (as at ``cc3f3cb``)
   * - floorplan, scan swap, grid
     - 26.9 + 4.4 + 7.2
     - core 277.83 x 185.22 um, 52.02% from synthesis; floorplan check passes on the placed database
   * - global placement and scan stitching
     - 695.2
     - 16 chains, 14,137 scan flops
   * - repair after placement
     - 221.5
     - setup -7.75 ps, TNS -38.9 ps, hold +8.41 ps (SS, estimated); -29.0 ps with 12 um channels
   * - clock tree and repair
     - 845.5
     - setup -44.94 ps, TNS -570.5 ps, hold +0.93 ps, 4,979 hold buffers
   * - global routing and repair
     - 6,399.1
     - no overflow after 18 passes (45 min 11 s); repair_design put 2,710 buffers on 1,157 nets; setup
       -606.5 ps before repair_timing, -238.6 ps after (TNS -74.4 ns, 1,900 endpoints), hold -114.2 ps on
       global-route parasitics
   * - detailed routing
     - see below
     - see below

Clock tree
----------

``scripts/clock_report.tcl`` on the tree's database:

::

   clock      registers  mean (ps)   min (ps)   max (ps) skew (ps)  macro lead (ps)
   core_clk       13488      305.6      254.3      359.5     105.2     18.3 to 52.2
   FAIL  core_clk insertion delay 359.5 ps, limit 300.0 ps
   mem_clk          729      157.7      124.6      169.1      44.5     20.2 to 55.4

Counting buffers from each register's clock pin back to the port on the same database: the 45 latest pins
(mean 353.3 ps, up to 359.5) are gated registers twelve buffers deep in the south strip, below the memory
port's clock gates; the 9,775 pins ten deep reach up to 335.9 ps. The tree itself, ten levels from a port in
the middle of the north edge to the far corners, sets the mean; the gated branches set the latest pin.

Detailed routing
----------------

The router's own counts (``DRT-0199`` and ``DRT-0267`` lines of ``logs/5_2_route.log``):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Elapsed (min)
     - CPU (min)
   * - 0
     - 64,296
     - 26.6
     - 297.7
   * - 1
     - 18,218
     - 24.0
     - 269.7
   * - 2
     - 16,437
     - 18.7
     - 207.2
   * - 3
     - 3,238
     - 9.0
     - 96.0
   * - 4
     - 1,455
     - 4.0
     - 29.1
   * - 5
     - 865
     - 3.1
     - 15.4
   * - 6
     - 562
     - 3.2
     - 11.7
   * - 7
     - 440
     - 2.8
     - 9.0
   * - 8
     - 346
     - 4.4
     - 9.3
   * - 9
     - 324
     - 5.0
     - 11.7
   * - 10
     - 216
     - 5.5
     - 8.7
   * - 11
     - 183
     - 8.0
     - 11.5
   * - 12
     - 158
     - 12.3
     - 16.5
   * - 13
     - 87
     - 8.7
     - 9.9
   * - 14
     - 60
     - 5.5
     - 6.1
   * - 15
     - 59
     - 3.8
     - 4.4
   * - 16
     - 59
     - 4.3
     - 5.0
   * - 17
     - 61
     - 8.3
     - 24.6
   * - 18
     - 45
     - 2.8
     - 3.3
   * - 19
     - 34
     - 1.0
     - 1.6
   * - 20
     - 29
     - 0.8
     - 1.3

The stage took 10,227.6 s (2 h 50 min, 23.6 GB at its peak) and ended after iteration 20 with 29 violations
(14 metal spacing, 7 shorts, 6 end-of-line keep-out, 2 end-of-line spacing), 1,624.0 mm of wire and no
antenna violation. Iterations 14 to 16 and 18 to 20 are the router's "guides tiles" iterations. Of the 29,
19 lie at x 70 to 100 um and y 40 to 60 um.

Against :doc:`route_fieldhalves` (12 um channels, frozen RTL), the counts after iteration 5 are 865 against
1,231 and after iteration 11, 183 against 281. The router's report after iteration 5 places 513 of the 865 in
the 20 um square at x 80 to 100 um, y 40 to 60 um: the south mouth of the west channel (now x 75.4 to
91.4 um, the lower row's bottom at y 49.4 um) is still where most are left, now with fewer.

After detailed routing
----------------------

Sign-off of this run's GDS had to fit in the same session, and ``make signoff`` would have gone on with the
ECO stage of ``d10fc93``, whose routing limit was then 20 iterations. So the make was stopped as soon as the
routing stage had written its database (its run up to there is the clean-checkout figure above). The final
stage and the GDS were then run by hand with the same scripts on the routed database, linked as
``5_3_eco.odb`` (16.2 s and 36.4 s), followed by the full ``signoff run`` (``-j 12 --record``) and the own
checks. The ECO stage of ``057c5a4`` (guides cleared on nets that keep their wires, 8 iterations) ran beside
them at 6 threads, on a hard-linked copy of the build folder (``make eco`` from the main checkout with
``BUILD_DIR`` set there, which took every earlier stage by its key).

Pictures: ``doc/images/grt_congestion_clean_d10fc93.png`` (global-route congestion after the stage's repair)
and ``doc/images/routed_clean_d10fc93.png`` (final database, supply nets hidden), both saved by the flow's
own picture steps.

Sign-off
--------

``signoff run signoff/witham_ite.toml -j 12 --record --out build/signoff/full`` from the clone, on the final
database and GDS of the routed design without the ECO, took 2,841 s:

::

   OPEN  electrical   6 of 13 items passed, 1054 s
   OPEN  lvs          6 of 7 items passed, 1067 s
   OPEN  slack        32 of 42 items passed, 1069 s
   OPEN  drc          3 of 4 items passed, 1962 s
   OPEN  clocks       14 of 16 items passed, 2112 s
   OPEN  routing      3 of 11 items passed, 2592 s
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN witham_ite (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks, electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against :doc:`route_fieldhalves`: LVS shorts 7 (53), DRC one rule with 2 markers (7 rules), routing 8 of 11
items (27 of 30), clock port skew now passes (119.3 ps), clock-pin slew 130.7 ps on 21 pins (76 ps on
one), IR drop 2.32% on VDD and 1.53% on VSS (2.21% and 1.38%), power 119.1 mW (116.3). The new electrical
miss is ``port_buffers``: eight scan ports meet logic with no buffer between. The clock tree stage's chain reorder had joined scan_in and scan_out straight to the flops, and the placement stage's port buffers, left without loads, were removed. The stage now keeps them (``b395b30``); run again on this run's placed database, it left no port without a buffer (25 scan ports on this run's tree database), and its timing matched (setup -44.96 ps, hold +1.17 ps, 4,972 hold buffers). Bench (16 of 16), mutants,
coverage, gate simulation (24 of 24), equivalence and the check against the RTL pass on the RTL of
``cc3f3cb``, which no layout run had reached before.

Worst setup path, func at SS (``timing/func/SS/setup.rpt``), the launching clock's last stages and the data
path:

::

        1   25.6093    0.0327    0.0317    0.2921 ^ clkhang_21/Y (BUFx12_ASAP7_75t_SL)
                       0.0254    0.0035    0.2956 ^ u_engine.u_node_cache.data_way[3].u_low.u_macro/clk (fakeram7_64x256)
        3   90.3898    0.0466    0.2398    0.5354 v u_engine.u_node_cache.data_way[3].u_low.u_macro/rd_out[185] (fakeram7_64x256)
        1    0.8553    0.0236    0.3645    0.8999 v _097379_/Y (AO221x1_ASAP7_75t_R)
        1   44.6985    0.1287    0.0373    0.9372 v place22439/Y (BUFx3_ASAP7_75t_SL)
        1   37.2705    0.0359    0.1539    1.0911 v wire34830/Y (BUFx16f_ASAP7_75t_SL)
        1    0.6573    0.0217    0.1117    1.2028 v _097384_/Y (OR4x1_ASAP7_75t_SL)
        1    6.9778    0.0661    0.0579    1.2607 v _097394_/Y (OR4x1_ASAP7_75t_SL)
        1   37.4517    0.0364    0.0381    1.2988 v place21114/Y (BUFx6f_ASAP7_75t_SL)
        3   28.7640    0.0565    0.1485    1.4473 v place21113/Y (BUFx6f_ASAP7_75t_SL)
        ...
                       0.0208    0.0000    1.6225 v u_engine.u_node_cache.rs_prefix[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   setup/func/SS: -0.35905 ns; 3822 of 31534 endpoints miss

The macro's read data (90.4 fF on three loads) and two long wires carry most of it: the way select and the
increment prefix sit away from the macro. Shift mode has no setup miss at its 10 ns clocks.

Worst hold path, func at FF (``timing/func/FF/hold.rpt``), the same in shift at FF:

::

                       0.0114    0.0010    0.1923 ^ u_engine.u_walker.write_data_q[173]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
        2    1.8501    0.0177    0.0323    0.2247 ^ u_engine.u_walker.write_data_q[173]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
        1    0.7166    0.0080    0.0069    0.2316 v _087633_/Y (INVx1_ASAP7_75t_R)
        3    9.2270    0.0268    0.0168    0.2484 v place25801/Y (BUFx2_ASAP7_75t_L)
                       0.0243    0.0060    0.2544 v u_mem_port.fifo[2].u_write_data.u_macro/wdata_in[45] (fakeregfile_64x64)
   hold/func/FF: -0.13451 ns; 451 of 31505 endpoints miss
   hold/shift/FF: -0.13451 ns; 451 of 31503 endpoints miss

Own checks on the final database (``scripts/check_floorplan.tcl``, ``scripts/check_final.tcl``,
``scripts/check_keepout_routing.py``, ``scripts/clock_report.tcl``, ``scripts/scan_shift.sh``): floorplan
checks pass, keep-out routing passes (1,178,412 low-layer segments read), SLVT 7.3%, final utilization
58.9%, placed cells 104,171 (fail), core_clk insertion 362.2 ps at the latest pin, mean 307.3 ps, skew
107.7 ps (fail), mem_clk 170.4 ps, and the scan shift passes all 16 chains in 410 s.

ECO stage beside sign-off
-------------------------

Extraction in its own session took 155.5 s. On those parasitics the ECO read setup -359.05 ps, hold
-134.51 ps and TNS -290.8 ns, the same as sign-off. Its repairs then worked as on
:doc:`route_fieldhalves`:

::

   [INFO RSZ-0038] Inserted 219 buffers in 345 nets.
       final |       0 |    2894 |        2 |     50 |   335 |    +0.1% | -178.387 |   -31545.6 |    -5700.4 |    191 | u_engine.u_node_cache.rs_prefix\[23\]$_DFF_P_/D
   ECO: 1234 buffers ahead of scan inputs
       final |       0 |     986 |            0 |    +0.2% |   5.001 |   0.000 | u_mem_port.fifo[2].u_write_data.u_macro/wdata_in[20]
   ECO: 2491 cells added, 6013 nets rerouted
   ECO: 101450 nets keep their wires, 8518 nets to route
   [INFO DRT-0157] Number of guides:     236883

Setup went from -355.8 to -178.4 ps (191 endpoints left) and hold to +5.0 ps, on estimates for the new nets.
The routing did not hold: its first iteration counted 27,203 violations at 30% and 47,281 at 70%, where the
trial of :doc:`eco_guides`, which added no cells, counted 645 at 60%. The 2,491 new cells and the 2,894
resized ones were legalised among the routed wires, and the 101,450 nets that kept their wires have no
guides, so the router treats them as fixed and cannot move them off the new cells' pins. The trial was
stopped in its first iteration; no ECO-repaired database exists. What would cure it, not yet tried: also
removing the wires of every net whose routing passes over a new or resized cell (or keeping those nets'
guides), and fewer new cells (the 1,234 buffers ahead of scan inputs are half of them).

That cure was tried afterwards (:doc:`eco_neighbours`): the routing of the nets over new cells again, with
the other repairs unchanged, routed like a full routing (141,877 violations after the first iteration).

Where the setup misses come from
--------------------------------

After sign-off, the failing setup endpoints of the functional mode at SS were counted from sign-off's own
timing table of this run (``timing/func/SS/sta.tsv``, its ``slack max`` rows), and the worst paths into the
largest groups were reported again by OpenSTA on the final database with sign-off's SS parasitics, each
cell's position read from the database. Of the 3,823 failing endpoints, 1,433 are write-data inputs of the
data macros (822 on low halves, 611 on high), 1,013 the node cache's line-state registers, 317 the front
end's response entries, 158 the walker's write data and 42 the node cache's rs_prefix registers.

The worst path into a data macro's write data (-351 ps) starts at the walker's spill_entry_done register in
the east strip and reaches way 3 low's wd_in[153] through cells at these positions (um):

::

   (242,130) walker register, fan-out buffers  (221,140)  select (222,152)  (170,153)
   repair buffer (165,69)  repair buffer (125,161)  mux (29,70) (34,75)  repair buffer (39,126)
   last buffer (82,76)  macro pin

About 660 um of wire for a path whose ends are 160 um apart, with four wires of 135 to 222 ps each. The worst
path into a high half's write data (-226 ps) starts in the walker at (213,99) and runs by (178,161), (94,167),
(34,97), (21,64), (40,102) and (134,162) to (164,75). The select and mux cells of these paths sit in other
pin channels and strips than the macro they feed, and the repair buffers follow the routed detours. The
largest groups of misses are paths between the strips and the data macros across the field, not one slow
function; what would shorten them (registers at the macros' pins, keeping each macro's select next to it,
or placement held near the macros' pin edges) has not been tried.
