top-06: a driver for each row's shard pins, and the chain ends repaired with margin (closing run)
==================================================================================================

The closing run: ``make signoff`` at commit a43bd29 in the project's checkout, with eight threads on
fixed cores (``scripts/signoff_all.sh``). No input of the shard's stages had changed since run
shard-09, so its layout and views were kept and its sign-off ran again; the top's stages ran again
from the clock tree, whose script had changed, and the top's sign-off and the project's checks
followed.

Changes against top-05
----------------------

- Clock tree stage (``flow/damodar_peg/cts.tcl``): each row's two shard pin buffers hang on a
  ``BUFx12f`` of their own beside the split, fed from the arm, and the split drives only the two
  taps. In top-05 the split drove the taps and all four pin buffers of its side, 45 fF over about
  260 um, and its wire took 17 to 22 ps to the pin buffers, with 70 to 82 ps of slew at their
  inputs.
- Global routing stage: the setup repair holds the chain-end paths 80 ps inside their budgets, by
  raising the SDC's 125 ps outside delays on ``scan_in`` and ``scan_out`` for the repair alone. It
  keeps its buffers (``-skip_buffer_removal``), and the slew repair runs again after it.
- ``make signoff`` runs the scan shift simulations, the reset simulation and the targets check
  beside the top's sign-off, and flat timing after it.

Attempts
--------

Probes on top-05's databases, in scratch sessions:

- Shard pins, on top-05's global routes (full global route in each probe): top-05 as built
  326.7 to 331.0 ps; a ``BUFx12f`` for each row's pins 319.4 to 323.5 ps; a ``BUFx16f`` there
  321.8 to 325.8 ps (it loads the arm more); with the arms also ``BUFx16f`` 321.8 to 327.2 ps; with
  the pin buffers 15 um in from the spine's edges 315.5 to 324.5 ps (a spread of 9 ps) and the
  transition at shard 0's pin 35.7 ps against 29.0 ps (44.6 ps at 25 um in). On the extracted
  top-05, a ``BUFx24`` at the split made the pins 2 ps later, and ``BUFx24`` pin buffers on top of
  that 6 ps later still.
- Chain ends: the path ``scan_in[228]`` to shard 7's ``scan_in[12]`` read +77.0 ps on placement
  estimates and +64.3 ps on global routes, where extraction had read +4.6 ps and flat timing
  -2.9 ps. The margin of 20 ps first written would therefore have repaired nothing; the first start
  of this run was stopped during the repair after the tree and started again with 80 ps.

The first full build with 80 ps (commit 593d108) routed with no violation, but its setup repair
at global route removed 34 buffers on the chain-end wires into shard 7 and left four of its chain
pins over the 100 ps that the shard's model allows, on the global routes already (the stage's
electrical report, which was not read before routing)::

    u_shard_7/scan_in[17]   1264.95 ps at global route,  776.44 ps extracted
    u_shard_7/scan_in[9]     745.56 ps,                  477.06 ps
    u_shard_7/scan_in[18]    379.76 ps,                  461.32 ps
    u_shard_7/scan_in[22]    300.72 ps,                  160.20 ps

The shard's timing model gives each input a scalar setup and hold constraint, independent of the
slew at the pin, so removing a buffer on such a wire looked like pure gain to the repair. That
build's final stage read setup +35.8 ps and hold +4.7 ps, shard pins 290.5 to 295.2 ps, and top
sinks 537.3 to 576.3 ps. Its sign-off was stopped in its first minute, and the repair was changed
(commit a43bd29) before global routing ran again.

Build
-----

The stages that the closing run kept were built by the two stopped starts, with the same scripts:
the clock tree stage at commit af7ee47 and the repair after it at commit 593d108. Global routing
(28 minutes), detailed routing (102 minutes) and the final stage ran at commit a43bd29.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold WNS, FF
     - Cells
   * - Global route, before the clock edits and repair
     - +41.0 ps
     - -4.3 ps
     - -
   * - Global route, after them
     - +68.8 ps
     - +10.9 ps
     - 56,790
   * - Final stage, extracted
     - +60.1 ps
     - +5.3 ps
     - 48,008

The chain-end repair on the global routes found six endpoints under the 80 ps margin, all chain
pins of shard 7, worst ``scan_in[9]`` at -14.2 ps, and met them by resizing nine cells (eight to a
faster threshold voltage), with no buffer removed. The slew repair after it added six buffers on
four long wires. The stage's electrical report was empty. Global routing had no overflow, and
detailed routing ended with no violation after 9 optimization passes.

Clock, SS, late derate (final stage, extracted wires)::

    shard pins:  291.2 to 296.2 ps, spread 5.0 ps    (top-05: 294.6 to 299.6 ps)
    top sinks:   537.6 to 577.4 ps                   (top-05: 533.9 to 579.3 ps)
    shard registers at pin arrival + 272.7 ps: 563.9 to 568.9 ps

The pins came 3.4 ps earlier at the latest extracted, against 9.8 ps on the global routes (318.9 to
323.7 ps, against 326.7 to 333.5 ps in top-05). The final stage reads no slew, capacitance or
fanout pin over its limit.

Sign-off
--------

``signoff run signoff/peg_shard.toml`` (run shard-09's layout, 38 minutes beside the top's build)::

    SIGNOFF PASS peg_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/damodar_peg.toml`` (67 minutes, after the shard's)::

    FAIL  slack        58 of 60 items passed, 502 s
            fail removal/shift/SS: -0.000605 ns (at least 0), rst_n to u_reset_sync.meta$_DFF_PN0_/RESETN; 2 of 2 endpoints miss, by 0.0012 ns in all
            fail removal/capture/SS: -0.000605 ns (at least 0), rst_n to u_reset_sync.meta$_DFF_PN0_/RESETN; 2 of 2 endpoints miss, by 0.0012 ns in all
    SIGNOFF FAIL damodar_peg (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: setup +57.5 ps at SS (the chain-end input ``scan_in[228]`` into shard 7,
on the shard's model), hold +5.3 ps at FF, no slew, capacitance or clock slew pin over (top clock
slew 37.7 ps at TT), port register skew 17.5 ps, 231.4 mW, IR drop 1.358% on ``VDD`` and 1.058% on
``VSS``, die 310,330 um2, no DRC.

The removal miss: in ``shift`` and ``capture`` at SS, ``rst_n`` (0 ps outside, from the mean
register arrival, 500.2 ps early) reaches the synchronizer's ``RESETN`` through three buffers at
628.7 ps, and the synchronizer's clock arrives late at 587.7 ps, behind row 1's ungated root with
nine delay buffers, with 33.6 ps of removal time. It passes at TT (+5.0 ps) and FF (+12.1 ps). The
functional SDC declares ``rst_n`` false for hold, and the flow repairs hold in that mode only, so
no stage sees this check; top-05 met it because its synchronizer was clocked earlier. The fix is
to repair hold with the test modes' constraints as well, or to give the reset's three buffers the
slower threshold voltage of their footprint, which a routed database takes without new routing. A
scratch session to measure the second crashed without a message and was not repeated.

Project checks
--------------

Scan shift simulation of both levels (240 of 240 chains), the reset simulation and the targets
check passed; they ran beside the top's sign-off.

Flat timing
-----------

``make flat-timing`` on the sign-off netlists and SPEF of both levels (excerpt in
top-06-flat-timing.txt)::

    func slow     setup +21.2 ps   hold +17.2 ps
    func fast     setup +242.0 ps  hold +5.3 ps
    shift slow    hold +2.9 ps (rst_n to u_reset_sync.meta)
    capture slow  hold -2.1 ps (rst_n to u_reset_sync.meta)   FAIL
    insertion 588.8 ps at SS (590; top-05 592.3 ps), skew 59.5 ps at SS and 82.2 ps at FF (100)
    eight placements 263.7 to 264.7 ps against the published 272.7 ps; pin transitions 49.6 to 54.0 ps (60)
    boundary hold at FF at least 34.4 ps (15)

The chain-end path into shard 7 that read -2.9 ps in top-05 no longer limits func setup, whose
worst path now lies inside shard 3 (+21.2 ps, as in the shard's own sign-off). Insertion passes by
1.2 ps; it is set by the shards' latest leaf behind the latest pins (row 1, 296.2 ps). The one
miss is the reset removal that the top's sign-off also reads, and both stand in signoff/pending.

``make signoff`` ended with ``5 passed, 0 open, 2 failed``: the top's sign-off and flat timing,
whose misses were written into signoff/pending only after the run.
