grt_resistance: global routing that weighs layer resistance
============================================================

Global-routing trials on the tree database of :doc:`clean_321c815` (the flow's own ``4_cts.odb``), each
``make grt_trial`` with one option set, at two threads side by side, with no repair. The trial routes with
the stage's layers and adjustment, then reads setup and hold on global-route parasitics at the slow and fast
corners, and counts slew and capacitance misses.

The routed sign-offs had shown long nets routed two to four times their pins' spread, much of it on M2 and M3
(:doc:`eco_ad79ad7`), and setup fell from -45 ps after the tree to between -315 and -591 ps after the global
routing stage's repair. The router's own options for that are ``-resistance_aware``, whose layer assignment
weighs each layer's resistance, and ``-critical_nets_percentage``, which routes the worst-slack nets first.

.. list-table::
   :header-rows: 1

   * - Trial
     - Wire (um)
     - M2 / M3 / M5 / M6 usage
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold (ps)
     - Slew / capacitance misses
     - Time (s)
   * - base (as the stage routes)
     - 1,900,597
     - 50.7 / 47.5 / 34.4 / 37.0%
     - -1,152.8
     - -1,187.7
     - -165.4
     - 3,612 / 118
     - 2,445
   * - ``-critical_nets_percentage 10``
     - the same as base
     - the same
     - -1,152.8
     - -1,187.7
     - -165.4
     - the same
     - 2,428
   * - ``-resistance_aware``
     - 1,736,074
     - 46.3 / 42.2 / 25.3 / 42.0%
     - -78.4
     - -8.4
     - +2.2
     - 1,843 / 75
     - 3,240
   * - both options
     - the same as ``-resistance_aware``
     - the same
     - -78.4
     - -8.4
     - +2.2
     - the same
     - 3,258

No trial left overflow. Without the option, the clock tree itself came out slow on these parasitics: the worst
path launched at 543.8 ps of clock network delay against 298.9 ps with it, and the worst endpoint,
``u_engine.u_walker.scan_on_path[1]``, took 1,152 ps of data path through nets with 300 to 650 ps of slew. With
the option the worst endpoints are the walker queue's list heads (-78 ps), the reset path into the lane clock
gate passes, and so does the AES request output that failed sign-off on B0.

Two more trials of base and ``-resistance_aware`` with the clock arrivals added to the trial's report came out
with the same slacks, and read the register clock arrivals of core_clk on these parasitics, against the
placement estimate of the clock report on the same tree:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
   * - placement estimate, tree wire on M5
     - 305.6
     - 254.3
     - 359.5
   * - global routing as the stage routes
     - 375.8
     - 297.4
     - 561.3
   * - global routing with ``-resistance_aware``
     - 295.8
     - 243.8
     - 347.3

So the tree's detours without the option were worth 200 ps at its latest pin, which the clock report, then
reading the placement estimate also on the routed database, could not show.

The critical-nets option changed nothing here. ``-resistance_aware`` is now on every ``global_route`` call of
the routing, ECO and B0 stages, since each call sets the router's flag again.

Not yet run: the routing stage's repair with the option, detailed routing and sign-off. The router keeps
the guides' layers, so the gain should carry to the routed database, but that is still to be measured on
extracted parasitics.
