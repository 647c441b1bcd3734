top-08: a repeatable clock-tree stage, the PLL output strip, and hand-off views the chip reads as they are
=============================================================================================================

A clean rebuild of commit 52633c3 (``make signoff`` on an empty build folder) gave the same shard as
run shard-09 but not the same top as run top-07, whose stages up to detailed routing had been kept
from earlier runs: setup +59.6 ps against +57.5 ps, hold +4.0 ps against +5.3 ps at FF, wire length
868,610 um against 868,655 um, and flat insertion 589.3 ps against 588.8 ps. This run finds the
cause, removes it, and rebuilds the top with the changes that the hand-off needs.

Why the top did not repeat
--------------------------

We ran the top's stages again from its synthesized netlist into a scratch folder, at commit 52633c3,
with eight threads on cores 0 to 7 and shard-09's views, and compared each database with the kept
one byte for byte.

.. list-table::
   :header-rows: 1

   * - Stage
     - Against the kept database
   * - ``1_synth`` to ``3_2_stitch``
     - identical
   * - ``4_1_cts``
     - different bytes, same DEF, same placement, same connections and net order, same log
   * - ``4_2_repair``
     - as ``4_1_cts``
   * - ``5_1_global_route``
     - 1,057 lines of the route guides differ, same log and stage report

Global routing run again on the kept ``4_2_repair.odb`` gave the kept guides and database exactly,
so the router repeats on the same bytes. The clock-tree stage does not: four runs from the same
``3_2_stitch.odb``, two at eight threads and two at one, gave four different databases. With a
database written after each step of the stage, two runs stayed identical up to the delay chains and
parted in the scan reordering (``flow/common/scan_order.tcl``). It removes the chain buffers that
the reordered chains no longer pass (382 in the top, 2 in the shard) in the order of
``lsort -unique`` on their Tcl handles, and a handle holds the object's address. The order of
removal decides which database ids later cells take, so each run numbered the repair's new cells
and nets differently, and global routing, which breaks ties by id, chose other routes for a few
nets. The cause is therefore our own script, not the thread count, a missing key input or a file
left in the build folder. The stage now removes the buffers in the order the walk met them, keyed
by name, and two runs of the top's clock-tree stage, and two of the shard's, are byte-identical.
The shard's own stage gives a database other than shard-09's, since its two buffers now go in
another order, so the shard changes too (run shard-10).

The thread count was not in any stage's key either. Every run so far used eight threads, so it
changed nothing here, but the routers and repairs give other results at another count, and each
flow stage's key now holds it.

PLL output strip and the keep-out in the LEF
--------------------------------------------

The LEF abstract obstructed M1 to M7 over the whole die, the PLL keep-out included. Leaving the
keep-out and the strip from its west side to the ``core_clk`` pin open in the LEF showed that
top-07 had six rows, two logic buffers (``wire14833``, ``place21754``), six tap cells, sixteen fill
and decap cells and the M1 and M2 rails in that strip. The rows beside the strip now end 1 um west
of the pin, and the pins stage obstructs M1 to M7 from 0.1 um east of the pin to the keep-out,
2 um up from the south edge. The abstract's obstructions are four rectangles a layer around the
keep-out and the strip (integration notes, PLL pin and keep-out).

GDS
---

The merge of the top's GDS added the shard's copies of the kit's cells and vias to the same cells
from the kit's GDS and the top's DEF, so 176 leaf cells held every shape twice. The final stage now
merges a copy of the shard's GDS in which those 176 cells are emptied, after checking that each is
identical to the cell that replaces it. On top-07's database the new GDS had the same 250 cells
and hierarchy, every doubled cell's shapes once, and an empty XOR against the old GDS on all
43 layers.

The run
-------

Commit 2204271 with the swap stage's change below: the top from its floorplan on shard-09's
views, eight threads on cores 0 to 7 (``make final-damodar_peg``; the swap and final stages ran
again by their stage commands after the change). The shard was not rebuilt in this run.

Stage reports against top-07:

.. list-table::
   :header-rows: 1

   * - Stage
     - top-07
     - top-08
   * - ``4_2_repair``, setup at SS and hold at FF
     - +68.8 ps, +3.7 ps, 4,728 hold cells
     - +99.3 ps, +3.3 ps, 4,477 hold cells
   * - ``5_1_global_route``, after repair
     - +68.8 ps, +10.9 ps
     - +65.6 ps, +11.9 ps
   * - ``5_1_global_route``, shard pins at SS (estimate)
     - 318.9 to 323.7 ps
     - 323.5 to 336.1 ps
   * - Detailed routing
     - 99 minutes
     - 70 minutes, 0 violations
   * - ``6_final``, shard pins at SS, extracted
     - 291.2 to 296.2 ps, spread 5.0 ps
     - 291.2 to 305.0 ps, spread 13.8 ps
   * - ``6_final``, top registers at SS
     - 537.6 to 577.4 ps
     - 540.3 to 594.7 ps
   * - Sign-off, setup at SS and hold at FF
     - +57.5 ps, +5.3 ps
     - +34.3 ps, +8.1 ps
   * - Flat insertion at SS
     - 588.8 ps
     - 597.3 ps (limit 590 ps)

Hold after routing
------------------

The swap stage failed first: routing left ``func`` at 1.6 ps of hold at FF, under the stage's
3 ps, and no earlier stage's check could see it. The worst path runs from
``g_return[6].u_return_link.data[3][107]`` through one RVT inverter into
``u_egress_arbiter.entry[1][1835]``, whose clock arrives 74 ps after the launching flop's, so no
combinational cell on it had a slower variant. The stage now repairs ``func`` before the test
modes and may give a scan flop the slower variant of its footprint, where the setup slack at its
data inputs and at its output exceeds 60 ps in the mode and in ``func``::

    swap: before, func: setup 32.7 ps at SS, hold 17.6 ps at SS, 1.6 ps at FF
    swap: pass 1, g_return\[6\].u_return_link.data\[3\]\[4\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R (endpoint u_egress_arbiter.entry[1][1408]$_DFFE_PP_/D, hold 8.0 ps, setup through it 936.1 ps)
    swap: 40 cells swapped in func
    swap: after, func: setup 32.7 ps at SS, hold 17.6 ps at SS, 8.1 ps at FF
    swap: after, shift: setup 1321.1 ps at SS, hold 15.4 ps at SS, 14.8 ps at FF
    swap: after, capture: setup 1321.1 ps at SS, hold 15.9 ps at SS, 8.1 ps at FF

The clock misses its insertion budget
-------------------------------------

Row 1's shard pins came 9 ps later than in top-07. The trunk is the same to within 2 ps, and the
difference lies in the wire from ``clock_split_pins_1_buffer`` to the pin buffers of shards 2 and
3 (extracted, at SS)::

    top-07  clock_split_pins_1_buffer/Y  244.01   clock_pin_2_buffer/Y  292.56 (48.55)   u_shard_2/core_clk  296.19
    top-08  clock_split_pins_1_buffer/Y  246.52   clock_pin_2_buffer/Y  300.22 (53.70)   u_shard_2/core_clk  305.01

The routed net of ``clock_split_pins_1`` (the buffer and the two pin buffers) has 49 vias and
44 M5 segments in top-08 against 33 and 27 in top-07 (29 M6 segments against 19): the router laid
it with more jogs on M5, whose resistance is 40% over M6's, through the crowded spine. Row 0's
net is nearly the same in both runs (39 and 37 vias). In top-07 that row was already the latest
by 5 ps. Since a shard's latest register lies about
293 ps after its pin, the latest shard pin sets the insertion delay, and top-07's 588.8 ps left
1.2 ps of the 590 ps. The same scripts, with routes that differ only by tie-breaks, move that
row by up to 9 ps, so the tree as built has no margin against its own routing. The spread of
the shard pins, 13.8 ps, also misses the 10 ps of the specification.

Sign-off and the project's checks
---------------------------------

``signoff run signoff/damodar_peg.toml --record`` on top-08::

    PASS  slack        60 of 60 items passed, 368 s
    PASS  clocks       15 of 15 items passed, 799 s
    PASS  drc          3 of 3 items passed, 3073 s
    SIGNOFF PASS damodar_peg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +34.3 ps at SS, hold +8.1 ps at FF, removal of ``rst_n`` +17.1 ps at SS in ``shift`` and
``capture``, clock slew 41.7 ps at TT, port register skew 27.9 ps, 231.4 mW, IR drop 1.358%,
DRC 0, wire length 869,241 um. The scan shift simulation shifted all 240 chains, and the targets
check passed (hold cells 8.18% of the top's cell area, 5.93% with the shards; SLVT 6.40% and
11.48%). Flat timing failed one row, the insertion (``runs/top-08-flat-timing.txt``)::

    insertion, latest (late)                597.3      441.6   <= 590.0  FAIL
    skew over all sinks (late)               67.9       88.1   <= 100.0  pass

Flat setup is +20.4 ps at SS and hold +7.2 ps at FF; every shard boundary holds at least 37.6 ps
at FF.

The swap stage's bad case (``make test-swap-damodar_peg``, the routed top without swaps) failed
as it should with ``func`` and ``capture`` under 3 ps. The hand-off's bad cases
(``make test-handoff``, ``make test-handoff-sdc``) failed as they should, and the hand-off SDC
check passed all 18 files with every port budget equal to the sign-off run's.

What was not done
-----------------

The shard was not rebuilt through routing: its run with the fixed reordering was stopped in
detailed routing, once when the two routers together neared the machine's memory and again to
leave room for the top's sign-off. Its stages through global routing gave the same stage reports
as shard-09. No release run was made, and the insertion miss is open. Holding the trunk, arm and split
nets to M6 and M7 over their length (their pin buffers' M1 pins aside), or a tree with enough
margin against the router's choices on those wires, is the next step.
