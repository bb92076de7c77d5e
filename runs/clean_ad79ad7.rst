clean_ad79ad7: make from a clean checkout with the tree's own leaf clusters
==========================================================================

``make route NUM_THREADS=14`` in a fresh clone of ``ad79ad7`` into an empty ``build/``, on a new machine of
15 cores, started at 00:00 UTC and ended at 05:49. The RTL is that of ``cc3f3cb``, as on :doc:`clean_f463fd8`. The one change
from that run is in the clock tree: its leaf clusters take the builder's own sizes again, since the clusters
of 30 registers within 60 um had brought two sign-off misses (port-register skew and clock-pin slew) for 15 ps
on the latest arrival. Figures are the stage logs' own (``/usr/bin/time``), 14 threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis
     - 329.2
     - 90,901 cells (same keys as clean_f463fd8)
   * - floorplan, scan swap, grid
     - 20.5 + 3.6 + 8.0
     - 14,137 flops swapped, 52 synchroniser flops kept
   * - global placement and scan stitching
     - 506.5
     - 16 chains
   * - repair after placement
     - 188.6
     - setup -7.75 ps, TNS -38.9 ps, hold +8.41 ps (SS, estimated), as clean_f463fd8
   * - clock tree and repair
     - 803.2
     - setup -44.94 ps, hold +0.93 ps, 4,979 hold buffers; core_clk mean arrival 308.1 ps, 760 buffers
   * - global routing and repair
     - 9,854.4
     - no overflow after 17 passes (49 min 48 s); repair_design put 2,608 buffers on 1,139 nets; setup
       -314.6 ps after repair (TNS -66.2 ns, 2,250 endpoints before it); 1,297 buffers ahead of 645 scan
       inputs and 119 hold buffers, hold -36.0 ps left on u_mem_port.fifo[2]'s write-data macro
       (RSZ-0064)
   * - detailed routing
     - 9,584.0
     - 15 violations after 21 iterations, 1,632.9 mm of wire, 24.4 GB at its peak

Synthesis to the routed database took 21,298.0 s of stages (5 h 55 min), against 17,416.8 s at 12 threads on
clean_f463fd8.

The routing stage took 3,358 s longer than on clean_f463fd8.

Slew after setup repair
-----------------------

The stage's slew repair left no miss (``final | +2.0% | 94 | 2608 | 1139 | 0``), and its report after hold
repair listed slews up to 854 ps against 320:

::

   _093769_/A2                           320.00  853.84 -533.84 (VIOLATED)
   u_engine.u_walker.install_set_q[4]$_DFF_P_/D  320.00  820.56 -500.56 (VIOLATED)
   place18478/A                          320.00  723.93 -403.93 (VIOLATED)

So setup repair undoes part of the slew repair, and the routed database carries these nets to sign-off
(1,013 slew misses at SS on clean_f463fd8). ``9498594`` runs repair_design again between setup and hold
repair. This run's routing stage is from ``ad79ad7`` and does not have it.

Hold at the FIFO macro
----------------------

Hold repair at global routing stopped at -36.0 ps on the write-data inputs of ``u_mem_port.fifo[2]``'s
write macro. Its first iteration read -132.2 ps there. On the same database, timed at FF alone with
placement parasitics, the path to ``wdata_in[16]`` has ten hold buffers and +92.4 ps of slack. The macro's
clock pin comes at 251.1 ps through ``clkhang_42`` and two repeaters, 24 ps after the launching register.
The 128 ps between the two readings has not been traced further.

Cell count by unit
------------------

A synthesis with ``SYNTH_HIERARCHICAL=1`` and ``SYNTH_MINIMUM_KEEP_SIZE=0``, otherwise as the flow's, was run
on one core to see where the cells are. It gave 95,958 cells, where the flow's flat synthesis gives 90,901.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (own logic, without submodules)
     - Plan's estimate
   * - walker
     - 30,623 (3,869 flops)
     - 4,000
   * - node cache
     - 22,562
     - 10,000
   * - memory port
     - 10,212
     -
   * - root store
     - 8,491
     - 6,000
   * - MAC lane (one), with its multiplier and reduction
     - 4,676 + 2,178 + 370
     - 9,000
   * - front end
     - 4,460
     - 3,000
   * - walker queue
     - 2,209
     -
   * - pad link
     - 2,042
     - 1,500

The walker is seven times its estimate and makes up a third of the block, and the node cache is twice its
estimate. On the tree's database of this run, 62,655 cells are combinational logic, 14,296 registers, latches
and clock gates, 6,755 other buffers and inverters of synthesis, 11,554 repair buffers, 4,979 hold buffers
and 1,258 clock buffers. Fill, decap and taps are not counted. The 50,000-cell estimate cannot be reached
by the flow: it needs a smaller walker and node cache in the RTL.

Detailed routing
----------------

The router's counts after each iteration (``DRT-0199``): 67,896; 21,212; 18,227; 3,757; 2,205; 1,410; 928;
789; 483; 360; 199; 110; 76; 33; 28; 26; 26; 26; 15; 15; 15. Of the 15 left, 7 are M3 spacing, 7 are M4
spacing and end-of-line rules (6 of them at one spot, x 83.7 um, y 76.9 um) and one is an M3 short, all at
x 50 to 97 um, y 42 to 80 um, in the low halves' pin channels and their south mouths. clean_f463fd8 left 6 at
those mouths.

Sign-off of the routed database
-------------------------------

A second clone of ``850f1f2`` took the routed database by hard link as ``5_3_eco.odb`` and ran the final
stage (14.5 s, 149,691 fill cells), the GDS (34.6 s), ``signoff run signoff/witham_ite.toml -j 8 --record``
(2,775 s, beside the ECO) and the own checks: a sign-off of the design as routed, without the post-route ECO.

::

   SIGNOFF FAIL witham_ite (not signed off): 21 passed; failed: drc; open: routing, lvs, slack, clocks, electrical, goals

DRC fails because it has no pending row: clean_f463fd8 passed it and its row was removed. The row is back.

.. list-table::
   :header-rows: 1

   * - Check
     - clean_ad79ad7 (no ECO)
     - clean_f463fd8 (no ECO)
   * - drc
     - M4.S.2, 2 markers at x 83.70 and 83.74 um, y 76.95 um (the router's M4 misses there)
     - passes
   * - lvs
     - 1 short (M3, x 78.6 um, y 44.2 um, net25461 to data_low_read[0][169])
     - 3 shorts
   * - routing
     - 6 of 9 items fail, the router's 15 violations
     - 3 of 6 fail, 6 violations
   * - setup, func, SS / TT / FF
     - -369.0 / -211.0 / -152.5 ps; 3,418 endpoints at SS; output setup -17.6 ps on aes_req_valid
     - -394.1 / -280.2 / -224.2 ps; 3,658 endpoints
   * - hold, both modes
     - -69.8 ps at FF on 63 endpoints (u_mem_port.fifo[2]'s write macro), -14.3 at TT, -10.6 at SS (scan_in[9])
     - -23.0 ps at FF on 63 input-port endpoints
   * - clocks
     - port skew 51.5 ps at SS against 50 (1 of 901, u_pad_link.pad_ready); clock-pin slew 96.5 ps at TT on 30 pins
     - port skew 68.8 ps (63 of 901); clock-pin slew 324.1 ps on 57 pins
   * - electrical
     - slew 1,467 pins at SS, 787 at TT, 772 at FF (worst 0.931 ns against 0.32); 1 capacitance miss
     - slew 1,013 pins at SS
   * - power, IR
     - 119.1 mW; IR 2.32% on VDD and 1.53% on VSS
     - 116.4 mW; 2.31% and 1.53%

Bench (16 of 16), mutants, coverage, gate simulation (24 of 24), equivalence, the RTL check, crossings,
structure, macros, grid, corners, parasitics and the constraint checks pass.

The builder's own clusters brought port skew from 68.8 to 51.5 ps and the clock-pin slew misses from 57 pins
at 324 ps to 30 at 96.5, but neither is back under its limit, and the latest core_clk pin moved from 346.9 to
362.0 ps. Hold at the FIFO macro is what clean_d10fc93, with the same tree settings, showed before hold was
repaired at global routing: that repair stopped short here (RSZ-0064).

The worst setup path at SS in the functional mode (shift mode has no setup miss; its worst is +8.8 ns):

::

   Startpoint: u_engine.u_walker.pad_out_valid$_SDFFE_PN0P_
   Endpoint: u_engine.u_walker.pad_out_key[4]$_DFFE_PP_
     2    5.6125    0.0796    0.0925    0.4074 ^ u_engine.u_walker.pad_out_valid$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     3   22.6274    0.0297    0.1047    0.6264 ^ wire35338/Y (BUFx16f_ASAP7_75t_SL)
    22   25.5555    0.0769    0.0334    0.9747 v place22332/Y (BUFx3_ASAP7_75t_SL)
     1   62.7851    0.0416    0.2090    1.3422 v wire34261/Y (BUFx16f_ASAP7_75t_SL)
     1   12.7232    0.0479    0.2707    1.6130 v place19581/Y (BUFx16f_ASAP7_75t_SL)
                    0.0197    0.0001    1.6476 v u_engine.u_walker.pad_out_key[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
                                       -0.3690   slack (VIOLATED)

Eleven of its cells are repair buffers, and 0.48 ns of it is two wire buffers driving long nets: a walker
path that the placer stretched across the macro field. The worst hold path, the same in both modes at FF:

::

   Startpoint: u_engine.u_walker.write_data_q[173]$_DFFE_PP_
   Endpoint: u_mem_port.fifo[2].u_write_data.u_macro
                    0.0116    0.0012    0.1988 ^ u_engine.u_walker.write_data_q[173]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.3564   data arrival time
                    0.0151    0.0026    0.3757 ^ u_mem_port.fifo[2].u_write_data.u_macro/wclk (fakeregfile_64x64)
                              0.0500    0.4261   library hold time
                                       -0.0698   slack (VIOLATED)

The macro's write clock comes 177 ps after the launching register at FF as routed, where the placement
estimate of the tree's database had it 24 ps after (through ``clkhang_42`` and its two repeaters). So the
miss is in the routed clock branch of that macro, not in the data path, which already holds ten hold buffers.

Own checks on the final database: floorplan checks pass, keep-out routing passes (1,197,828 low-layer
segments read), SLVT 6.9%, final utilization 59.3%, placed cells 106,468 (fail), core_clk insertion 362.0 ps at
the latest pin, mean 306.9 ps, skew 107.8 ps (fail), mem_clk 170.4 ps, and the scan shift passes all 16 chains
(a pattern of 1,088 bits, 287 s).

The ECO
-------

The clone then took the ECO of ``850f1f2`` (threshold-voltage swaps moved ahead of the global router's
incremental mode, ``8b623c4``) and ``make signoff NUM_THREADS=6`` went on from the routed database. Extraction
in its own session, then on those parasitics:

::

   ECO: timing before repair
   worst slack max -369.02
   worst slack min -69.76
   ECO: 0 signal nets without wires in the routed database

The swap repair found 3,379 failing endpoints and stopped on its first move with a segmentation fault:

::

   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
   4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
   6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

The flow's routed example design (gcd in ASAP7) stops the same way when ``repair_timing -sequence vt_swap``
runs with the incremental mode off, while ``swapMaster`` called from Tcl with the mode off works and keeps
every wire. ``87a0e38`` therefore chooses the swaps in a session of their own (``flow/scripts/eco_swaps.tcl``,
with the mode on, writing only a list) and has ``eco.tcl`` apply the list before the mode starts. On the
example design the list held 256 swaps, setup went from -314.9 to -234.9 ps as the resizer's own session had
read, and no net lost its wires in a later incremental window.

The make with ``87a0e38``'s ECO files (its routing stage files unchanged, so that the earlier stages kept
their keys) started again at 06:36.

With the swaps chosen in their own session (461.7 s), the ECO applied them and went on:

::

   ECO swaps: 2938 cells change threshold voltage
   ECO: 2938 threshold-voltage swaps applied
   worst slack max -369.19
   ECO: 0 signal nets without wires after the threshold-voltage swaps
   ECO: 40 clock pins over 55.0 ps of slew at the slow corner, 17 buffers beside them
   [INFO RSZ-0038] Inserted 218 buffers in 392 nets.
   Hold: 125 buffers ahead of scan inputs
       final |       0 |     254 |            0 |    +0.1% |   5.054 |   0.000 | u_pad_link.aes_req_data[22]$_SDFFCE_PN1N_/D
   ECO: 2102 more nets lose their wires over added, moved or resized cells
   ECO: 190 scan-enable nets lose their wires beside nets to route
   ECO: 106860 nets keep their wires, 3528 nets to route

No net of a swapped cell lost its wires, and 3,528 nets were left to route, against 7,646 on clean_f463fd8.
The swaps cut the failing endpoints from 3,379 to 956 and TNS from -238.2 to -63.5 ns, but not the worst
path (-369.0 to -369.2 ps): it needs changes that move cells. Hold went from -69.8 ps to +5.1 ps on these
parasitics with 254 hold buffers and 125 ahead of scan inputs.

The ECO's detailed routing started its first iteration at about 06:55 and counted 19,163 violations at 50%,
33,769 at 60% and 47,169 at 80%, and ended at 07:19 with 65,828 (on clean_f463fd8, with 7,842 nets to
route, the first iteration ended with 93,011). So halving the nets to route did not make the routing small: 3,528 nets among fixed wires still
start like a full routing. The run was in its second iteration when the session ended, so the ECO stage has
not finished and the ECO-repaired design has not been signed off.

CI (``.ci/run`` with an empty HOME, clean clone of ``1763b76``) passed in about 1,290 s beside the ECO.

Hand-off views
--------------

The recipe of ``make handoff`` (``850f1f2``) was run by hand on the final database of the sign-off above, at
2 threads beside the ECO: extraction 133.6 s, then one openroad session for each corner and mode (177.8,
176.2, 165.0 and 120.7 s, 2.5 GB at most). Every view was written: GDS, abstract LEF (176 kB), netlist
(13.5 MB), SPEF (275 MB), the SDC of both modes, and Liberty models at SS, TT and FF. Each session's own
timing on the SPEF matches sign-off at that corner:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup (ps)
     - Hold (ps)
   * - SS, func
     - -369.02
     - -10.59
   * - TT, func
     - -210.97
     - -14.34
   * - FF, func
     - -152.53
     - -69.76
   * - SS, shift
     - +6,626.05
     - -10.87
