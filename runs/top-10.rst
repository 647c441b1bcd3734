top-10: the top on shard-11's views, with leaf clusters of 30 and no dummy loads
================================================================================

Built on main by ``make final-damodar_peg NUM_CORES=8 FLOW_CPUS=0-7 TOP_CPUS=0-7`` at commit
44d8e43 (the top's leaf-tree settings of run clock-02) on the views of run shard-11 (published
latency 191.8 ps), eight threads on cores 0 to 7. Synthesis and every later stage ran again, since
the shard's slow view changed. The run stopped at the swap stage (below), so it has no final
stage, no sign-off and no hand-off.

Stages
------

Synthesis to placement took 6 minutes, the tree and repair 3, global routing 32 and detailed
routing 82 (0 violations, 43 GB at its peak).

.. list-table::
   :header-rows: 1

   * - Stage
     - top-09 (release 1.1, shard-10's views)
     - top-10 (shard-11's views)
   * - ``4_1_cts``, delay buffers after the three rounds
     - 492
     - 102
   * - ``4_2_repair``, setup at SS and hold at FF
     - +73.9 ps, +4.4 ps, 4,639 hold cells (6.3%)
     - +73.8 ps, +4.9 ps, 2,350 hold cells (3.4% of the cell area)
   * - ``5_1_global_route``, after repair
     - +93.6 ps, +8.9 ps
     - +120.4 ps, +12.3 ps
   * - ``5_1_global_route``, shard pins at SS (estimate)
     - 319.6 to 328.1 ps
     - 318.4 to 320.5 ps
   * - Detailed routing
     - 81 minutes, 0 violations
     - 82 minutes, 0 violations
   * - ``5_3_swap``, ``func`` hold at FF before and after
     - 1.2 ps, 8.0 ps (57 cells)
     - 0.1 ps, 0.1 ps (7 cells; 284 paths with no cell to swap)
   * - ``5_3_swap``, ``capture`` hold at FF after
     - 8.0 ps
     - -1.3 ps (180 paths with no cell to swap): the stage failed

The clock tree on the routed database, at SS on the swap stage's extraction (script in the build
folder, not committed; the final stage's clock report did not run)::

    shard pins: 283.7 to 289.5 ps, spread 5.8 ps
    row 1 gated flops: 6444 sinks, 457.1 to 510.3 ps, mean 481.5 ps
    row 2 gated flops: 1800 sinks, 454.0 to 489.6 ps, mean 468.8 ps
    row 3 gated flops: 2098 sinks, 448.1 to 482.2 ps, mean 466.6 ps
    top sinks: 448.1 to 510.3 ps, spread 62.2 ps
    shard registers at pin arrival + 191.8 ps: 475.5 to 481.3 ps

On the routed database the tree has 878 clock buffers, no inverters, 57 balancing delay cells and
no dummy loads (top-09: 1,202, 0, 400 and 834). The shard pins spread 5.8 ps, inside the
specification's 10 ps (top-09: 11.2 ps).

Why the swap stage failed
-------------------------

Every path left short ends at a port register of ``u_ingress_port`` (``entry_data``) and starts at
a functional input port. Such a path's hold counts from the register nearest the mean clock
arrival, with the early derate on that register's clock path and the late one on the capturing
register's, and no common-path credit. On the path to ``u_ingress_port.entry_data[549]`` at FF in
``func`` the reference register's clock arrived at 279.4 ps and the capturing register's at
322.0 ps; the port's only cell, a hold buffer HB4xp67 in RVT, already has the slowest threshold
voltage. At global routing the same two arrivals read 171.6 and 198.1 ps and the buffer 45.0 ps
against 52.5 ps routed: the path lost 16 ps of clock and gained 7.5 ps of data between global and
detailed routing, more than the 15 ps hold margin of the global-route stage's repair covered. The
global-route stage now gives paths from the functional input ports 15 ps more (commit a170784);
run top-11 is that rerun.

Flat timing of the routed trees (a proxy)
-----------------------------------------

``scripts/flat_timing.tcl`` in ``func`` at SS and FF, on a netlist written from the swap stage's
last database and the swap stage's SPEF for the top, with shard-11's sign-off netlist and SPEF
(not the sign-off run's extraction of the top, which does not exist for this run)::

    figure                          SS       FF      limit of release 1.2
    insertion, latest             510.3    360.9    575 ps at SS
    skew over all sinks            62.2     61.6    90 ps at SS and FF
    placements                185.6-186.1  129.8-130.1 (published 191.8 ps; within 20 ps)
    shard pin transitions      52.6-55.5  51.0-54.3 (at most 60 ps)
    boundary hold, least          78.8     37.7    15 ps at FF
    hold, worst                   20.6      6.2

Setup at SS read minus infinity on the chain-end output ``scan_out[100]``, whose net this netlist
and SPEF pair gave an infinite delay; setup in this proxy is not a result. Release 1.1's flat
timing read insertion 587.5 ps and skew 74.3 ps at SS and 99.3 ps at FF.
