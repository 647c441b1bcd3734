Damodar-PEG integration notes
=============================

Damodar-PEG reaches the chip as one hard block, ``damodar_peg``, with a die of 456.462 x 679.860 um
in ASAP7. It contains eight hardened ``peg_shard`` partitions with seven SRAM macros each, and it
runs on one functional clock, ``core_clk`` at 800 MHz, taken from the chip's PLL. The chip holds
four of these blocks to cover 8,192 symbols. The ports, words and behaviour are given in
*Damodar-PEG interface*, and the structure, floorplan and clocking in *Damodar-PEG specification*.

These notes describe release 1.3, run top-14, built on the views of shard run shard-13, whose layout
is that of release 1.2's shard (run shard-12). Run top-14 is run top-13's routed top with three
register clock pins moved to a nearer leaf buffer by the flow's leaf stage. The top's and the
shard's sign-offs pass with the release bars, and flat timing over both levels passes. The outline,
the pins, the budgets and the set of views are those of release 1.2 (tag ``v1.2``, run top-12 on
shard-12), whose top RTL takes a ``tick_period`` write late and drops its handshake outputs between
clock edges when ``rst_n`` falls. Each measured figure names the run that gave it. The Figures
section at the end collects them all, so that a later run can replace them in one place.

Outline and pins
----------------

The die is 456.462 x 679.860 um with its origin at the lower left corner. The shards stand in four
rows of mirrored pairs beside a 60 um spine that runs north and south from x = 198.222 um to
x = 258.222 um. The top's own cells stand only in the spine and in a 40 um band along the south
edge. Signals use M1 to M7, and M8 and M9 carry the power mesh.

All 1,073 signal pins are on M5, on the north or the south edge. The east and west
edges have no pins. We read the table below from the routed database of run top-12 with
``scripts/pin_table.tcl``, an OpenROAD query that takes each pin's nearest die edge. Positions are the pin centres along the edge,
measured from the west side of the die.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Position (um)
   * - North
     - ``quote0_valid``, ``quote0_data[79:0]``, ``quote0_ready``
     - 82
     - 206.220 to 213.996
   * - North
     - ``quote1_valid``, ``quote1_data[79:0]``, ``quote1_ready``
     - 82
     - 214.092 to 221.868
   * - North
     - ``quote2_valid``, ``quote2_data[79:0]``, ``quote2_ready``
     - 82
     - 221.964 to 229.740
   * - North
     - ``quote3_valid``, ``quote3_data[79:0]``, ``quote3_ready``
     - 82
     - 229.836 to 237.612
   * - North
     - ``order_valid``, ``order_data[127:0]``, ``order_ready``
     - 130
     - 237.708 to 250.092
   * - South
     - ``cross_valid``, ``cross_data[127:0]``, ``cross_ready``
     - 130
     - 221.964 to 234.348
   * - South
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_clk``
     - 4
     - 265.836 to 266.124
   * - South
     - ``core_clk``
     - 1
     - 266.220
   * - South
     - ``scan_in[239:0]``, ``scan_out[239:0]``
     - 480
     - 147.132 to 359.100, on both sides of the PLL keep-out

The quote and order pins therefore sit on the north edge within the spine, and the cross pins on
the south edge within it. In each group ``_valid`` comes first and ``_ready`` last. The reset,
test control and clock pins sit between the spine and the PLL keep-out.

PLL pin and keep-out
--------------------

The chip's PLL sits in a keep-out of 40 x 30 um on the south edge of the block, from
(268.222, 0) to (308.222, 30.000) um, which starts 10 um east of the spine. The block places no
cells there and routes nothing on M1 to M7 inside it. In the database the keep-out is a placement
blockage and a routing obstruction on M1 to M7 of that rectangle.

The ``core_clk`` pin is the PLL pin, on M5 at (266.208, 0) to (266.232, 0.240) um, 2.0 um west of
the keep-out's west side. The PLL output leaves the keep-out on its west side and reaches the pin
through a strip 2 um tall along the south edge, from the pin's west edge to the keep-out, that is
(266.208, 0) to (268.222, 2.000) um. The block keeps that strip clear as well. Its rows end 1 um
west of the pin, and M1 to M7 are obstructed in the top's database from 0.1 um east of the pin to
the keep-out, so only the pin and its own wire lie in the strip.

The LEF abstract leaves the keep-out and the strip out of its M1 to M7 obstructions, which cover
the rest of the die as four rectangles a layer. The chip can place its PLL and route its output
to the pin with the block's views as they are. The hand-off's abstract check fails on an
obstruction inside either region, on any part of the die outside them that is left open, and on
any shape of the block in them other than the ``core_clk`` pin and its wire.

Clock
-----

``core_clk`` meets ``scan_clk`` in the clock mux 3 um west of the pin, where ``test_mode`` selects
``scan_clk``. From the mux a buffered trunk runs up the spine to its middle and splits as an H. At
the end of each arm, a split buffer drives two row taps, which clock the top registers nearest
their rows, and beside it one driver for each of the two rows drives a buffer of its own beside
each ``core_clk`` pin of that row's two shards. Each shard pin is nine cells from the PLL pin. Each shard has a tree of its own
below its pin, and the top balances its registers to the shard pins plus the shard's published
latency.

The insertion delay from the PLL pin to the latest register or SRAM clock pin must be at most
590 ps at SS, and the skew over all of them at most 100 ps, both measured in flat extracted timing
over the top and its shards. In flat timing of run top-14 on shard-13 the insertion was 550.9 ps,
39.1 ps under the budget, and the skew 78.4 ps at SS and 69.2 ps at FF. The eight shard clock pins
saw the clock 301.6 to 310.2 ps after the PLL pin at SS (final stage of run top-14), 8.6 ps apart
against the 10 ps of the specification, with a transition of 52.7 to 56.4 ps at the pins' loads in
flat timing, against the 60 ps that the shard assumes.

Arrival at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets below count from the clock arrival at one reference register of the top. That
register is the one whose arrival, taken midway between early and late, lies nearest the mean over
all the top's registers, and the constraints pick it in each timing session. For run top-14 the
reference in ``func`` was ``u_egress_arbiter.entry[0][2033]`` at SS and
``u_egress_arbiter.entry[0][390]`` at FF (as sign-off's constraints name them), and sign-off read the
mean clock arrival at the port registers as 465.2 ps after the ``core_clk`` pin at SS and 320.9 ps
at FF (run top-14). Those arrivals are taken midway between early and late, as the budgets take
them. The late arrivals at all the top's registers, the port registers among them, were 472.5 to
550.9 ps after the pin at SS (final stage of run top-14), and the port registers lay within 47.4 ps
of their mean.

The chip must balance its feed handlers, gateway and cross consumer against this arrival. For
example, if a feed handler's launching register is clocked 464 ps after the PLL pin at SS, its quote
may take up to 500 ps from that edge to reach the quote pins.

Published shard latency
~~~~~~~~~~~~~~~~~~~~~~~

Each shard publishes one latency. It is the mean late arrival at the shard's registers and SRAM
clock pins, measured from its ``core_clk`` pin at SS with extracted parasitics and with a 60 ps
transition at the pin. The top guarantees that 60 ps at every shard clock pin and 100 ps at every
shard data input. The shard's timing views carry the two figures as ``max_transition`` on their
inputs, and any tool that reads the views holds the slew at the pins to what the views assume. The
fast view is characterized with 20 ps at the data inputs to give the shard's earliest internal
arrivals for hold.

Runs shard-12 and shard-13 published 191.8 ps over 5,304 sinks (earliest 177.6 ps, latest 213.5 ps) at the
60 ps transition, within the specification's 240 ps (271.9 ps in release 1.1). The arrival at the
loads of the pin was 12.1 ps. The seven SRAM clock pins saw the clock 182.4 to 206.9 ps after the
shard pin. Flat timing must match the published latency within 20 ps at all eight placements. In
flat timing of run top-14 on shard-13 the placements read 185.6 to 186.2 ps at SS against
191.8 ps, counted from the shard pin on the same terms as the published figure.

Port budgets
------------

The budgets are the external delays that the block is timed with, counted from the reference
arrival above. The chip's paths to and from the pins must fit in them. The minimum external delay
is 0 ps on all ports. The handshake signal that runs the other way takes the budget of its
interface.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` (``core_clk``, 1,250 ps)
     - ``shift`` and ``capture`` (``scan_clk``, 10 ns)
   * - ``quote*_valid``, ``quote*_data`` in, ``quote*_ready`` out
     - 500 ps
     - 4.0 ns
   * - ``order_valid``, ``order_data`` in, ``order_ready`` out
     - 680 ps
     - 4.0 ns
   * - ``cross_valid``, ``cross_data`` out, ``cross_ready`` in
     - 560 ps
     - 4.0 ns
   * - ``scan_in``, ``scan_out``
     - 125 ps
     - 4.0 ns
   * - ``rst_n``
     - Asynchronous, wire of at most 1,250 ps, no hold check. It reaches only the clears of the
       two synchronizer flops. The outputs change only on ``core_clk`` edges, and the ports close
       on the third edge after ``rst_n`` falls, or the fourth when it falls just before an edge
       (*Damodar-PEG interface*, section Reset).
     - 4.0 ns
   * - ``scan_en``, ``test_mode``
     - Held low
     - 4.0 ns

The chain ends carry nothing in ``func``, and their 125 ps leaves the long chain-end wires of the
north shards nearly the whole period. The inputs are timed as driven by ``BUFx4_ASAP7_75t_R`` and
the outputs as driving 10 fF. The constraints add 40 ps of setup and 8 ps of hold uncertainty and
derate cells by 5% early and late.

The flow and sign-off read the working constraints, which place the budgets with the sign-off
tool's ``at_mean_arrival``. The hand-off does not: each level gets one SDC per mode and corner,
written by ``make handoff`` from the routed layout with the parasitics that the hand-off ships. In
it every external delay is a plain number, the budget plus the clock's late (``-max``) or early
(``-min``) arrival at the reference register for an input, and the budget minus that arrival for
an output. The reference register, its two arrivals and the layout's run are given in a comment,
and the file sets the clocks propagated, since the numbers hold only then. Nothing is sourced, so
any STA reads the files as they are. ``make check-handoff-sdc`` reads each one in a plain OpenSTA
session on the hand-off netlist, Liberty and SPEF of its corner, and fails on a sourced file, on
a port without its delay, on an unconstrained endpoint and on any port whose budget differs from
the one that the sign-off run used by more than 0.5 ps.

Note that OpenSTA with the kit's sequential Liberty as it stands gives the registers behind a
clock gate no clock in ``shift``, because the gate's ``CLK`` to ``GCLK`` arc carries a ``when``
condition on ``SE`` and ``ENA``. The check, like sign-off, reads copies of those files without that
condition, and an integrator who times ``shift`` in OpenSTA needs the same copies.

Views
-----

``make handoff`` builds both levels and then writes the views below into ``build/handoff/``. None of
them is committed. It stops when the flat timing reports are missing, unless
``HANDOFF_WITHOUT_FLAT=1`` is given, and then the hand-off holds no timing across both levels. The
hand-off of release 1.0 was built by ``make handoff`` on the databases of runs top-04 and
shard-08, and those of releases 1.1 and 1.2 by their release runs (``make release``, whose last
step is ``make do-handoff``) on the databases, sign-off constraints and flat timing reports of
runs top-09 and shard-10 and of runs top-12 and shard-12. The hand-off of release 1.3 was built by
``make do-handoff`` on the databases, sign-off constraints and flat timing reports of runs top-14
and shard-13, beside the recorded sign-off run of the top and before its release run.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/``
     - Contents
   * - Listing
     - ``README.txt``
     - Every file with its size, and notes from the checks that built the views
   * - GDS
     - ``damodar_peg/damodar_peg.gds``
     - Routed top with the shard's layout merged in
   * - LEF abstract
     - ``damodar_peg/damodar_peg.lef``
     - Signal pins, ``VDD`` and ``VSS`` as pins of their M8 and M9 straps, obstructions on M1 to M7
       outside the PLL keep-out and its strip
   * - Liberty
     - ``damodar_peg/damodar_peg_slow.lib``, ``damodar_peg/damodar_peg_typ.lib``,
       ``damodar_peg/damodar_peg_fast.lib``
     - Timing models of the routed top in ``func`` at SS, TT and FF
   * - SPEF
     - ``damodar_peg/damodar_peg_slow.spef``, ``damodar_peg/damodar_peg_typ.spef``,
       ``damodar_peg/damodar_peg_fast.spef``
     - Parasitics of the top's nets
   * - Netlist
     - ``damodar_peg/damodar_peg.v``
     - Top with its scan chains and eight ``peg_shard`` instances, without fill, decap and tap cells
   * - SDC
     - ``damodar_peg/damodar_peg_MODE_CORNER.sdc`` for ``func``, ``shift`` and ``capture`` at
       ``slow``, ``typ`` and ``fast``
     - The top's constraints, self-contained (Port budgets)
   * - Shard GDS
     - ``peg_shard/peg_shard.gds``
     - Routed shard
   * - Shard LEF
     - ``peg_shard/peg_shard.lef``
     - The shard's abstract as the top's flow reads it
   * - Shard Liberty
     - ``peg_shard/peg_shard_slow.lib``, ``peg_shard/peg_shard_typ.lib``,
       ``peg_shard/peg_shard_fast.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - Shard SPEF
     - ``peg_shard/peg_shard_slow.spef``, ``peg_shard/peg_shard_typ.spef``,
       ``peg_shard/peg_shard_fast.spef``
     - Parasitics of the shard's nets
   * - Shard netlist
     - ``peg_shard/peg_shard.v``
     - Routed shard with its scan chains
   * - Shard SDC
     - ``peg_shard/peg_shard_MODE_CORNER.sdc`` for the same modes and corners
     - The shard's constraints, self-contained, with the pin transitions
   * - Shard datasheet
     - ``peg_shard/peg_shard_datasheet.txt``
     - Outline, published latency and its conditions, port budgets, pins by edge, supply pins and IR
       share
   * - Flat timing
     - ``flat_timing/flat_timing.txt`` and the reports beside it
     - Flat timing over both levels at SS and FF in each mode, from ``make flat-timing``

The SRAM cell (``fakeram_256x128``) in both GDS files is empty, because the kit's fakeram has no
layout. The SRAMs are present only as LEF and Liberty views, and a real SRAM layout must take the
cell's place in the chip's GDS. The top GDS defines every cell once. The shard's GDS carries its own copies of the kit's cells and
of the via cells, so the final stage merges a copy of it in which the 173 cells (runs top-12 to top-14) that the kit's GDS
and the top's vias also define are emptied, after checking that each is identical to the cell that
replaces it. The hand-off's GDS check fails on a leaf cell whose shapes are all doubled.

The LEF abstract's obstructions on M1 to M7 cover the whole die except the PLL keep-out and the
strip to the ``core_clk`` pin (PLL pin and keep-out). Elsewhere the chip can route over the block
only on M8 and M9, between the block's straps.

The top's three SPEF files come from the kit's single RC rule set and hold the same parasitics,
as do the shard's three. Corner differences come from the cells alone.

The top's Liberty models are written in ``func`` only, from the top's cells, the shard's
timing model and the SRAM's view. An arc that passes through a shard rests on that model and is an
estimate. The SRAM view is typical only and the shard's constraints derate it by 10%, which makes
any figure that passes through an SRAM an estimate as well. Only flat extracted timing over both
levels is taken as the block's timing.

Figures
-------

Each figure below names the run that gave it. Figures marked as estimates rest on the typical-only
SRAM view or on the shard's timing model. Setup figures are at SS and hold figures at FF unless the
row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run and source
   * - Die
     - 456.462 x 679.860 um
     - top-12, routed database
   * - Signal pins
     - 1,073, all on M5
     - top-12, routed database
   * - ``core_clk`` pin
     - (266.220, 0.120) um
     - top-12, routed database
   * - PLL keep-out
     - (268.222, 0) to (308.222, 30.000) um
     - top-12, routed database
   * - Insertion, PLL pin to the latest sink
     - 550.9 ps at SS (limit 590 ps), 390.1 ps at FF
     - top-14 with shard-13, flat
   * - Skew over all registers and SRAM clock pins
     - 78.4 ps at SS, 69.2 ps at FF (limit 100 ps)
     - top-14 with shard-13, flat
   * - PLL pin to the shard clock pins
     - 301.6 to 310.2 ps at SS (spread 8.6 ps, limit 10 ps)
     - top-14, final stage
   * - Clock transition at the shard pins
     - 52.7 to 56.4 ps at SS (60 ps assumed by the shard)
     - top-14 with shard-13, flat
   * - Top registers
     - 472.5 to 550.9 ps after the PLL pin at SS
     - top-14, final stage
   * - Mean arrival at the port registers
     - 465.2 ps at SS, 320.9 ps at FF
     - top-14, sign-off
   * - Published shard latency
     - 191.8 ps at a 60 ps pin transition (177.6 to 213.5 ps), limit 240 ps
     - shard-12 and shard-13
   * - Shard SRAM clock pins
     - 182.4 to 206.9 ps after the shard pin
     - shard-12
   * - Placement latencies
     - 185.6 to 186.2 ps at SS against 191.8 ps (limit 20 ps)
     - top-14 with shard-13, flat
   * - Flat setup, ``func``
     - +32.7 ps at SS (``order_valid`` into the ingress skid)
     - top-14 with shard-13, flat
   * - Flat setup, ``shift`` and ``capture``
     - +4,880.6 ps at SS
     - top-14 with shard-13, flat
   * - Flat hold
     - +6.2 ps at FF (inside shard 4); removal of ``rst_n`` at SS +21.4 ps in ``capture``, +21.8 ps
       in ``shift``
     - top-14 with shard-13, flat
   * - Hold across the shard boundaries
     - at least 34.3 ps at FF (into shard 5; limit 15 ps)
     - top-14 with shard-13, flat
   * - Top setup and hold on the shard's model
     - +24.4 ps and +8.3 ps (estimates); removal of ``rst_n`` at SS in ``shift`` and ``capture``
       +24.4 ps
     - top-14, sign-off
   * - Shard setup and hold
     - +47.2 ps and +6.0 ps (SRAM paths are estimates)
     - shard-13, sign-off
   * - Slew over 320 ps
     - none in the top or the shard
     - top-14 and shard-13, sign-off
   * - Clock slew over 60 ps at TT
     - none in the top (42.9 ps) or the shard (39.2 ps)
     - top-14 and shard-13, sign-off
   * - Static IR drop in the shard
     - 0.449% on ``VDD``, 0.471% on ``VSS`` (limit 0.5%, estimate)
     - shard-13, sign-off
   * - Static IR drop in the top
     - 1.262% on ``VDD``, 0.984% on ``VSS`` (limit 2.5%, estimate)
     - top-14, sign-off
   * - Power in the testbench's sustained workload at TT
     - 25.4 mW per shard, 214.6 mW for the block (estimates)
     - shard-13 and top-14, sign-off
   * - Least SRAM power
     - 2.290 mW (estimate)
     - shard-12
   * - Scan chains
     - 48 of at most 224 flops in the top, 24 of at most 221 in each shard
     - top-14 and shard-13, scan shift simulation
   * - Doubled kit cells in the top GDS
     - 0 (176 before the merge was changed)
     - top-14, hand-off GDS
