clock-01: where the clock latency goes, and a shard tree with margin, judged on global routes
============================================================================================

The shard published 272.7 ps of clock latency against the specification's 240 ps (runs shard-08
and shard-09), and the top balances its registers to the shard pins plus that latency, so flat
insertion from the PLL pin met its 590 ps by 1.2 ps in top-07 and missed it by 7.3 ps in top-08.
This run reads where the latency goes in the routed databases and tries shard trees on shard-09's
placement through the tree, repair and global-route stages. Nothing in it is routed: the routed
shard and the top built on it come in a later run.

Where the latency goes
----------------------

``make clock-report`` (commit b3e66d1) on the routed databases of shard-09
and top-08, with the sign-off runs' extracted SS parasitics; the shard's table counts from its pin
at the 60 ps transition of the published latency. Figures are mean/most; the wire delay runs from
the cell's output to its latest load. The shard (``build/clock_report/peg_shard_stages.txt``)::

    kind         depth   n cell      fanout  wire um  cell delay ps  wire delay ps  slew ps    layers
    root             0   1 BUFx24L     4-4   122/122    48.1/48.1      9.5/9.5      29.9/29.9  M4 69%, M5 29%
    quadrant         1   4 BUFx24L   13-14   219/351    40.2/42.7     41.2/84.5     40.4/46.0  M4 35%, M5 47%, M6 17%
    branch           2  53 BUFx16fL   1-12    39/89     39.2/54.9      3.2/14.8     21.8/37.9  M4 35%, M5 45%, M6 13%
    SRAM leaf        3   6 BUFx8L      1-1     1/1      47.9/51.8      2.3/2.3      47.4/47.6  M2 77%, M4 21%
    gate leaf        3  39 ICGx4L     1-16    19/38     37.3/48.2      1.7/3.6      33.5/51.9  M2 26%, M3 54%, M6 16%
    pad              3 461 BUFx4L      1-1     1/5      28.7/35.3      0.1/0.3      11.7/15.6
    pad              4 449 BUFx4L      1-1     1/5      26.5/29.2      0.1/0.4      12.5/16.2
    gate leaf        5 106 ICGx4L     1-16    27/59     35.2/44.1      2.0/7.8      38.1/58.9
    pad              5 340 BUFx4L      1-1     1/3      28.1/29.5      0.2/0.4      15.0/16.5
    gate leaf        6 282 ICGx4L     1-16    30/47     33.8/41.3      1.9/6.8      34.8/52.1
    (rows of fewer cells left out; the port's own net is 101.1 um, 11.0 ps to the root)

    Path to the latest sink u_slot_1.u_macro/clk, 301.6 ps
      cts_root_512        BUFx24L    4   in  11.0  out  59.1
      cts_quadrant_509    BUFx24L   13   in  68.1  out 105.3   351 um, M4 23%, M5 49%, M6 28%
      cts_branch_474      BUFx16fL   6   in 183.9  out 237.3
      ctsm_leaf_450       BUFx8L     1   in 247.5  out 299.3

What costs the most in the shard:

- The quadrant nets. Each of the four quadrant buffers drives 13 or 14 branches over up to 351 um
  of M4 to M6 (19 to 20 ohm/um on M4 and M5), a Steiner tree whose shared trunk carries the
  downstream capacitance of every branch: 41 ps of wire delay on average and 84.5 ps at most. The
  upper quadrants stand below the SRAM row, since the root and quadrants are kept 5 um clear of
  every macro, and reach branches at the top of the channels between the SRAMs.
- The balancing pads. The spread that the quadrant wires leave (leaf means 235 to 345 ps on
  placement estimates) is closed by pads up to 15 ps under the 95th percentile, and the pads were
  BUFx4 at 27 to 29 ps where the script counted 20: 1,261 pads, which set the mean (the published
  latency) by the slowest leaves and draw 2.72 of the tree's 4.63 mW (below).
- The SRAM leaf. A BUFx8 into the SRAM's 25 fF clock pin takes 42 to 52 ps, so the SRAMs are
  the latest sinks (257.4 to 301.6 ps).
- Every cell of the shard's tree is LVT; the top's tree was SLVT already.

The top (``build/clock_report/damodar_peg_stages.txt``) reaches the shard pins through nine cells:
the clock mux (AO21x2, 24 ps), five trunk buffers, an arm, a split and a pin buffer, BUFx12f and
BUFx16f in SLVT. Each trunk hop is about 90 um of M7 (12.5 ohm/um) and costs 18 to 24 ps of cell
and 8 to 15 ps of wire, close to what a repeated M7 wire can give over that distance, so the shard
pins' 291 to 305 ps are mostly distance. Its registers then wait for the shard: row 1's free
registers pass ten BUFx2 delay buffers (about 20 ps each, 199 ps in all) after their tap at 293 ps,
and the latest top register reads 594.7 ps; 411 delay cells and 798 dummy loads of the tree builder
hang on the top's tree. Every picosecond of published shard latency is paid again there.

Clock cells and power before
----------------------------

``scripts/clock_cells.py`` over the sign-off power runs (TT, the workload at 1.25 ns); the tree's
cells sum to sign-off's clock network power at both levels.

.. list-table::
   :header-rows: 1

   * - Level (run)
     - Clock buffers
     - Clock inverters
     - Clock gates
     - Balancing delay cells
     - Dummy loads
     - Clock network power
     - Total power
   * - Shard (shard-09)
     - 128
     - 0
     - 446
     - 1,261
     - 0
     - 4.632 mW
     - 27.302 mW
   * - Top (top-08)
     - 1,218
     - 0
     - 79
     - 411
     - 798
     - 4.580 mW
     - 231.384 mW
   * - Shard (shard-10, release 1.1)
     - 128
     - 0
     - 446
     - 1,261
     - 0
     - 4.631 mW
     - 27.300 mW
   * - Top (top-09, release 1.1)
     - 1,202
     - 0
     - 79
     - 400
     - 834
     - 4.611 mW
     - 231.366 mW

Release 1.1's databases (``make clock-report`` on runs shard-10 and top-09) give the same shard
tree to within 1 ps a stage: quadrant wires 40.2 ps on average and 84.7 ps at most, the latest
sink ``u_slot_1.u_macro/clk`` at 301.4 ps through the same four cells. At the top, row 1's pins
are again the latest (295.7 ps at shard 2: 23.4 ps of wire from ``clock_split_pins_1_buffer``,
154 um on M6 and M7), and the latest register (582.2 ps) sits behind a gated branch whose clock
gate waits behind five BUFx2 delay cells (109 ps) to reach the shards' registers.

Trials on the shard
-------------------

Each trial ran the shard's tree stage on shard-09's placed database (``3_3_placed.odb``) and timed
the result at SS on fresh global routes, with the published latency's conditions (60 ps at the
pin, no driving cell, test controls held low). Latency figures are the mean, earliest and latest
late arrival at the 5,304 sinks; on the same stage output shard-09's tree read 299.1 ps, against
272.7 ps once routed and extracted, so global routes read about 9% high.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the row before or as named
     - Pads
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
   * - base
     - shard-09's tree
     - 1,261
     - 299.1
     - 276.9
     - 341.6
   * - a1
     - a cluster level (up to 4 branches within 70 um) between quadrants and branches, BUFx16f at
       the SRAM pins
     - 449
     - 264.2
     - 241.8
     - 298.1
   * - a2
     - a1 with branches of up to 8 leaves within 40 um
     - 1,516
     - 333.9
     - 308.2
     - 362.2
   * - b1
     - a1 with ICGx5 leaves
     - 444
     - 263.9
     - 242.7
     - 298.4
   * - b2
     - a1 with leaves of 12 registers
     - 686
     - 266.4
     - 249.0
     - 296.1
   * - b3
     - a1 with BUFx24 clusters of up to 3 branches within 60 um
     - 379
     - 279.1
     - 261.5
     - 319.7
   * - c1
     - a1 with BUFx2 pads
     - 449
     - 260.8
     - 241.3
     - 297.5
   * - c2
     - c1, pads up to 10 ps over the median leaf
     - 259
     - 254.3
     - 230.3
     - 298.8
   * - c3
     - c2 with BUFx4 pads counted at 28 ps
     - 206
     - 253.8
     - 226.1
     - 298.8
   * - d1
     - c2 with every cell of the tree SLVT
     - 259
     - 217.1
     - 197.1
     - 258.2
   * - d2
     - d1 with LVT pads
     - 259
     - 219.1
     - 197.0
     - 258.0
   * - f1
     - d1 with leaves, branches and clusters grouped within one channel between SRAMs or within the
       rest of the core
     - 254
     - 216.5
     - 201.4
     - 238.2

Trial d1 went on through the repair and global-route stages, as e1 (the stage's script cleaned
up, the same database) and e2. The repair stages' setup margin of 15 ps left e1's worst flow path,
a high-fanout enable from one register, at +15.6 ps on the global routes; a margin of 25 ps took
it to +31.0 ps in e2 for 8 um2. In e2 the latest sink moved to 284.3 ps after the repair: the global
router took the net from a cluster in one channel to a branch in the next one round the SRAM
between them (27.8 ps of wire). Trial f1 keeps every group inside one channel, which removed that
case, and uses the margin of 25 ps.

f1 through the repair and global-route stages, against shard-09's own stages on the same placement
(global routes; setup from a session at SS with the test controls held low, as sign-off times
``func``):

.. list-table::
   :header-rows: 1

   * - 
     - shard-09
     - f1
   * - Sinks after the pin at SS
     - 278.2 to 332.7 ps, mean 298.6 ps
     - 201.4 to 239.9 ps, mean 217.9 ps
   * - Setup at SS in ``func``
     - +22.9 ps
     - +43.1 ps
   * - Stage report (test controls free): setup at SS, hold at FF
     - +25.4 ps, +3.9 ps
     - +17.1 ps (``scan_en`` to the scan flops, which sign-off holds low in ``func``), +7.0 ps
   * - Hold-repair cells
     - 3,648
     - 1,835
   * - Cells, SLVT share
     - 35,431, 12.35%
     - 32,596, 15.97%
   * - Cell area
     - 14,938 um2
     - 14,695 um2

After the repair the quadrant wires take 17.1 ps on average and 24.7 ps at most, and the cluster
and branch wires at most 8.1 ps. If routing reads the tree 9% faster than global routes, as it did for shard-09, the
published latency would be about 200 ps and the latest sink about 220 ps.

The structure chosen (commit aecdad1): SLVT throughout; leaves of up to 16 registers within 30 um
(a clock gate or its copy, or a BUFx8), a BUFx16f beside each SRAM clock pin, branches (BUFx16f)
of up to 12 leaves within 60 um, clusters (BUFx16f) of up to 4 branches within 70 um, all three
grouped within one channel or within the rest of the core, four BUFx24 quadrants and a BUFx24
root; BUFx2 pads up to 10 ps over the median leaf; setup repair margin 25 ps in the repair and
global-route stages.

Not done here
-------------

- The shard with the new tree is not routed, extracted or signed off, and its views are not
  written; the published latency, the intra-shard skew and the clock power after are not measured.
- The top is not rebuilt on it. Its registers will balance to the new pins plus the new published
  latency; fewer delay cells are expected there, not yet seen.
- The top's own tree (nine cells to the shard pins) is unchanged; row 1's pin wire, which took the
  shard pins 13.8 ps apart in top-08, is not addressed.
