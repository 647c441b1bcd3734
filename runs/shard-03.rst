shard-03: own clock tree, first routed shard and first full sign-off run
========================================================================

This run rebuilt the shard from the RTL on a new machine (``make place-peg_shard``), replaced
the stock clock tree with the project's own (``flow/common/clock_tree.tcl``), and took the shard
through repair, routing, GDS and views (``make views-peg_shard``). Then
``signoff run signoff/peg_shard.toml`` ran in full.

Clock tree
----------

The stock tree of shard-02 reached a mean late arrival of 405 ps, because it balanced the free
registers against the 62 gated branches with chains of delay buffers, and gave every gated net
an H-tree of its own. The own tree gives every sink five cells after the port (root, branch,
clock gate or a buffer standing in for one, pad, leaf), with leaves of at most 28 registers within
40 um, and each SRAM clock pin on a leaf of its own. Four trials at the clock tree stage, read
on the clock paths each time, gave these late arrivals (placement parasitics, clock wires
estimated on M5):

.. list-table::
   :header-rows: 1

   * - Trial
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
     - Cause of the latest sinks
   * - root at the port, 9 branches
     - 326
     - 236
     - 453
     - branches up to 180 um from the root, clock gates far from their flops
   * - gates moved to their pads, branches within 70 um
     - 310
     - 228
     - 484
     - the 549-register gate drives two pads 50 um away
   * - root at the branches' centroid, gates with several pads on the root
     - 321
     - 277
     - 377
     - long root wires to the far branches
   * - early leaves padded with delay buffers
     - 356
     - 333
     - 377
     - none left: 399 delay buffers

Sign-off read the routed tree at 321 ps (``clock_latency_ns``, mean arrival by the budgets'
measure) with 88 ps of skew, so the published latency misses the plan's 240 ps by 81 ps. Half
of it is wire: the port's wire to the root at the core's centre (50 ps) and the root's wires to
the far branches (60 to 120 ps). A faster tree needs fewer, longer M6 wires or a trunk that the
top feeds nearer the root.

Routing and sign-off
--------------------

Repair after the tree closed hold with 4,506 hold cells. Global route on M2 to M6 had no
overflow. Detailed routing ended with no violations after 64 iterations at most (12,849 at the
first, 0 at the last). The full sign-off run gave SIGNOFF FAIL, with these misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -8.6 ps (1 endpoint), hold -2.1 ps (1 SRAM write data pin)
     - repair worked on estimated parasitics, without margin
   * - electrical
     - 2 pins at 320.6 ps slew against 320 ps
     - the same
   * - ir
     - 0.502% against 0.5%, at a clock pad buffer
     - M5 straps every 5.4 um
   * - structure
     - 69 unread inputs, 22 constant outputs
     - reserved fields of the words, not yet listed under allow
   * - gatesim
     - the config run fails from three of the power-up states
     - the bench's stimulus depends on the power-up state (under study)
   * - record
     - no row in runs/signoff.csv
     - the run had no ``--record``

Every other check passed, among them equivalence, LVS, DRC (0 violations), routing (0 router
violations), coverage, mutants (29 of 30) and the bench at 3,994 events per 1,000 cycles. Power
was 24.2 mW, of which the seven SRAMs take 16.2 mW. The project's target check read hold cells at
10.23% of cell area (all HB4xp67), against under 10%.

The views that this run wrote were extracted without being read back, so their clock arcs left
out the wires. They were not used for the top's sign-off.

Fixes for the next run
----------------------

M5 straps every 4.32 um, repair with 15 ps of setup margin and 5% slew and capacitance margins,
hold repair limited to HB1xp67 and HB2xp67, the allow lists for the reserved fields, and views
read from a written SPEF.
