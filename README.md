# Damodar-PEG

Damodar-PEG is the peg repricer of a dark-pool matching chip, which forms the national best bid and offer from three direct feeds and the SIP, reprices pegged orders from it and sends a cross candidate when the best buy meets the best sell. It is built in ASAP7 for an 800 MHz core clock, as a top level with eight hardened shards of 256 symbols each.

![Placed layout of Damodar-PEG](runs/damodar_peg_placed.png)

The picture shows the placed top (detailed placement, before the clock tree), made by `make picture-damodar_peg`.

The folder doc/ holds the specification, the interface, the design review and the integration notes.

## Targets

Timing targets hold at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF, in flat extracted timing.

| Target | Limit | Measured |
| --- | --- | --- |
| core_clk | 800 MHz | placed with ideal clocks at SS: shard WNS +187 ps, top WNS +30 ps (runs shard-02 and the top's placement; estimates) |
| Scan shift | 100 MHz from a south-edge pin | not measured yet |
| Scan chains | full scan, at most 300 flops per chain | shard stitched into 24 chains of about 221 flops; the top is not stitched yet |
| Clock gating | used | 62 gates in the shard, 79 in the top (synthesis) |
| Setup uncertainty | 40 ps | not measured yet |
| Hold uncertainty | 8 ps | not measured yet |
| Quote input delay | 500 ps | not measured yet |
| Order input delay | 680 ps | not measured yet |
| Cross output delay | 560 ps | not measured yet |
| Quote at pin to cross at pin, no contention (`quote_to_cross_cycles`) | at most 19 cycles | 18 cycles in every row at both parities (bench, RTL) |
| Same-symbol event spacing (`same_symbol_spacing_cycles`) | at most 4 cycles | 2 cycles (bench, RTL) |
| Sustained throughput (`events_per_kcycle`) | at least 3,990 events per 1,000 cycles | 3,994 (bench, RTL) |
| Skew over all core_clk flops and SRAM clock pins, flat | 100 ps | not measured yet |
| Insertion delay from the PLL pin | at most 590 ps | not measured yet |
| Hold buffers | under 10% of cell area | not measured yet |
| SLVT cells | at most 28% of cells | 20.4% in the shard at synthesis |
| Static IR drop per rail, with 2.0 mW per SRAM | 3% | not measured yet |
| Shard port budgets and one published clock latency | written | not measured yet |
| Flat timing against the published latency, all eight placements | within 20 ps | not measured yet |
| Hold at every shard boundary | closed | not measured yet |

## Build

| Command | What it does |
| --- | --- |
| `make place` | Builds both levels through detailed placement (`make place-peg_shard`, `make place-damodar_peg`) |
| `make cts-peg_shard` | A first clock tree of the shard, with its measured latency |
| `make model` | Runs the Murphi models of the spine link and the shard's read-update loop (not in CI) |

Routing, GDS, the hand-off views and `make signoff` do not exist yet.

## Test

```
make ci
```

This is the command that continuous integration runs (`.ci/run` calls it). It runs `signoff` on the function of both levels with mutants, the shard flow through global placement and chain stitching with the design and floorplan checks (each also shown failing on a bad case), and `signoff --early` on the stitched shard and on the top's synthesized netlist. The top's early run has no shard views yet, so paths into the shards are not judged there. Items that fail and are listed in signoff/pending are reported as open.

## Tools

| Tool | Use |
| --- | --- |
| `signoff` | The project's sign-off. Only a SIGNOFF PASS verdict is signed off. |
| OpenROAD-flow-scripts, OpenROAD | Flow through synthesis, then the project's own Tcl stages |
| Yosys with read_slang | Synthesis of the SystemVerilog RTL |
| Verilator, Icarus Verilog | Testbench, and the four-state reset simulation |
| rumur | Murphi model checking |

## Status

The design is not signed off. Both levels are placed. The bench passes at both levels with coverage of 100% of lines and 98.7% of branches. Open items: the top's mutants (25 of 30 caught, 26 needed, listed in signoff/pending), the shard clock latency (a stock tree gives 404 ps against the planned 220 ps), and every stage after placement: clock trees, routing, GDS, the hand-off views, flat timing and the project's own scan, four-state and target checks.
