place_b0_rtl2014: B0 region and setup repair at placement
=========================================================

We placed the RTL snapshot of :doc:`place_rtl2014` (20:14, ``ebc461d1``) again, from its synthesised
netlist, after two changes to the flow. The B0 region moved and now fences the hit registers, and
placement gained setup repair as a stage of its own. Global placement took 1,546 s on four threads.

B0 region
---------

The floorplan check failed on the earlier placement::

    FAIL  b0_region              25.0 x 12.0 um, limit 50%, 34.7% full, 4 way-hit registers, farthest 46.4 um away (at most 20)

The placer had put ``da_way_hit[0]`` at (193.9, 104.8) and the other three at about (162, 148), in the
pin channel of ways 2 and 3 in the upper row, where their fan-out to the data macros pulled them. The
region itself lay east of the keep-out at x 122.5 to 147.5 um and overlapped the tag macros of ways 2
and 3 by 6.2 um.

The late change compares the domain field of each way's tag with the pending re-parent register and
joins the result to the hit term, so it needs all four tag macros' outputs. The tag macros of ways 0
and 1 have their pins at x 75.4 um and those of ways 2 and 3 at x 155.9 um, facing each other across the
keep-out, whose centre (115.5 um) is almost exactly midway. The hit term's inputs therefore meet beside
the keep-out. East of it there are 18.8 um between the keep-out and the tag macros' halo, less than the
region's 25 um, and west of it there are 33 um. The floorplan now finds the tag macros and the
keep-out by query and puts the region against whichever side has room, here x 84.5 to 109.5 um and
y 100.6 to 112.6 um, and stops if neither side has.

Placement then fences the four way-hit registers and the compare's register operands
(``tg_valid``, ``tg_kind``, ``tg_top_q``, ``tg_domain_q``, ``tg_height_q`` and ``tg_index_q[19:6]``,
32 flops) into an exclusive region over the same box, group ``b0_hit``. Other cells stay out, so
the region keeps its free rows for the change, whose new cells must join that group.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Floorplan check ``b0_region``
     - failed
     - passed
   * - Farthest way-hit register from the region
     - 46.4 um
     - 0.0 um (all four at x 107.7 um)
   * - Region filled
     - 34.7%
     - 4.6%
   * - Tag macros to way-hit registers, worst slack
     - 364 ps
     - 412 ps
   * - Any path into the way-hit registers, worst slack
     - 155 ps
     - -67 ps

The last line is the cost of the fence. The path into ``da_way_hit[2]`` that fails is not the tag
read but the line-state lookup through ``tg_set`` (the valid and pending flops of the way, 64 to 1),
whose flops now lie farther from the registers. Its cure is in the RTL, where the same lookup already
limits the DA stage.

Setup repair at placement
-------------------------

Placement ran electrical repair only, so its timing was read before any setup repair. It now runs in
two keyed stages. ``place.tcl`` does global placement and scan stitching and writes
``3_1_place_gp.odb``. ``resize.tcl`` adds port buffers, runs ``repair_design``, legalises, runs
``repair_timing -setup`` on the SDC's paths and legalises again, as the stock flow does after its
resizer step. The share of failing endpoints that it works on is ``TNS_END_PERCENT`` (100 by default),
and ``SKIP_SETUP_REPAIR=1`` leaves the repair out. Both settings enter the stage's key.

On this snapshot the repair does not finish in useful time, since 5,372 endpoints fail by up to
768 ps. We stopped it after 600 s of repair. The earlier placement, repaired in a separate session,
behaved the same way.

.. list-table::
   :header-rows: 1

   * - Placement
     - Repair time (s)
     - WNS before (ps)
     - WNS after (ps)
     - TNS before (ns)
     - TNS after (ns)
     - Failing endpoints
   * - This run (fenced)
     - 600, stopped
     - -768
     - -347
     - -2,471
     - -1,136
     - 5,372, unchanged
   * - :doc:`place_rtl2014`
     - 1,050, stopped
     - -556
     - -292
     - -1,236
     - -755
     - 5,264 to 5,200

The repair works on the worst paths first and gains about 400 ps of WNS in ten minutes, but it barely
moves the count of failing endpoints, so the placed figure for this snapshot is not a converged one.
CI now runs placement with ``SKIP_SETUP_REPAIR=1``, since its checks need a legal placement rather
than a repaired one. The flow continued from a placement without setup repair (:doc:`cts_rtl2014`).
WNS after legalisation was -763 ps there, against -553 ps in :doc:`place_rtl2014`. The worst
endpoints are the same pad-link and walker registers as before and are reached from no fenced
register, so we take the difference as placement variation on RTL that misses timing this far.
Hold at the fast corner was first read after the clock tree.
