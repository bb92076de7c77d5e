clean_ea3b485: the flow from a clean checkout with global routing weighing layer resistance
==========================================================================================

This run is ``make route NUM_THREADS=12`` in a fresh clone of ``ea3b485`` on the RTL of ``cc3f3cb``. It is the
first run of the routing stage as it now stands, with ``-resistance_aware`` on every global routing call and a
layer adjustment of 0.07 (:doc:`grt_resistance`). The stages up to placement were taken by hard link from
:doc:`clean_321c815`, since their keys are unchanged, and the clock tree stage ran again because its script
changed (the trial mode of ``make cts_trial``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Result
   * - synthesis to placement
     - from clean_321c815
     - 90,901 cells; setup -7.75 ps, TNS -38.9 ps, hold +8.41 ps after placement repair
   * - clock tree and repair
     - 856.0
     - setup -44.96 ps, TNS -0.57 ns, hold +1.17 ps (4,972 hold buffers); core_clk mean arrival 305.2 ps
       on the placement estimate, as clean_321c815
   * - global routing and repair
     - 8,961.0
     - no overflow; setup +0.18 ps, TNS 0, hold +5.09 ps after repair

Global routing found no overflow in its first pass (1 h 8 min, 1,700,871 um of wire). Repair then put 1,332
buffers on 525 nets over their slew or capacitance limit, and setup repair found 30 failing endpoints, the worst
-53.4 ps at a data macro's write-data pin. It resized 33 cells (29 of them by threshold
voltage) and inserted one buffer. Slew repair again added 36 buffers, 86 scan inputs under 8 ps of hold slack took
88 buffers, after which hold repair found no violation. The last incremental routing kept the design free of
overflow:

::

   Global routing after repair: no overflow
   tns max 0.00
   wns max 0.00
   worst slack max 0.18
   worst slack min 5.09

Against :doc:`clean_321c815`, whose stage routed without the resistance option and at an adjustment of 0.10,
setup went from -374.1 to +0.18 ps, TNS from -62.9 ns to 0 and hold from +4.49 to +5.09 ps, with 1,332
repair buffers instead of 2,652 and 214. The routing stage's global step with the option at 0.10
(:doc:`grt_resistance`) had ended at -32.3 ps with three gcells one track over capacity, so the lower
adjustment cost nothing in timing here. The stage still takes about 2.5 hours, most of it in repair.

.. image:: ../doc/images/grt_congestion_clean_ea3b485.png

The congestion picture after repair shows the busiest gcells in the channels between the data macros, under
the lower row of data macros and at the mouths of the FIFO macros along the south edge.

Detailed routing of the trial database
--------------------------------------

Beside this run, the database of :doc:`grt_resistance`'s routing-stage trial (adjustment 0.10, three gcells
over capacity) was routed in detail at 10 threads with ``ALLOW_OVERFLOW=1``, to reach a routed database
earlier. The router's counts after each iteration were 67,069; 23,041; 20,850; 10,031; 7,974; 6,921; 6,044,
against 67,896 down to 1,410 over the same iterations on :doc:`clean_ad79ad7`, with 12 to 28 minutes an
iteration. It was stopped after 2 h 53 min, so that this run's detailed routing could have the memory.

Detailed routing
----------------

The routing stage's detailed step started on the database above at 12 threads. The router's counts after
each iteration were 70,969; 26,766; 24,961; 13,674; 11,275; 9,862; 8,690; 8,001; 7,127; 6,501 for iterations 0 to 9, which took
32, 33, 21, 21, 15, 11, 10, 13, 21 and 27 minutes. With the last iterations slowing again, the ten left
were not expected to end before the session did. clean_ad79ad7, routed at an adjustment of 0.10 without the
resistance option, had 2,205 left after iteration 4 and 1,410 after iteration 6, five to six times fewer than here.
The trial database beside it, with the option at 0.10, converged almost as slowly (6,044 after iteration 6),
which points at the option's choice of layers rather than at the adjustment. No detailed routing at 0.07
without the option was made.

Of the 9,862 violations in the router's report after iteration 5, 4,281 are end-of-line keep-outs, 2,849
shorts, 911 metal spacing, 908 end-of-line spacing and 797 cut spacing, on M2 (2,441), M4 (2,440), M3 (1,883),
M5 and M6 (about 1,000 each). In 20 um squares, 3,059 lie at x 80 to 100 um, y 40 to 60 um, the south mouth of
the west pin channel between the low halves of ways 2 and 3 (x 75.4 to 91.4 um), and 1,561 at x 160 to 180 um,
y 100 to 120 um, where the east channel crosses the row gap. The data macros' pins are on M4 along those
channels.

The global router's guides in those windows were summed by layer (guide area in um2) on this run's database
and on clean_321c815's, which routed without the option at 0.10:

.. list-table::
   :header-rows: 1

   * - Window
     - Run
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - west channel mouth (x 75 to 92, y 34 to 50)
     - clean_321c815
     - 4,235
     - 3,804
     - 2,940
     - 2,190
     - 1,653
     - 984
   * - 
     - clean_ea3b485
     - 3,400
     - 2,780
     - 4,378
     - 3,226
     - 2,691
     - 1,881
   * - west channel (x 75 to 92, y 50 to 96)
     - clean_321c815
     - 7,182
     - 10,890
     - 5,364
     - 7,267
     - 3,573
     - 3,883
   * - 
     - clean_ea3b485
     - 4,441
     - 8,468
     - 7,209
     - 10,110
     - 7,188
     - 5,564
   * - east channel at the row gap (x 159 to 177, y 96 to 113)
     - clean_321c815
     - 3,807
     - 4,507
     - 2,922
     - 2,894
     - 1,915
     - 1,569
   * - 
     - clean_ea3b485
     - 2,143
     - 3,907
     - 3,822
     - 4,265
     - 3,101
     - 2,240

With the option the guides in the channels move off M2 and M3 onto M4 to M7, and their sum grows by 13 to
16%. Every net that climbs there takes a via stack through M4, the macros' pin layer, which fits the end-of-line
and cut-spacing counts. Keeping M4 free in the channels is the next thing to try. A region adjustment on M4
over the two channels (``set_global_routing_region_adjustment``, 0.4, tried through the global-routing trial's
new ``GRT_TRIAL_SETUP``) made the router report M4's derated resources as 22,683,137 against 1,347,663
original, a reduction of -1,583%, so the region's capacity wraps instead of shrinking; that trial was stopped
after its resource report. Routing blockages on M4 over the channels, or the option left off there, are the
other ways.

Not run yet: the rest of detailed routing, the post-route ECO, the final stage and sign-off of this run.
