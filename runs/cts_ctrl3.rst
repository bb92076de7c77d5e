cts_ctrl3: clock tree rebuilt on the placement of place_ctrl3
=============================================================

We built the clock tree again on the placement of :doc:`place_ctrl3` (committed RTL ``a0250390``,
without setup repair), once with the tree stage as it stood and then with each change below, stopping
before repair so that the tree itself could be read. Arrivals are register clock pins of core_clk at the
slow corner on placement parasitics, read by ``build/quick/clkpath.tcl``-style queries in the same session.

What the first tree showed
--------------------------

Hold before repair was -283 ps, on 5,255 endpoints. The worst path ended on a walker beat register clocked
at 669 ps, against a mean of 349 ps. Its leaf buffer took 275 ps, because the net above it, a level-6 tree
net, carried 140 fF::

    11  140.3  134.5   63.4  393.3 ^ clkbuf_6_0_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
    17   12.0   36.7  275.1  668.4 ^ clkbuf_leaf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)

That net had taken clock-gate and macro clock pins that the stage hangs on the tree, with their wires of
up to 100 um. The hung gates also missed their targets, so gated registers came out at 420 to 535 ps.
The clock port, driven by the constraints' BUFx2, took 90 ps to reach the root.

Changes
-------

* Each hung pin gets a BUFx12 of its own at the chosen tree buffer, so no tree net carries a long wire.
  A second pass measures every hung pin and moves its buffer where the error is over 15 ps, against the
  registers' mean measured again after the first pass.
* A BUFx24 beside each clock pin takes the wire to the root.
* After the tree, each scan chain is reordered by clock arrival in 10 ps steps (location within a
  step), since a chain joins QN straight to the next SI. The chains keep their flops.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tree
     - Hold before repair (ps)
     - Arrival 10% / 50% / 90% / max (ps)
     - Hold buffers
   * - as it stood
     - -283
     - 353 / 388 / 463 / 675
     - not kept (the stage's log was overwritten by the next run)
   * - own buffers, port buffer, second pass
     - -150
     - 328 / 342 / 372 / 509
     - not run
   * - the same, scan chains reordered in 30 ps steps
     - -130
     - as above
     - 8,121, stage 700 s
   * - the same, 10 ps steps
     - not measured alone
     - as above
     - see the next run

Scan-input hold at both corners on the tree with its own buffers: 2,458 failing scan inputs with -54 ns
of TNS before reordering, and 2,362 with -13 ns after it in 30 ps steps. Those left failed at the fast
corner, where clock-to-output is 30 ps, by 4 to 12 ps; the step is now 10 ps. The tree's latest
register, 509 ps, is still over the 300 ps that the specification allows for insertion delay.
