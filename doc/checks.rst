Project checks
==============

The ``signoff`` command judges function, equivalence, timing of each level, layout, power and
IR drop. A few targets fall outside it, and we check them with our own scripts. Each one exits
non-zero on a miss or on a figure that it cannot compute, and each has a bad case that must fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - What it judges
     - Bad case
   * - Scan shift simulation
     - ``make scan-sim-peg_shard``, ``make scan-sim-damodar_peg``
     - Traces every chain from ``scan_in`` to ``scan_out`` in the netlist, compares it with the
       stitching stage's list (order, length at most 280 flops, inversion), then shifts a random
       pattern through all chains in Icarus with the kit's cell models and reads it back
     - ``make test-scan-sim``: one chain cut, one that skips a flop, two joined into 442 flops
   * - Four-state reset simulation
     - ``make reset-xsim``
     - The top's RTL in Icarus (flattened by Yosys, which Icarus needs for the SystemVerilog),
       with an SRAM model whose writes replace the word: no ready output and no
       ``cross_valid`` is unknown after reset, through two resets and traffic
     - ``make test-reset-xsim``: the ingress skid's ``ready`` without its reset
   * - Targets
     - ``make targets-peg_shard``, ``make targets-damodar_peg``
     - Hold cell area under 10% of cell area, SLVT share at most 28% of cells, shard
       utilization (cells, taps and macros over the core), and each SRAM at 2.0 mW or more
       in the functional power report at TT
     - ``make test-targets``: a shard with extra hold cells, SLVT cells, a full core and an open
       SRAM clock, and a top without the shard's figures
   * - Flat timing
     - ``make flat-timing``
     - Both levels' final netlists linked, the top's SPEF and each shard copy's SPEF read by
       path, at SS and FF in every mode: setup, hold, hold at every shard boundary (15 ps at FF),
       insertion (590 ps), skew over all core_clk registers and SRAM clock pins (100 ps),
       each placement's mean latency against the published one (20 ps), counted from the shard's
       clock pin as the shard counts it, and the transition at each shard's clock pin against the
       60 ps at which the latency is published
     - ``make test-targets``: six faulty figure sets, and a session without parasitics
   * - Clock slew on the routed top
     - The top's leaf stage (``make leaf-damodar_peg``, part of ``make final-damodar_peg``)
     - Every register clock pin's transition at TT on the routed top's extracted wires, after the
       stage's moves to sibling leaves, against 55 ps, and the router's violations after its
       routing: the stage fails on a pin over or on any violation. It is a flow stage, not a
       sign-off check; the top's sign-off judges clock slew against 60 ps with its own extraction
     - ``make test-leaf-damodar_peg``: the routed top without the stage's moves, where three
       ``u_spine_2`` clock pins read 59.9 to 61.2 ps at TT (run top-14's routed database, which
       is top-13's)
   * - Hold on the routed top
     - The top's swap stage (``make swap-damodar_peg``, part of ``make final-damodar_peg``)
     - Setup and hold at SS and FF in ``func``, ``shift`` and ``capture`` on the routed top's
       extracted wires after its threshold-voltage swaps, which repair each mode in turn: the stage
       fails under 0 ps of setup or 3 ps of hold in any mode. It is a flow stage, not a sign-off check; the top's sign-off
       judges the same paths with its own extraction
     - ``make test-swap-damodar_peg``: the routed top without its swaps, whose hold at FF reads
       1.6 ps in ``func`` and ``capture`` (run top-08's routed database; on top-06's, the reset's
       removal at SS read 1.6 ps in ``shift``)
   * - Floorplan rules
     - ``make check-peg_shard``, ``make check-damodar_peg``
     - Utilization, keep-out, pin sides, macro orientation, chains and routing layers
     - ``make test-check-floorplan``, ``make check-damodar_peg-bad``
   * - Hand-off abstract
     - Part of ``make handoff`` (``flow/handoff/abstract_check.tcl``)
     - The top's LEF obstructs M1 to M7 over the whole die except the PLL keep-out and the strip
       from it to ``core_clk``, and leaves nothing inside them; the top's database has no cell,
       wire or via in them other than the pin and its own wire
     - ``make test-handoff``: the abstract with whole-die obstructions, and one with an M4
       rectangle left out
   * - Hand-off GDS
     - Part of ``make handoff`` (``flow/handoff/gds_check.py``)
     - The shard's cell is present with its layout, and no leaf cell holds every shape twice
     - ``make test-handoff``: a layout without the shard, and the top merged with the shard's GDS as
       it stands (176 doubled cells)
   * - Hand-off SDC
     - ``make check-handoff-sdc`` (part of ``make handoff``)
     - Each level's SDC per mode and corner read in plain OpenSTA on the hand-off netlist, Liberty
       and SPEF: nothing sourced, every port delayed, no unconstrained endpoint, and each port's
       budget within 0.5 ps of the sign-off run's
     - ``make test-handoff-sdc``: the working SDC, which sources a file, a budget 5 ps off, and an
       output without its delay

The scan simulation has no cell delays beyond a short clock-to-output on the flops. It proves the
chains' connections, their inversion, the scan clock path through ``clock_mux`` and the clock
gates, and ``scan_en``. Shift timing at 100 MHz is judged by sign-off in the ``shift`` mode.

Hold cells are the kit's hold cells (HB*) and the buffers that repair names ``hold*``. The
outline is frozen, and the floorplan check fails a die other than 183.222 x 151.200 um and a
netlist that fills more than 53.5% of the frozen core. After the clock tree and repair the target
check allows up to 58%, the ceiling of the floorplan check.

CI runs the reset simulation, the scan simulation of the stitched shard and the bad cases of the
scan simulation, the reset simulation, the targets check and the shard's floorplan and design
checks. Three bad cases need the top's own layout, which CI does not build, and run by hand: the
top's floorplan check (``make check-damodar_peg-bad``, on the stitched placement), the leaf stage
(``make test-leaf-damodar_peg``) and the swap stage (``make test-swap-damodar_peg``), both on the
routed top. The floorplan check's bad case failed as it should on run top-06's databases, the leaf
stage's on run top-14's and the swap stage's on run top-08's. The hand-off checks'
bad cases (``make test-handoff``, ``make test-handoff-sdc``) also need the layouts and run by hand;
both failed as they should on runs top-08 and shard-09. The checks on routed databases and flat timing run with the full sign-off
(``make signoff``).

Testbench runs
--------------

Sign-off runs the top-level testbench at most twelve times, so one run can name several tests,
separated by commas (``+test=config,tick_boundary,tick_stall``). Each test starts with a reset. In
every test the bench fails when a ``_ready`` output or the cross port changes other than on a
rising edge of the logic's clock. Three tests check the timing of ``tick_period`` and of a reset
at the ports.

.. list-table::
   :header-rows: 1

   * - Test
     - What it checks
   * - ``tick_boundary``
     - ``tick_period`` writes accepted 4, 3, 2 and 1 cycles before a tick boundary, in the last
       cycle of a tick and in the first cycle of the next. Quotes under a limit of 0 ticks, each
       on an idle shard, are fresh only when no boundary falls from the edge that accepted them to
       the third edge after. Four of them around each boundary (4, 3 and 0 edges before it and 1
       after it) find the first boundary 820 edges after ``rst_n`` rises, and the two boundaries
       after each write at the new length.
   * - ``tick_stall``
     - A write of 64 taken while the skid waits behind a shard that its candidates stall with
       ``cross_ready`` low, then a quote of another shard under a limit of 10 ticks, which waits
       behind the write for 5,200 cycles. It is about 78 ticks old when it is evaluated, so it is
       stored stale and sends nothing.
   * - ``reset_phase``
     - ``rst_n`` falls 140 ps after a rising edge of ``core_clk``, and at 300 to 600, 650 to 1,050
       and 1,150 ps in steps of 50 ps, with requests held on every port and a candidate held at
       the cross port. The outputs keep their values until the third edge after the fall and are
       low from it, and nothing is taken until the ports open again. Transfers taken before that
       edge are discarded, and a probe of each shard's address 0 after the ports open finds
       nothing of the held requests.

Surviving mutants
-----------------

Sign-off's mutant draw at the top left four survivors. One of them, the tick pulse of
``config_decode`` without its reset, changes the outputs only in capture mode, and the reset run
now catches it. With ``test_mode`` high, ``rst_n`` acts without the synchronizer, so a reset can
last a single scan clock edge. The run puts one on the edge where the first tick fires. The pulse
then reaches shards 0 to 5 after their reset has ended, their time runs one tick ahead of the
stamps, and an add finds a quote stale one tick early under a limit of one tick. A pulse one edge
later leaves the mutant uncaught, as expected.

The other three were read against the RTL and the mutated netlist, and no output that they can
change was found. Each was also made by hand in a copy of the RTL. Every bench run passes on it, and
the shard's SRAM accesses (enable, write enable, address and write data) are the same as with the
RTL in every run. The runs cancel 100 reads in shard 7 and 139 in shard 5, where the two mutants
sit. This is an argument from reading and simulation, not a proof, and the draw is left as it is.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - ``rtl/capture_stage.sv`` line 151, ``read_killed`` held low in the capture load
     - The capture registers also load in the cycle where an idle-slot visit is cancelled. The
       cancelling event's own capture overwrites them one edge later. After a cancelling
       configuration event, the next event that reads the SRAMs comes at least three edges later
       and without a bypass, so it reloads them all. Until then they reach only the SRAM pins,
       with the SRAMs disabled.
   * - ``rtl/event_merger.sv`` line 197, bit 1 of the stamp scan's row count inverted
     - The scan visits its four rows in another order, still each row every four cycles. That
       moves, inside a four-cycle window, the rewrite of a stamp 32,768 ticks old, and such a
       quote is already stale under any limit and stored without its valid bit. Reaching that
       age also takes at least 2,097,152 cycles at the shortest tick.
   * - ``rtl/issue_control.sv`` line 149, ``issued_info[17]`` inverted
     - The register's hold path feeds back the inverted output, so the stored bit flips on every
       cycle without an issue. The capture stage reads it two edges after the issue, when it is
       right again, and the one case with an issue on the next edge is a cancelled idle-slot
       visit, which is not captured.
