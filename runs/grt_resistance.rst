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

The routing stage with the option
---------------------------------

The global step of ``flow/scripts/route.tcl`` of ``9a1279d`` then ran by hand on the same tree database at 8
threads (the stage's own command, outside make, since the tree stage's key had changed with the trial hooks
of ``f96d86c`` and the tree would otherwise have been built again). Against the same stage without the
option on :doc:`clean_321c815`:

.. list-table::
   :header-rows: 1

   * - Step
     - As the stage stood
     - With ``-resistance_aware``
   * - first slew and capacitance repair
     - 2,652 buffers on 1,116 nets
     - 1,497 buffers on 602 nets
   * - setup repair
     - 2,283 failing endpoints, ended at -599.3 ps, TNS -67.6 ns
     - 84 failing endpoints, from -57.9 to +0.46 ps, 62 cells resized and one buffer
   * - second slew repair
     - 214 buffers on 145 nets
     - 31 buffers on 19 nets
   * - hold repair
     - 377 endpoints, 246 buffers
     - 74 buffers ahead of scan inputs, then one endpoint, one buffer
   * - after the last incremental routing
     - setup -374.1 ps, TNS -62.9 ns, hold +4.49 ps, no overflow
     - setup -32.3 ps, TNS -0.14 ns, hold +5.73 ps, overflow 1 in each of 3 places
   * - stage time
     - 7,388.8 s
     - 7,866.9 s

The first incremental routing, after the slew repair, and the setup repair after it took about 45 minutes
together with the option (from the log's times), and the last incremental routing a few. The stage's last incremental routing left three gcells one track over their capacity, at
the FIFO pairs along the south edge (x 88.9 um, y 1.7 um; x 137.4 um, y 5.7 um) and at x 91.8 um, y 42.2 um,
with a hint from the router (``GRT-0704``) to lower the layer adjustment from 10% to 7%. The flow refuses to
route in detail over any overflow, so this database stops there. The first routing had none, so more
congestion passes in the last incremental call, or the smaller adjustment, are the next step.

A further trial with the option and an adjustment of 0.07 in place of 0.10 (``make grt_trial
GRT_TRIAL_ADJUSTMENT=0.07``, here at 4 threads) routed with no overflow in 50 minutes, at setup -72.1 ps, TNS
-4.7 ns and hold +3.0 ps, with 1,701,828 um of wire and 1,807 slew misses, and the same clock arrivals (latest
347.5 ps). The stage now uses 0.07. That gives the router 4% more tracks than it had, and whether the
detailed router lives with them, in the data macros' pin channels above all, is not yet known; the stage
with it has not been run.

The picture is the trial's congestion with the option (``doc/images/grt_resistance_clean_321c815.png``),
beside the trial without it (``doc/images/grt_trial_clean_321c815.png``).

Not yet run: detailed routing and sign-off. The router keeps
the guides' layers, so the gain should carry to the routed database, but that is still to be measured on
extracted parasitics.
