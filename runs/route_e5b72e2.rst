route_e5b72e2: first full pass of the frozen RTL
================================================

The frozen RTL, commit ``e5b72e2``, taken by ``make`` through every stage into ``build/witham_ite`` at
8 threads, with the macros placed on the routing tracks. Global routing was given 15 passes against
overflow and detailed routing 20 iterations, and both were allowed to go on over what overflow was
left (``CONGESTION_ITERATIONS=15 ALLOW_OVERFLOW=1 DROUTE_END_ITER=20``), since this pass is meant to
reach GDS and a full sign-off run however dirty. Timing below is the flow's own, at SS in the
functional mode, before sign-off's extraction.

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
     - 334
     - not timed
     - not timed
     - 87,141 cells, 8,132 of them buffers that the floorplan drops
   * - floorplan, scan swap, grid
     - 38
     - not timed
     - not timed
     - core 275.40 x 183.60 um, 52.04% from synthesis
   * - global placement
     - 470
     - not timed
     - not timed
     - density 0.45, timing and routability driven
   * - repair at placement
     - 109
     - -255.6 before, -3.3 after
     - +10.2
     - 91,427 cells without taps; tag path +116.9 ps at the worst way-hit register
   * - clock tree and repair
     - 679
     - -53.1 before repair, -72.3 after
     - -180.7 before, -117.4 after the chain reorder, -12.9 after
     - 7,565 hold buffers; area 29,860 um2
   * - global routing
     - 2,390
     - -641.2 on routing parasitics
     - -173.7
     - 565 overflows left after 15 passes (M6 300, M4 195, M2 55), 1,845 mm of wire
   * - detailed routing
     - 5,066 (20.7 GB peak)
     - not read
     - not read
     - 70,427 violations after the first iteration and 24,882 after the second (``DROUTE_END_ITER=1``
       runs both); check_antennas found none
   * - fill and GDS
     - 48
     - not read
     - not read
     - GDS of 200 MB, fakeram views empty by the kit's design

The worst path at placement, ideal clocks::

     3    2.7   68.2   68.2 v _156714_/QN (SDFHx1_ASAP7_75t_L)
     ...
     1   31.0   27.6  847.4 ^ place15795/Y (BUFx6f_ASAP7_75t_SL)
                71.1  918.5 ^ u_engine.u_walker.pad_out_valid$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)
              -30.0  970.0   clock uncertainty
              -54.8  915.2   library setup time
                       -3.3   slack (VIOLATED)

``scripts/clock_report.tcl`` on the tree: core_clk registers and macro clock pins at 353.4 ps on
average, 277.1 ps at the earliest and 515.7 ps at the latest (skew 238.6 ps, insertion over the 300 ps
limit); macro leads -51.9 to +39.2 ps against the 40 ps aimed at. mem_clk at 178.4 ps on average, skew
66.9 ps.

Diagnosis
---------

Setup lost 70 ps to the tree, mostly on paths into macros (clocked 40 ps early on purpose) and
between registers of the 238 ps spread. Global routing then took the design from -72 to -641 ps: the
routed wire is 1,845 mm against the placement's estimate, and the long nets detour in the congested
logic area. Hold at -174 ps on routing parasitics follows the same detours on the clock side. The
routing adjustment of 0.10 lets global routing finish with little overflow, but at this congestion
its detours cost more than the RTL rework gained. Global-routing parasitics are known to read worse
than extraction on this kind of flow, so the figure is an upper bound until sign-off extracts the
routed design. The congestion picture (``doc/images/grt_congestion.png``) puts the worst over and above
the west and centre macro columns, where signals cross the macros only above M4, and between the data
and FIFO macros. The next step is less wire: fewer cells (the
design is about twice the planned size) and a larger outline are the two levers, and the outline is
fixed by the 52% starting utilization.

Sign-off
--------

``signoff run signoff/witham_ite.toml -j 8`` on the final database, GDS and netlist of this run, started
at the end of the flow. It took 4,544 s and ended SIGNOFF FAIL: 17 passed; failed rtl, structure,
crossings, routing, ir, drc, lvs, slack, clocks, electrical and record; goals open; power 119.47 mW. Lines as the tool printed them (notes left out); the full run used the
configuration before the memory-port crossings and unread inputs were listed.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or first failure
   * - lock, placement, size, design, bench, grid, equiv, coverage, parasitics, corners
     - pass
     - bench 16 of 16, coverage as in CI, final netlist equal to the synthesised one
   * - power, gatesim, macros, exceptions, constrained, sdc
     - pass
     - gatesim 24 of 24 runs on both netlists
   * - structure
     - fail, then pass
     - 78 constant AXI outputs and 40 unread inputs unlisted; with their [[allow]] entries, 7 of 7
       (``--only structure``)
   * - crossings
     - fail, then pass
     - 2,234 memory-port crossings unlisted; with their [[crossing]] entries, 8 of 8 (``--only crossings``)
   * - slack
     - fail
     - setup/func/SS -0.8905 ns, rs_byte_full[4] to a data macro's wd_in[178], 6,411 of 30,638
       endpoints; hold/func/FF -0.17144 ns, pad_out_id[5] to a pad-link ID slot
   * - electrical
     - fail
     - slew/func/SS 3,641 pins over, worst 1.937 ns on a scan input; capacitance 153 pins over
   * - lvs
     - fail
     - 950 shorts, among them VDD to VSS and signal to signal, from the router's unfinished iterations
   * - clocks
     - fail
     - port_skew/func/SS/core_clk 0.26809 ns (h_key behind its clock gate), clock slew 195 ps at TT
   * - ir
     - fail
     - drop/VSS 9.5917% and drop/VDD 7.312% at regfile macros, against 3%
   * - drc
     - fail
     - 15 of 18 items: M4 may not bend 470, M4.S.1 393, M4.S.2 542, M5.S.2 108, and fewer on M3, M6, M7 and
       V3, mostly above the west and centre macros
   * - routing
     - fail
     - 3 of 38 items: cut shorts on V2 (152) to V6, among others, from the unfinished route
   * - rtl
     - fail
     - 22 of 610 outputs, 2,353 of 14,015 registers and 2,107 of 3,780 macro inputs differ from the RTL,
       while equiv and gatesim pass; not diagnosed
   * - mutants
     - pass
     - as in CI
   * - goals
     - open
     - lane_node_cycles 48.08 against 8
   * - record
     - error
     - no row in runs/signoff.csv (the run was made without ``--record``)
