cts_rtl2014: first clock tree and global route
===============================================

We built the clock tree and routed globally on the fenced placement of :doc:`place_b0_rtl2014`, taken
without setup repair (``SKIP_SETUP_REPAIR=1``), to prove the new stages. The RTL misses timing by
over 750 ps, so the setup figures only show that the stages run. Setup repair was skipped after the
tree as well.

The stage (``make cts``, ``flow/scripts/cts.tcl``) estimates clock wires on M5 rather than with the
platform's 51 ohm/um, builds a tree of BUFx12f cells, and hangs the macros and clock gates on it
afterwards. It then reads the constraints again with the tree built, repairs hold at the slow and fast
corners with 10 ps of margin, and legalises. ``scripts/clock_report.tcl`` (``make clock_report``)
measures each clock at the slow corner and fails where core_clk's insertion delay is over 300 ps or a
macro clock pin is left unconnected.

Tree structure
--------------

We tried the tree builder first on the placement of :doc:`place_rtl2014`, with the macro clock pins
disconnected. The figures are register clock arrivals at the slow corner.

.. list-table::
   :header-rows: 1

   * - Tree
     - Mean (ps)
     - Latest (ps)
     - Remark
   * - BUFx12f, LVT
     - 482
     - 560
     - seven delay buffers (137 ps) at the root, gated registers about 240 ps early
   * - BUFx12f, SLVT, clusters of 30 within 60 um
     - 443
     - 484
     - same delay buffers
   * - BUFx12f, LVT, ``-no_insertion_delay``
     - 377
     - 454
     - no delay buffers

The builder puts the clock gates on the tree that it builds for macros, and then delays the register
tree to match the gates' branches. The gated registers still came out about 240 ps before the free
ones, so hold failed by 191 ps and clock-gate enables failed setup by up to 628 ps. We now build with
``-no_insertion_delay`` and move each gate's clock pin onto the register tree, at the buffer output
whose arrival best matches the free registers' mean less the delay below the gate. The macros join
the same tree about 40 ps ahead of that mean. The choice counts 0.5 ps for each um of wire, and no net
takes more than six moved pins.

On the latest path the clock port alone, driven by the SDC's BUFx2 into the wire to the root,
costs 85 ps, and a long wire from a repair buffer to a leaf costs another 87 ps::

     1   24.2  142.5   85.1  585.1 v core_clk (in)
     ...
     7   39.8   19.0   40.8  867.0 v wire34394/Y (BUFx16f_ASAP7_75t_SL)
    23   14.5   22.4   87.4  954.4 v clkbuf_leaf_442_core_clk/Y (BUFx12f_ASAP7_75t_L)

Results
-------

A first run, which hung pins only within 40 um and four to a net, placed the gates 66 ps late on
average, needed 14,811 hold buffers, and then stopped on an unknown option of
``report_worst_slack`` before writing its database. The table is from the second run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Registers' mean arrival before moving gates and macros
     - 353 ps (core_clk), 157 ps (mem_clk)
   * - Gates against their target
     - 28 ps late on average, 64 ps at worst
   * - Macros against their target
     - 4.6 ps on average, 23 ps at worst
   * - Hold before repair
     - -214 ps, 7,451 endpoints
   * - Hold buffers inserted
     - 16,076
   * - Hold after repair
     - -171 ps (``u_walker.wr_data_q`` scan inputs), -85 ps (memory-side FIFO write data)
   * - Setup WNS, TNS
     - -805 ps, -2,527 ns
   * - Cells, area
     - 131,596, 32,233 um2 (60%)
   * - Stage time on four threads
     - 1,091 s

``clock_report.tcl`` on the result::

    clock      registers  mean (ps)   min (ps)   max (ps) skew (ps)  macro lead (ps)
    core_clk       13609      403.1      351.5      628.9     277.4   -184.6 to 41.0
    FAIL  core_clk insertion delay 628.9 ps, limit 300.0 ps
    mem_clk          731      181.0      152.5      336.2     183.6   -128.5 to -1.9

With one tag macro's clock pin disconnected it also reports
``FAIL  u_engine.u_node_cache.tag_way\[2\].u_tags.u_macro/clk is not connected``.

The report's figures are taken after the moves and the hold buffers, and they are worse than the
choices promised. Its registers include those behind gates, whose mean is 50 ps after the free ones,
and some macros are now up to 185 ps late. The loads moved onto the tree slow their nets, which the
choice did not foresee, and the latest registers at 629 ps have not been traced yet. The tree misses
the 300 ps limit by more than 50%, and so do hold and skew. Three causes stand out: the port's wire to
the root, the long leaf wires after clock-net repair, and the moved loads. On this RTL, with 14,260
flops in 104,000 cells, the tree is also twice the size that the plan expects.

Global route
------------

``flow/scripts/route.tcl`` with ``ROUTE_STEP=global`` (``make global_route``) routes on M2 to M7 with
the platform's adjustment of 0.25, writes ``5_1_grt.odb``, the guides and the congestion report, and
reads timing on global-route parasitics. Overflow is allowed so that the report is written, and the
detailed step (``make route``) then refuses the database. We ran it on the tree above with five
passes against overflow (``CONGESTION_ITERATIONS=5``), since the default of 30 takes about 40 s a
pass on this design. A run through ``make`` with 50 passes was stopped after eight, for time.

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1047123        528977           50.52%             3 /  0 / 997
    M3             1389288        649385           46.74%             0 /  5 / 107
    M4             1070362        444003           41.48%             4 /  0 / 3112
    M5             1197098        347973           29.07%             1 /  4 / 79
    M6              909311        342822           37.70%             5 /  0 / 3211
    M7              986289         80509            8.16%             1 /  3 / 95
    Total          6599471       2393669           36.27%            14 / 12 / 7601

Of the 4,822 congested cells in the report, three quarters lie between x 100 and 160 um: in the pin
channel of ways 2 and 3 (the data macros' line buses) and below it in the south strip between the
memory-side FIFO macros. Average usage is only 36%, so this is local crowding at the pin faces, which
the plan expected, rather than a lack of tracks. On global-route parasitics WNS was -877 ps, hold
-226 ps, and the clock-gate enables of the pad link's buffers had slews up to 1.4 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time (s)
   * - Floorplan, scan swap, power grid
     - 4
     - 27, 4 and 7
   * - Global placement and scan stitching
     - 4
     - 1,546
   * - Placement repair, without setup repair
     - 4
     - 135
   * - Clock tree with hold repair
     - 4
     - 1,091
   * - Global route, five passes
     - 3
     - 483 (354 in the router)

Detailed routing, fill and the GDS were not run, and the detailed step's refusal of a congested
database is the only part of them that was tried. The tree, hold and congestion need work before a
route is worth its time, and the RTL now in the repository is about half this size.
