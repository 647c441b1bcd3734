shard-06: upper clock buffers kept off the SRAMs, slew repaired with margin
========================================================================

Built from commit eab3638 in a build folder of its own (``make views-peg_shard
SHARD=build/peg_shard_n``, 4 threads on fixed cores), since the top was still reading shard-05's
views, then ``signoff run signoff/peg_shard.toml --record -D shard_dir=build/peg_shard_n``. Every
stage up to placement repeated shard-05 exactly (same placed slack and cell counts).

Changes against shard-05
------------------------

- Root, quadrant and branch buffers are moved 5 um clear of any SRAM before legalization
  (``tree_clear_macros``): 23 branch buffers, two quadrant buffers and the root moved.
- The route stage repairs slew with a 15% margin instead of 5%.

Clock
-----

From the views stage, extracted, SS, late derate, over the 5,297 registers and 7 SRAM clock
pins::

    no driver on core_clk (the published figure)    mean 218.1 ps, earliest 194.3, latest 245.7
    BUFx4_ASAP7_75t_R driving core_clk              mean 252.6 ps, earliest 228.9, latest 280.2

The shard publishes 218 ps. Sign-off read ``clock_latency_ns 0.234`` and ``clock_skew_ns 0.047``.

Sign-off
--------

25 checks passed, among them slack (setup +21.9 ps at SS, hold +4.1 ps at FF in every mode),
electrical (worst slew 294 ps against 320 ps), equivalence, LVS, DRC, routing, coverage (100%
lines and branches), mutants (28 of 30; 19 of 20 in control logic), the bench at RTL and gate
level, clocks and power (25.2 mW). Electrical was reported as failed only because its pending
row had nothing left to fail; the row is gone, which leaves the verdict SIGNOFF OPEN on one item:

- ir: 0.765% on VDD and 0.694% on VSS against 0.5% (shard-05: 0.812% and 0.670%). The peak,
  5.4 mV, is again at the quadrant buffer ``cts_quadrant_507``, now at (56.4, 105.6) um: it lies
  in the channel between the SRAMs ``u_slot_1`` and ``u_slot_2``, and moving it 5 um clear of one
  of them left it beside the other. The rows in that channel are short and their rails end at the
  SRAM halos. Not tried yet: keeping the upper clock buffers out of the SRAM channels altogether,
  or M5 straps at a finer pitch over the channels only.

The project's checks on this database: hold cells 3.63% of cell area, SLVT 13.29% of cells,
utilization 54.51%, every SRAM at least 2.290 mW; the scan shift simulation shifts a pattern
through all 24 chains on the routed netlist.
