eco-01: why the shard's ECO stage re-lays every net
===================================================

A probe on a copy of the closing run's routed shard (``5_2_route.odb`` of run shard-08), with
OpenROAD on three threads. It looked for the reason why the ECO's router, given only the touched
nets without wires, reported over half a million violations in its first pass (run shard-08), so
that the stage now removes every signal wire. No stage of the flow was changed by it.

Cause
-----

``extract_parasitics``, which the ECO stage runs first to judge the routed shard, rewrites the
wire of every signal net in the database. It puts each wire into its own path order and drops the
patches that the router had added for the minimum area and rectangle-only rules: 63,217 patches
on 23,507 nets. Net ``net4115``, for example, had 320 points, 107 vias and 17 patches as read, and
118 points, 107 vias and no patch after extraction. The router then reads broken wires on almost
every net. ``drt::check_drc`` on one 30 x 30 um window gave:

.. list-table::
   :header-rows: 1

   * - Database in the session
     - Violations in the window
   * - ``5_2_route.odb`` as read
     - 18
   * - the same after ``extract_parasitics`` alone
     - 39,286 (shorts, minimum area and rectangle-only, each cut off at 10,000)
   * - after the ECO's repair and fill, as the stage hands it to the router
     - 39,286

With only the 243 touched nets' wires removed, the stage's sequence reproduced the report
(``Completing 30% with 585552 violations``) and was stopped there. Guides, fillers (64,123 of
64,343 put back in place), placement and the router itself were ruled out. With wires present,
the router's first pass runs in its incremental rip-up mode and keeps the wires it is given; on a
small test block it changed 2 to 5 of 395 untouched wires.

The top's ECO stage extracts first as well, which explains the million violations of its only
run (run top-03). The shard's ECO stage also writes its database after extraction on its
pass-through branch, taken when nothing needs repair, so a shard that took it would reach the
final stage with those broken wires. The closing run's shard repaired, rerouted every net and did
not take that branch. The final stages of both levels write their databases before they extract, since run top-01
found the same loss of patches there.

Recipe tried
------------

Extraction in a session of its own, its SPEF read back with ``read_spef -corner``. The same
repair, with every unchanged cell locked around ``detailed_placement`` (35,412 cells), which cut
the touched nets from 243 to 144. Their wires destroyed, ``global_route -end_incremental``, fill,
and a stepped router schedule: one incremental pass, then passes on the remaining violations
only. The router's input then showed the same 18 violations as the routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Touched wires only, stage as written
     - Every wire (run shard-08, 8 threads)
     - Recipe (3 threads)
   * - Nets rerouted
     - 243
     - 36,882
     - 144
   * - Violations after the first pass
     - 585,552 at 30%, stopped
     - 14,390
     - 464
   * - First pass
     - not finished
     - 9 minutes
     - 14 minutes
   * - Router to the end, final violations
     - not run
     - 30 minutes, 0
     - not reached (388 at 40% of the second pass)
   * - Setup and hold after the ECO, extracted
     - not run
     - +21.1 ps and +7.2 ps
     - not reached

What was not done
-----------------

No run of the recipe reached the end. The router needs 15 to 16 GB on the shard even at three
threads, and both tries were stopped to leave memory to the closing run's top. The stepped
schedule uses the router's single-step mode, which its help does not list. The ECO stages of both
levels are unchanged, so the shard's ECO remains a full detailed route and the top's is not run.
