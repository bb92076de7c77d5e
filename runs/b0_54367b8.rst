b0_54367b8: revision B0's change on eco_ad79ad7's final database, and its sign-off
==================================================================================

Revision B0 adds the REPARENT window's forced miss (``eco/b0_rtl.patch``) as a scripted change on A0's final
database. This run made it with ``flow/scripts/b0_eco.tcl`` of ``54367b8`` on the final database of
:doc:`eco_ad79ad7` (hard links from that run's clone), by hand with ``eco/b0.mk``'s command lines at 10
threads, since make would have rebuilt A0's stages first. B0's synthesis of ``98afeb0`` was reused (same
key). The GDS came from the flow's ``do-gds`` as in ``make b0``.

The change
----------

``eco/b0_cones.py`` copied the next-state cones of the two new registers from B0's synthesised netlist:

::

   b0_cones: u_engine.u_walker.reparent_pending$_SDFFE_PN0P_: 16 gates, 11 leaves
   b0_cones: u_engine.u_node_cache.tg_reparent_match$_DFF_P_: 13 gates, 20 leaves
   B0: 37 cells added
   B0: 77 nets changed

With the two registers and the six gates that cut the way-hit term, 37 cells were added and placed at the middle of
what they connect, with every A0 cell held in place. Then every signal net was routed again from its guides,
as in A0's post-route ECO:

::

   [INFO DRT-0199]   Number of violations = 71804.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 18.        (iteration 20)
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 149707 filler instances.
   13865.48 s elapsed, 25993184 kB peak

The counts after each iteration were 71,804; 21,601; 19,122; 4,373; 2,212; 1,559; 1,262; 999; 894; 629; 363;
249; 134; 50; 32; 21; 20; 23; 18; 18; 18, against 71,083 down to 17 in A0's ECO. The GDS took 30.6 s.

Frozen design
-------------

``b0_eco.tcl`` now saves the placed change before routing (``6_b0_placed.odb``). A sign-off run of only the
``frozen`` check on that database, with a copy of the B0 configuration pointing at it, failed one item:

::

   fail clock_tree: 2 changes: u_engine.u_node_cache.tg_reparent_match$_DFF_P_ (added), u_engine.u_walker.reparent_pending$_SDFFE_PN0P_ (added)

These are the two new registers on the way-hit registers' clock leaf, which is the change itself, so
``signoff/witham_ite_b0.toml`` lists them under ``except`` (``1a9f48a``). Ports, pins, pin order, the
outline and the upper grid layers passed on the placed database.

Sign-off
--------

``signoff run signoff/witham_ite_b0.toml -j 6 --record`` ran from the same clone at ``b2746cb``, beside the
detailed routing of a flow run, with rows for B0 added to that clone's pending list for the checks that
A0's sign-off leaves open (slack, electrical, clocks, lvs, routing and the throughput goal). The frozen
check passed with the two registers under ``except``, as did bench (16 of 16), coverage, mutants, gate
simulation, the check against B0's RTL, DRC, IR drop, power, grid, macros, crossings and the constraint
checks, and the goal of at most 300 cells added or moved (37). It took 4,179 s and ended:

::

   ERROR equiv        5 of 6 items passed, 1137 s
           error registers: 11 of 14195 registers' next states are undecided: g_lane[0].u_lane.stage_high[30], g_lane[0].u_lane.stage_high[31], g_lane[0].u_lane.stage_high[32], g_lane[0].u_lane.stage_low[25], g_lane[0].u_lane.stage_low[28] and 6 more
   SIGNOFF FAIL witham_ite_b0 (not signed off): 22 passed; failed: equiv; open: routing, lvs, slack, clocks, electrical, goals

The undecided registers are in the MAC lane's multiplier, which B0 does not touch. The final netlist keeps
A0's mapping of it, while ``files.synth`` is B0's own synthesis of the whole design, whose multiplier ABC
mapped differently; the proof of those XOR trees ran out of its conflict limit. The check against B0's RTL
passed all 7 items on the same netlist. The item is now on the pending list; the run was not repeated.
Comparing against A0's synthesised netlist with the same gate-level change applied would keep the
structures alike, and has not been tried.

.. list-table::
   :header-rows: 1

   * - Check
     - eco_ad79ad7 (A0)
     - b0_54367b8 (B0)
   * - Setup at SS, TT, FF (ps)
     - -448.9, -232.8, -112.6
     - -466.8, -226.9, -106.3
   * - Setup endpoints missing at SS, total
     - 2,077, 113.2 ns
     - 6,698, 781.5 ns
   * - Output setup at SS (aes_req_valid)
     - passes
     - -251.4 ps
   * - Hold at FF (ps)
     - -21.2
     - -20.8
   * - Slew misses at SS, capacitance misses
     - 570, none
     - 780 (worst 1.068 ns at ``b0_cone_19/A``), 24 (``hold_domain[3]`` 65.7 fF against 46.1)
   * - Clock pins over 60 ps at TT, port skew at SS
     - 1 pin (69.9 ps), 59.4 ps
     - 14 pins (202.3 ps at ``da_way_hit[1]/CLK``), 53.1 ps
   * - LVS shorts, routing items failing
     - 4, 5 of 8
     - 1, 5 of 8

The worst SS path starts at the core reset synchroniser:

::

   fail setup/func/SS: -0.46681 ns (at least 0), u_core_reset_sync.sync_second$_DFF_PN0_/QN to clone_1_g_lane[0].u_lane.u_lane_gate.u_icg/ENA; 6698 of 31539 endpoints miss, by 781.5 ns in all
   fail capacitance/func/SS: 24 pins over; worst u_engine.u_walker.hold_domain[3]$_DFFE_PP_/QN 65.71 fF (at most 46.08)
   fail slew/func/TT: 202.26 ps (at most 60), u_engine.u_node_cache.da_way_hit[1]$_SDFF_PN0_/CLK; 14 of 14195 pins over

Of the failing endpoints at SS, 1,621 start at the reset synchroniser, 1,445 at the walker's ``step``, 1,308
at the front end's ``lk_domain`` and 767 at the node cache's ``rs_kind``. The copied cones had been hung
straight on A0's nets: one gate on the root net of the reset's buffer tree, one on the ``core_rst_n`` port,
and the tag compare on the ``hold_domain`` and ``lk_domain`` register outputs, all wired to the B0 region.
The two new registers joined the way-hit registers' clock leaf from the same region, which stretched that
leaf.

The own checks on B0's final database pass the floorplan, keep-out and SLVT (9.7%) checks and the scan
shift through all 16 chains (306 s, the two new registers included), and fail, as A0's do, on placed cells
(107,119) and core_clk insertion (364.2 ps).

Fix
---

``9856407`` and ``0d1c6e0`` change ``b0_eco.tcl``: a new input on a buffered net moves to the copy whose
driver is nearest (14 inputs), new inputs left far from their net's driver get one buffer beside it (36
buffers), and the two registers' clock pins get one buffer beside their leaf's driver. The change then adds
74 cells instead of 37. On the placed change alone, with placement estimates for every net, the two
versions compare as follows (``B0_PLACE_ONLY=1``, a short OpenROAD script that is not part of the flow):

.. list-table::
   :header-rows: 1

   * - Placement estimate
     - Change of b0_54367b8
     - With the taps
   * - TNS at SS (ns)
     - -54.5
     - -9.8
   * - Reset synchroniser to ``clone_1_g_lane[0]`` gate enable (ps)
     - -218.3
     - -104.4
   * - aes_req_valid output (ps)
     - -159.8
     - -48.2
   * - ``da_way_hit[2]/D`` (ps)
     - -134.4
     - -40.0
   * - New cells' inputs over 320 ps of slew
     - 21
     - 0
   * - Way-hit leaf clock-pin slew (ps)
     - 36.7
     - 27.0

The B0 layout with these taps has not been routed or signed off. ``make b0`` will route it, since the
stage's key follows ``b0_eco.tcl``.

The routed B0 database of this run is in ``doc/images/routed_b0_54367b8.png``.
