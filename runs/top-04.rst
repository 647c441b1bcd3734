top-04: the closing run's top, on shard-08's views
==================================================

Built by ``make signoff`` on a clean clone of commit f812688, in an empty build folder, with eight
threads on fixed cores (``make final-damodar_peg NUM_CORES=8``), on the views of run shard-08
(published latency 272.7 ps at a 60 ps pin transition, 11.0 ps to the pin's loads). The same make
then ran ``signoff run signoff/damodar_peg.toml -j 8 --record`` after the shard's sign-off had
ended, and the project's checks.

Changes against top-03
----------------------

Top-03 read 81 pins over the slew limit on long M2 and M3 wires that global routing had not shown
(174 um of wire gave 470 ps). Repair now limits a wire to 100 um. Hold is repaired with a 15 ps
margin at global route, and paths across the shard boundaries carry 30 ps of hold uncertainty in
both repairs, so that boundary hold keeps the specification's 15 ps in flat timing. The top is
balanced to the latency that the shard's views stage publishes, read from the shard's build
folder, and every top ``detailed_placement`` may move a cell 2,000 sites and 400 rows.

Earlier attempts
----------------

The first attempt (commit d639161) stopped in chain stitching::

    [ERROR DPL-0036] Detailed placement failed.

on a buffer that repair with the 100 um wire limit had put over a shard (``wire24901``), beyond
the 27 um that detailed placement searches by default. That gave the displacement limit above.
The second attempt (commit 3c3df5d) reached detailed routing and was cut off there when its
machine was replaced. Its stages up to global routing gave exactly the figures below.

Results
-------

Clock, SS, late derate::

    tree stage, placement wires:  shard pins 370.8 to 373.4 ps, top sinks 635.0 to 692.6 ps
    final stage, extracted wires: shard pins 290.9 to 300.4 ps, top sinks 535.5 to 610.5 ps
    flat (make flat-timing):      insertion 609.2 ps (590), skew 75.2 ps (100), placements 270.3 to 274.2 ps

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold WNS, FF
     - Cells
   * - Repair after the tree
     - +66.8 ps
     - +3.7 ps
     - 53,842
   * - Global route, before repair
     - +68.0 ps
     - -5.4 ps
     -
   * - Global route, after repair
     - +75.2 ps
     - +13.2 ps
     - 55,952
   * - Final stage, extracted
     - +30.8 ps
     - +3.7 ps
     - 47,170
   * - Sign-off, extracted
     - +33.8 ps
     - +3.7 ps
     - 47,162 placed

Global routing had no overflow. Detailed routing took 93 minutes (62 in top-03), its last
iterations on 20 violations in a few stubborn tiles, and ended with none. The final stage's cell
count leaves out 205,087 fill, decap and tap cells.

The final stage reads four pins over their limits::

    _26556_/A1                            320.00  333.07  -13.07 (VIOLATED)
    u_shard_5/core_clk                     60.00   72.36  -12.36 (VIOLATED)
    _26428_/Y                             320.00  326.35   -6.35 (VIOLATED)
    u_shard_1/core_clk                     60.00   66.17   -6.17 (VIOLATED)

Top-03 had 81. The two shard clock pins miss the 60 ps that the shard's views assume. Global
routing had already read them over (92.6 and 91.1 ps, and 70.8 ps at shard 7), and the egress
arbiter's scan enable pins up to 344.9 ps, so the repair there did not reach the clock pins, which
the clock tree stage drives and later repair leaves alone. The top's ECO stage, which would repair
them on the extracted routes, reroutes every net and was not run.

Sign-off
--------

The make's sign-off (``signoff run signoff/damodar_peg.toml -j 8 --record``, 66 minutes) ended::

    SIGNOFF FAIL damodar_peg (not signed off): 26 passed; failed: slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Slack itself passed every item. It failed on the stale row that signoff/pending still held from
top-03 (``nothing fails under the pending row damodar_peg:slack: remove the row``), because the
command reads the pending list when it starts, and the row had been removed only after the final
stage, a minute after the sign-off had started. Clocks failed on a miss that no row listed::

    fail slew/func/TT: 70.416 ps (at most 60), g_return[7].u_return_link.data[0][105]$_DFFE_PP_/CLK; 11 of 10732 pins over

Electrical was open, with the four pins above and a new item::

    fail port_buffers: 46 ports meet logic with no buffer or pad between: scan_in[48], scan_in[49], ...

The same databases were then signed off once more with the pending list that was then committed
(``signoff run signoff/damodar_peg.toml -j 7``, no record): ::

    SIGNOFF OPEN damodar_peg (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Every check but those two passes, levels included, now that the shard's sign-off ends first.

Setup at SS is +33.8 ps on a chain-end input (``scan_in[225]`` to ``u_shard_7/scan_in[9]``) in
``func``. Top-03's sign-off read +97.1 ps there while flat timing read -126.9 ps; the shard's model,
now characterized at the stated pin transitions, shows the path, and the path is met as a real one
rather than made an exception. Hold at FF is +3.7 ps (``g_return[1].u_return_link.data[0][7]`` to
``u_egress_arbiter.entry[0][871]``). Static drop is 1.358% on ``VDD`` and 1.058% on ``VSS`` against
2.5%, now with each shard's current (231.3 mW in all, 27.3 mW per shard from its own run). DRC and
LVS pass, skew at sign-off is 70 ps, port register skew 44.6 ps. Coverage is 100% of lines and
98.7% of branches. Mutants: 28 of 30 and 18 of 20 in control logic, with survivors in
``config_decode`` (reset of ``tick_pulse``), ``capture_stage`` (``read_killed``), ``event_merger``
(``scan_row`` increment) and ``issue_control`` (``issued_info[17]``); they have no better test yet.

Flat timing
-----------

``make flat-timing`` (excerpt in top-04-flat-timing.txt) meets setup and hold in every mode at
SS and FF for the first time: func setup +21.1 ps at SS (inside shard 1), hold +3.8 ps at FF on
the path that the top's sign-off names, within 0.1 ps of it. Boundary hold passes into every shard
(17.3 ps into shard 0 at FF, against 15). The eight placements read 270.3 to 274.2 ps against the
published 272.7 ps, so the latency convention now agrees. Two rows fail::

    insertion, latest (late)                609.2      440.9   <= 590.0  FAIL
    u_shard_5 clock pin transition          102.9      101.0    <= 60.0  FAIL

All eight clock pin transitions read 78.3 to 102.9 ps at SS. The insertion follows the published
latency: the pins see the clock at about 300 ps and the shard adds 272.7 ps, where the budget
allows 240 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-03 on shard-07
     - top-04 on shard-08
   * - Top sign-off verdict
     - FAIL (levels), slack and electrical open
     - OPEN, clocks and electrical (second run)
   * - Setup, top sign-off and flat (SS)
     - +97.1 ps and -126.9 ps
     - +33.8 ps and +21.1 ps
   * - Hold, top sign-off and flat (FF)
     - -0.14 ps and -0.7 ps
     - +3.7 ps and +3.8 ps
   * - Boundary hold into shard 0, flat (FF)
     - 8.1 ps
     - 17.3 ps
   * - Placement latencies against the published one
     - 259.2 to 270.5 ps against 235 ps
     - 270.3 to 274.2 ps against 272.7 ps
   * - Flat insertion and skew (SS)
     - 588.2 ps and 85.9 ps
     - 609.2 ps and 75.2 ps
   * - Slew and capacitance pins over
     - 81 and 1
     - 4 and 0, 11 clock pins over 60 ps at TT
   * - Static drop, worst rail
     - 0.991% (no shard current)
     - 1.358% (every shard's current)
   * - Hold cells, top's own area
     - 6.99%
     - 8.39%


What stays open
---------------

- Flat insertion (609.2 ps). The top's late gated branches (rows 1 and 2, up to 610.5 ps) set it
  as much as the shard's published 272.7 ps (shard-08), whose cure, a grid that lets the tree's
  buffers stand in the SRAM channels, was not tried.
- The transition at the shard clock pins (up to 102.9 ps flat, 72.4 ps in the top's sign-off
  against 60 ps). The taps drive the pins beside the row roots.
- Two data pins over 320 ps, 11 return-link clock pins over 60 ps at TT, and 46 chain-end ports
  without a buffer.

The top's ECO stage mends every item above before routing, but three tries could not route it
(run eco-02), so top-04 stays the release's top.

Release run
-----------

``make signoff`` ran again on a clone of commit 79e6970, with the closing run's build folder. No
input of a layout stage had changed since f812688, so every stage of both levels was kept, and
the run repeated the sign-off of both levels and the project checks. The testbench had gained
the capture-mode reset test of the tick pulse in between.

.. list-table::
   :header-rows: 1

   * - Figure
     - Closing run (f812688)
     - Release run (79e6970)
   * - Shard verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed (1,971 s)
   * - Top verdict
     - SIGNOFF FAIL (stale pending row), then OPEN on a second run
     - SIGNOFF OPEN, 27 passed, open clocks and electrical (4,027 s)
   * - Top mutants, all and control
     - 28 of 30 and 18 of 20
     - 29 of 30 and 18 of 20 (survivor 12 now caught by the reset run)
   * - Top coverage, lines and branches
     - 100% and 98.7%
     - 100% (611 of 611) and 100% (226 of 226)
   * - Top setup at SS, hold at FF
     - +33.8 ps, +3.7 ps
     - +33.8 ps, +3.7 ps
   * - Power, die
     - 231.3 mW, 310,330 um2
     - 231.3 mW, 310,330 um2

The three surviving mutants are argued in *Damodar-PEG project checks* (Surviving mutants). The
record check compares the figures with runs/signoff.csv when the run does not write them. It
passed in the closing run's second sign-off, which did not write, and it is N/A in a run with
``--record``, so the release run counts 27 passed against 28.
