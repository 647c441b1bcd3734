top-13: the top laid out again for the tick_period and reset repairs
====================================================================

The RTL of commit 57d6d9a changes three units of the top (``config_decode``, ``reset_sync`` and the
ready and ``cross_valid`` flops), so the whole top was built again from synthesis, on the views of
run shard-13 (shard-12's layout), with eight threads on cores 0 to 7 and an empty build folder.
The swap stage of commit e8a94e9 then mended the two misses that the first pass through it found.

Stages
------

Synthesis gave 29,644 instances (10,751 flops, 79 clock gates, 18,806 other cells and the eight
shards), 720 more than release 1.2's netlist; the unit synthesis puts most of them in the egress
arbiter, whose only change is one more term in the ``cross_valid`` flop, so we take them for a
different result of ABC rather than new logic. The scan stage put 10,749 flops in 48 chains of at
most 224. Placement and the tree took 8 minutes, global routing 36, detailed routing 91 with 0
violations (peak 33.9 GB), and the swap and final stages 9.

.. list-table::
   :header-rows: 1

   * - Stage
     - top-12 (release 1.2)
     - top-13
   * - ``5_1_global_route``, before and after repair
     - +120.4 ps, +12.3 ps after
     - +74.0 ps and -6.5 ps before, +27.1 ps and +12.2 ps after
   * - ``5_3_swap``, ``func`` setup at SS and hold at FF, before and after
     - setup not read by the stage; hold 2.2 ps, 8.1 ps (4 cells)
     - -5.9 ps and 8.9 ps before; +24.9 ps and 8.8 ps after (1 buffer, 1 clock gate)
   * - ``5_3_swap``, ``shift`` hold at FF before and after
     - -3.0 ps, 9.9 ps (5 cells)
     - 4.5 ps, 10.9 ps (2 cells, the ``rst_n`` removal path)
   * - ``6_final``, shard pins at SS, extracted
     - 283.6 to 289.3 ps, spread 5.7 ps
     - 300.2 to 308.8 ps, spread 8.6 ps
   * - ``6_final``, top registers at SS
     - 447.6 to 509.4 ps
     - 470.7 to 548.9 ps

The first pass through the swap stage failed on ``func`` setup, -5.9 ps at SS, from
``order_data[2]`` to ``u_config_decode.written``. That flop, new in this RTL, stands near the order
pins on the north edge, but its clock arrives 81 ps before the port reference's (419.4 against
500.8 ps), and its path passes two HB4xp67 hold buffers (134.8 and 220.7 ps) that it shares with
two ingress entry flops. Detailed routing had left 107.6 ps of hold through them. The same pass showed the top registers 470.7 to 568.0 ps after the pin: the
gate of ``u_spine_0``'s data register, an RVT ``ICGx2`` in an SLVT tree, clocked its registers 58
to 68 ps after the mean of 499.7 ps, which made the top's spread 97.3 ps against the
specification's 100 ps of skew. The stage now gives a clock gate whose registers come over 40 ps
after the mean one step faster per round, and a cell on a ``func`` path under 10 ps of setup the
faster variant of its footprint where the hold through it is over 60 ps::

    swap: round 1, clock gate _43706_ ICGx2_ASAP7_75t_R -> ICGx2_ASAP7_75t_L (latest register 568.0 ps, mean of the top's registers 499.7 ps)
    swap: round 2, clock gate _43706_ ICGx2_ASAP7_75t_L -> ICGx2_ASAP7_75t_SL (latest register 555.8 ps, mean of the top's registers 499.2 ps)
    swap: pass 1, hold25381 HB4xp67_ASAP7_75t_R -> HB4xp67_ASAP7_75t_L (endpoint u_config_decode.written$_SDFF_PN0_/D, setup -5.9 ps, hold through it 107.6 ps)
    swap: after, func: setup 24.9 ps at SS, hold 23.6 ps at SS, 8.8 ps at FF

No pin or wire moved. The latest top register came to 548.9 ps and the spread to 78.2 ps.

Sign-off and the project's checks
---------------------------------

``taskset -c 4-11 signoff run signoff/damodar_peg.toml -j 8 --record --out
build/signoff/damodar_peg`` (64 minutes, DRC 64 of them, with flat timing and a CI run on the
other cores)::

    FAIL  clocks       12 of 15 items passed, 942 s
            fail slew/func/TT: 61.172 ps (at most 60), u_spine_2.valid_out[21]$_SDFF_PN0_/CLK; 2 of 10751 pins over
    PASS  drc          3 of 3 items passed, 3832 s
    SIGNOFF FAIL damodar_peg (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: setup +24.8 ps at SS (``order_valid`` into
``u_ingress_port.entry_lanes[4]``), hold +8.8 ps at FF, removal of ``rst_n`` +24.5 ps at SS in
``shift`` and ``capture``, port register skew 47.3 ps at SS (limit 62.5 ps; 28.6 ps in top-12, the
latest port register being ``u_spine_0.data_out[325]``), mean arrival at the port registers 463.6 ps
at SS and 319.2 ps at FF, 214.57 mW on the workload at TT with the eight shards (clock network of
the top 3.097 mW), IR drop 1.262% on ``VDD`` and 0.984% on ``VSS``, DRC 0, cell area 7,548 um2
(7,487 um2 in top-12), wire length 873,229 um (865,601 um). The ``levels`` check passed on
shard-13's recorded run, and runs/signoff.csv took the recorded figures.

The clock slew miss is two register clock pins of ``u_spine_2`` at the end of a 59 um wire from the
leaf buffer ``clkbuf_leaf_6_clock_row_3_flops_split`` (BUFx24, SLVT), which also drives four
``config_decode`` flops 43 um the other way. The buffer's own output slew is 21 ps at SS, so the
wire makes the slew, and no swap of threshold voltage mends it. The global-route stage's leaf
repair had these pins under its 50 ps at SS. A buffer beside the far pins needs rerouted wires,
which the top's ECO stage cannot do yet, so the item stands open in signoff/pending. The row was
written while the recorded run was going; ``signoff run signoff/damodar_peg.toml --only clocks``
afterwards reads the three items as open (``SIGNOFF PARTIAL ... open: clocks``).

The scan shift simulation shifted all 240 chains on the routed netlists (53,069 flops on chains of
at most 224), the four-state reset simulation passed, and the targets check passed (hold cells
6.80% of the top's cell area and 3.52% with the shards, SLVT 4.66% and 14.28%).

.. image:: top-13_routed.png
   :width: 300

The routed top of this run, from its final database (``flow/common/picture.tcl``).

Flat timing
-----------

``make flat-timing`` on both sign-off runs' netlists and SPEF (24 minutes, beside the top's
sign-off); every row passed (``runs/top-13-flat-timing.txt``)::

    mode     corner  setup_wns    setup_tns   hold_wns     hold_tns  result
    func     slow         33.1          0.0       20.6          0.0  pass
    func     fast        269.0          0.0        6.2          0.0  pass
    (shift and capture: setup at least +4,881.1 ps, hold +20.6 ps at SS and +6.2 ps at FF)

    insertion, latest (late)                548.9      388.2   <= 590.0  pass
    skew over all sinks (late)               78.2       69.2   <= 100.0  pass
    u_shard_N latency, published 191.8      185.6 to 186.2 at SS, 129.8 to 130.1 at FF
    u_shard_N clock pin transition          52.6 to 56.4 at SS, 51.1 to 55.0 at FF

Setup +33.1 ps at SS (``order_valid`` into the ingress skid; 47.2 ps inside shard 0 in top-12),
hold +6.2 ps at FF (inside shard 7), removal of ``rst_n`` at the reset synchronizer +22.6 ps at SS
in ``shift`` and +22.1 ps in ``capture``, and every shard boundary holds at least 34.4 ps at FF (into
shard 5). The shift paths of release 1.2 from ``rst_n`` to the ``_ready`` ports are gone, since
``rst_n`` now reaches only the synchronizer. Against release 1.2's targets: insertion 548.9 ps (at
most 575 ps), skew 78.2 and 69.2 ps (at most 90 ps), placements within 6.2 ps of the published
latency (20 ps), pin transitions at most 56.4 ps (60 ps), boundary hold 34.4 ps (at least 15 ps).
Release 1.2 (top-12) read insertion 509.4 ps, skew 61.8 and 61.4 ps, and boundary hold 38.0 ps.

Hand-off
--------

``make do-handoff HANDOFF_RUN_SHARD=shard-13 HANDOFF_RUN_TOP=top-13`` (32 minutes, after flat
timing) holds the views of both runs and the flat timing reports. The hand-off SDC check passed all
18 files with every budget within 0.000 ps of the sign-off run's (references
``u_egress_arbiter.entry[0][2033]`` at SS and ``g_return[4].u_return_link.data[0][239]`` at FF in
the top's ``func``), and the GDS check found no leaf cell doubled in either GDS.
