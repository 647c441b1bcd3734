clock-02: the top's leaf trees, and both new trees measured routed
===================================================================

Run clock-01 chose the shard's new tree on global routes. This run tries the top's leaf-tree
settings at the tree stage, then reads both trees routed: the shard in run shard-11 and the top in
runs top-10 and top-11.

The top's leaf trees
--------------------

In release 1.1 the top's tree had 1,202 clock buffers (557 BUFx8 and 768 BUFx12f among them, for
about 10,700 registers) and 834 dummy loads; buffers and dummy loads drew 4.06 of the tree's
4.61 mW in sign-off's power run (clock-01). Each trial ran the top's tree stage
(``flow/damodar_peg/cts.tcl``, its ``clock_tree_synthesis`` call changed) on top-09's placed
database (``3_2_stitch.odb`` of the release 1.1 build) with a published latency of 200 ps, the
figure that clock-01 expected of the new shard, two to four threads on cores 8 to 13. Figures on
placement estimates with the clock on M5, at SS: the cells on the tree's nets, the clock group of
``report_power`` (default activity; a ranking only, not sign-off's workload), the top registers'
late arrivals from the stage's clock report, and the worst transition at a register clock pin.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against t0
     - Buffers
     - Delay cells
     - Dummy loads
     - Clock power
     - Top registers
     - Register clock slew
   * - t0
     - release 1.1's settings (BUFx12f root, BUFx4f/BUFx8/BUFx12f, default clusters)
     - 1,199
     - 174
     - 834
     - 2.70 mW
     - 541.2 to 614.9 ps
     - 92.7 ps
   * - t1
     - no dummy loads (``-dont_use_dummy_load``)
     - 1,199
     - 175
     - 0
     - 2.36 mW
     - 538.8 to 614.3 ps
     - 
   * - t2
     - t1 with leaf clusters of up to 30 registers within 60 um
     - 859
     - 176
     - 0
     - 1.74 mW
     - 538.8 to 615.7 ps
     - 92.7 ps
   * - t3
     - t1 with BUFx4f and BUFx8 only, BUFx8 root
     - 1,199
     - 52
     - 0
     - 2.02 mW
     - 543.9 to 646.0 ps
     - 
   * - t4
     - t1 with clusters of up to 40 within 80 um
     - 831
     - 173
     - 0
     - 1.69 mW
     - 538.9 to 621.8 ps
     - 111.3 ps
   * - t5
     - t2 with ``-balance_levels``
     - 859
     - 176
     - 0
     - 1.74 mW
     - as t2
     - 92.7 ps
   * - t6
     - t1 with clusters of up to 30 within 45 um
     - 860
     - 176
     - 0
     - 1.74 mW
     - as t2
     - 92.7 ps

t3's gated branches came up to 30 ps later (its few delay cells only show that the chains had less
to add), and t4's clusters broke the transition at the leaves. t2 is on main (commit 44d8e43):
a third fewer buffers and 36% less clock power than t0 on this measure, the registers' spread
within 3 ps of t0's. Empty cells were not measured.

The shard, routed (run shard-11)
--------------------------------

The tree of clock-01 routed clean, and the ECO stage found nothing to repair. The stage table
(``flow/common/clock_stages.tcl`` on the final database, the sign-off run's SS parasitics, 60 ps at
the pin; mean/most)::

    kind        depth   n cell       fanout  wire um  cell delay ps  wire delay ps  slew ps
    root            0   1 BUFx24SL    4-4    130/130    39.3/39.3     11.4/11.4    29.7/29.7
    quadrant        1   4 BUFx24SL    4-5    124/136    31.0/32.3     13.2/20.9    23.4/27.3
    cluster         2  17 BUFx16fSL   1-4     37/60     25.0/28.8      3.2/5.9     17.9/20.4
    branch          3  49 BUFx16fSL   4-12    34/61     23.9/27.4      3.3/6.3     21.3/31.4
    SRAM leaf       4   6 BUFx16fSL   1-1      1/1      27.2/28.3      2.2/2.3     25.9/26.2
    gate leaf       4 230 ICGx4SL     2-16    29/59     31.0/38.0      2.0/7.0     33.2/50.6
    pad             4 254 BUFx2SL     1-1      1/3      21.5/24.5      0.2/0.5     15.4/18.0
    gate leaf       5 212 ICGx4SL     1-16    25/42     26.8/32.2      1.5/5.2     27.2/39.3
    (rows of fewer cells left out)

    Path to the latest sink u_capture_stage.sell_slot[179]$_DFFE_PP_/CLK, 213.5 ps
      cts_root_515 BUFx24SL -> cts_quadrant_511 BUFx24SL (135 um) -> cts_cluster_495 BUFx16fSL
      -> cts_branch_448 BUFx16fSL -> ctsg_leaf_68 ICGx4SL -> sink

The quadrant wires, 40.2 ps on average and 84.7 ps at most in release 1.1, take 13.2 and 20.9 ps.
Published latency 191.8 ps (177.6 to 213.5 ps), against 271.9 ps (247.4 to 301.4 ps).

Clock cells and power after, shard (``scripts/clock_cells.py`` over shard-11's sign-off power run;
the tree's cells sum to sign-off's clock network power)::

    group                     cells  internal mW switching mW   leakage mW     total mW
    clock buffers               135        0.855        0.788        0.005        1.648
    clock inverters               0        0.000        0.000        0.000        0.000
    clock gates                 442        0.395        0.271        0.019        0.685
    balancing delay cells       254        0.252        0.225        0.002        0.478
    dummy loads                   0        0.000        0.000        0.000        0.000
    tree                        831        1.501        1.284        0.026        2.811
    sign-off clock network power: 2.811 mW; total power: 25.373 mW

Release 1.1 (shard-10): 128 buffers, 0 inverters, 446 gates, 1,261 delay cells, 4.631 of
27.300 mW.

The top, routed (runs top-10 and top-11)
----------------------------------------

On top-10's routed database the tree has 878 clock buffers, no inverters, 57 balancing delay cells
and no dummy loads (release 1.1: 1,202, 0, 400 and 834); the shard pins spread 5.8 ps (11.2 ps in
release 1.1). Flat timing of its routed trees, as a proxy on the swap stage's extraction (run
top-10): insertion 510.3 ps at SS, skew 62.2 ps at SS and 61.6 ps at FF, placements 185.6 to
186.1 ps against 191.8 ps published, pin transitions 52.6 to 55.5 ps, boundary hold at least
37.7 ps at FF.

Run top-11 (the same tree, the input ports' hold repaired; every sign-off check passed but the
two that need a recorded shard run): the shard pins at 283.6 to 289.3 ps (spread 5.7 ps), the top
registers at 447.6 to 509.4 ps, and on its sign-off power run 878 clock buffers, no inverters,
79 gates, 57 delay cells and no dummy loads drawing 2.747 mW (release 1.1: 1,202, 0, 79, 400 and
834, 4.611 mW). The top's total power in that run leaves the shards out and is not compared.

Against the targets of release 1.2
----------------------------------

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1 (shard-10, top-09)
     - Now (shard-11, top-11)
   * - Published shard latency, at most 240 ps
     - 271.9 ps
     - 191.8 ps
   * - Shard setup at SS, at least +15 ps; hold at FF met
     - +11.7 ps; +7.2 ps
     - +47.2 ps; +6.0 ps
   * - Shard IR drop, at most 0.475% on each rail
     - 0.426% VDD, 0.366% VSS
     - 0.45% VDD, 0.471% VSS (at the SRAM leaf ``ctsm_leaf_440`` in the core's top row)
   * - Flat insertion at SS, at most 575 ps
     - 587.5 ps
     - 509.4 ps
   * - Flat skew at SS and FF, at most 90 ps
     - 74.3 ps, 99.3 ps
     - 61.8 ps, 61.4 ps
   * - Placements within 20 ps of the published latency
     - 262.8 to 263.9 ps against 271.9 ps
     - 185.6 to 186.1 ps against 191.8 ps
   * - Shard pin transitions, at most 60 ps
     - 49.5 to 54.2 ps
     - 52.6 to 55.5 ps
   * - Boundary hold at FF, at least 15 ps
     - 33.6 ps
     - 38.0 ps
   * - Clock network power, shard and top (sign-off power runs)
     - 4.631 mW, 4.611 mW
     - 2.811 mW, 2.747 mW
   * - Balancing delay cells, shard and top
     - 1,261, 400 (and 834 dummy loads)
     - 254, 57 (no dummy loads)
   * - Hold cells, SLVT share (top and eight shards)
     - 5.97%, 11.48%
     - 3.53%, 14.34%

Not measured here: SIGNOFF PASS with ``--record`` and ``--release`` at both levels, the top's
total power and IR drop with the shards' current, and the hand-off; these come from the release
run. The shard's IR drop meets the release's figure by 0.004 points.

In the release run
------------------

The release run (runs shard-12 and top-12, ``make release`` at commit 630aa25 from a clean
checkout) rebuilt both levels byte for byte as shard-11 and top-11, so every figure in the table
above stands for release 1.2. ``make clock-report`` in that run's folder, after the run, gave the
same clock cells and power at both levels: shard 135 buffers, 0 inverters, 442 gates, 254
balancing cells, 0 dummy loads, 2.811 mW of 25.373 mW; top 878 buffers, 0 inverters, 79 gates, 57
balancing cells, 0 dummy loads, 2.747 mW. What the release run added:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (shard-10, top-09)
     - Release 1.2 (shard-12, top-12)
   * - Sign-off with ``--record``, then ``--release``
     - SIGNOFF PASS at both levels
     - SIGNOFF PASS at both levels (shard 28 and 29 passed, top 29 and 30)
   * - Total power on the workload at TT, top with eight shards
     - 231.37 mW
     - 214.07 mW (the shards' share 202.99 mW)
   * - Clock network power, the top's own tree and eight shard trees (each from its own level's
       sign-off power run)
     - 4.611 + 8 x 4.631 = 41.66 mW
     - 2.747 + 8 x 2.811 = 25.24 mW
   * - Top IR drop, ``VDD`` and ``VSS``, with the shards' current
     - 1.358%, 1.058%
     - 1.262%, 0.983%
   * - Mean clock arrival at the top's port registers, SS and FF
     - 519.1 ps, 343.3 ps
     - 442.2 ps, 300.5 ps
