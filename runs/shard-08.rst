shard-08: frozen outline, port buffers at their pins, views at the stated pin transitions, ECO stage
====================================================================================================

Built by ``make signoff`` on a clean clone of commit 27f305d, in an empty build folder, with
eight threads on fixed cores (``make views-peg_shard NUM_CORES=8``). The top of run top-04 reads
its views. This is the closing run's shard.

Cause and change
----------------

Run shard-07 missed the slew limit on one net. Hold repair had put a weak delay cell (HB2xp67)
on port ``bc_data[136]``, ahead of the port's input buffer, which global placement had pulled
62 um from its pin. The placement stage now moves every buffer that ``buffer_ports`` made back
beside its pin before repair, holds them during ``improve_placement``, and no port may meet a
hold cell first (``buffer_bare_inputs`` puts a plain buffer ahead of it). Global routing repairs
slew once more after hold repair::

    place: 513 port buffers moved beside their pins
    ports: 391 input ports given a buffer again        (after the tree's hold repair)

Flat timing of runs top-03 and shard-07 read 628 ps in one of those hold cells inside shard 6
(``u_shard_6/hold7579``, driven over a long top wire), where the shard's timing model, written with
no transition at its pins, saw none of it. The shard's constraints now state the transitions that
the top guarantees at its pins (60 ps at ``core_clk``, 100 ps at data inputs). The views stage
writes the models at those transitions in place of the driving cells, 20 ps at data inputs in the
fast view, and puts them on every input pin as ``max_transition``, so that the top's repair and
sign-off hold the pins to them. The published latency is measured at the 60 ps clock transition.

The outline is now fixed in the floorplan script (core 181.062 x 149.040 um), and the floorplan
check reports the utilization that the netlist gives inside it (52.9%).

A new stage, ``5_3_eco``, extracts the routed shard and passes it on when setup and hold meet (hold
at least 5 ps at FF) and no pin is over its slew or capacitance limit. Otherwise it repairs slew,
setup with a 10 ps margin and hold, legalizes, and routes the shard again.

First attempt
-------------

The first closing attempt (commit d639161) replaced the shard's driving cells by the input
transitions. ``signoff run --early`` in CI then failed the sdc check on every input::

    FAIL  sdc          26 of 29 items passed
            fail driver/func: bc_data[0], bc_data[100], bc_data[101] and 426 more: no set_driving_cell for both edges, min and max

and, with data inputs driven again and only the clock on a transition,
``core_clk: no set_driving_cell for both edges, min and max``. That run was stopped in detailed
routing. The driving cells are back in every shard SDC, and the transitions stand beside them as
settings that only the views stage applies.

ECO stage and the router
------------------------

On shard-07's routed database the ECO's repair found the slew net and 64 hold endpoints under the
boundary margin. With the wires of only the 1,809 touched nets removed, the router's first pass
ended with 574,308 violations; removing the guides of the other nets as well gave 574,451. The
router lays every net again in its first pass over the wires that the nets keep, so the stage now
removes every signal wire and routes the whole shard on the new guides. That is a full detailed
route (34 minutes here), not an ECO that keeps the untouched wires, and it stays open as such.

Results
-------

In this run detailed routing ended with no violation, and the extracted database came in short::

    before the ECO: setup WNS -3.5 ps at SS, hold WNS -1.9 ps at FF, 0 slew and capacitance pins over
    after the ECO: setup WNS 21.1 ps at SS, hold WNS 7.2 ps at FF, 0 slew and capacitance pins over
    243 nets touched by the repair, every signal net rerouted

The repair inserted 4 buffers, resized 13 cells and added 59 hold buffers.

Sign-off (``signoff run signoff/peg_shard.toml -j 4 --record``, 38 minutes) gave SIGNOFF PASS with
28 checks passed, the first pass of the shard::

    figures: ... power_mw=27.302 period_ns=1.25 setup_slack_ns=0.021147 hold_slack_ns=0.007235 ...
    SIGNOFF PASS peg_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - shard-07
     - shard-08
   * - Verdict
     - OPEN (electrical, one net)
     - PASS
   * - Setup WNS, SS
     - +3.8 ps
     - +21.1 ps
   * - Hold WNS, FF
     - +5.1 ps
     - +7.2 ps
   * - Slew and capacitance pins over
     - 2
     - 0
   * - Static drop, worst rail
     - 0.50% (3.47 mV, VSS)
     - 0.43% (2.98 mV)
   * - Published latency (mean, earliest, latest)
     - 234.8, 210.1, 280.9 ps (ideal pin)
     - 272.7, 248.1, 301.6 ps (60 ps at the pin)
   * - Sign-off clock latency and skew
     - 250 ps, 66 ps
     - 273 ps, 52 ps
   * - Delay buffers ahead of early leaves
     - 772
     - 1,261
   * - Power (testbench workload)
     - 26.3 mW
     - 27.3 mW
   * - Hold cells, share of cell area
     - 4.97%
     - 5.48%
   * - SLVT share
     - 12.67%
     - 12.34%
   * - Utilization, routed
     - 54.97%
     - 55.38%

Coverage is 100% of lines and branches and every mutant is caught (both 100%). The target check
passes all four targets (least SRAM power 2.290 mW, typical-only view).

What stays open
---------------

The clock tree is worse than shard-07's on the same structure. With the port buffers back at the
pins, the placement moved the root's quadrants 47 and 19 um out of the SRAM channels again, the
leaves' means spread further, and 1,261 delay buffers (772 in shard-07) balance them. The published
latency, 272.7 ps at the 60 ps pin transition, misses the specification's 240 ps and its "about
220 ps". The cure named for it, a grid that carries the channel rows so that the tree's buffers can
stand in the channels, was not tried in this run. The top's tree balances to the published figure,
so flat insertion moves with it (run top-04).
