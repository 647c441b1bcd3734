top-05: shard pin buffers, chain-end port buffers and the clock set again on the global routes
==============================================================================================

Built on the views of run shard-09 with ``make final-damodar_peg NUM_CORES=8 FLOW_CPUS=0-7
TOP_CPUS=0-7``, eight threads on fixed cores, in the build folder of the shard's run. The stages up
to the tree's repair ran at commit df2224e, global routing and detailed routing at commit 99e1ee8,
and the final stage at commit a0fd750; each later commit changed only the stages that ran again.
The shard's sign-off (run shard-09) ran beside the build, and the top's sign-off and the project's
checks ran after it by the same commands as ``make signoff``, but started by hand rather than by
that one make, so that the pending list could follow the final stage's reports.

Changes against top-04
----------------------

The fixes that the routed-top ECO stage could not route (run eco-02) now come before routing:

- Clock tree stage: each shard's ``core_clk`` pin gets a ``BUFx16f`` of its own at the spine's
  edge, fed from the H's split; the taps drive only the row roots.
- Chain stitching: every chain end of the shards gets a buffer beside its port (384 ports).
- Global routing stage (``flow/damodar_peg/clock_adjust.tcl``), before its repair: register clock
  pins over 50 ps at SS get a stronger driver, a split leaf, or, with one sink, their driver and
  its chain moved beside it; then every delay chain is lengthened or shortened to meet its row's
  pins plus the published latency. Slew margin at global route 35% (20% before).
- Final stage: every port's net carries its port's name (below).

Attempts
--------

A trial on the placed shard's abstract (with its clock pin's load and latency set to the routed
shard's by hand, in a scratch folder) found two faults before the real build: the new chain-end
buffers took the names that the tree stage uses to find the top's own chains (``scan: chain 48 has
no input net``), and a row with no ungated flops has no root. Inside the global routing stage,
``repair_design`` after the clock edits stopped with::

    [ERROR EST-0104] inconsistent parasitics state

Three probes on the same database showed that an edit made inside an incremental global route,
followed by a new global-route estimate, gave the error, and that a placement estimate ahead of the
global-route estimate cleared it; the stage now does that.

The first global route of the real build left one register clock pin at 72.3 ps at SS: row 0's
ungated root, a ``BUFx24`` at the tap, drove its one register 80 um away. Detailed routing was
stopped, the one-sink case was added (commit 99e1ee8), and global routing ran again.

The first sign-off of the routed top stopped in gate-level simulation::

    error final/build: the bench does not build: %Error: .../flat.sv:37711:16: Wire inputs its own output, creating circular logic (wire x=x)

Stitching had left each shard chain's old ``scan_out`` net under the port's name behind the new
port buffer, so the netlist wrote ``assign scan_out[N] = scan_port_N_out`` beside an inner net of the
same name. The final stage now renames such nets (243 port nets); no cell, pin or wire changed,
and the sign-off was started again on the new final stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold WNS, FF
     - Cells
   * - Repair after the tree
     - +86.8 ps
     - +3.6 ps
     - 54,079
   * - Global route, before the clock edits and repair
     - +34.9 ps
     - -4.6 ps
     - -
   * - Global route, after them
     - +51.5 ps
     - +10.3 ps
     - 56,725
   * - Final stage, extracted
     - +4.6 ps
     - +5.8 ps
     - 47,943

The clock stage on the global routes::

    leaves, round 0: 31 register clock pins over 50 ps at SS (worst 85.9 ps), 5 drivers one size up
    leaves, round 1: 5 pins over, 1 driver up, 4 split in two
    leaves, round 3: 1 pin over (72.3 ps), moved beside its one sink
    chains, round 0: registers -1.0 to +39.3 ps from their targets; 66 delay buffers removed
    chains, round 1: registers -9.7 to +10.9 ps from their targets; none added or removed

Global routing had no overflow. Detailed routing took 83 minutes and ended with no violation. The
final stage reads no slew, capacitance or fanout pin over its limit at SS or FF (four in top-04).

Clock, SS, late derate (final stage, extracted wires)::

    shard pins:  294.6 to 299.6 ps, transition 24.2 to 27.0 ps   (top-04: 290.9 to 300.4 ps, 50 to 72 ps)
    top sinks:   533.9 to 579.3 ps                                (top-04: 535.5 to 610.5 ps)
    register clock pins: at most 40.4 ps of transition             (top-04: 74 ps)

The pin buffers did not bring the pins earlier, against the 277 ps that run eco-02 estimated with
a fixed wire load on the split: the split now drives four pin buffers and two taps over 160 um, and
its wire set the arrival.

Flat timing
-----------

``make flat-timing`` on the sign-off netlists and SPEF of both levels (excerpt in
top-05-flat-timing.txt)::

    func slow   setup -2.9 ps   hold 13.0 ps   FAIL
    func fast   setup 208.3 ps  hold 5.8 ps
    insertion 592.3 ps at SS (590): FAIL; skew 58.7 ps (100)
    eight placements 263.8 to 264.8 ps against the published 272.7 ps; pin transitions 50.3 to 54.4 ps (60)
    boundary hold at FF at least 41.3 ps (15)

Insertion fell from 609.2 to 592.3 ps and now comes from the shard's latest leaf (301.6 ps after
its pin) behind the latest pins, no longer from the top's gated branches. The pin transitions now
pass. The setup miss is a chain-end input in functional mode, ``scan_in[228]`` to
``u_shard_7/link_data[284]``: its new port buffer took 37 ps ahead of 12 repair buffers up to the
north row, the top's own timing on the shard's model read +4.6 ps there, and flat timing 7.5 ps
less. Both stay in signoff/pending.

Project checks
--------------

Scan shift simulation of both levels and the reset simulation passed on the final databases.

Targets (``make targets-damodar_peg``) passed.

Sign-off
--------

``taskset -c 4-11 signoff run signoff/damodar_peg.toml -j 8 --record --out build/signoff/damodar_peg``
(67 minutes), after the shard's had ended, with the pending list of commit f4bd1a0::

    SIGNOFF PASS damodar_peg: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +7.4 ps at SS, hold +5.8 ps at FF, 231.34 mW, die 310,330 um2, 28,916 synthesized cells.
Electrical and clocks, open in top-04, pass. Flat timing, which the sign-off does not run, stays
open on insertion and one functional setup path (above).
