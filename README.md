# Damodar-PEG

Damodar-PEG is the peg repricer of a dark-pool matching chip, which forms the national best bid and offer from three direct feeds and the SIP, reprices pegged orders from it and sends a cross candidate when the best buy meets the best sell. It is built in ASAP7 for an 800 MHz core clock, as a top level with eight hardened shards of 256 symbols each.

![Routed layout of Damodar-PEG](runs/damodar_peg_routed.png)

The picture shows the routed top of run top-03, with the eight shards as blocks, made by the final stage of `make final-damodar_peg`.

The folder doc/ holds the specification, the interface, the design review, the integration notes and the project's own checks. The folder runs/ holds the run records.

## Targets

Timing targets hold at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF, in flat extracted timing.

| Target | Limit | Measured |
| --- | --- | --- |
| core_clk | 800 MHz | setup +21.9 ps in the shard (run shard-06, sign-off, SS, extracted); top on its own with shard views +62.0 ps; flat across both levels -151.8 ps on a chain-end input (scan_in[202] to shard 6), see the flat timing excerpt of run top-01 |
| Scan shift | 100 MHz from a south-edge pin | shift mode setup +5.6 ns in the shard (sign-off, run shard-06); flat +1,347.7 ps at SS (runs top-01, shard-04) |
| Scan chains | full scan, at most 300 flops per chain | shard 24 chains of at most 221 flops, top 48 of at most 224; all 240 chains shift a pattern through on the routed netlists of runs top-01 and shard-04, and shard-06's 24 chains, reordered by clock leaf, on its own (scan shift simulation) |
| Clock gating | used | 62 gates in the shard's netlist, copied by its clock tree into 443 leaf gates; 79 in the top |
| Setup uncertainty | 40 ps | in every SDC and judged by sign-off |
| Hold uncertainty | 8 ps | in every SDC and judged by sign-off |
| Quote, order and cross budgets | 500, 680 and 560 ps | in the top's SDC and judged by sign-off |
| Quote at pin to cross at pin, no contention (`quote_to_cross_cycles`) | at most 19 cycles | 18 cycles in every row at both parities (bench, RTL and gate level) |
| Same-symbol event spacing (`same_symbol_spacing_cycles`) | at most 4 cycles | 2 cycles (bench) |
| Sustained throughput (`events_per_kcycle`) | at least 3,990 events per 1,000 cycles | 3,994 (bench) |
| Skew over all core_clk flops and SRAM clock pins, flat | 100 ps | 147.9 ps at SS: missed (runs top-01 and shard-04; not measured on the later shards) |
| Insertion delay from the PLL pin | at most 590 ps | 752.5 ps at SS: missed (runs top-01 and shard-04) |
| Shard clock pins from the PLL pin | at most 320 ps, within 10 ps | 335.8 to 359.4 ps: missed (run top-01, final stage report) |
| Published shard latency | about 220 ps, at most 240 ps | 218.1 ps (run shard-06, extracted, SS, no driver on the pin); 252.6 ps with the constraints' BUFx4 driving the pin |
| Flat timing against the published latency, all eight placements | within 20 ps | 317.2 to 331.5 ps against 290 ps: missed (runs top-01 and shard-04) |
| Hold at every shard boundary | 15 ps at FF, flat | 3.7 ps into shard 0 and 11.9 ps into shard 1 at FF: missed; the other six pass (runs top-01 and shard-04) |
| Hold buffers | under 10% of cell area | shard 3.63% (run shard-06); top and 8 shards 7.92%, the top's own cells 11.65% (run top-01); 5.6% of the top's own cells after repair in run top-02, not routed |
| SLVT cells | at most 28% of cells | shard 13.29% (run shard-06), top and 8 shards 11.55% (run top-01) |
| Shard utilization | 53% | 52.9% at the outline, 54.51% routed (run shard-06) |
| SRAM power | 2.0 mW or more each | at least 2.290 mW (typical-only SRAM view, an estimate) |
| Static IR drop per rail, with 2.0 mW per SRAM | 3% at the bumps, 0.5% in a shard | top passes with the plan's bumps (run top-01); shard 0.765% on VDD: missed (run shard-06) |

Figures marked flat come from `make flat-timing` on the sign-off runs' netlists and SPEF. Paths that touch the SRAM rest on its typical-only view and are estimates.

## Build

| Command | What it does |
| --- | --- |
| `make views-peg_shard` | The shard from RTL to routed database, GDS, LEF and Liberty at SS, FF and TT (each corner written in a session of its own) |
| `make final-damodar_peg` | The top from RTL to routed database and GDS, with the shard's views and GDS |
| `make signoff` | Both levels rebuilt, `signoff` on the shard and then the top, and the project's own checks (Project checks); takes hours, not in CI |
| `make model` | The Murphi models of the spine link and the shard's read-update loop (not in CI) |

Stages are kept by the content of their inputs, so a rerun starts from the first stage whose inputs changed. Each level runs on fixed cores with a fixed thread count.

## Test

```
make ci
```

This is the command that continuous integration runs (`.ci/run` calls it). It runs `signoff` on the function of both levels with mutants and coverage, the shard flow through global placement and chain stitching with the design and floorplan checks, the scan shift simulation of the stitched shard, the four-state reset simulation, the bad case of every project check (each must fail), and `signoff --early` on the stitched shard and on the top's synthesized netlist. The top's early run has no shard views, so paths into the shards are left to the full run. Items that fail and are listed in signoff/pending are reported as open. It took 20 minutes on a clean clone beside other runs.

## RTL freeze

The RTL is frozen at commit bcf2238. The runs of the first full pass called for no RTL change: every miss below is in the layout or its constraints. From here an RTL change needs a reason from a report, a review or a failing test. The shard outline that 53% utilization gives is 181.062 x 149.040 um of core in a die of 183.222 x 151.200 um, derived in the specification (Floorplan).

## Tools

| Tool | Use |
| --- | --- |
| `signoff` | The project's sign-off. Only a SIGNOFF PASS verdict is signed off. |
| OpenROAD-flow-scripts, OpenROAD | Flow through synthesis, then the project's own Tcl stages |
| Yosys with read_slang | Synthesis of the SystemVerilog RTL |
| Verilator, Icarus Verilog | Testbench; the scan shift simulation and the four-state reset simulation (Icarus) |
| OpenSTA (`sta`) | Flat timing across both levels |
| KLayout | GDS streaming |
| rumur | Murphi model checking |

## Status

The design is not signed off. Run shard-07 is routed to GDS with its views; `signoff` gives SIGNOFF OPEN on one item, one net over the slew limit (two pins at 340 and 343 ps against 320). Its static drop is now 0.42% on VDD and 0.50% on VSS, and it publishes 235 ps. Run top-03, on shard-07's views, is routed to GDS and passed 26 sign-off checks including DRC and LVS; slew (81 pins), one hold endpoint (-0.14 ps at FF) and levels are open. The shard pins see the clock at 286 to 293 ps, and flat timing meets insertion (588.2 ps) and skew (85.9 ps) but misses chain-end setup into shard 6 (-126.9 ps), boundary hold into shard 0 and the placement latencies (259 to 271 ps against 235). Run records and figures are in runs/ (shard-07, top-03); the figures in the Targets table above predate them where they name earlier runs. An ECO stage on the routed top (`make eco-damodar_peg`) is written but has not been run to the end.

`signoff` is used as installed, and no item is open because of the command itself.
