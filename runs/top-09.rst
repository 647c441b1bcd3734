top-09: release 1.1, both levels rebuilt from a clean checkout
===============================================================

``make release`` at commit 987f9c7 in a clean clone with an empty build folder and no stage kept,
with ``HANDOFF_RUN_SHARD=shard-10`` and ``HANDOFF_RUN_TOP=top-09`` for the hand-off's notes: the
shard (run shard-10), its sign-off and release bars on cores 8 to 11, the top on shard-10's views
with eight threads on cores 0 to 7, the top's sign-off on cores 4 to 11, the project's checks,
flat timing, the top's release bars and the hand-off. The RTL and the scripts are those of run
top-08; the shard differs from shard-09 since the clock-tree stage's reordering now removes its
orphaned chain buffers in a fixed order.

Stages
------

The shard took 85 minutes and the top 130 minutes (synthesis 1, floorplan and grid 4, placement
and stitching 4, tree and repair 5, global routing 28, detailed routing 81 with 0 violations, swap 5
and final stage 1.5).

.. list-table::
   :header-rows: 1

   * - Stage
     - top-08 (shard-09's views)
     - top-09 (shard-10's views)
   * - ``4_2_repair``, setup at SS and hold at FF
     - +99.3 ps, +3.3 ps, 4,477 hold cells
     - +73.9 ps, +4.4 ps, 4,639 hold cells
   * - ``5_1_global_route``, after repair
     - +65.6 ps, +11.9 ps
     - +93.6 ps, +8.9 ps
   * - ``5_1_global_route``, shard pins at SS (estimate)
     - 323.5 to 336.1 ps
     - 319.6 to 328.1 ps
   * - Detailed routing
     - 70 minutes, 0 violations
     - 81 minutes, 0 violations
   * - ``5_3_swap``, ``func`` hold at FF before and after
     - 1.6 ps, 8.1 ps (40 cells)
     - 1.2 ps, 8.0 ps (57 cells)
   * - ``6_final``, shard pins at SS, extracted
     - 291.2 to 305.0 ps, spread 13.8 ps
     - 284.5 to 295.7 ps, spread 11.2 ps
   * - ``6_final``, top registers at SS
     - 540.3 to 594.7 ps
     - 513.2 to 582.2 ps

Row 1's pins (shards 2 and 3) are again the latest, 295.7 and 293.4 ps, and the pins spread
11.2 ps against the specification's 10 ps. The swap stage moved 57 launching cells to their RVT
variant (47 scan flops and 10 other cells), which took ``func`` hold at FF from 1.2 to 8.0 ps with
setup unchanged at +44.3 ps on the stage's own extraction.

Flat timing
-----------

``make flat-timing`` on both sign-off runs' netlists and SPEF; every row passed
(``runs/top-09-flat-timing.txt``)::

    insertion, latest (late)                587.5      433.0   <= 590.0  pass
    skew over all sinks (late)               74.3       99.3   <= 100.0  pass

Setup +11.7 ps at SS (inside shard 3, the shard's own worst path), hold +7.2 ps at FF (inside
shard 3), removal of ``rst_n`` at the reset synchronizer +33.3 ps at SS in ``shift`` and +31.1 ps
in ``capture``. The eight placements read 262.8 to 263.9 ps at SS against the published 271.9 ps,
the shard pins' transitions 49.5 to 54.2 ps, and every shard boundary holds at least 33.6 ps at
FF. The insertion passes by 2.5 ps and the skew at FF by 0.7 ps: the tree still has next to no
margin, which release 1.2 takes up (run clock-01).

Sign-off and the project's checks
---------------------------------

``taskset -c 4-11 signoff run signoff/damodar_peg.toml -j 8 --record --out
build/signoff/damodar_peg`` (46 minutes, DRC 45 of them)::

    PASS  slack        60 of 60 items passed, 343 s
    PASS  clocks       15 of 15 items passed, 802 s
    PASS  drc          3 of 3 items passed, 2723 s
    SIGNOFF PASS damodar_peg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +44.0 ps at SS (the chain-end input ``scan_in[232]`` into shard 7, on the shard's timing
model), hold +8.0 ps at FF, removal of ``rst_n`` +35.3 ps at SS in ``shift`` and ``capture``,
clock slew 40.2 ps at TT, port register skew 26.2 ps at SS in ``func``, mean clock arrival at the
port registers 519.1 ps at SS and 343.3 ps at FF, 231.37 mW on the workload at TT (clock network
of the top's own cells 4.611 mW), IR drop 1.358% on ``VDD`` and 1.058% on ``VSS``, DRC 0, wire
length 867,808 um, die 310,330 um2. runs/signoff.csv took the recorded figures.

The scan shift simulation shifted all 240 chains on the routed netlists (53,050 flops on chains
of at most 224) and all 24 of the shard's; the four-state reset simulation passed; the targets
check passed (hold cells 8.41% of the top's cell area and 5.97% with the shards, SLVT 6.47% and
11.48%).

.. image:: damodar_peg_routed.png
   :width: 300

The routed top of this run, from its final database (``flow/common/picture.tcl``).

Release bars and hand-off
-------------------------

``taskset -c 0-7 signoff run signoff/damodar_peg.toml -j 8 --release --out
build/release/damodar_peg`` (47 minutes, after the recorded run, beside flat timing and the
hand-off)::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS damodar_peg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With shard-10's release bars (SIGNOFF PASS, 29 passed), both levels pass their release bars, and
``make release`` ended ``signoff: 10 passed, 0 open, 0 failed`` after 5 h 7 min. The hand-off
(``make do-handoff`` as the run's last step, 22 minutes) holds the views of top-09 and shard-10
and the run's flat timing reports; the hand-off SDC check passed all 18 files with every budget
within 0.001 ps of the sign-off run's, and the GDS check found no leaf cell doubled in either GDS.
Each level's check lines and verdicts, as printed, are in ``runs/release-1.1-signoff.txt``.
