clean_6b77ea8: the repaired RTL from a clean checkout
======================================================

``make route NUM_THREADS=8`` in a fresh clone of ``6b77ea8`` into an empty ``build/``: the restructured node
cache and walker with the functional repairs of the interface document's rules (REPARENT fetch failures, the
response credit, CREATE and KEY behind their domain's requests, the root limit, retry wakes and held top
leaves), and the flow constraints with B0's tag-path reserve (:doc:`tag_reserve`). The routing stage was
started again from the tree database, at 10 threads, once it ran as three sessions that each route the whole
design (:doc:`grt_e93d24e`, commit ``284d269``); the stages before it are keyed on unchanged inputs and were
kept. Detailed routing ran as ``make route NUM_THREADS=14`` after the session that had started it ended, and
the ECO and final stage as ``make final ECO_REROUTE=0 NUM_THREADS=14`` at ``7b76681`` (the same RTL, flow
and constraints, with the ECO's in-place repairs added). Times are the stage logs' own (``/usr/bin/time``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 154.0
     - 81,689 cells
   * - floorplan, scan swap, grid
     - 10.1 + 1.5 + 2.3
     - 13,931 flops swapped, 52 synchroniser flops kept
   * - global placement and scan stitching
     - 253.8
     - 
   * - repair after placement
     - 62.0
     - setup +5.24 ps, hold +7.73 ps (SS, estimated, with the reserve on the way-hit registers)
   * - clock tree and repair
     - 340.5
     - setup -2.20 ps, TNS -4.2 ps, hold -0.60 ps, 5,338 hold buffers, 92,256 cells; core_clk 708 buffers,
       9,113 registers, mean arrival 287.6 ps on the placement estimate
   * - global routing, first session: slew repair
     - 1,224.7
     - no overflow at 10 threads; setup -32.39 ps and TNS -0.41 ns before repair (with the reserve); 1,006
       buffers on 416 nets
   * - global routing, second session: setup and hold repair
     - 1,890.2
     - setup -26.22 ps before, +0.15 ps after 61 resized cells; 42 buffers ahead of scan inputs and 47 hold
       buffers (hold +5.03 ps)
   * - global routing, third session: the whole design routed again for the guides
     - 1,582.3
     - no overflow; setup -27.46 ps, TNS -466.5 ps, hold +3.96 ps (global-route estimate)
   * - detailed routing, 20 iterations
     - 8,078.6
     - at 14 threads, 22.0 GB at its peak; 42 violations left, no antenna violation
   * - post-route ECO with ``ECO_REROUTE=0``
     - 69.8 + 192.9 + 252.0
     - setup -149.26 ps (784 endpoints) before, -38.78 ps after the swaps; hold -7.94 ps on 8 endpoints;
       540 slew misses, no capacitance miss, no clock pin over 60 ps

Detailed routing
----------------

Violations after each of the 21 iterations (0 to 20): 58,039; 18,305; 16,433; 4,082; 2,196; 1,600; 1,272;
1,060; 860; 714; 475; 380; 299; 271; 234; 170; 127; 127; 57; 43; 42. From iteration 9 on each iteration took
6 to 11 minutes on less than two cores' worth of work. The 42 left (``reports/route_drc.rpt``): 16 metal
spacing, 15 end-of-line keep-outs, 5 end-of-line spacings, 4 shorts and 2 cut spacings, all but two at the
data macros' pin edges (x 83 to 176 um, y 40 to 128 um) on the nets of ``data_low_read`` and
``data_high_read`` and their neighbours. The shorts: ``net23589`` to VDD on M3 at (159.2, 40.8), ``_024175_``
to ``net23536`` on M2 at (159.5, 44.7), ``_024183_`` to ``data_high_read[2][89]`` on M4 at (159.5, 44.9),
and VDD to ``se_prefix[3]`` on M3 at (170.0, 108.8).

Timing moved from -27.5 ps on the global route to -149.3 ps on the extracted routing (setup at SS, with the
reserve on the way-hit registers). The worst path, from the node cache's ``line_way_hot[0]`` to the walker's
``write_data_q[226]``, launches at 293.4 ps of clock arrival and captures at 237.5 ps, and crosses nets of 10
to 37 fF driven by one- and two-fold cells (``AO22x1`` at 162 ps of slew, ``BUFx2`` at 251 ps, ``OA211x2``
taking 206.7 ps); the next three end at the data macros' write data from ``line_way_hot[3]`` (-141.8 to
-135.3 ps). The 540 slew misses after the ECO reach 686 ps (``place20522/A``).

Post-route ECO
--------------

The swaps that ``eco_swaps.tcl`` chose (559 changes of threshold voltage and 9 cells sized up) took setup to
-38.78 ps; with ``ECO_REROUTE=0`` the 9 size changes were taken back. Faster flavours for the drivers of
nets over their slew limit kept 161 swaps (709 pins over the limit to 540), and slower flavours on paths
short of hold kept 3 (30 endpoints under 3 ps to 28; 8 short of hold, at worst -7.94 ps). The database was
kept with its wires (710 cells changed flavour), and its extraction read setup -38.78 ps, TNS -385.6 ps and
hold -7.94 ps.

The ECO's default path was started first on the same database: it added 3 clock buffers beside slow clock
pins and 102 buffers ahead of scan inputs, 253 cells in all, and took 96,696 nets to route again. It was
stopped there, since its detailed routing (about 3 hours at 14 threads) would not have left time for the
final stage and sign-off in the same working session. ``ECO_REROUTE=0`` exists for that choice; the default
is unchanged.

Routing only the changed nets
-----------------------------

Two trials of keeping the routed wires and routing only what changed both stopped in the detailed router's
first iteration with DRT-1231 (a scan-enable pin of an unchanged register without an access point): on the
routed trial database of ``route_channels`` after 87 hold buffers (174 changed nets, 2 threads), and on this
run's routed database with no change at all (6 threads). The ECO therefore keeps either every wire or none.

Tag-path reserve and B0's placement on the final database
---------------------------------------------------------

On the final database with the ECO's extraction and the flow constraints with the reserve (110 ps of setup
uncertainty on the four way-hit registers), the way-hit inputs read +1.3, +87.4, +38.5 and +38.3 ps at SS
(ways 0 to 3): all four keep B0's 80 ps.

B0's change was placed on this final database with ``B0_PLACE_ONLY=1`` (``b0_eco.tcl`` at ``7b76681``, B0's
synthesis and cones from ``make b0-synth`` and ``eco/b0_cones.py``, 3 threads, 98 s), into a scratch folder;
it was not routed. It added 69 cells (31 tap buffers; 15 new inputs moved to a nearer copy of their net).
On the placement estimate, without the reserve: the way-hit registers' leaf ``clknet_leaf_24_core_clk``
has 19 clock pins, worst slew 30.4 ps (at ``tg_height_q[1]``), and the two new registers 24.4 ps each; the
tag path reads +172.7, +170.1, +79.7 and +104.3 ps at ways 0 to 3.

Sign-off
--------

``signoff run signoff/witham_ite.toml -j 10 --out build/signoff/full`` on the final database and GDS, in the
clone at ``7b76681`` (which has no locked limits beside it, so ``lock`` read N/A), 1,647 s for its longest
check (rtl):

::

   FAIL  drc          3 of 6 items passed, 1253 s
   FAIL  record       13 of 20 items passed, 0 s
   SIGNOFF FAIL witham_ite (not signed off): 20 passed; failed: drc, record; open: routing, lvs, slack, clocks, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults

DRC failed on 5 markers (M4.S.2 twice and V4.S.1-2-3 once at x 91.38, y 52.72 um; M6.S.1 twice at x 91.55,
y 56.83 um), the router's violations at data_way[3]'s low macro; the pending list had no drc row, since an
earlier run passed it, and has one again. The record failed on the figures that moved since the older RTL
(synthesised cells 81,665 against 90,877, setup -38.8 against -448.9 ps, wire length, areas and excepted
endpoints); it was renewed with ``--only size,placement,exceptions,constrained,slack,routing --record``.

.. list-table::
   :header-rows: 1

   * - Check
     - clean_6b77ea8
   * - setup, func, SS / TT / FF
     - -38.8 / +120.2 / +179.8 ps; 14 of 31,118 endpoints at SS, worst walker ``beat_slot`` to
       ``aux_way_q[0]``; mem_clk +5.9 ps
   * - hold, both modes
     - -7.9 ps at FF on 9 endpoints (worst ``g_lane[0].u_lane.odd_line[78]`` to
       ``u_node_cache.tg_domain_q[8]/SI``), -1.1 ps at SS and -0.3 ps at TT on ``u_pad_link.h_key[25]``
   * - electrical
     - slew 501 pins at SS, 239 at TT, 241 at FF (worst 0.686 ns against 0.32 at ``place20522/A``); no
       capacitance miss
   * - clocks
     - port skew 55.2 ps at SS (43 of 900) and 50.3 ps at TT (4 of 900) against 50; no clock-pin slew miss
   * - routing, lvs
     - 13 of 16 routing items fail with the router's 42 violations; 3 shorts
   * - power, IR
     - 117.4 mW; IR 2.32%
   * - goals
     - lane_node_cycles 29.2 against 8

Bench (16 of 16), mutants (30 of 30 and 19 of 20 control), coverage (99.1% lines, 98.6% branches), gate
simulation (24 of 24), equivalence, the RTL check (80 of 46,741 compare points on random cycles), crossings,
structure, macros, grid, corners, parasitics, power, IR and the constraint checks pass.

``make own-checks ECO_REROUTE=0`` on the same database: floorplan, keep-out (cells, supply metal and signal
routing on M1 to M4), macros, routing layers, the B0 region and all 16 scan chains (shift simulation, 202 s)
pass; placed cells (93,700 against about 50,000) and the core_clk insertion delay (latest pin 437.9 ps,
mean 289.2 ps, against 300) fail; SLVT is 8.6%.

Afterwards, at ``de7901a``: ``signoff run --only drc`` read ``OPEN  drc  3 of 6 items passed, 486 s`` with the
pending row back, and ``make handoff ECO_REROUTE=0`` wrote the hand-off views, whose abstract passed
``scripts/check_abstract_keepout.py``: ``witham_ite 278.1 x 186.84 um, keep-out (106.240 97.762) to
(116.240 107.762), 0 of 252 M1 to M4 shapes over it``.
