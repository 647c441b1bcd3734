top-12: release 1.2, both levels rebuilt from a clean checkout
===============================================================

``make release`` at commit 630aa25 in a clean clone with an empty build folder and no stage kept,
with ``HANDOFF_RUN_SHARD=shard-12`` and ``HANDOFF_RUN_TOP=top-12`` for the hand-off's notes: the
shard (run shard-12), its sign-off and release bars on cores 8 to 11, the top on shard-12's views
with eight threads on cores 0 to 7, the top's sign-off on cores 4 to 11, the project's checks,
flat timing, the top's release bars and the hand-off. The scripts are those of run top-11 (the
leaf clusters of run clock-02 and the input ports' hold margin of run top-10), and the RTL and
testbench those of release 1.1.

Stages
------

The shard took 38 minutes and the top 120 minutes (synthesis under 1, floorplan and grid 3,
placement and stitching 3, tree and repair 3, global routing 33, detailed routing 71 with 0
violations, swap 5 and final stage 1.5). Every database of the top, from synthesis to the final
stage, is byte for byte that of run top-11, which was built stage by stage on main; the flow
repeats at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - Stage
     - top-09 (release 1.1)
     - top-12
   * - ``5_1_global_route``, after repair
     - +93.6 ps, +8.9 ps
     - +120.4 ps, +12.3 ps
   * - Detailed routing
     - 81 minutes, 0 violations
     - 71 minutes, 0 violations
   * - ``5_3_swap``, ``func`` hold at FF before and after
     - 1.2 ps, 8.0 ps (57 cells)
     - 2.2 ps, 8.1 ps (4 cells)
   * - ``5_3_swap``, ``shift`` hold at FF before and after
     - 14.8 ps, no swap
     - -3.0 ps, 9.9 ps (5 cells, the ``rst_n`` removal path)
   * - ``6_final``, shard pins at SS, extracted
     - 284.5 to 295.7 ps, spread 11.2 ps
     - 283.6 to 289.3 ps, spread 5.7 ps
   * - ``6_final``, top registers at SS
     - 513.2 to 582.2 ps
     - 447.6 to 509.4 ps

The final stage's GDS merge emptied 173 of the shard GDS's 183 cells, which the kit's GDS and the
top's vias also define (176 in release 1.1; the shard's tree now uses other cells).

Sign-off and the project's checks
---------------------------------

``taskset -c 4-11 signoff run signoff/damodar_peg.toml -j 8 --record --out
build/signoff/damodar_peg`` (45 minutes, DRC 45 of them)::

    PASS  drc          3 of 3 items passed, 2717 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS damodar_peg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +71.0 ps at SS (the chain-end input ``scan_in[237]`` into shard 7, on the shard's timing
model), hold +8.1 ps at FF, removal of ``rst_n`` +34.6 ps at SS in ``shift`` and ``capture``,
clock slew 51.0 ps at TT (40.2 ps in release 1.1; limit 60 ps), port register skew 28.6 ps at SS in
``func`` (26.2 ps), mean clock arrival at the port registers 442.2 ps at SS and 300.5 ps at FF
(519.1 and 343.3 ps), 214.07 mW on the workload at TT with the eight shards (231.37 mW; the
shards' share 202.99 mW), IR drop 1.262% on ``VDD`` and 0.983% on ``VSS`` (1.358% and 1.058%),
DRC 0, cell area 7,487 um2 (7,792 um2), wire length 865,601 um (867,808 um), die 310,330 um2.
runs/signoff.csv took the recorded figures.

Clock cells and power of the top's tree (``make clock-report`` in the release run's folder, after
the run; the tree's cells sum to sign-off's clock network power)::

    group                     cells  internal mW switching mW   leakage mW     total mW
    clock buffers               878        1.235        1.321        0.062        2.617
    clock inverters               0        0.000        0.000        0.000        0.000
    clock gates                  79        0.032        0.009        0.000        0.042
    balancing delay cells        57        0.048        0.038        0.000        0.086
    dummy loads                   0        0.000        0.000        0.000        0.000
    other cells                   1        0.001        0.001        0.000        0.002
    tree                       1015        1.317        1.369        0.062        2.747
    sign-off clock network power: 2.747 mW; total power: 214.072 mW

Release 1.1 (top-09): 1,202 buffers, 0 inverters, 79 gates, 400 delay cells, 834 dummy loads,
4.611 mW.

The scan shift simulation shifted all 240 chains on the routed netlists (53,050 flops on chains of
at most 224) and all 24 of the shard's;
the four-state reset simulation passed; the targets check passed (hold cells 6.87% of the top's
cell area and 3.53% with the shards, SLVT 4.96% and 14.34%; release 1.1: 8.41%, 5.97%, 6.47% and
11.48%).

.. image:: damodar_peg_routed.png
   :width: 300

The routed top of this run, from its final database (``flow/common/picture.tcl``).

Flat timing
-----------

``make flat-timing`` on both sign-off runs' netlists and SPEF (15.5 minutes, beside the top's
release bars); every row passed (``runs/top-12-flat-timing.txt``)::

    mode     corner  setup_wns    setup_tns   hold_wns     hold_tns  result
    func     slow         47.2          0.0       20.6          0.0  pass
    func     fast        276.9          0.0        6.2          0.0  pass
    (shift and capture: setup at least +1,299.9 ps, hold +20.6 ps at SS and +6.2 ps at FF)

    insertion, latest (late)                509.4      360.7   <= 590.0  pass
    skew over all sinks (late)               61.8       61.4   <= 100.0  pass
    u_shard_N latency, published 191.8      185.6 to 186.1 at SS, 129.8 to 130.1 at FF
    u_shard_N clock pin transition          52.6 to 55.5 at SS, 51.0 to 54.3 at FF

Setup +47.2 ps at SS (inside shard 0, the shard's own worst path), hold +6.2 ps at FF (inside
shard 1), removal of ``rst_n`` at the reset synchronizer +34.2 ps at SS in ``shift`` and +33.1 ps
in ``capture``. The shard pins saw the clock 282.7 to 288.4 ps after the PLL pin at SS, and every
shard boundary holds at least 38.0 ps at FF (into shard 5). Against release 1.2's targets: insertion
509.4 ps (at most 575 ps), skew 61.8 and 61.4 ps (at most 90 ps), placements within 6.2 ps of the
published latency (20 ps), pin transitions at most 55.5 ps (60 ps), boundary hold 38.0 ps (at
least 15 ps). Release 1.1 read insertion 587.5 ps, skew 74.3 and 99.3 ps, placements 262.8 to
263.9 ps against 271.9 ps, and boundary hold at least 33.6 ps.

Release bars and hand-off
-------------------------

``taskset -c 0-7 signoff run signoff/damodar_peg.toml -j 8 --release --out
build/release/damodar_peg`` (45 minutes, after the recorded run, beside flat timing and the
hand-off)::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS damodar_peg: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With shard-12's release bars (SIGNOFF PASS, 29 passed), both levels pass their release bars, and
``make release`` ended ``signoff: 10 passed, 0 open, 0 failed`` after 4 h 8 min. The hand-off
(``make do-handoff`` as the run's last step, 21 minutes) holds the views of top-12 and shard-12
and the run's flat timing reports; the hand-off SDC check passed all 18 files with every budget
within 0.001 ps of the sign-off run's (references ``u_egress_arbiter.entry[1][377]`` at SS and
``u_egress_arbiter.entry[1][1498]`` at FF in the top's ``func``), and the GDS check found no leaf
cell doubled in either GDS. Each level's check lines and verdicts, as printed, are in
``runs/release-1.2-signoff.txt``.
