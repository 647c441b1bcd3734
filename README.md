# Damodar-PEG

Damodar-PEG is the peg repricer of a dark-pool matching chip, which forms the national best bid and offer from three direct feeds and the SIP, reprices pegged orders from it and sends a cross candidate when the best buy meets the best sell. It is built in ASAP7 for an 800 MHz core clock, as a top level with eight hardened shards of 256 symbols each.

![Routed layout of Damodar-PEG](runs/damodar_peg_routed.png)

The picture shows the routed top of run top-05 (release 1.0 had top-04), with the eight shards as blocks, made by the final stage of `make final-damodar_peg`.

The folder doc/ holds the specification, the interface, the design review, the integration notes and the project's own checks. The folder runs/ holds the run records.

## Targets

Every figure below comes from the release run, `make signoff` at commit 79e6970, on the layouts of runs shard-08 and top-04, which the closing run had built from RTL at commit f812688 with the same flow inputs (Status). The release run gave the same figures as the closing run. Timing holds at SS (0.63 V, 100 C) with 5% OCV and hold also at FF. Figures marked flat come from `make flat-timing` on the sign-off netlists and SPEF of both levels. Paths that touch the SRAM rest on its typical-only view and are estimates.

| Target | Limit | Measured (release run) |
| --- | --- | --- |
| core_clk | 800 MHz | shard setup +21.1 ps (shard-08, sign-off); top setup +33.8 ps on the shard's timing model (top-04, sign-off); flat +21.1 ps at SS (inside shard 1), setup met in every mode and corner |
| Hold | met at FF | shard +7.2 ps, top +3.7 ps (sign-off); flat +3.8 ps at FF, met in every mode |
| Scan shift | 100 MHz from a south-edge pin | shift mode setup +1,355.7 ps at the top, +4.9 ns on the chain-end inputs (top-04, sign-off) |
| Scan chains | full scan, at most 300 flops per chain | shard 24 chains of at most 221 flops, top 48 of at most 224; all 240 chains shift a pattern through on the routed netlists of both levels (scan shift simulation) |
| Clock gating | used | 62 gates in the shard's netlist, copied by its tree into 384 leaf gates (shard-08); 79 in the top |
| Setup and hold uncertainty | 40 ps and 8 ps | in every SDC and judged by sign-off |
| Quote, order and cross budgets | 500, 680 and 560 ps | in the top's SDC and judged by sign-off; port register skew 44.6 ps at SS (limit 62.5) |
| Quote at pin to cross at pin, no contention (`quote_to_cross_cycles`) | at most 19 cycles | 18 cycles (bench, in both sign-offs) |
| Same-symbol event spacing (`same_symbol_spacing_cycles`) | at most 4 cycles | 2 cycles (bench) |
| Sustained throughput (`events_per_kcycle`) | at least 3,990 events per 1,000 cycles | 3,994 (bench) |
| Insertion delay from the PLL pin | at most 590 ps | 609.2 ps at SS, flat: missed, because the shard publishes 272.7 ps where 240 ps was budgeted |
| Skew over all core_clk flops and SRAM clock pins | 100 ps | 75.2 ps at SS and 88.0 ps at FF, flat |
| Shard clock pins from the PLL pin | at most 320 ps, within 10 ps | 290.9 to 300.4 ps, spread 9.6 ps (top-04, final stage) |
| Published shard latency | about 220 ps, at most 240 ps | 272.7 ps at the 60 ps pin transition: missed (shard-08) |
| Flat latency of each placement against the published one | within 20 ps | 270.3 to 274.2 ps against 272.7 ps at SS, flat |
| Hold at every shard boundary | 15 ps at FF, flat | 17.3 ps into shard 0 at FF, the other seven 32.9 ps or more, flat |
| Clock slew | 60 ps | shard 44.7 ps; top 70.4 ps on 11 return-link clock pins, and the shard clock pins at 72.4 and 66.2 ps (sign-off), 78.3 to 102.9 ps flat: missed (top-04) |
| Data slew | 320 ps | shard passes; two top pins at 333.1 and 326.4 ps: missed (top-04) |
| Hold buffers | under 10% of cell area | shard 5.48%, top 8.39% of its own cells, top and 8 shards 5.96% (targets check) |
| SLVT cells | at most 28% of cells | shard 12.34%, top 6.53%, top and 8 shards 11.51% (targets check) |
| Shard utilization | 53% | 52.9% at the outline, 55.38% routed (shard-08) |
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

Update after release 1.0 (runs shard-09 and top-05, commit a0fd750 and the records after it): the top's flow now buffers each shard clock pin and every chain end of the shards before routing and sets the clock again on the global routes. Run top-05 gives SIGNOFF PASS at the top (29 passed; setup +7.4 ps at SS, hold +5.8 ps at FF), and run shard-09 SIGNOFF PASS at the shard. Flat timing stays open: insertion 592.3 ps against 590 ps and func setup -2.9 ps at SS on the chain-end input scan_in[228] into shard 7 (runs/top-05-flat-timing.txt, signoff/pending). The sign-offs and checks of these runs were started by hand with the commands of `make signoff`, not by one `make signoff`, and the figures in the table below are still those of release 1.0 (top-04) until a closing run replaces them.

Release 1.0 is the design as it stands, and it is not signed off. Its figures come from the release run, `make signoff` on a clone of commit 79e6970. That run kept the layouts of runs shard-08 and top-04, which the closing run had built from RTL at commit f812688, because no input of their stages had changed since, and it ran the sign-off of both levels and the project checks again. Commit 79e6970 adds to f812688 the top's ECO stage outside the build chain, a testbench test and documents; this commit adds only documents and run records.

- The shard (shard-08) is signed off: SIGNOFF PASS, 28 checks passed.
- The top (top-04) is open: SIGNOFF OPEN, 27 passed, with clock slew (11 return-link clock pins at up to 70.4 ps against 60 ps at TT) and electrical (two data pins at 333.1 and 326.4 ps, the clock pins of shards 5 and 1 over the 60 ps that the shard assumes, 46 chain-end ports without a buffer) open.
- The function checks of the top pass with lines and branches at 100% and 29 of 30 mutants caught (18 of 20 in control logic). The three survivors are argued in *Damodar-PEG project checks* (Surviving mutants).
- Flat timing meets setup and hold in every mode at SS and FF, boundary hold, skew and the eight placement latencies, and misses insertion (609.2 ps against 590 ps) and the 60 ps clock transition at the shard pins (78.3 to 102.9 ps).

The open items stand in signoff/pending with their causes. An ECO stage on the routed top addresses them: a buffer for each shard clock pin fed from the split, delay chains set again on the extracted arrivals (126 delay buffers out), the four return-link leaf buffers doubled, 47 port buffers and slew repair. Before routing, on its estimates, it left no slew or capacitance pin over and 19.5 ps of transition at the shard pins; its effect on insertion was not measured. Three tries could not route it (run eco-02): the router's incremental mode stopped on pins without access and then left rerouted nets open, and a full reroute stopped on 28 violations against the spine's M3 rails and ran out of the machine's 47 GB. So `make` leaves the ECO stage out of the chain (`make eco-damodar_peg` runs it alone), and the release's top is run top-04. `make handoff` builds the views of these databases into build/handoff/ (see *Damodar-PEG integration notes*, Views). `signoff run --release` was not run, since items are open. Release 1.0 is tagged `v1.0` on this commit.

`signoff` is used as installed, and no item is open because of the command itself.
