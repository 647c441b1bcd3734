# Damodar-PEG

Damodar-PEG is the peg repricer of a dark-pool matching chip, which forms the national best bid and offer from three direct feeds and the SIP, reprices pegged orders from it and sends a cross candidate when the best buy meets the best sell. It is built in ASAP7 for an 800 MHz core clock, as a top level with eight hardened shards of 256 symbols each.

![Routed layout of Damodar-PEG](runs/damodar_peg_routed.png)

The picture shows the routed top of run top-12, release 1.2 (release 1.1 had top-09), with the eight shards as blocks, made from the final database of that run (runs/top-12.rst).

The folder doc/ holds the specification, the interface, the design review, the integration notes and the project's own checks. The folder runs/ holds the run records.

## Targets

Every figure below comes from the release run of release 1.2, `make release` at commit 630aa25 in a clean checkout with an empty build folder and no stage kept (runs shard-12 and top-12, records in runs/). Timing holds at SS (0.63 V, 100 C) with 5% OCV and hold also at FF. Figures marked flat come from `make flat-timing` on the sign-off netlists and SPEF of both levels. Paths that touch the SRAM rest on its typical-only view and are estimates.

| Target | Limit | Measured (release 1.2) |
| --- | --- | --- |
| core_clk | 800 MHz | shard setup +47.2 ps (sign-off); top setup +71.0 ps on the shard's timing model (sign-off, on the chain-end input scan_in[237] into shard 7); flat +47.2 ps at SS (inside shard 0), setup met in every mode and corner |
| Hold | met at FF | shard +6.0 ps, top +8.1 ps at FF (sign-off); flat +6.2 ps at FF. Removal of rst_n at the reset synchronizer +34.6 ps at SS in shift and capture (sign-off), +33.1 ps in capture and +34.2 ps in shift flat |
| Scan shift | 100 MHz from a south-edge pin | shift mode setup +1,299.9 ps at SS at the top (sign-off); flat +1,299.9 ps at SS, on the input-to-output path rst_n to quote0_ready |
| Scan chains | full scan, at most 300 flops per chain | shard 24 chains of at most 221 flops, top 48 of at most 224; all 240 chains shift a pattern through on the routed netlists of both levels (scan shift simulation) |
| Clock gating | used | 62 gates in the shard's netlist, 442 in its routed tree, which copies them to its leaves (shard-12); 79 in the top |
| Setup and hold uncertainty | 40 ps and 8 ps | in every SDC and judged by sign-off |
| Quote, order and cross budgets | 500, 680 and 560 ps | in the top's SDC and judged by sign-off; port register skew 28.6 ps at SS (limit 62.5) |
| Quote at pin to cross at pin, no contention (`quote_to_cross_cycles`) | at most 19 cycles | 18 cycles (bench, in both sign-offs) |
| Same-symbol event spacing (`same_symbol_spacing_cycles`) | at most 4 cycles | 2 cycles (bench) |
| Sustained throughput (`events_per_kcycle`) | at least 3,990 events per 1,000 cycles | 3,994 (bench) |
| Insertion delay from the PLL pin | at most 590 ps | 509.4 ps at SS, flat (360.7 ps at FF) |
| Skew over all core_clk flops and SRAM clock pins | 100 ps | 61.8 ps at SS and 61.4 ps at FF, flat |
| Shard clock pins from the PLL pin | at most 320 ps, within 10 ps | 283.6 to 289.3 ps, spread 5.7 ps (final stage); flat 282.7 to 288.4 ps |
| Published shard latency | about 220 ps, at most 240 ps | 191.8 ps at the 60 ps pin transition (shard-12) |
| Flat latency of each placement against the published one | within 20 ps | 185.6 to 186.1 ps against 191.8 ps at SS, flat |
| Hold at every shard boundary | 15 ps at FF, flat | at least 38.0 ps at FF (into shard 5), flat |
| Clock slew | 60 ps | shard 39.2 ps, top 51.0 ps at TT (sign-off); shard clock pins 52.6 to 55.5 ps at SS, flat |
| Data slew | 320 ps | no pin over at either level (sign-off) |
| Hold buffers | under 10% of cell area | shard 2.86%, top 6.87% of its own cells, top and 8 shards 3.53% (targets check) |
| SLVT cells | at most 28% of cells | shard 15.97%, top 4.96%, top and 8 shards 14.34% (targets check) |
| Shard utilization | 53% | 52.9% at the outline, 54.46% routed (shard-12) |
| Frozen outlines | shard 27,565 to 27,842 um2, top at most 310,400 um2 | shard 27,703 um2, top 310,330 um2 (both sign-offs) |
| SRAM power | 2.0 mW or more each | at least 2.290 mW (typical-only SRAM view, an estimate) |
| Static IR drop per rail | 0.5% in a shard, 2.5% in the top | shard 0.449% on VDD and 0.471% on VSS; top 1.262% and 0.983% with every shard's current (both sign-offs, estimates) |
| DRC | no class of error beyond a stock block's | 0 at both levels (sign-off) |

Release 1.2 set the clock tree tighter targets than the specification's limits, to leave margin for later changes. Each is met in the release run:

| Release 1.2 target | Aim | Release 1.1 | Release 1.2 |
| --- | --- | --- | --- |
| Published shard latency at the 60 ps pin transition | at most 240 ps | 271.9 ps (shard-10) | 191.8 ps (shard-12) |
| Shard setup at SS, hold at FF (sign-off) | +15 ps, met | +11.7 ps, +7.2 ps | +47.2 ps, +6.0 ps |
| Shard IR drop on each rail | at most 0.475% | 0.426%, 0.366% | 0.449%, 0.471% |
| Flat insertion from the PLL pin at SS | at most 575 ps | 587.5 ps | 509.4 ps |
| Flat skew at SS and at FF | at most 90 ps | 74.3 ps, 99.3 ps | 61.8 ps, 61.4 ps |
| Flat placements against the published latency | within 20 ps | 262.8 to 263.9 ps against 271.9 ps | 185.6 to 186.1 ps against 191.8 ps |
| Shard pin transitions, flat | at most 60 ps | 49.5 to 54.2 ps at SS | 52.6 to 55.5 ps at SS (51.0 to 54.3 at FF) |
| Boundary hold at FF, flat | at least 15 ps | 33.6 ps | 38.0 ps |
| Shard clock network: buffers, inverters, balancing cells; power | fewer, less | 128, 0, 1,261; 4.631 mW of 27.300 mW | 135, 0, 254; 2.811 mW of 25.373 mW |
| Top clock network: buffers, inverters, balancing cells, dummy loads; power | fewer, less | 1,202, 0, 400, 834; 4.611 mW | 878, 0, 57, 0; 2.747 mW |

The clock network's power is that of the tree's cells, their wires and the sink pins in the sign-off power run's workload at TT (`make clock-report`, runs clock-01 and clock-02). The top's figure counts its own cells; the top's total power with the shards is 214.07 mW (231.37 mW in release 1.1).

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

This is the command that continuous integration runs (`.ci/run` calls it). It runs `signoff` on the function of both levels with mutants and coverage, the shard flow through global placement and chain stitching with the design and floorplan checks, the scan shift simulation of the stitched shard, the four-state reset simulation, the bad case of every project check (each must fail), and `signoff --early` on the stitched shard and on the top's synthesized netlist. The top's early run has no shard views, so paths into the shards are left to the full run. Items that fail and are listed in signoff/pending are reported as open. It took 14 minutes on a clean clone of commit 884337c with an empty HOME, with no other run on the machine.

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

Release 1.2 (tag `v1.2`, commit 630aa25, runs shard-12 and top-12) is signed off: `signoff` with the release bars gives SIGNOFF PASS at both levels, flat timing passes every row, and every target of the specification and of the release is met. `make release` ran from a clean checkout with an empty build folder and no stage kept, on 15 cores in 4 h 8 min: the shard (38 minutes), its sign-off and release bars beside the top's build (120 minutes), the top's sign-off, the project's checks, flat timing, the top's release bars and the hand-off (runs/shard-12.rst, runs/top-12.rst).

- `signoff run --record` and then `signoff run --release`: SIGNOFF PASS at both levels (shard 28 and 29 passed, top 29 and 30 passed). runs/signoff.csv holds the recorded runs' figures, and runs/release-1.2-signoff.txt the check lines and verdicts of all four runs.
- Flat timing passes every row: insertion 509.4 ps at SS against 590 ps, skew 61.8 ps at SS and 61.4 ps at FF against 100 ps, setup +47.2 ps at SS, hold +6.2 ps at FF, removal of `rst_n` +33.1 ps at SS, every placement 185.6 to 186.1 ps against the published 191.8 ps, every shard boundary at least 38.0 ps of hold at FF (runs/top-12-flat-timing.txt).
- The scan shift simulation shifts all 240 chains on the routed netlists, the four-state reset simulation passes, and the targets check passes.
- The hand-off (`make do-handoff` in the release run, build/handoff/) holds the views of runs top-12 and shard-12, the self-contained SDCs that `make check-handoff-sdc` holds to the sign-off run's budgets, and that run's flat timing reports.

What changed from release 1.1 (runs clock-01 and clock-02; the RTL and the testbench did not change):

- The shard's clock tree: SLVT cells, a cluster level, groups kept within one SRAM channel, BUFx16f leaves at the SRAM clock pins, balancing to the median leaf rather than the latest, and a setup repair margin of 25 ps. The published latency fell from 271.9 to 191.8 ps, and the tree's balancing cells from 1,261 to 254.
- The top's leaf trees take clusters of up to 30 registers within 60 um and no dummy loads. The top's clock buffers fell from 1,202 to 878, its balancing cells from 400 to 57 and its dummy loads from 834 to none.
- The top's global-route stage gives the functional input ports 15 ps more hold margin during its hold repair (run top-10 lost 16 ps of clock and gained 7.5 ps of data on those paths in detailed routing).
- The shard's ECO stage copies the routed database when it has nothing to repair; writing it after extraction had dropped the wires' patches.
- `make clock-report` gives each level's tree stage by stage at SS and its clock cells and power.

Open in release 1.2, each with its figure:

- Thin margins: the shard's IR drop on VSS is 0.471% against the release's 0.475% (at the SRAM clock leaf `ctsm_leaf_440` in the core's top row); the shard's hold at FF is +6.0 ps in sign-off and +6.2 ps flat; the top's clock slew at TT is 51.0 ps against 60 ps (40.2 ps in release 1.1), since the top's leaf clusters are larger.
- The ECO stage on the routed top (`make eco-damodar_peg`, outside the build chain) still cannot reroute only the nets it touched: three tries on top-04 (run eco-02) stopped in the router's incremental mode on kept wires at untouched pins, or ran out of memory in a full reroute. The swap stage is the routed top's scripted ECO, since it needs no routing. The row `eco-damodar_peg` in signoff/pending records it.
- The shard's timing model gives each input scalar setup and hold constraints, blind to the slew at the pin (runs/top-06.rst); the top's repair keeps its buffers on the chain-end wires for that reason.

Release 1.1 (tag `v1.1`, commit 987f9c7, runs shard-10 and top-09) was signed off with two of the specification's budgets missed (published shard latency 271.9 ps, shard pins 11.2 ps apart) and is superseded by release 1.2.

Release 1.0 (tag `v1.0`, commit 9be2266, runs shard-08 and top-04) is not signed off at the top and was superseded by release 1.1.

`signoff` is used as installed, and no item is open because of the command itself.
