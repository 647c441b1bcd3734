# Damodar-PEG

Damodar-PEG is the peg repricer of a dark-pool matching chip, which forms the national best bid and offer from three direct feeds and the SIP, reprices pegged orders from it and sends a cross candidate when the best buy meets the best sell. It is built in ASAP7 for an 800 MHz core clock, as a top level with eight hardened shards of 256 symbols each.

![Routed layout of Damodar-PEG](runs/damodar_peg_routed.png)

The picture shows the routed top of run top-09, release 1.1 (release 1.0 had top-04), with the eight shards as blocks, made from the final database of that run (runs/top-09.rst).

The folder doc/ holds the specification, the interface, the design review, the integration notes and the project's own checks. The folder runs/ holds the run records.

## Targets

Every figure below comes from the release run of release 1.1, `make release` at commit 987f9c7 in a clean checkout with an empty build folder and no stage kept (runs shard-10 and top-09, records in runs/). Timing holds at SS (0.63 V, 100 C) with 5% OCV and hold also at FF. Figures marked flat come from `make flat-timing` on the sign-off netlists and SPEF of both levels. Paths that touch the SRAM rest on its typical-only view and are estimates.

| Target | Limit | Measured (release 1.1) |
| --- | --- | --- |
| core_clk | 800 MHz | shard setup +11.7 ps (sign-off); top setup +44.0 ps on the shard's timing model (sign-off, on the chain-end input scan_in[232] into shard 7); flat +11.7 ps at SS (inside shard 3), setup met in every mode and corner |
| Hold | met at FF | shard +7.2 ps, top +8.0 ps at FF (sign-off); flat +7.2 ps at FF. Removal of rst_n at the reset synchronizer in shift and capture +35.3 ps at SS (sign-off), +31.1 ps flat (Status) |
| Scan shift | 100 MHz from a south-edge pin | shift mode setup +1,354.4 ps at SS at the top (sign-off); flat +1,354.4 ps at SS, on the input-to-output path rst_n to quote0_ready |
| Scan chains | full scan, at most 300 flops per chain | shard 24 chains of at most 221 flops, top 48 of at most 224; all 240 chains shift a pattern through on the routed netlists of both levels (scan shift simulation) |
| Clock gating | used | 62 gates in the shard's netlist, copied by its tree into 384 leaf gates (shard-10); 79 in the top |
| Setup and hold uncertainty | 40 ps and 8 ps | in every SDC and judged by sign-off |
| Quote, order and cross budgets | 500, 680 and 560 ps | in the top's SDC and judged by sign-off; port register skew 26.2 ps at SS (limit 62.5) |
| Quote at pin to cross at pin, no contention (`quote_to_cross_cycles`) | at most 19 cycles | 18 cycles (bench, in both sign-offs) |
| Same-symbol event spacing (`same_symbol_spacing_cycles`) | at most 4 cycles | 2 cycles (bench) |
| Sustained throughput (`events_per_kcycle`) | at least 3,990 events per 1,000 cycles | 3,994 (bench) |
| Insertion delay from the PLL pin | at most 590 ps | 587.5 ps at SS, flat (433.0 ps at FF) |
| Skew over all core_clk flops and SRAM clock pins | 100 ps | 74.3 ps at SS and 99.3 ps at FF, flat |
| Shard clock pins from the PLL pin | at most 320 ps, within 10 ps | 284.5 to 295.7 ps, spread 11.2 ps (final stage): the spread missed; flat 283.5 to 294.8 ps |
| Published shard latency | about 220 ps, at most 240 ps | 271.9 ps at the 60 ps pin transition: missed (shard-10) |
| Flat latency of each placement against the published one | within 20 ps | 262.8 to 263.9 ps against 271.9 ps at SS, flat |
| Hold at every shard boundary | 15 ps at FF, flat | at least 33.6 ps at FF (into shard 2), flat |
| Clock slew | 60 ps | shard 45.3 ps, top 40.2 ps at TT (sign-off); shard clock pins 49.5 to 54.2 ps at SS, flat |
| Data slew | 320 ps | no pin over at either level (sign-off) |
| Hold buffers | under 10% of cell area | shard 5.49%, top 8.41% of its own cells, top and 8 shards 5.97% (targets check) |
| SLVT cells | at most 28% of cells | shard 12.33%, top 6.47%, top and 8 shards 11.48% (targets check) |
| Shard utilization | 53% | 52.9% at the outline, 55.38% routed (shard-10) |
| Frozen outlines | shard 27,565 to 27,842 um2, top at most 310,400 um2 | shard 27,703 um2, top 310,330 um2 (both sign-offs) |
| SRAM power | 2.0 mW or more each | at least 2.290 mW (typical-only SRAM view, an estimate) |
| Static IR drop per rail | 0.5% in a shard, 2.5% in the top | shard 0.426% on VDD and 0.366% on VSS; top 1.358% and 1.058% with every shard's current (both sign-offs, estimates) |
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

This is the command that continuous integration runs (`.ci/run` calls it). It runs `signoff` on the function of both levels with mutants and coverage, the shard flow through global placement and chain stitching with the design and floorplan checks, the scan shift simulation of the stitched shard, the four-state reset simulation, the bad case of every project check (each must fail), and `signoff --early` on the stitched shard and on the top's synthesized netlist. The top's early run has no shard views, so paths into the shards are left to the full run. Items that fail and are listed in signoff/pending are reported as open. It took 32 minutes on a clean clone with an empty HOME, pinned to three cores beside the release run.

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

Release 1.1 (tag `v1.1`, commit 987f9c7, runs shard-10 and top-09) is signed off: `signoff` with the release bars gives SIGNOFF PASS at both levels, and flat timing passes every row. Two of the specification's own budgets are missed and stay open below (the published shard latency and the spread of the shard clock pins). `make release` ran from a clean checkout with an empty build folder and no stage kept, on 15 cores in 5 h 7 min: the shard (85 minutes), its sign-off and release bars beside the top's build (130 minutes), the top's sign-off, the project's checks, flat timing, the top's release bars and the hand-off (runs/shard-10.rst, runs/top-09.rst).

- `signoff run --record` and then `signoff run --release`: SIGNOFF PASS at both levels (shard 28 and 29 passed, top 29 and 30 passed). runs/signoff.csv holds the recorded runs' figures, and runs/release-1.1-signoff.txt the check lines and verdicts of all four runs.
- Flat timing passes every row: insertion 587.5 ps at SS against 590 ps, skew 74.3 ps at SS and 99.3 ps at FF against 100 ps, setup +11.7 ps at SS, hold +7.2 ps at FF, removal of `rst_n` +31.1 ps at SS, every placement 262.8 to 263.9 ps against the published 271.9 ps, every shard boundary at least 33.6 ps of hold at FF (runs/top-09-flat-timing.txt).
- The scan shift simulation shifts all 240 chains on the routed netlists, the four-state reset simulation passes, and the targets check passes.
- The hand-off (`make do-handoff` in the release run, build/handoff/) holds the views of runs top-09 and shard-10, the self-contained SDCs that `make check-handoff-sdc` holds to the sign-off run's budgets, and that run's flat timing reports.

Open in release 1.1, each with its figure:

- The published shard latency, 271.9 ps, misses the specification's 240 ps (shard-10).
- The shard clock pins spread 11.2 ps against the specification's 10 ps (284.5 to 295.7 ps, final stage of top-09); row 1's pins are the latest, as in top-07 and top-08.
- The clock tree has next to no margin: flat insertion passes by 2.5 ps and flat skew at FF by 0.7 ps. top-07 met insertion by 1.2 ps, and top-08, built by the same scripts as top-09 on shard-09's views, missed it by 7.3 ps.
- The shard's setup at SS is +11.7 ps in shard-10 against +21.1 ps in shard-09. The two layouts part from the clock-tree stage on, where the scan reordering now removes its buffers in a fixed order, and the shard's ECO stage repaired shard-10 to less (+0.1 to +11.7 ps, where shard-09 went from -3.5 to +21.1 ps).
- The ECO stage on the routed top (`make eco-damodar_peg`, outside the build chain) still cannot reroute only the nets it touched: three tries on top-04 (run eco-02) stopped in the router's incremental mode on kept wires at untouched pins, or ran out of memory in a full reroute. The swap stage is the routed top's scripted ECO, since it needs no routing. The row `eco-damodar_peg` in signoff/pending records it.
- The shard's timing model gives each input scalar setup and hold constraints, blind to the slew at the pin (runs/top-06.rst); the top's repair keeps its buffers on the chain-end wires for that reason.

After release 1.1 (release 1.2 work on main, measured in runs shard-11 and top-11 and not released): the shard's clock tree is new (SLVT cells, a cluster level, groups kept within one SRAM channel, BUFx16f SRAM clock leaves, balancing to the median leaf, setup repair margin 25 ps; run clock-01), the top's leaf trees take clusters of up to 30 registers within 60 um and no dummy loads, and the top's global-route stage gives the functional input ports 15 ps more hold margin (run clock-02). shard-11 publishes 191.8 ps (limit 240 ps), with setup +47.2 ps at SS, hold +6.0 ps at FF and IR drop 0.45%/0.471% (the release's 0.475% met by 0.004 points on VSS); its sign-off failed only the record check against release 1.1's figures. top-11's sign-off failed only `levels` and `record`, since the shard's run was not recorded, which also left the shards out of the top's power and IR figures. Flat timing of the two passes every row: insertion 509.4 ps at SS, skew 61.8 ps at SS and 61.4 ps at FF, placements 185.6 to 186.1 ps against 191.8 ps, boundary hold at least 38.0 ps at FF, shard pins 5.7 ps apart. Clock network power fell from 4.631 to 2.811 mW in the shard and from 4.611 to 2.747 mW in the top, with 254 and 57 balancing cells in place of 1,261 and 400 and no dummy loads (834 before); the top's clock slew at TT rose from 40.2 to 51.0 ps (limit 60). The release run (`make release` from a clean checkout, the release bars at both levels, the hand-off, tag `v1.2`) has not run, and the table above still gives release 1.1. The shard's ECO stage, which found nothing to repair in shard-11, had written its database after extraction and dropped the wires' patches; it now copies it. `make clock-report` gives each level's tree stage by stage and its clock cells and power.

Release 1.0 (tag `v1.0`, commit 9be2266, runs shard-08 and top-04) is not signed off at the top and is superseded by release 1.1.

`signoff` is used as installed, and no item is open because of the command itself.
