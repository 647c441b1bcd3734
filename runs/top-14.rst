top-14: the clock leaf stage on top-13's routed top
===================================================

Run top-13 left one miss at the top's sign-off: clock slew at TT at the clock pins of two
``u_spine_2`` flops, up to 61.2 ps against 60 ps, with a third of the same leaf at 59.9 ps. This
run adds the leaf stage of commit b465e58 between detailed routing and the swap stage, on the same
inputs as top-13 up to detailed routing, with eight threads on cores 0 to 7. Every stage up to ``5_2_route`` was kept by its inputs' content,
so the databases up to the routed top are top-13's.

Leaf stage
----------

The three pins hung on ``clkbuf_leaf_6_clock_row_3_flops_split``, the copy that the global-route
stage's leaf repair had made of a BUFx24 leaf by splitting its sinks at the median of the longer
side of their box. That copy drove four ``config_decode`` flops at y 620 um and the three spine
flops at y 518 um from between them. Its sibling ``clkbuf_leaf_6_clock_row_3_flops``, on the same
input net, stood 18 to 29 um from the three pins. The stage report (``5_3_leaf.txt``)::

    before: worst register clock pin 61.2 ps at TT (u_spine_2.valid_out[21]$_SDFF_PN0_/CLK), 3 over 55.0 ps
    u_spine_2.valid_out[21]$_SDFF_PN0_/CLK (61.2 ps at TT, arrival 406.8 ps) from clkbuf_leaf_6_clock_row_3_flops_split, 73.7 um away, to clkbuf_leaf_6_clock_row_3_flops, 28.7 um away
    u_spine_2.tick_out$_SDFF_PN0_/CLK (60.3 ps at TT, arrival 406.5 ps) from clkbuf_leaf_6_clock_row_3_flops_split, 64.2 um away, to clkbuf_leaf_6_clock_row_3_flops, 19.8 um away
    u_spine_2.valid_out[25]$_SDFF_PN0_/CLK (59.9 ps at TT, arrival 406.4 ps) from clkbuf_leaf_6_clock_row_3_flops_split, 62.5 um away, to clkbuf_leaf_6_clock_row_3_flops, 18.0 um away
    3 pins moved, 2 leaf nets to route again: clkbuf_leaf_6_clock_row_3_flops_split_net clknet_leaf_6_clock_row_3_flops
    route, try 1: stopped with DRT-1231 at u_egress_arbiter.entry\[1\]\[2223\]$_DFFE_PP_/D; their nets are routed afresh next
    route, try 2: routed in 3257 s, with 1 more nets cleared for pins without access
    after: worst register clock pin 42.9 ps at TT (g_return[4].u_return_link.credit_out$_SDFF_PN0_/CLK), 0 over 55.0 ps
    after: moved pin u_spine_2.valid_out[21]$_SDFF_PN0_/CLK: 27.5 ps at TT, arrival 406.8 ps
    after: moved pin u_spine_2.tick_out$_SDFF_PN0_/CLK: 26.1 ps at TT, arrival 406.1 ps
    after: moved pin u_spine_2.valid_out[25]$_SDFF_PN0_/CLK: 25.6 ps at TT, arrival 405.8 ps
    after: detailed routing left 0 violations

The stage's check read the same 61.2 ps at TT as top-13's sign-off. The moved pins' arrivals
stayed within 0.7 ps. The router loaded every kept wire and found violations among them when it
read them back (134 a fifth of the way through its first pass, 391 at its end), which it mended in
four more passes. Which kept nets it rerouted there was not read.
Each pass walks the whole die, so the routing took 54 minutes with a peak of 32.4 GB, against 91
minutes for the full detailed route. The first try stopped in its first pass on the
D pin of an untouched flop, and the second, with that net's wires cleared, routed clean. The
stage took 70 minutes in all.

The swap stage then made the same four swaps as in top-13 (the clock gate ``_43706_`` from RVT to
SLVT in two rounds, ``hold25381`` from RVT to LVT, two ``rst_n`` buffers from LVT to RVT), and read
``func`` at +24.5 ps of setup at SS and 8.3 ps of hold at FF (top-13: +24.9 and 8.8 ps). The final
stage read the shard pins 301.6 to 310.2 ps after the PLL pin at SS (spread 8.6 ps) and the top
registers 472.5 to 550.9 ps: the pins 1.4 ps and the registers 1.8 to 2.0 ps later than in top-13.

``make test-leaf-damodar_peg`` ran the stage's check alone on the routed top, without the moves,
and failed as it should (``3 register clock pins over 55.0 ps at TT``).

Sign-off and the project's checks
---------------------------------

``taskset -c 4-11 signoff run signoff/damodar_peg.toml -j 8 --record --out
build/signoff/damodar_peg`` at commit b465e58 (58 minutes, DRC 58 of them, with the shard's
release run, the project's checks and flat timing on the other cores)::

    PASS  clocks       15 of 15 items passed, 1013 s
    PASS  drc          3 of 3 items passed, 3501 s
    SIGNOFF PASS damodar_peg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Clock slew at TT now reads 42.9 ps at worst (``g_return[4].u_return_link.credit_out``; 0 of
10,751 pins over 60 ps). Setup +24.4 ps at SS (``order_valid`` into
``u_ingress_port.entry_lanes[4]``, top-13: +24.8 ps), hold +8.3 ps at FF (from
``g_return[1].u_return_link.data[0][10]`` into the egress arbiter; 8.8 ps), removal of ``rst_n``
+24.4 ps at SS in ``shift`` and ``capture`` (24.5 ps), port register skew 47.4 ps at SS (limit
62.5 ps; the latest port register ``u_spine_0.data_out[325]`` as before), mean arrival at the port
registers 465.2 ps at SS and 320.9 ps at FF, 214.57 mW on the workload at TT with the eight
shards, IR drop 1.262% on ``VDD`` and 0.984% on ``VSS``, DRC 0, cell area 7,548 um2, wire length
873,196 um (873,229 um). The ``levels`` check passed on shard-13's recorded run, and
runs/signoff.csv took the recorded figures. ``make clock-report`` on this sign-off reads the top's
clock network at 3.096 mW (1,041 cells; 3.097 mW in top-13).

``signoff run signoff/peg_shard.toml -j 4 --release --out build/release/peg_shard`` on shard-13's
databases gave SIGNOFF PASS with the release bars (29 passed), and after the top's recorded run
``signoff run signoff/damodar_peg.toml -j 8 --release --out build/release/damodar_peg`` gave
SIGNOFF PASS with the release bars at the top (30 passed, 62 minutes). These two runs make shard-13
and top-14 release 1.3 (``release-1.3-signoff.txt`` holds the four runs' check lines).

On the final databases of both levels, the scan shift simulation shifted all 240 chains (53,069
flops on chains of at most 224), the four-state reset simulation passed (ports open 302 cycles
after each reset, 0 unknown), and the targets check passed (hold cells 6.80% of the top's cell area
and 3.52% with the shards, SLVT 4.66% and 14.28%).

.. image:: top-14_routed.png
   :width: 300

The routed top of this run, from its final database (``flow/common/picture.tcl``).

Flat timing
-----------

``make flat-timing`` on both sign-off runs' netlists and SPEF (about 25 minutes, beside the top's
sign-off); every row passed (``runs/top-14-flat-timing.txt``)::

    mode     corner  setup_wns    setup_tns   hold_wns     hold_tns  result
    func     slow         32.7          0.0       20.6          0.0  pass
    func     fast        269.3          0.0        6.2          0.0  pass
    (shift and capture: setup at least +4,880.6 ps, hold +20.6 ps at SS and +6.2 ps at FF)

    insertion, latest (late)                550.9      390.1   <= 590.0  pass
    skew over all sinks (late)               78.4       69.2   <= 100.0  pass
    u_shard_N latency, published 191.8      185.6 to 186.2 at SS, 129.8 to 130.1 at FF
    u_shard_N clock pin transition          52.7 to 56.4 at SS, 51.2 to 55.0 at FF

Setup +32.7 ps at SS (``order_valid`` into the ingress skid), hold +6.2 ps at FF (inside shard 4),
removal of ``rst_n`` at the reset synchronizer +21.8 ps at SS in ``shift`` and +21.4 ps in
``capture``, and every shard boundary holds at least 34.3 ps at FF (into shard 5). Against release
1.2's targets: insertion 550.9 ps (at most 575 ps), skew 78.4 and 69.2 ps (at most 90 ps),
placements within 6.2 ps of the published latency (20 ps), pin transitions at most 56.4 ps (60 ps),
boundary hold 34.3 ps (at least 15 ps).

Hand-off
--------

``make do-handoff HANDOFF_RUN_SHARD=shard-13 HANDOFF_RUN_TOP=top-14`` (about 25 minutes on cores
12 to 14, beside the top's sign-off, after flat timing) holds the views of both runs and the flat
timing reports. The hand-off SDC check passed all 18 files with every budget within 0.000 ps of
the sign-off run's (references ``u_egress_arbiter.entry[0][2033]`` at SS and
``u_egress_arbiter.entry[0][390]`` at FF in the top's ``func``), the GDS check found no leaf cell
doubled in either GDS, and the abstract check passed.
