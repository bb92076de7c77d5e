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

Sign-off
--------

``signoff run signoff/witham_ite.toml -j 14 --record`` on the final database, GDS and netlist of this run took
44 minutes and ended SIGNOFF FAIL: 19 passed; failed rtl, ir and record; open routing, drc, lvs, slack,
clocks, electrical and goals; power 116.56 mW. The three failures are of one kind: each check passed, and
failed only because its row still stood in ``signoff/pending``::

    FAIL  ir           2 of 3 items passed, 1758 s
            fail pending/*: nothing fails under the pending row witham_ite:ir: remove the row
    FAIL  rtl          7 of 8 items passed, 2597 s
            fail pending/*: nothing fails under the pending row witham_ite:rtl: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row witham_ite:record: remove the row

Those rows are removed, so every failure of this run is now on the pending list. The run was not repeated
after that.

.. list-table::
   :header-rows: 1

   * - Check
     - route_e5b72e2
     - route_76f4bff
   * - rtl
     - 2,353 register next states differ
     - passes (77 of 46,085 points on 20,000 random cycles)
   * - ir
     - 9.59% VSS, 7.31% VDD
     - 1.38% VSS, 2.22% VDD
   * - clocks, port skew at SS
     - 268 ps, 69 of 903 over
     - 56.7 ps, 29 of 900 over (limit 50)
   * - clocks, clock-pin slew at TT
     - 195 ps on 26 pins
     - 81 ps on 14 pins (limit 60)
   * - slack, setup at SS
     - -890 ps, 6,411 endpoints
     - -172 ps, 1,115 endpoints
   * - slack, hold at FF
     - -171 ps
     - -50 ps, 357 endpoints
   * - electrical, slew at SS
     - 3,641 pins
     - 680 pins
   * - lvs, shorts
     - 950 (two router iterations)
     - 2,668 (one router iteration)
   * - drc / routing items failing
     - 15 of 18 / 35 of 38
     - 17 of 20 / 39 of 42
   * - power
     - 119.47 mW
     - 116.56 mW

Worst paths, as sign-off reported them (key lines of its path reports)::

    func, SS, setup
    Startpoint: u_engine.u_node_cache.se_pick[26]$_DFF_P_  (clock at 0.3687 ns)
    Endpoint: u_engine.u_node_cache.rs_prefix[15]$_DFF_P_  (clock at 1.2760 ns)
                                            1.2458   data required time
                                           -1.4180   data arrival time
                                           -0.1723   slack (VIOLATED)

    func and shift, FF, hold
    Startpoint: g_lane[0].u_lane.odd_line[349]$_DFF_P_
    Endpoint: u_engine.u_walker.pad_out_nonce[40]$_DFFE_PP_  (scan input)
                                            0.3018   data required time
                                           -0.2517   data arrival time
                                           -0.0501   slack (VIOLATED)

    shift, SS, setup
    Startpoint: scan_in[6] (input port clocked by core_clk)
    Endpoint: u_pad_link.id_slot[16].id[1]$_DFF_P_
                                           10.2019   data required time
                                           -3.6685   data arrival time
                                            6.5334   slack (MET)

The worst setup path runs from the node cache's set-select stage through thirteen cells, four of them repair
buffers driving 23 to 34 fF, to the increment prefix register: placement left it long, and the single
router iteration added detours. The worst hold paths end on scan inputs, where a chain hops between the
lane and the walker; hold was repaired after the tree only.

Own checks on the final database: ``scripts/check_final.tcl`` fails placed_cells (98,560 against about
50,000) and passes the SLVT share (8.1%) and the keep-out cells and supply shapes; final utilisation 58.2%.
``scripts/check_keepout_routing.py`` fails: 50 signal shapes on M1 to M4 inside the keep-out, the router's
shorts against its obstruction after one iteration (it passed on route_e5b72e2 after two).
``scripts/clock_report.tcl`` fails core_clk insertion at 382.1 ps (mean 294.2, skew 142.7). ``scripts/scan_shift.sh``
passes all 16 chains on the final netlist (363 s).

Not done in this pass: more detailed-routing iterations, the post-route ECO (``make eco``), and a repeat of
the sign-off run without the three stale pending rows. ``make signoff`` was not timed as one command; the
stages above add up to 6,091 s (1 h 42 min) at 8 threads (14 for detailed routing), then 44 minutes of
sign-off.

The sign-off run was then repeated on the same database with those rows removed
(``signoff run signoff/witham_ite.toml -j 14 --record``, 45 minutes)::

    PASS  ir           2 of 2 items passed, 1418 s
    PASS  rtl          7 of 7 items passed, 2520 s
    SIGNOFF OPEN witham_ite (not signed off): 21 passed; open: routing, drc, lvs, slack, clocks, electrical,
    goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every failure is now on the pending list; nothing is signed off.
