b0_6b77ea8: revision B0's change on clean_6b77ea8's final database, routed and signed off
==========================================================================================

``make b0 ECO_REROUTE=0 NUM_THREADS=14`` in the clone of :doc:`clean_6b77ea8` (commit ``de7901a``, the RTL
before the walker's change of ``98945e9``), so this B0 is not the revision of the current RTL. Times are the
logs' own.

- ``b0_eco.tcl``: 69 cells added (31 tap buffers; 15 new inputs moved to a nearer copy of their net), 110
  nets changed, the two new registers placed on the way-hit registers' clock leaf with no added clock cell.
- Every signal net routed again: violations after iterations 0 to 20: 49,042; 18,037; 15,772; 4,211; 2,555;
  1,901; 1,540; 1,291; 1,085; 799; 501; 365; 292; 251; 181; 155; 145; 319; 156; 108; 83. 9,993.7 s in all,
  24.8 GB at its peak. The 83 left lie at the data macros' south pin edges (44 at x 80 to 100 um, 37 at x 140
  to 180 um, y 40 to 60 um), where A0's were.
- ``scripts/way_hit_report.tcl`` on the final database and the own checks' extraction, without the reserve
  (B0's change uses it): tag path +15.8, +107.0, +72.7 and +77.6 ps at SS (ways 0 to 3). Clock leaf
  ``clknet_leaf_24_core_clk``, 19 clock pins, worst slew 30.9 ps at SS and 26.2 ps at TT; the two new
  registers 25.2 and 25.0 ps at SS, 19.0 and 18.5 ps at TT.

Sign-off (``signoff run signoff/witham_ite_b0.toml -j 10``, 1,656 s for its longest check):

::

   SIGNOFF FAIL witham_ite_b0 (not signed off): 20 passed; failed: drc, record; open: equiv, routing,
   lvs, slack, clocks, electrical, goals
   PASS  frozen       10 of 10 items passed (frozen.except allows 2 changes)
   OPEN  slack        setup -30.1 ps at SS (108 of 31,123 endpoints, tg_valid to walker_grant_q),
                      hold -8.2 ps at FF (9 endpoints, odd_line[78] to tg_domain_q[8]/SI)
   OPEN  electrical   547 slew misses at SS, 231 at TT, 198 at FF (worst 0.686 ns at place20522/A)
   OPEN  lvs          7 shorts
   OPEN  routing      3 of 17 items passed
   FAIL  drc          3 of 5 items passed
   OPEN  equiv        12 of 13,989 registers undecided (the MAC lane's multiplier)
   PASS  gatesim, rtl, mutants, bench, coverage, power, ir, macros, corners, sdc, constrained, exceptions

Own checks (``make b0-own-checks``): scan shift passes on 16 chains; placed cells 93,769 and core_clk
insertion 440.9 ps fail as on A0.
