Damodar-PEG integration notes
=============================

Damodar-PEG is delivered to the chip as one hard block, ``damodar_peg``, of about 450 x 655 um in
ASAP7. It contains eight hardened ``peg_shard`` partitions and runs on one functional clock,
``core_clk`` at 800 MHz, taken from the chip's PLL. The chip holds four instances to cover 8,192
symbols. Its ports, words and behaviour are given in *Damodar-PEG interface*, and its structure in
*Damodar-PEG specification*.

No part of the block has been built yet, so every figure in these notes is a design target or a
first cut. The last section lists them.

Views
-----

``make`` builds the hand-off views from a clean checkout into ``build/handoff/``. None of them is
committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``damodar_peg.gds``
     - Shards merged in, with the SRAM layouts
   * - LEF abstract
     - ``damodar_peg.lef``
     - Pins, the obstructions on M1 to M7 and the M8 and M9 power straps
   * - Liberty
     - ``damodar_peg_ss.lib``, ``damodar_peg_ff.lib``
     - Timing models of the routed block at SS and FF, written in ``func``
   * - Netlist
     - ``damodar_peg.v``
     - Final netlist with the scan chains, shards as modules
   * - SPEF
     - ``damodar_peg_ss.spef``, ``damodar_peg_ff.spef``
     - Extracted at each corner's RC
   * - SDC
     - ``damodar_peg_func.sdc``, ``damodar_peg_shift.sdc``, ``damodar_peg_capture.sdc``
     - One file per mode
   * - Shard views
     - ``peg_shard.*``
     - The same set for the partition, with its published latency

The SRAM Liberty view is typical only and is derated by 10% in sign-off, so every timing figure
that passes through an SRAM is an estimate. The shard Liberty is an abstract, so the top's own
timing through it is also an estimate, and only flat extracted timing over both levels is taken
as the block's timing.

Clock
-----

``core_clk`` enters on the south edge from the PLL output at the west side of the PLL keep-out. It
meets ``scan_clk`` in a clock mux next to the pin, which ``test_mode`` selects. The insertion delay
from the PLL pin to the latest sink must be at most 590 ps, and the design budget is 580 ps at SS
with the late derate. The skew over every ``core_clk`` register and SRAM clock pin must be at most
100 ps, and the budget is 90 ps.

Each shard publishes one clock latency, the mean arrival at its registers and SRAM clock pins
from its ``core_clk`` pin. The design value is about 220 ps and at most 240 ps. Flat timing must
match it within 20 ps at all eight placements. The port registers of the block are clocked within
the span of the shard sinks, planned at about 320 + 220 = 540 ps after the PLL pin. The chip should
balance its feed handlers, gateway and cross consumer against that arrival. The shard of run shard-06
publishes 218 ps (mean late arrival at SS, extracted, with no driver on the pin; 252.6 ps with a
BUFx4 driving it). In the last routed top (run top-01, on a shard that published 290 ps) the top's
registers sat between 607 and 702 ps, so the figures below still miss their limits.

Reset
-----

``rst_n`` is an asynchronous active-low input on the south edge, west of the spine. The block
synchronizes it and stretches it to 16 cycles after it is seen high, however short the pulse. All
``_ready`` outputs and ``cross_valid`` are low during reset, and the ports open at most 400 cycles
after ``rst_n`` rises, once the shards have cleared their SRAMs. A reset discards all state and
configuration. The block has one functional clock domain, so there is no partial reset. In
``test_mode`` the synchronizer is bypassed and ``rst_n`` drives the internal reset directly.

Test
----

Every flop except the two reset synchronizer stages is on a scan chain, with no compression.
Chains hold at most 280 flops. The block has 240 chains, 48 of the top and 24 of each shard in
shard order, each with its own ``scan_in`` and ``scan_out`` bit on the south edge.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Use
   * - ``scan_clk``
     - in
     - Shift and capture clock, 100 MHz
   * - ``test_mode``
     - in
     - Selects ``scan_clk`` and bypasses the reset synchronizer. Low in functional mode.
   * - ``scan_en``
     - in
     - Shift when high. Also drives the test enable of every clock gate.
   * - ``scan_in[239:0]``, ``scan_out[239:0]``
     - in, out
     - Chain ends, bits 47:0 for the top's chains, then 24 bits per shard

In ``shift`` and ``capture`` every port has 4.0 ns of the 10 ns period.

Port budgets
------------

The budgets below are the external delays that the block is timed with, counted from the mean
clock arrival at its port registers. The chip's paths must fit in them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - External delay
     - Minimum
   * - ``quote*_valid``, ``quote*_data`` in, ``quote*_ready`` out
     - ``func``
     - 500 ps
     - 0 ps
   * - ``order_valid``, ``order_data`` in, ``order_ready`` out
     - ``func``
     - 680 ps
     - 0 ps
   * - ``cross_valid``, ``cross_data`` out, ``cross_ready`` in
     - ``func``
     - 560 ps
     - 0 ps
   * - Every port
     - ``shift``, ``capture``
     - 4.0 ns
     - 0 ps

The block is timed with every input driven by ``BUFx4_ASAP7_75t_R`` and every output driving
10 fF. The quote and order ports sit on the north edge at the spine, and the cross port on the
south edge at the spine.

Floorplan and keep-out
----------------------

The die is 456.462 x 679.860 um, from the shard outline fixed at RTL freeze. The spine
runs north and south through the middle of the block, and the south band is 40 um tall.

The PLL keep-out is 40 x 30 um on the south edge, starting 10 um east of the spine. The block
places no cells and routes nothing on M1 to M7 inside it. The block's signals use M1 to M7, and
M8 and M9 carry its power mesh.

Power
-----

The block has one supply and one ground. The shards' M6 straps join M7 straps of the top, which
join a mesh of 1.6 um straps on M8 and M9. The chip must feed each rail from bumps 50 um apart,
which the block's IR analysis models as 16 um pads over the M9 straps, about 117 bumps per rail
over the die.

The static drop limit is 3% per rail from the bumps. Inside the block it is shared as 0.5% in each
shard and 2.5% in the top. The analysis counts each SRAM at 2.0 mW or more at full load, so the 56
SRAMs draw at least 112 mW. In the testbench's sustained workload each shard draws 25.2 mW (run shard-06), and
the first routed top passes its IR analysis with these bumps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Die size
     - 456.462 x 679.860 um
     - Floorplan, fixed at RTL freeze
   * - Shard outline
     - 183.222 x 151.200 um die, 181.062 x 149.040 um core, 53% utilization
     - Floorplan, fixed at RTL freeze
   * - Cell counts
     - 43,415 in the top and 34,437 per shard, routed, without fill and taps
     - Runs top-01 and shard-04
   * - Insertion delay
     - 752.5 ps, against a 590 ps limit
     - Flat timing at SS, runs top-01 and shard-04
   * - Published shard latency
     - 218 ps, against about 220 ps and at most 240 ps
     - Run shard-06, extracted, at SS with the late derate, no driver on the pin
   * - Skew
     - 147.9 ps, against a 100 ps limit
     - Flat timing at SS
   * - SRAM power
     - 2.29 mW or more each from the typical-only Liberty
     - Estimate
   * - Shard power
     - 25.2 mW in the workload, 16.2 mW of it in the SRAMs
     - Sign-off of run shard-06
   * - Chain count and length
     - 240 chains: 48 of at most 224 flops in the top, 24 of at most 221 in each shard
     - Stitched layouts

The design is not signed off, and the clock figures above miss their limits.
