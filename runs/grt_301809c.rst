grt_301809c: global-routing passes against overflow, and repair at global routing
==================================================================================

The placement of commit ``301809c`` (new synthesis and supply grid, placed WNS +9.1 ps) and its clock tree of
``e0cf3ca`` (SLVT tree buffers, setup -30.6 ps and hold -14.1 ps after repair) were routed globally twice
from the same database, at 0.10 adjustment on M2 to M7, to see what the router's extra passes buy.

.. list-table::
   :header-rows: 1

   * - Passes against overflow
     - Time
     - Overflow left (M2 / M4 / M6 / other)
     - Wire (mm)
     - M7 used
   * - 30 (the stage's default)
     - 1 h 49 min
     - 274 (5 / 158 / 100 / 11)
     - 1,895
     - 16.6%
   * - 5
     - 5.6 min
     - 6,939 (1,251 / 3,132 / 2,360 / 196)
     - 1,640
     - 8.1%

The passes took two to five minutes each and kept moving the overflow rather than ending it. Both runs
put the overflow in the same places as :doc:`route_e5b72e2`: horizontal edges over the data macros of ways 1
and 2, which stand back to back and leave only M6 for horizontal wires across 69 um, beside the keep-out in
the row gap, and among the FIFO macros below them. The detailed router of :doc:`route_e5b72e2` found most of
its violations on M2 (end-of-line keep-out and shorts at pin access) across the whole logic area, not at
the overflow, so the passes bought little for detailed routing at the cost of an hour and a half.

Repair at global routing
------------------------

The new repair step ran on the five-pass route. Before it, setup read -311.5 ps at SS on global-route
parasitics with 1,315 failing endpoints, against -641 ps on :doc:`route_e5b72e2`. ``repair_design`` added 842
buffers on 335 nets, and setup repair took the worst to -169.9 ps with 464 failing endpoints. The worst
endpoints are data-macro write inputs of way 3, at the end of the counter increment and slot merge of the
node cache's last stage::

    final |  0 | 1287 | 0 | 0 | 14 | +0.0% | -169.934 | -30960.5 | -11774.9 | 464 | ...data_way[3].u_low.u_macro/wd_in[73]

At placement, that path had +45 ps only because the launching register of the increment carry sat 131 ps
late in the tree and the macro 131 ps ahead of it; the clock tree of ``c34bdb9`` brings the macros back to
-3 to +57 ps of the register mean.

Hold repair then stayed at -48.3 ps on the pad link's key registers, behind their clock gate, for over 700
iterations, adding buffers without gain, and the run was stopped. The key registers' gate was hung about
150 ps late, a fault of that clock tree that ``c34bdb9`` removes. Hold repair at global routing is now
bounded at 300 iterations, and the post-route ECO repairs hold again on extracted parasitics.

Not done: the thirty-pass route was stopped in its repair step for the same reason, so its database was not
written and it did not reach detailed routing.
