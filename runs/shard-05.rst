shard-05: the shard with the shorter clock tree and chains in clock-leaf order
==========================================================================

Built from commit d80d229 with ``make views-peg_shard`` (4 threads on fixed cores) from the
placed shard on, then ``signoff run signoff/peg_shard.toml --record``. Its views are the ones that
the top read in run top-02.

Changes against shard-04
------------------------

- Clock tree: four cells between the pin and every sink (root, quadrant, branch, leaf). A clock
  gate drives its own leaf of at most 16 registers within 30 um, and gets a copy (same enable and
  test enable) for each further leaf: 62 gates became 443 ``ICGx4_ASAP7_75t_L``. The gate and pad
  levels of shard-04 are gone; 308 delay buffers pad the early leaves (288 in shard-04).
- Scan: after the tree, each half of each chain takes its flops leaf by leaf. Hops between
  leaves fell from 3,937 to 2,623.
- Repair: a fanout limit of 32 in the flow, hold cells ahead of SRAM inputs with less than 15 ps
  (placement) or 18 ps (global route) of estimated hold slack, and a buffer put back on an input
  that setup repair left bare.

A first attempt gave the port, root and quadrant nets double width and spacing. Detailed routing
stopped improving at 170 to 260 violations, all of them RECTONLY on M4 and M5: the kit's M2 to M6
take only rectangles, and the wide wires' joints to the vias are not. That run was stopped, and
the nets now take double spacing only. Detailed routing then took 55 minutes and ended with 0
violations.

Clock
-----

From the views stage (``build/peg_shard/reports/published_latency.txt``), extracted, SS, late
derate, mean over the 5,297 registers and 7 SRAM clock pins::

    no driver on core_clk (the published figure)    mean 220.4 ps, earliest 199.4, latest 253.3
    BUFx4_ASAP7_75t_R driving core_clk              mean 254.9 ps, earliest 233.8, latest 287.7

The shard publishes 220 ps (plan: about 220, at most 240; shard-04 published 290). Sign-off read
``clock_latency_ns 0.236``, ``clock_skew_ns 0.052`` and a clock slew of 46 ps at TT.

Sign-off
--------

SIGNOFF FAIL, 24 checks passed. Slack passed (setup +19.6 ps at SS, hold +5.3 ps at FF in every
mode), so it failed only because its pending row had nothing left to fail; the row is gone. Open:

- electrical: 4 pins at up to 328 ps of slew at SS against 320 ps (TT and FF pass). The route
  stage repaired slew with a 5% margin.
- ir: 0.812% on VDD and 0.670% on VSS against 0.5%. The peak, 5.7 mV, lies at a quadrant buffer
  (BUFx24) that detailed placement put at a row end beside an SRAM, near (57, 106) um; in 10 um
  squares the rest of the core stays under 3.2 mV. Rows and their rails end at the SRAM halo.

Equivalence (with the gate copies), LVS, DRC (61 windows), routing, coverage (100% lines and
branches), mutants (28 of 30, 19 of 20 in control logic), the bench at RTL and gate level,
clocks, constraints and power (25.3 mW, 16.2 mW of it in the SRAMs) passed.

The project's checks on this database: hold cells 3.65% of cell area (shard-04: 7.20%), SLVT
13.30% of cells, utilization 54.45%, every SRAM at least 2.290 mW; the scan shift simulation
shifts a pattern through all 24 chains on the routed netlist.

The two open items have script changes after this run: root, quadrant and branch buffers keep
5 um from the SRAMs, and the route stage repairs slew with a 15% margin.
