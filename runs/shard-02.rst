shard-02: placement of the grown RTL, and a first clock tree
=============================================================

This run took the shard RTL named in the shard's design description (its SHA-256 sums are in
``build/peg_shard/logs/1_synth_rtl.sha256``) through ``make cts-peg_shard``, then
``make report-peg_shard``, ``make check-peg_shard`` and ``make early-peg_shard``. It measured the
first clock latency of the shard, which the top needs for its budgets.

Synthesis and outline
---------------------

Synthesis gave 29,485 cells with the seven SRAMs, of which 2,705 are buffers and tie cells, so
26,780 without them. There are 5,290 flops, 62 clock gates, and 20.4% of the cells are SLVT.
The outline grew with the RTL::

    floorplan: cells 4302.1 um2, macros 9831.4 um2, about 6377 taps
    floorplan: core 181.062 x 149.310 um, 53.0% utilization

The SRAM origins now drop to the 48 nm grid of their M4 pins, so every SRAM pin lies on an M4
track. The SRAM tops stay within 48 nm of the core's north edge.

A resynthesis of unchanged RTL gave the same netlist, and the flow kept the later stages::

    stage 1_synth: done in 63 s
    stage 2_1_scan: inputs unchanged, keeping build/peg_shard/2_1_scan.odb
    stage 2_2_floorplan: inputs unchanged, keeping build/peg_shard/2_2_floorplan.odb

Placement
---------

::

    func: setup WNS 236.8 ps, TNS 0.0 ps at SS; hold WNS -11.0 ps, TNS -785.3 ps at FF

The worst setup paths run from ``u_nbbo_stage.stored_nbb`` and ``stored_nbo`` to
``u_slot_evaluator.price_sell`` and ``price_buy``, from the nbbo stage into the price stage, with
237 ps to spare. No path fails setup, so nothing goes back to the RTL. Every hold miss ends at
an SRAM's write data or address, from ``u_capture_stage.sell_slot`` and
``u_issue_control.sram_address``. ``make check-peg_shard`` passed, and
``signoff run signoff/peg_shard.toml --early build/peg_shard/3_3_placed.odb`` gave SIGNOFF
PARTIAL with lock, placement, constrained, exceptions and sdc passing.

Clock tree
----------

The tree was built by ``clock_tree_synthesis`` with BUFx4, BUFx8 and BUFx12 (LVT), with the SRAM
clock pins joined to the nearest ungated leaf net afterwards. From
``reports/4_cts_latency.txt``::

    late clock arrival at 5304 sinks: mean 404.1 ps, earliest 366.3 ps, latest 539.4 ps
    u_quote_a.u_macro clk 539.4 ps
    u_slot_0.u_macro clk 423.5 ps
    mean arrival by the budgets' measure: 377.8058018487655 ps

The plan publishes about 220 ps, at most 240 ps, so the stock tree misses it by 160 ps. Reading
the clock paths gives three causes:

- The 62 clock gates sit in the placement near their flops, and each has a tree of three or four
  levels below it. The tree builder balances the ungated registers against these branches with
  five delay buffers (``delaybuf_19_core_clk`` to ``delaybuf_23_core_clk``, 142 ps) ahead of
  their own five levels.
- Each SRAM clock pin (25 fF) hangs on a leaf net through an unbuffered wire of 20 to 72 um,
  which adds up to 115 ps (``u_quote_a.u_macro``).
- The port's BUFx4 driver takes 45 ps into the root buffer.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed, ideal clock
     - Clock tree, no repair
   * - Setup WNS (ps), SS
     - +236.8
     - -105.0
   * - Setup TNS (ps), SS
     - 0
     - -282.1
   * - Hold WNS (ps)
     - -11.0 (FF)
     - -148.6 (SS)
   * - Mean clock latency (ps)
     - 220 (planned)
     - 404.1

We then moved the 62 clock gates beside the clock pin before building the tree again, on the
placed database of the next synthesis, to start every gated branch where the ungated tree
starts. It changed nothing that matters::

    late clock arrival at 5304 sinks: mean 402.8 ps, earliest 361.3 ps, latest 512.2 ps

The tree builder still gave the gates a tree of their own (two or three levels) and each gate
four levels below it, and it padded the ungated registers with the same five delay buffers. So
the depth below the gates, not their place, sets the latency, and the move was taken out again.
Reaching about 220 ps needs fewer, stronger levels: the gates driven straight from the root
net, larger leaf clusters on BUFx12 and BUFx16, and a buffer beside each SRAM clock pin. That is
a clock tree of the shard's own, which is open.

Not checked
-----------

No timing repair ran after the tree, and hold at FF was not timed on it. Nothing was routed.
The clock stage times only the slow corner with the platform's estimate of M5 wires.
