top-07: threshold-voltage swaps for the reset's removal in the test modes (closing run)
=======================================================================================

The closing run: ``make signoff`` at commit 617776c in the project's checkout, with eight threads
on fixed cores (``scripts/signoff_all.sh``). No input of the shard's stages had changed since run
shard-09, and no input of the top's stages up to detailed routing since run top-06, so those were
kept by their content keys. The new swap stage and the final stage ran, then both sign-offs, the
project's checks and flat timing.

Change against top-06
---------------------

Run top-06 failed one check at the top: removal at SS in ``shift`` and ``capture``, ``rst_n`` to
the reset synchronizer's ``RESETN`` pins, -0.6 ps. The functional SDC declares ``rst_n`` false for
hold, and every repair of the flow times ``func`` alone, so no stage saw the check.

A new stage, ``5_3_swap`` (``flow/damodar_peg/swap.tcl``, ``make swap-damodar_peg``), sits between
detailed routing and the final stage. It extracts the routed top once, then times each test mode
in an OpenROAD session of its own on those parasitics, and on every path under 8 ps of hold at SS
or FF gives one cell the slower threshold voltage of its footprint (SL to L, L to R), where the
setup slack through the cell exceeds 60 ps both in the mode and in ``func``. The kit's three
variants of a cell differ only in their implant layers, so no pin or wire moves and nothing is
routed again. A last session per mode, ``func`` included, reads setup and hold, and the stage
fails under 0 ps of setup or 3 ps of hold in any mode.

Stage report (``5_3_swap.txt``), 5 minutes on eight threads::

    swap: after, func: setup 57.5 ps at SS, hold 23.8 ps at SS, 5.3 ps at FF
    swap: before, shift: setup 1277.4 ps at SS, hold 1.6 ps at SS, 5.4 ps at FF
    swap: pass 1, wire24471 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_R (endpoint u_reset_sync.meta$_DFF_PN0_/RESETN, hold 1.6 ps, setup through it 1094.9 ps)
    swap: after, shift: setup 1268.3 ps at SS, hold 8.4 ps at SS, 8.1 ps at FF
    swap: before, capture: setup 1268.3 ps at SS, hold 5.9 ps at SS, 5.3 ps at FF
    swap: pass 1, wire15703 BUFx16f_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_L (endpoint u_reset_sync.meta$_DFF_PN0_/RESETN, hold 5.9 ps, setup through it 1094.9 ps)
    swap: pass 1, place15987 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_R (endpoint u_egress_arbiter.entry[1][1699]$_DFFE_PP_/D, hold 6.1 ps, setup through it 979.9 ps)
    swap: 30 short paths found with no cell to swap (listed in build/damodar_peg/reports/5_3_swap_capture_repair.log)
    swap: after, capture: setup 1263.0 ps at SS, hold 10.7 ps at SS, 5.3 ps at FF
    swap: after, func: setup 57.5 ps at SS, hold 23.8 ps at SS, 5.3 ps at FF
    swap: after, shift: setup 1263.0 ps at SS, hold 13.1 ps at SS, 9.6 ps at FF

The 30 paths without a swap are the ``func`` hold paths at FF between 5.3 and 8 ps into
``u_egress_arbiter`` and ``u_spine_2``, which ``capture`` times alike; none of their cells has
60 ps of functional setup slack and a slower variant, and they pass sign-off as in top-06.

What was tried first, in scratch sessions on top-06's routed database:

- The three modes as scenes of one session (``read_sdc -mode``, ``define_scene``): one
  ``report_checks`` through ``rst_n`` did not finish in 20 minutes and was stopped.
- ``report_checks -from rst_n`` in a one-mode session did not finish in 30 minutes either; the
  stage reads the removal through ``find_timing_paths`` to the endpoints.
- With the SDC read before the SPEF, the removal read +8.1 ps at SS in ``shift``: the SDC's port
  budgets count from the clock's mean arrival, which is then taken on estimated wires. With the
  SPEF first it read +1.6 ps in ``shift`` and -0.9 ps in ``capture``, against the sign-off's
  -0.6 ps in both. The stage reads the SPEF first.
- The first working version crashed (signal 11 in ``Path::minMax``) on path objects kept across a
  second search; the stage now takes names from each search at once.

The stage's bad case, ``make test-swap-damodar_peg`` (checks without swaps on top-06's routed
database), failed as it should: ``shift`` and ``capture`` under 3 ps of hold. The top's
floorplan check's bad case, ``make check-damodar_peg-bad``, also failed as it should.

Final stage
-----------

Unchanged from top-06 within the report's precision: setup +60.1 ps at SS, hold +5.3 ps at FF,
48,008 cells, no slew, capacitance or fanout pin over, shard pins 291.2 to 296.2 ps and top sinks
537.6 to 577.4 ps, detailed routing with no violation.

Sign-off
--------

``signoff run signoff/peg_shard.toml`` (run shard-09's layout, beside the top's build)::

    SIGNOFF PASS peg_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Shard setup +21.1 ps at SS, hold +7.2 ps at FF.

``signoff run signoff/damodar_peg.toml`` (64 minutes, after the shard's)::

    PASS  slack        60 of 60 items passed, 394 s
    SIGNOFF PASS damodar_peg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Removal of ``rst_n`` at the synchronizer: +11.0 ps at SS, +12.1 ps at TT, +16.3 ps at FF in both
test modes (top-06: -0.6, +5.0, +12.1 ps). Setup +57.5 ps at SS, hold +5.3 ps at FF, no slew or
capacitance pin over, clock slew 37.7 ps at TT, port register skew 17.5 ps, 231.4 mW, IR drop
1.358% on ``VDD`` and 1.058% on ``VSS``, die 310,330 um2, no DRC.

Project checks
--------------

Scan shift simulation of both levels, the reset simulation and the targets check passed beside the
top's sign-off.

Flat timing
-----------

``make flat-timing`` on the sign-off netlists and SPEF of both levels (excerpt in
top-07-flat-timing.txt)::

    func slow     setup +21.2 ps   hold +17.2 ps
    func fast     setup +242.0 ps  hold +5.3 ps
    shift slow    hold +14.4 ps (rst_n to u_reset_sync.meta; top-06 +2.9 ps)
    capture slow  hold +9.5 ps (rst_n to u_reset_sync.meta; top-06 -2.1 ps)
    insertion 588.8 ps at SS (590), skew 59.5 ps at SS and 82.2 ps at FF (100)
    eight placements 263.7 to 264.7 ps against the published 272.7 ps; pin transitions 49.6 to 54.0 ps (60)
    boundary hold at FF at least 34.4 ps (15)

Every row passed. Insertion still passes by 1.2 ps only, short of the 580 ps of the integration
notes' budget: it is set by the shards' latest leaf behind the latest pins (row 1, 296.2 ps), and
this run changed nothing in the clock.

``make signoff`` ended with ``7 passed, 0 open, 0 failed`` (about 2 hours, most of it the top's
sign-off), and ``runs/signoff.csv`` holds the figures that both sign-offs recorded.
