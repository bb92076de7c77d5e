b0_fifo_pairs: revision B0's change on fifo_pairs' final database, routed and signed off
========================================================================================

``make b0-synth NUM_THREADS=1`` and then ``make b0 NUM_THREADS=8 ECO_REROUTE=0`` in the clone of
:doc:`fifo_pairs`, on its final database: revision B0 of the current RTL. Times are the logs' own.

- ``b0_eco.tcl``: 68 cells added (30 tap buffers; 11 new inputs moved to a nearer copy of their net), 108
  nets changed, the two new registers placed on the way-hit registers' clock leaf
  ``clknet_leaf_17_core_clk`` with no added clock cell (14 clock pins, worst 23.7 ps on the placement
  estimate).
- Every signal net routed again, 8 threads: violations after iterations 0 to 20: 50,748; 12,498; 10,352;
  1,086; 414; 166; 69; 52; 49; 49; 43; 32; 32; 1; 1; 1; 1; 1; 1; 1; 1. The stage took 5,392.3 s in all, 24.5
  GB at its peak; GDS 24.3 s. The one violation left is an M4 spacing between VDD and
  ``data_high_read[2][117]`` at x 137.65, y 42.37 um, below the pin edge of data_way[2]'s high macro.
- ``scripts/way_hit_report.tcl`` on the final database and ``make b0-own-checks``' extraction, without the
  reserve (B0's change uses it): tag path +187.3, +172.4, +88.2 and +98.8 ps at SS, +420.8, +423.2, +350.5
  and +329.9 ps at TT (ways 0 to 3). Clock leaf ``clknet_leaf_17_core_clk``, 14 clock pins, worst slew 24.4
  ps at SS and 19.8 ps at TT; the two new registers 20.9 ps at SS and 15.1 ps at TT.

Sign-off (``signoff run signoff/witham_ite_b0.toml -j 11 --out build/signoff/b0`` in the working checkout,
its build folder on this run's, 1,893 s for its longest check, rtl):

::

   SIGNOFF FAIL witham_ite_b0 (not signed off): 21 passed; failed: drc, lvs, clocks, record; open: equiv,
   routing, slack, electrical, goals; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       10 of 10 items passed (frozen.except allows 2 changes)
   OPEN  slack        setup -50.8 ps at SS (257 of 31,380 endpoints, writeback_index[0] to the root
                      macro's wd_in[55]), +34.6 ps at TT, +83.6 ps at FF; hold -8.6 ps at FF (8 endpoints)
   OPEN  electrical   369 slew misses at SS, 197 at TT, 191 at FF (worst 0.551 ns at _079154_/A); one
                      capacitance miss (_119993_/Y, 26.3 fF)
   OPEN  routing      4 of 5 items passed (the router's one M4 spacing)
   OPEN  equiv        11 of 14,117 registers undecided (the MAC lane's multiplier)
   FAIL  lvs, clocks, drc: each passes its own items; its pending row had nothing failing under it
   FAIL  record       13 of 21 items passed (the figures of run b0_54367b8)
   PASS  gatesim, rtl, mutants, bench, coverage, power, ir, macros, corners, sdc, constrained, exceptions

DRC drew 107 of the die's 532 windows, and none of them holds the router's violation. The lvs, clocks and
drc rows were removed and the sign-off run again, ``signoff run signoff/witham_ite_b0.toml -j 11 --record
--out build/signoff/b0_record``, 1,703 s for its longest check:

::

   SIGNOFF OPEN witham_ite_b0 (not signed off): 24 passed; open: equiv, routing, slack, electrical, goals;
   not applicable: antenna, rebuilt, levels, faults, record

lvs (7 of 7), clocks (16 of 16) and drc (3 of 3) pass; every open item is on the pending list, and
``runs/signoff.csv`` holds this run's figures for B0.

Own checks (``make b0-own-checks NUM_THREADS=2 ECO_REROUTE=0``): floorplan, keep-out and scan shift (16
chains, 324 s) pass; placed cells 94,836 and core_clk insertion 383.8 ps (mean 297.6 ps) fail as on A0.
