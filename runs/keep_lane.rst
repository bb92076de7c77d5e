keep_lane: the MAC lane synthesised as a module of its own
==========================================================

Revision B0's sign-off (:doc:`b0_54367b8`) left 11 registers of the MAC lane's multiplier undecided in the
equivalence check, although B0 does not touch the lane. The flow hands the whole flat design to one ABC run,
so B0's change to the walker and node cache also regroups the lane's XOR trees. On the two syntheses alone
(A0's and B0's ``1_synth.v``, 316 and 278 s), 111 of the lane's 190 product-register cones differ in
structure, with 411 of 2,084 AND terms in the other polarity and the XOR trees paired differently from the
second level up. The same check on those netlists (``signoff run --only equiv`` on a scratch copy of B0's
configuration, 524 s) left 15 of them undecided. Its solver runs with a conflict limit of 50,000
(``&fraig -x -C 50000; &sat -a -z -C 50000``):

.. list-table::
   :header-rows: 1

   * - Attempt
     - Equivalence time (s)
     - Lane registers undecided
   * - B0 against A0's synthesis, patience 3
     - 524
     - 15
   * - the same at patience 10
     - 571
     - 15 (patience scales time-outs, not the conflict limit)
   * - B0 synthesised with ``SYNTH_KEEP_MODULES = witham_mac_lane``
     - 449
     - 94
   * - both revisions with the lane kept
     - 157
     - 0

So only a lane kept as a module in both revisions decides the check, and that changes A0. The flow of
``9a1279d`` was then run with that setting in a clone (``make cts`` at 4 threads, then ``make grt_trial`` with
``-resistance_aware`` at 2), against :doc:`clean_321c815` and the same trial of :doc:`grt_resistance`:

.. list-table::
   :header-rows: 1

   * - Point
     - Flat (as committed)
     - Lane kept
   * - synthesised cells
     - 90,901
     - 90,807
   * - setup after placement and repair
     - -7.75 ps
     - -113.38 ps
   * - setup and hold after the tree
     - -44.94 ps, +0.93 ps
     - -110.57 ps, -52.14 ps
   * - worst clock hang error
     - 27.8 ps
     - 53.5 ps
   * - global routing trial: setup WNS, TNS
     - -78.4 ps, -8.4 ns
     - -33.2 ps, -1.0 ns
   * - global routing trial: hold
     - +2.2 ps
     - -43.9 ps
   * - global routing trial: latest core_clk pin
     - 347.3 ps
     - 440.0 ps

The worst setup endpoints at global routing are inside the walker in both, so the better figure there is
the placement's variation rather than the lane's. Hold repair after the tree left 3,340 endpoints and
stopped at -52 ps on the lane's own registers, whose names in the flattened database now carry a '/'
(``g_lane[0].u_lane/odd_pad[1]``), a character that breaks SAIF reading and that the own scripts do not
expect. The setting is not taken. ORFS's ``SYNTH_HIER_SEPARATOR`` would keep the names as the flat flow
gives them and is the next thing to try, together with the cause of the hold miss. Until then B0's
equivalence stays on the pending list.

Not run: routing or sign-off with the lane kept, and the ``rtl`` check on such a netlist.
