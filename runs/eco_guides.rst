eco_guides: why the post-route ECO rerouted the whole design
=============================================================

The post-route ECO of :doc:`route_fieldhalves` (``flow/scripts/eco.tcl`` with extraction in a session of its
own) rerouted the whole design: its detailed routing ended its first iteration with 46,909 violations, against
57,823 in the first routing of that database, and was stopped. This trial finds the cause on the same routed
database and tries the fix, before the fix went into the ECO stage.

Diagnosis
---------

A script read ``build/witham_ite/5_2_route.odb`` of :doc:`route_fieldhalves` (the copy cut at eight
iterations, 803 violations) in a fresh OpenROAD session and counted the guides that the database holds:

::

   EXP: guides before 1210196, wired nets 101585

The global-routing stage writes its guides into the database, and the detailed-routing stage keeps them, so
the routed database still holds guides for every net. The ECO's ``global_route -end_incremental`` adds guides
for the nets whose wires it removed, and the detailed router then read 1.25 million guides and took each
guided net as one to route.

Trial of the fix
----------------

The same script removed the wires of 50 signal nets (every 2,000th), cleared the guides of all other nets, and
ran ``detailed_route -droute_end_iter 2`` at 8 threads (no repair, no new cells):

::

   EXP: guides now 479
   [INFO DRT-0157] Number of guides:     479
   [INFO DRT-0199]   Number of violations = 1027.
   Total wire length = 1500682 um.
   [INFO DRT-0199]   Number of violations = 806.
   [INFO DRT-0199]   Number of violations = 803.
   EXP: wired nets after 101585
   2389.60 s 20442912 kB

All 101,585 nets had wires afterwards, the total wire length stayed at the routed database's 1,500.7 mm, and
the violations ended at the 803 that the database held. The first two iterations each still walked the whole
die (16.6 and 14.1 minutes at 8 threads, 18.5 GB); the third, which only visits regions with violations,
took 16 seconds. The router did not repair the 803 violations among nets without guides in these three
iterations.

Fix
---

``flow/scripts/eco.tcl`` clears the guides of every net that kept its wires before detailed routing, and again
after each retry on a pin without access point (commit ``ce9a34e``). An ECO's detailed routing on this design
therefore costs about half an hour at 8 threads for its first two iterations, plus what the new nets need.

Not yet run: the ECO stage as a whole with this fix, on a routed database with repairs.
