top-11: the top on shard-11's views, with more hold margin on the input ports
==============================================================================

Run top-10 again from its global-route stage at commit a170784, which gives paths from the
functional input ports 15 ps more hold margin in that stage's repair (run top-10 says why); the
stages before it were kept, as their inputs had not changed. Eight threads on cores 0 to 7. Not a
release run: the top's sign-off ran without ``--record``, no release bars and no hand-off ran, and
the shard's sign-off (run shard-11) was not recorded either, which two of the checks below need.

Stages
------

Global routing 32 minutes (146 cells more than top-10, the hold buffers of the input ports; the
path to ``u_ingress_port.entry_data[549]`` now passes two HB4xp67 where it passed one), detailed
routing 68 minutes with 0 violations, swap 5 minutes, final stage 1.5.

.. list-table::
   :header-rows: 1

   * - Stage
     - top-09 (release 1.1)
     - top-11
   * - ``5_1_global_route``, after repair
     - +93.6 ps, +8.9 ps
     - +120.4 ps, +12.3 ps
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

Sign-off
--------

``taskset -c 0-7 signoff run signoff/damodar_peg.toml -j 8 --out ...`` (43 minutes)::

    SIGNOFF FAIL damodar_peg (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

- ``levels`` failed with "no run of its own has judged this GDS": the shard's sign-off of run
  shard-11 ran without ``--record``. The same gap left the shards out of the top's power run
  (``macro_power_mw`` 0): the top's total power of 11.087 mW and its IR drop of 0.908% are the
  top's own cells only, not comparable with release 1.1's 231.37 mW and 1.358%.
- ``record`` failed on cell area, power and setup, which moved beyond the tolerances of top-09's
  recorded figures.

Every other check passed: setup +71.0 ps at SS, hold +8.1 ps at FF, clock slew 51.0 ps at TT
(40.2 ps in top-09; limit 60 ps), port register skew 28.6 ps (limit 62.5 ps; 26.2 ps in top-09),
DRC 0, cell area 7,487 um2 (7,792 um2), wire length 865,601 um (867,808 um).

Clock cells and power of the top's tree (``flow/common/clock_stages.tcl`` and
``scripts/clock_cells.py`` on this sign-off run; the tree's cells sum to sign-off's clock network
power)::

    group                     cells  internal mW switching mW   leakage mW     total mW
    clock buffers               878        1.235        1.321        0.062        2.617
    clock inverters               0        0.000        0.000        0.000        0.000
    clock gates                  79        0.032        0.009        0.000        0.042
    balancing delay cells        57        0.048        0.038        0.000        0.086
    dummy loads                   0        0.000        0.000        0.000        0.000
    other cells                   1        0.001        0.001        0.000        0.002
    tree                       1015        1.317        1.369        0.062        2.747
    sign-off clock network power: 2.747 mW; total power: 11.087 mW (the shards left out, above)

Release 1.1 (top-09): 1,202 buffers, 0 inverters, 79 gates, 400 delay cells, 834 dummy loads,
4.611 mW.

``make targets-damodar_peg``: hold cells 6.87% of the top's cell area (8.41% in top-09), SLVT
4.96% (6.47%); top and eight shards 3.53% and 14.34% (5.97% and 11.48%); all pass.

Flat timing
-----------

``make flat-timing`` on the sign-off netlists and SPEF of this run and of run shard-11, published
latency 191.8 ps: every row passed (``flat_timing_summary: every row passed``)::

    mode     corner  setup_wns    setup_tns   hold_wns     hold_tns  result
    func     slow         47.2          0.0       20.6          0.0  pass
    func     fast        276.9          0.0        6.2          0.0  pass
    (shift and capture: setup at least +1,299.9 ps, hold +20.6 and +6.2 ps)

    insertion, latest (late)                509.4      360.7   <= 590.0  pass
    skew over all sinks (late)               61.8       61.4   <= 100.0  pass
    u_shard_N latency, published 191.8      185.6 to 186.1 at SS, 129.8 to 130.1 at FF
    u_shard_N clock pin transition          52.6 to 55.5 at SS, 51.0 to 54.3 at FF

Hold across the shard boundaries is at least 38.0 ps at FF (into shard 5). Release 1.1 read
insertion 587.5 ps, skew 74.3 and 99.3 ps, placements 262.8 to 263.9 ps against 271.9 ps, and
boundary hold at least 33.6 ps.

.. image:: top-11_routed.png
   :width: 400

The routed top of this run (``build/damodar_peg/6_final.png`` from its final stage).
