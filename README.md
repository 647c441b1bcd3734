# Damodar-PEG

Damodar-PEG is the peg repricer of a dark-pool matching chip, which forms the national best bid and offer from three direct feeds and the SIP, reprices pegged orders from it and sends a cross candidate when the best buy meets the best sell. It is built in ASAP7 for an 800 MHz core clock, as a top level with eight hardened shards of 256 symbols each.

![Routed layout of Damodar-PEG](runs/damodar_peg_routed.png)

The picture shows the routed top of run top-08 (release 1.0 had top-04), with the eight shards as blocks, made from the final database of that run (runs/top-08.rst).

The folder doc/ holds the specification, the interface, the design review, the integration notes and the project's own checks. The folder runs/ holds the run records.

## Targets

Every figure below comes from the closing run, `make signoff` at commit 617776c (runs shard-09 and top-07, records in runs/), unless its row names another run. The shard's layout and views are those of run shard-09, and the top's routing that of run top-06, kept by that run because no input of their stages had changed; the top's swap and final stages and both sign-offs ran again. Timing holds at SS (0.63 V, 100 C) with 5% OCV and hold also at FF. Figures marked flat come from `make flat-timing` on the sign-off netlists and SPEF of both levels. Paths that touch the SRAM rest on its typical-only view and are estimates.

| Target | Limit | Measured (closing run) |
| --- | --- | --- |
| core_clk | 800 MHz | shard setup +21.1 ps (sign-off); top setup +57.5 ps on the shard's timing model (sign-off, on the chain-end input scan_in[228] into shard 7); flat +21.2 ps at SS (inside shard 3), setup met in every mode and corner |
| Hold | met at FF | shard +7.2 ps, top +5.3 ps at FF (sign-off); flat +5.3 ps at FF. Removal of rst_n at the reset synchronizer in shift and capture +11.0 ps at SS (sign-off), +9.5 ps flat (Status) |
| Scan shift | 100 MHz from a south-edge pin | shift mode setup +4.92 ns at SS at the top (sign-off); flat +1,263.0 ps at SS, on the input-to-output path rst_n to quote0_ready |
| Scan chains | full scan, at most 300 flops per chain | shard 24 chains of at most 221 flops, top 48 of at most 224; all 240 chains shift a pattern through on the routed netlists of both levels (scan shift simulation) |
| Clock gating | used | 62 gates in the shard's netlist, copied by its tree into 384 leaf gates (shard-09); 79 in the top |
| Setup and hold uncertainty | 40 ps and 8 ps | in every SDC and judged by sign-off |
| Quote, order and cross budgets | 500, 680 and 560 ps | in the top's SDC and judged by sign-off; port register skew 17.5 ps at SS (limit 62.5) |
| Quote at pin to cross at pin, no contention (`quote_to_cross_cycles`) | at most 19 cycles | 18 cycles (bench, in both sign-offs) |
| Same-symbol event spacing (`same_symbol_spacing_cycles`) | at most 4 cycles | 2 cycles (bench) |
| Sustained throughput (`events_per_kcycle`) | at least 3,990 events per 1,000 cycles | 3,994 (bench) |
| Insertion delay from the PLL pin | at most 590 ps | 588.8 ps at SS, flat (433.5 ps at FF); top-08: 597.3 ps, missed |
| Skew over all core_clk flops and SRAM clock pins | 100 ps | 59.5 ps at SS and 82.2 ps at FF, flat |
| Shard clock pins from the PLL pin | at most 320 ps, within 10 ps | 291.2 to 296.2 ps, spread 5.0 ps (top-07, final stage); top-08: 291.2 to 305.0 ps, spread 13.8 ps, missed |
| Published shard latency | about 220 ps, at most 240 ps | 272.7 ps at the 60 ps pin transition: missed (shard-09) |
| Flat latency of each placement against the published one | within 20 ps | 263.7 to 264.7 ps against 272.7 ps at SS, flat |
| Hold at every shard boundary | 15 ps at FF, flat | at least 34.4 ps at FF (into shard 2), flat |
| Clock slew | 60 ps | shard 44.7 ps, top 37.7 ps at TT (sign-off); shard clock pins 49.6 to 54.0 ps at SS, flat |
| Data slew | 320 ps | no pin over at either level (sign-off) |
| Hold buffers | under 10% of cell area | shard 5.48%, top 8.34% of its own cells, top and 8 shards 5.96% (targets check) |
| SLVT cells | at most 28% of cells | shard 12.34%, top 6.49%, top and 8 shards 11.50% (targets check) |
| Shard utilization | 53% | 52.9% at the outline, 55.38% routed (shard-09) |
| Frozen outlines | shard 27,565 to 27,842 um2, top at most 310,400 um2 | shard 27,703 um2, top 310,330 um2 (both sign-offs) |
| SRAM power | 2.0 mW or more each | at least 2.290 mW (typical-only SRAM view, an estimate) |
| Static IR drop per rail | 0.5% in a shard, 2.5% in the top | shard 0.426% on VDD and 0.367% on VSS; top 1.358% and 1.058% with every shard's current (both sign-offs, estimates) |
| DRC | no class of error beyond a stock block's | 0 at both levels (sign-off) |

## Build

| Command | What it does |
| --- | --- |
| `make views-peg_shard` | The shard from RTL to routed database, GDS, LEF and Liberty at SS, FF and TT (each corner written in a session of its own) |
| `make final-damodar_peg` | The top from RTL to routed database and GDS, with the shard's views and GDS |
| `make` or `make handoff` | Both levels built as needed, then the hand-off views in build/handoff/ (integration notes, Views) |
| `make flat-timing` | Flat timing across the top and its eight shards at SS and FF in every mode, on the sign-off netlists and SPEF |
| `make signoff` | Both levels rebuilt, `signoff` on the shard and then the top, and the project's own checks (Project checks); takes hours, not in CI |
| `make release` | `make signoff` with `signoff run --release` at each level after its recorded run, then the hand-off views with that run's flat timing |
| `make check-handoff-sdc` | Each hand-off SDC read in plain OpenSTA on the hand-off netlist, Liberty and SPEF, and held to the sign-off run's port budgets (part of the hand-off) |
| `make clock-report` | After `make signoff`: each level's clock tree stage by stage at SS on the sign-off parasitics (cell, fanout, wire length by layer, cell and wire delay, transition, and the paths to the latest and earliest sinks), and the tree's buffers, gates, balancing cells and dummy loads with their power in the sign-off power run, in build/clock_report/ |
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

Release 1.1 is not made yet. The design is not signed off: the top that the current scripts build misses the insertion budget.

A clean rebuild of commit 52633c3 gave another top than run top-07, whose stages up to detailed routing had been kept from earlier runs. The cause was our scan reordering in the clock-tree stage, which removed orphaned chain buffers in an order that followed memory addresses, so each run numbered the later cells differently and global routing broke ties another way (runs/top-08.rst). The order is now fixed and two runs of that stage are byte-identical at both levels; each flow stage's key also holds the thread count. Every figure in the table above comes from run top-07, which the current scripts no longer give, except where a row names top-08.

Run top-08 is the top rebuilt from its floorplan with the current scripts on shard-09's views (commit 2204271 and the swap stage's change). It keeps the PLL output strip free of rows and M1 to M7 routing, and its GDS defines each cell once.

- `signoff` on the top: SIGNOFF PASS, 29 passed; setup +34.3 ps at SS, hold +8.1 ps at FF, removal of `rst_n` +17.1 ps at SS in `shift` and `capture`, clock slew 41.7 ps at TT, port register skew 27.9 ps, 231.4 mW, IR drop 1.358%, DRC 0.
- Flat timing with shard-09 fails on insertion: 597.3 ps at SS against 590 ps. Row 1's shard pins arrive at 300.5 and 304.0 ps, 9 ps later than in top-07, through a slower wire from the row's split buffer to its pin buffers, so the shard pins spread 13.8 ps against 10 ps (final stage). Flat setup is +20.4 ps at SS (runs/top-08-flat-timing.txt).
- The scan shift simulation (240 of 240 chains), the targets check and the swap stage's new bad case pass. Routing had left `func` at 1.6 ps of hold at FF, which the swap stage now repairs too (8.1 ps), by slowing 40 launching scan flops.
- The shard was not rebuilt through routing in this run. With the fixed reordering its stages give other bytes than shard-09's, with the same stage reports through global routing.

The hand-off (`make do-handoff`, built for runs top-08 and shard-09) now holds a self-contained SDC for each level, mode and corner, which `make check-handoff-sdc` reads in plain OpenSTA and holds to the sign-off run's budgets (18 of 18 pass), a LEF whose M1 to M7 obstructions leave the PLL keep-out and its strip open, and a GDS in which no cell is doubled (*Damodar-PEG integration notes*, Port budgets, PLL pin and keep-out, Views). `make release` runs `make signoff` with `signoff run --release` at each level after its recorded run and then the hand-off. It was not run: with the insertion miss open, no release run from a clean checkout was started, and `signoff run --release` ran only on shard-09's databases (SIGNOFF PASS, 29 passed).

Open, each with its best figure:

- Insertion 597.3 ps against 590 ps (top-08, flat); top-07 met it by 1.2 ps and a clean rebuild of 52633c3 by 0.7 ps, so the tree as built has no margin against routing differences. The shards' published latency, 272.7 ps, stays over the specification's 240 ps.
- The ECO stage on the routed top (`make eco-damodar_peg`, outside the build chain) still cannot reroute only the nets it touched: three tries on top-04 (run eco-02) stopped in the router's incremental mode on kept wires at untouched pins, or ran out of memory in a full reroute. The swap stage is the routed top's scripted ECO, since it needs no routing. The row `eco-damodar_peg` in signoff/pending records it.
- The shard's timing model gives each input scalar setup and hold constraints, blind to the slew at the pin (runs/top-06.rst); the top's repair keeps its buffers on the chain-end wires for that reason.

Release 1.0 (tag `v1.0`, commit 9be2266, runs shard-08 and top-04) is not signed off at the top.

`signoff` is used as installed, and no item is open because of the command itself.
