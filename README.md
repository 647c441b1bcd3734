# Damodar-PEG

Damodar-PEG is the peg repricer of a dark-pool matching chip, which forms the national best bid and offer from three direct feeds and the SIP, reprices pegged orders from it and sends a cross candidate when the best buy meets the best sell. It is built in ASAP7 for an 800 MHz core clock, as a top level with eight hardened shards of 256 symbols each.

![Routed layout of Damodar-PEG](runs/top-14_routed.png)

The picture shows the routed top of run top-14, with the eight shards as blocks, made from the final database of that run (runs/top-14.rst).

The folder doc/ holds the specification, the interface, the design review, the integration notes and the project's own checks. The folder runs/ holds the run records.

## Targets

Every figure below comes from runs shard-13 and top-14 with each level's `signoff run --record` and `make flat-timing` (records in runs/). Shard-13 was built at commit 57d6d9a (RTL) on an empty build folder, and its layout is that of release 1.2 (run shard-12). Top-14 is run top-13's routed top (built at commits 57d6d9a and e8a94e9 on an empty build folder) taken through the leaf stage of commit b465e58, which moved three register clock pins to a nearer leaf buffer and routed those two leaf nets again, and then through the swap and final stages. Timing holds at SS (0.63 V, 100 C) with 5% OCV and hold also at FF. Figures marked flat come from `make flat-timing` on the sign-off netlists and SPEF of both levels. Paths that touch the SRAM rest on its typical-only view and are estimates.

| Target | Limit | Measured (top-14 on shard-13) |
| --- | --- | --- |
| core_clk | 800 MHz | shard setup +47.2 ps (sign-off); top setup +24.4 ps on the shard's timing model (sign-off, order_valid into the ingress skid); flat +32.7 ps at SS (order_valid into the ingress skid), setup met in every mode and corner |
| Hold | met at FF | shard +6.0 ps, top +8.3 ps at FF (sign-off); flat +6.2 ps at FF (inside shard 4). Removal of rst_n at the reset synchronizer +24.4 ps at SS in shift and capture (sign-off), +21.8 ps in shift and +21.4 ps in capture, flat |
| Scan shift | 100 MHz from a south-edge pin | shift mode setup at least +4,882.3 ps at SS, flat |
| Scan chains | full scan, at most 300 flops per chain | shard 24 chains of at most 221 flops, top 48 of at most 224; all 240 chains shift a pattern through on the routed netlists of both levels (scan shift simulation, 53,069 flops) |
| Clock gating | used | 62 gates in the shard's netlist, 442 in its routed tree, which copies them to its leaves (shard-13); 79 in the top |
| Setup and hold uncertainty | 40 ps and 8 ps | in every SDC and judged by sign-off |
| Quote, order and cross budgets | 500, 680 and 560 ps | in the top's SDC and judged by sign-off; port register skew 47.4 ps at SS (limit 62.5) |
| Quote at pin to cross at pin, no contention (`quote_to_cross_cycles`) | at most 19 cycles | 18 cycles (bench, in both sign-offs) |
| Same-symbol event spacing (`same_symbol_spacing_cycles`) | at most 4 cycles | 2 cycles (bench) |
| Sustained throughput (`events_per_kcycle`) | at least 3,990 events per 1,000 cycles | 3,994 (bench) |
| Insertion delay from the PLL pin | at most 590 ps | 550.9 ps at SS, flat (390.1 ps at FF) |
| Skew over all core_clk flops and SRAM clock pins | 100 ps | 78.4 ps at SS and 69.2 ps at FF, flat |
| Shard clock pins from the PLL pin | at most 320 ps, within 10 ps | 301.6 to 310.2 ps, spread 8.6 ps (final stage) |
| Published shard latency | about 220 ps, at most 240 ps | 191.8 ps at the 60 ps pin transition (shard-13) |
| Flat latency of each placement against the published one | within 20 ps | 185.6 to 186.2 ps against 191.8 ps at SS, flat |
| Hold at every shard boundary | 15 ps at FF, flat | at least 34.3 ps at FF (into shard 5), flat |
| Clock slew | 60 ps | shard 39.2 ps, top 42.9 ps at TT (sign-off); shard clock pins 52.7 to 56.4 ps at SS, flat |
| Data slew | 320 ps | no pin over at either level (sign-off) |
| Hold buffers | under 10% of cell area | shard 2.86%, top 6.80% of its own cells, top and 8 shards 3.52% (targets check) |
| SLVT cells | at most 28% of cells | shard 15.97%, top 4.66%, top and 8 shards 14.28% (targets check) |
| Shard utilization | 53% | 52.9% at the outline, 54.46% routed (shard-13) |
| Frozen outlines | shard 27,565 to 27,842 um2, top at most 310,400 um2 | shard 27,703 um2, top 310,330 um2 (both sign-offs) |
| SRAM power | 2.0 mW or more each | at least 2.290 mW (typical-only SRAM view, an estimate) |
| Static IR drop per rail | 0.5% in a shard, 2.5% in the top | shard 0.449% on VDD and 0.471% on VSS; top 1.262% and 0.984% with every shard's current (both sign-offs, estimates) |
| DRC | no class of error beyond a stock block's | 0 at both levels (sign-off) |

Release 1.2 set the clock tree tighter targets than the specification's limits, to leave margin for later changes. Against them:

| Release 1.2 target | Aim | Release 1.2 (shard-12, top-12) | Now (shard-13, top-14) |
| --- | --- | --- | --- |
| Published shard latency at the 60 ps pin transition | at most 240 ps | 191.8 ps | 191.8 ps |
| Shard setup at SS, hold at FF (sign-off) | +15 ps, met | +47.2 ps, +6.0 ps | +47.2 ps, +6.0 ps |
| Shard IR drop on each rail | at most 0.475% | 0.449%, 0.471% | 0.449%, 0.471% |
| Flat insertion from the PLL pin at SS | at most 575 ps | 509.4 ps | 550.9 ps |
| Flat skew at SS and at FF | at most 90 ps | 61.8 ps, 61.4 ps | 78.4 ps, 69.2 ps |
| Flat placements against the published latency | within 20 ps | 185.6 to 186.1 ps | 185.6 to 186.2 ps |
| Shard pin transitions, flat | at most 60 ps | 52.6 to 55.5 ps at SS | 52.7 to 56.4 ps at SS (51.2 to 55.0 at FF) |
| Boundary hold at FF, flat | at least 15 ps | 38.0 ps | 34.3 ps |

The top's total power with the shards is 214.57 mW (clock network of the top 3.096 mW, `make clock-report`) on the sign-off power run's workload at TT (214.07 mW in release 1.2).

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

This is the command that continuous integration runs (`.ci/run` calls it). It runs `signoff` on the function of both levels with mutants and coverage, the shard flow through global placement and chain stitching with the design and floorplan checks, the scan shift simulation of the stitched shard, the four-state reset simulation, the bad case of every project check (each must fail), and `signoff --early` on the stitched shard and on the top's synthesized netlist. The top's early run has no shard views, so paths into the shards are left to the full run. Items that fail and are listed in signoff/pending are reported as open. It took 29 minutes on a clean clone of commit b465e58 with an empty HOME, on four cores beside the top's release run and the hand-off on the others (14 minutes on an otherwise idle machine, on commit 884337c).

## RTL freeze

The RTL was frozen at commit bcf2238 and changed once since, at commit 57d6d9a, for two defects of the top level: a tick_period write took effect only when it left the symbol router, and the five `_ready` outputs and `cross_valid` fell between clock edges when `rst_n` fell. Both units lie outside the shard, so the shard's layout is release 1.2's and the top was laid out again (run top-13, with three clock pins moved by the leaf stage in run top-14). An RTL change needs a reason from a report, a review or a failing test. The shard outline that 53% utilization gives is 181.062 x 149.040 um of core in a die of 183.222 x 151.200 um, derived in the specification (Floorplan).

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

The top RTL changed at commit 57d6d9a for two defects (RTL freeze above), and the top was laid out again on the views of the shard, rebuilt from the same inputs (runs shard-13 and top-13). Top-13's sign-off missed only the clock slew at TT, at two register clock pins of spine_2 (up to 61.2 ps against 60 ps, a third at 59.9 ps), at the far end of a leaf that the global-route stage's leaf repair had split. The new leaf stage (5_3_leaf, commit b465e58) moved the three pins to a sibling leaf buffer on the same input net and routed the two leaf nets again around the kept wires (run top-14): the pins read 25.6 to 27.5 ps at TT and their arrivals stayed within 0.7 ps. The shard's recorded sign-off gives SIGNOFF PASS (28 passed), and so does the top's (29 passed, run top-14). Flat timing passes every row (runs/top-14-flat-timing.txt), and so do the scan shift simulation, the four-state reset simulation and the targets check on top-14's databases. Both levels' release runs (`signoff run --release`) also give SIGNOFF PASS (shard 29 passed, top 30 passed), so runs shard-13 and top-14 are release 1.3 (below).

- The testbench has three new tests, each seen to fail on the earlier RTL: tick_period writes around a tick boundary, a tick_period write behind a stalled shard, and rst_n falling at points across the cycle with requests held at every port. Every test now also fails when a `_ready` output or the cross port changes other than on a clock edge. The reference model takes a new tick_period from the first tick boundary after the write's own tick.
- The top's swap stage (now 5_4_swap) also moves a clock gate whose registers come more than 40 ps after the mean one step to a faster threshold voltage, and gives a cell on a functional path under 10 ps of setup the faster variant of its footprint where the hold slack through it is over 60 ps. In runs top-13 and top-14 it took one clock gate to SLVT (top skew 97.3 to 78.2 ps in top-13) and one hold buffer from RVT to LVT (func setup -6.4 to +24.5 ps in top-14). No pin or wire moves.
- The leaf stage reads every register clock pin at TT on the extracted routed top and moves each one over 55 ps to the nearest sibling leaf with room; with no pin over, it passes the database unchanged. In run top-14 its first routing try stopped on a pin of an untouched net without an access point (DRT-1231). With that net's wires cleared, the second try found 391 violations among the kept wires after its first pass and mended them in four more passes (54 minutes; the router's peak memory 32.4 GB). Its check fails on the routed top without the moves (`make test-leaf-damodar_peg`, run by hand).
- `make do-handoff` on runs top-14 and shard-13 (build/handoff/) passed: all 18 hand-off SDCs within 0.000 ps of the sign-off run's budgets, and no leaf cell doubled in either GDS.

Open, each with its figure:

- The ECO stage on the routed top (`make eco-damodar_peg`, outside the build chain and CI) removes every signal wire and lays the whole top again on the kept guides: three tries on top-04's routed database at commits 6003ca0, 6c67b23 and 3df4f39 (run eco-02) stopped in the router's incremental mode on kept wires at untouched pins, or ran out of memory in the full reroute. Its script, flow/damodar_peg/eco.tcl, runs as it did at commit 3df4f39 and does not yet clear the nets of pins without access as the leaf stage does. The routed top's scripted ECOs are the leaf stage and the swap stage. The row `eco-damodar_peg` in signoff/pending records it.
- The global-route stage's leaf repair splits a leaf at the median of its sinks along the longer side of their box, which can leave one half with two far groups (run top-13); the leaf stage mends the result after routing, not the split.
- Thin margins: the shard's IR drop on VSS is 0.471% against release 1.2's aim of 0.475%; the shard's hold at FF is +6.0 ps in sign-off and +6.2 ps flat; the top's functional setup is +32.7 ps flat, on the order port's paths through hold buffers that the ingress entries share.
- Clock gates are inserted by synthesis as the kit's ICGx1_ASAP7_75t_R rather than through a wrapper in the RTL: rtl/clock_gate.sv, the wrapper, is in no file list, so the gates have no RTL module of their own.
- The shard's timing model gives each input scalar setup and hold constraints, blind to the slew at the pin (runs/top-06.rst); the top's repair keeps its buffers on the chain-end wires for that reason.
- At power-up the five `_ready` outputs and `cross_valid` come from flops without an asynchronous reset, so they are undefined until the third core_clk edge with rst_n low (*Damodar-PEG interface*, section Reset).

Release 1.3 (tag `v1.3`, commit b465e58, runs shard-13 and top-14) is signed off with SIGNOFF PASS and the release bars at both levels (runs/release-1.3-signoff.txt). It was not made by `make release` from a clean checkout: each level's recorded run and then its release run read the build folder's databases, which make keeps at commit b465e58 by their inputs' content (shard-13 built at 57d6d9a and top-13 at e8a94e9 on empty build folders, top-14's leaf, swap and final stages at b465e58), with flat timing, the project's checks and `make do-handoff` on the same databases.

Release 1.2 (tag `v1.2`, commit 630aa25, runs shard-12 and top-12) was signed off with SIGNOFF PASS and the release bars at both levels, and is superseded by release 1.3. Its top RTL takes a tick_period write only when it leaves the router and drops the handshake outputs between clock edges when rst_n falls.

Release 1.1 (tag `v1.1`, commit 987f9c7, runs shard-10 and top-09) was signed off with two of the specification's budgets missed (published shard latency 271.9 ps, shard pins 11.2 ps apart) and is superseded by release 1.2.

Release 1.0 (tag `v1.0`, commit 9be2266, runs shard-08 and top-04) is not signed off at the top and was superseded by release 1.1.

`signoff` is used as installed, and no item is open because of the command itself.
