eco_ad79ad7: the post-route ECO with every net routed again, and its sign-off
==============================================================================

The ECO stage of commit ``d3ad0d2`` was run on the routed database of :doc:`clean_ad79ad7` in that run's
clone, by hand with the make's command line (``flow/scripts/eco.tcl`` at 12 threads,
``DROUTE_END_ITER=20``), since the routing stage's key had changed with ``9498594`` and make would have
routed again. Extraction and the threshold-voltage swaps were reused from the session before (same
scripts). The final stage, the GDS, ``signoff run signoff/witham_ite.toml -j 8 --record`` and the own
checks followed.

Cause and fix
-------------

The ECO used to route only the nets that it changed, among the fixed wires of the rest. On clean_ad79ad7
that was 3,528 nets, and the router's first iteration ended with 65,828 violations, then stopped on a
scan-enable pin without an access point (DRT-1231). Nets that keep their wires have no guides, so the
router could not move them out of the way. ``d3ad0d2`` keeps the global router's guides, removes every
signal wire after the repair, and routes the whole design from the guides.

::

   ECO: 2938 threshold-voltage swaps applied
   ECO: 40 clock pins over 55.0 ps of slew at the slow corner, 17 buffers beside them
   [INFO RSZ-0038] Inserted 218 buffers in 392 nets.
   Hold: 125 buffers ahead of scan inputs
   [INFO RSZ-0032] Inserted 254 hold buffers.
   ECO: 614 cells added, 109152 nets to route again
   [INFO DRT-0199]   Number of violations = 71083.     (iteration 0, 21.6 min)
   [INFO DRT-0199]   Number of violations = 17.        (iteration 20)
   ECO: timing after repair
   worst slack max -448.87
   worst slack min -21.24
   11595.34 s elapsed, 27869720 kB peak

The stage ended on a routed database for the first time. The violations went 71,083, 21,412, 18,234,
4,150, 2,128 and down to 17, against 67,896 to 15 in the routing stage.

Sign-off
--------

::

   SIGNOFF FAIL witham_ite (not signed off): 21 passed; failed: drc; open: routing, lvs, slack, clocks, electrical, goals
   FAIL  drc          3 of 4 items passed, 2839 s
           fail pending/*: nothing fails under the pending row witham_ite:drc: remove the row
   fail setup/func/SS: -0.44887 ns (at least 0), u_engine.u_walker.pad_out_valid$_SDFFE_PN0P_/QN to u_engine.u_walker.pad_out_key[4]$_DFFE_PP_/D; 2077 of 31534 endpoints miss
   fail hold/func/FF: -0.021243 ns (at least 0), u_mem_port.table_entry[29].key[15]$_DFF_P_/QN to u_mem_port.table_entry[25].key[26]$_DFF_P_/SI; 3 of 31505 endpoints miss
   fail slew/func/SS: 570 pins over; worst _092853_/A2 0.9573 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.059403 ns (at most 0.05), u_pad_link.pad_ready$_SDFF_PN0_/CLK
   fail shorts: 7 shorts

The deck found nothing in the 111 windows it ran (of 551), so the DRC row is removed from the pending list.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean_ad79ad7 without the ECO
     - eco_ad79ad7
   * - Setup at SS, TT, FF (ps)
     - -369.0, -211.0, -152.5
     - -448.9, -232.8, -112.6
   * - Setup endpoints missing at SS
     - 3,418
     - 2,077
   * - Hold at FF, TT, SS (ps)
     - -69.8, -14.3, -10.6
     - -21.2, -15.3, -9.6
   * - Slew misses at SS
     - 1,467
     - 570
   * - Clock-pin slew over 60 ps at TT
     - 30 pins, 96.5 ps
     - 1 pin, 69.9 ps
   * - Port skew at SS (ps)
     - 51.5
     - 59.4
   * - DRC, LVS shorts, router violations
     - fails (2 M4 markers), 1, 15
     - passes, 4, 17
   * - Placed cells, core_clk insertion
     - 106,468, 362.0 ps
     - 107,082, 364.2 ps

IR drop, power (119.3 mW), bench, gate simulation, equivalence, rtl, coverage and mutants pass; the scan
shift passes all 16 chains (326 s), SLVT is 9.6%.

What is left
------------

The full routing moved the worst setup path from -369 to -449 ps (the walker's pad_out_valid into
pad_out_key, across the east strip): the swaps had been chosen on the first routing's parasitics, and the
new routing differs. The slew repair judged slew on wire-load estimates (EST-0027 in the log), not on the
extracted parasitics, so the worst pins (0.957 ns at ``_092853_/A2``) were not touched. Hold is down to
three scan inputs in the memory port. The ECO now costs a full detailed routing (3.2 hours at 12 threads),
which puts ``make signoff`` from a clean checkout well past one working session.

Sign-off again, without the drc row
-----------------------------------

The same final database, GDS and netlist were signed off again from a clean checkout of ``b2746cb`` (hard
links into its build folder), with the pending list that no longer holds the drc row, at ``-j 4`` beside the
B0 layout and a flow run (5,776 s, 13.4 GB at its peak). The first attempt, from ``54367b8``, failed only the
RTL check: its register matching left 796 registers unmatched (``setup_turn`` of the walker only in the
netlist, 119 bits such as ``rs_prefix`` only in the RTL), where the same database had passed alone. The
configurations now give the tools three times their time (``patience = 3``), and the second attempt passed
it:

::

   PASS  rtl          7 of 7 items passed, 5747 s
   PASS  drc          3 of 3 items passed, 5126 s
   SIGNOFF OPEN witham_ite (not signed off): 22 passed; open: routing, lvs, slack, clocks, electrical, goals

Every figure is the first sign-off's, and every failed item is on the pending list. The worst paths in
both modes:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
   * - func, SS
     - -448.9, walker ``pad_out_valid`` to ``pad_out_key[4]``
     - -9.6, ``table_entry[29].key[15]`` to ``table_entry[25].key[26]/SI``
   * - func, FF
     - -112.6, the same path
     - -21.2, the same path
   * - shift, SS
     - +6,478, ``even_line[357]`` to ``scan_out[4]``
     - -9.6, the same scan link
   * - shift, FF
     - +6,665, ``scan_in[7]`` to ``even_expected[26]/SI``
     - -21.2, the same scan link

The hold miss is a scan link between two memory-port table entries under different clock gates, whose
capture clock comes 48 ps after the launch at FF:

::

   13   33.6954    0.0227    0.0270    0.1074 ^ clkhang_49_repeater1/Y (BUFx12f_ASAP7_75t_SL)
    1    2.6397    0.0189    0.0224    0.1298 ^ u_mem_port.table_entry[29].u_key_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                   0.0056    0.0001    0.1713 ^ u_mem_port.table_entry[29].key[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                   0.0244    0.0004    0.2057 v u_mem_port.table_entry[25].key[26]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                   0.0250    0.0063    0.2199 ^ u_mem_port.table_entry[25].key[26]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                      -0.0212   slack (VIOLATED)

Slew misses as routed
---------------------

To see why the ECO's slew repair left the worst pins alone, a short OpenROAD script read the final database
with the ECO's own extraction (``5_3_eco.spef``, both corners) and, for the ten worst pins of sign-off's slow
corner, printed the net's driver, its loads, the half-perimeter of its pins and the routed length on each
layer (from the net's wire). The script is not part of the flow.

.. list-table::
   :header-rows: 1

   * - Pin
     - Driver
     - Loads
     - Pins' half-perimeter (um)
     - Routed (um)
     - On M2 and M3 (um)
     - Slew at SS (ps)
   * - ``_092853_/A2``
     - ``BUFx16f``
     - 1
     - 105.9
     - 308
     - 176
     - 957
   * - ``place19225/A``
     - ``BUFx2``
     - 1
     - 178.3
     - 292
     - 104
     - 938
   * - ``install_set_q[4]/D``
     - ``BUFx6f``
     - 1
     - 110.1
     - 295
     - 158
     - 861
   * - ``_093252_/A2``
     - ``BUFx16f``
     - 1
     - 119.8
     - 298
     - 205
     - 820
   * - ``place18478/A``
     - ``BUFx6f``
     - 3
     - 103.7
     - 340
     - 142
     - 755
   * - ``clkhang_42_repeater1/A``
     - ``BUFx12``
     - 1
     - 82.0
     - 304
     - 1
     - 548

Every one of them is routed two to four times its pins' half-perimeter, and most carry 100 to 200 um on M2
and M3, the kit's most resistive routing layers. Seven of the ten drivers are BUFx6f or larger, so the
misses come from the routes more than from the sizing. repair_design judges a net by its placement estimate,
which knows neither the detour nor the layer, and so it found nothing to do on these nets. The macro clock branch ``clkhang_42`` (M4 to M7) is the same shape: 304 um of route for 82 um
between its pins.

Two fixes follow, neither yet run: a repeater at the middle of each such route, chosen from the slews of the
extracted parasitics rather than from repair_design, and global-route adjustments that keep long nets off M2
and M3. The second needs room that the macro field does not have at this cell count, since the flat 0.10
adjustment was chosen against overflow.
