b0_54367b8: revision B0's change on eco_ad79ad7's final database, and its sign-off
==================================================================================

Revision B0 adds the REPARENT window's forced miss (``eco/b0_rtl.patch``) as a scripted change on A0's final
database. This run made it with ``flow/scripts/b0_eco.tcl`` of ``54367b8`` on the final database of
:doc:`eco_ad79ad7` (hard links from that run's clone), by hand with ``eco/b0.mk``'s command lines at 10
threads, since make would have rebuilt A0's stages first. B0's synthesis of ``98afeb0`` was reused (same
key). The GDS came from the flow's ``do-gds`` as in ``make b0``.

The change
----------

``eco/b0_cones.py`` copied the next-state cones of the two new registers from B0's synthesised netlist:

::

   b0_cones: u_engine.u_walker.reparent_pending$_SDFFE_PN0P_: 16 gates, 11 leaves
   b0_cones: u_engine.u_node_cache.tg_reparent_match$_DFF_P_: 13 gates, 20 leaves
   B0: 37 cells added
   B0: 77 nets changed

With the two registers and the six gates that cut the way-hit term, 37 cells were added and placed at the middle of
what they connect, with every A0 cell held in place. Then every signal net was routed again from its guides,
as in A0's post-route ECO:

::

   [INFO DRT-0199]   Number of violations = 71804.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 18.        (iteration 20)
   [INFO ANT-0002] Found 0 net violations.
   [INFO DPL-0001] Placed 149707 filler instances.
   13865.48 s elapsed, 25993184 kB peak

The counts after each iteration were 71,804; 21,601; 19,122; 4,373; 2,212; 1,559; 1,262; 999; 894; 629; 363;
249; 134; 50; 32; 21; 20; 23; 18; 18; 18, against 71,083 down to 17 in A0's ECO. The GDS took 30.6 s.

Frozen design
-------------

``b0_eco.tcl`` now saves the placed change before routing (``6_b0_placed.odb``). A sign-off run of only the
``frozen`` check on that database, with a copy of the B0 configuration pointing at it, failed one item:

::

   fail clock_tree: 2 changes: u_engine.u_node_cache.tg_reparent_match$_DFF_P_ (added), u_engine.u_walker.reparent_pending$_SDFFE_PN0P_ (added)

These are the two new registers on the way-hit registers' clock leaf, which is the change itself, so
``signoff/witham_ite_b0.toml`` lists them under ``except`` (``1a9f48a``). Ports, pins, pin order, the
outline and the upper grid layers passed on the placed database.

Sign-off
--------

``signoff run signoff/witham_ite_b0.toml -j 6 --record`` started at 20:10 UTC from the same clone at
``b2746cb``, beside the detailed routing of a flow run, with pending rows for B0 added to that clone's list
for the checks that A0's sign-off leaves open (slack, electrical, clocks, lvs, routing and the throughput
goal). It had not ended when this record was written; its figures follow in a later revision of this
record.

The routed B0 database is in ``doc/images/routed_b0_54367b8.png``.
