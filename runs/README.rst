Runs
====

Each row is one run of the flow that decided something. Setup figures are at SS (0.63 V,
100 C) and hold figures at FF, both with 5% OCV, 10% on the SRAM, 40 ps setup and 8 ps hold
uncertainty. Placed figures have ideal clocks and parasitics estimated from placement, and the
SRAM has only a typical view, so every figure here is an estimate. Overflow is the global
placer's routing estimate, since nothing is routed yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`shard-01`
     - detailed placement
     - +171.0
     - 0
     - -14.4
     - 0.193
     - not routed
     - 14,242
   * - :doc:`shard-02`
     - detailed placement
     - +236.8
     - 0
     - -11.0
     - 0.195
     - not routed
     - 14,335
   * - :doc:`shard-02`
     - clock tree, no repair
     - -105.0
     - -282.1
     - -148.6 (SS)
     - 0.195
     - not routed
     - not taken
   * - :doc:`shard-03`
     - routed, signed off with misses
     - -8.6
     - -8.6
     - -2.1
     - 0
     - 0
     - 14,921
   * - :doc:`shard-04`
     - routed, signed off with misses
     - +35.0
     - 0
     - -3.3
     - 0
     - 0
     - 14,746
   * - :doc:`shard-05`
     - routed, signed off with misses
     - +19.6
     - 0
     - +5.3
     - 0
     - 0
     - 14,694
   * - :doc:`shard-06`
     - routed, signed off with misses
     - +21.9
     - 0
     - +4.1
     - 0
     - 0
     - 14,709
   * - :doc:`shard-07`
     - routed, signed off with misses
     - +3.8
     - 0
     - +5.1
     - 0
     - 0
     - 14,833
   * - :doc:`shard-08`
     - routed, ECO, SIGNOFF PASS
     - +21.1
     - 0
     - +7.2
     - 0
     - 0
     - 14,938 (global route, before the ECO)
   * - :doc:`shard-10`
     - routed, ECO, SIGNOFF PASS, release bars passed (release 1.1)
     - +11.7
     - 0
     - +7.2
     - 0
     - 0
     - 14,938 (global route, before the ECO)
   * - :doc:`shard-11`
     - routed, nothing for the ECO; sign-off failed only the record check (not recorded)
     - +47.2
     - 0
     - +6.0
     - 0
     - 0
     - 14,695 (global route)
   * - :doc:`shard-12`
     - routed, nothing for the ECO, SIGNOFF PASS, release bars passed (release 1.2)
     - +47.2
     - 0
     - +6.0
     - 0
     - 0
     - 14,695 (global route)
   * - :doc:`shard-13`
     - routed, shard-12's layout rebuilt, SIGNOFF PASS with the new testbench
     - +47.2
     - 0
     - +6.0
     - 0
     - 0
     - 14,695 (global route)

The closing run's ``make signoff`` at commit f812688 built run shard-08 again on a new machine,
with the same flow inputs, and gave the same figures and the same sign-off verdict. Run
:doc:`shard-09` built it once more on the next machine for the top of run top-05, again with the
same figures.

All runs are of peg_shard. WNS and TNS are those of functional mode. Routed rows give sign-off's
extracted figures (setup at SS, hold at FF), overflow from global routing and DRC from the router's
checker; their area is the design area that the flow reports. Shift and capture mode
have 5.6 ns of setup slack, and the same hold misses as functional mode. Placed rows' area is the placed
cells, taps and SRAMs, and their hold figures come before any hold repair. The clock tree row has
propagated clocks and times the slow corner alone.

.. image:: peg_shard_placed.png
   :width: 400

The picture shows the placed shard of run shard-02, made by ``make picture-peg_shard``. The
seven SRAMs stand along the north edge with the pins on the east edge.

Top runs
--------

Setup at SS and hold at FF as the top's sign-off reads them on the shard's timing model, and
flat over both levels where ``make flat-timing`` ran. The area is the die that sign-off reads.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - :doc:`top-01`
     - routed, signed off with misses
     - +62.0 (flat -151.8)
     - 0
     - -17.4
     - 0
     - 0
     - not recorded
   * - :doc:`top-02`
     - global route
     - +97.3
     - 0
     - +9.6
     - 0
     - not routed
     - not recorded
   * - :doc:`top-03`
     - routed, signed off with misses
     - +97.1 (flat -126.9)
     - 0
     - -0.14 (flat -0.7)
     - 0
     - 0
     - not recorded
   * - :doc:`top-04`
     - routed, SIGNOFF OPEN (clocks, electrical)
     - +33.8 (flat +21.1)
     - 0
     - +3.7 (flat +3.8)
     - 0
     - 0
     - 310,330

   * - :doc:`top-05`
     - routed, SIGNOFF PASS
     - +7.4 (flat -2.9)
     - 0 (flat -2.9)
     - +5.8 (flat +5.8)
     - 0
     - 0
     - 310,330
   * - :doc:`top-06`
     - routed, SIGNOFF FAIL (slack: reset removal in the test modes, -0.6 ps)
     - +57.5 (flat +21.2)
     - 0 (flat 0)
     - +5.3 (flat +5.3; removal -2.1 at SS in capture)
     - 0
     - 0
     - 310,330
   * - :doc:`top-07`
     - routed, SIGNOFF PASS
     - +57.5 (flat +21.2)
     - 0 (flat 0)
     - +5.3 (flat +5.3; reset removal +11.0 at SS, flat +9.5)
     - 0
     - 0
     - 310,330
   * - :doc:`top-08`
     - routed, SIGNOFF PASS; flat insertion missed
     - +34.3 (flat +20.4)
     - 0 (flat 0)
     - +8.1 (flat +7.2; reset removal +17.1 at SS)
     - 0
     - 0
     - 310,330
   * - :doc:`top-09`
     - routed, SIGNOFF PASS, release bars passed (release 1.1)
     - +44.0 (flat +11.7)
     - 0 (flat 0)
     - +8.0 (flat +7.2; reset removal +35.3 at SS, flat +31.1)
     - 0
     - 0
     - 310,330
   * - :doc:`top-10`
     - routed; the swap stage failed on input-port hold (capture -1.3 ps at FF)
     - 
     - 
     - 
     - 
     - 
     - 
   * - :doc:`top-11`
     - routed; sign-off failed only levels and record (shard run not recorded); flat timing passed
     - +71.0 (flat +47.2)
     - 0 (flat 0)
     - +8.1 (flat +6.2)
     - 0
     - 0
     - 310,330
   * - :doc:`top-12`
     - routed, SIGNOFF PASS, release bars passed (release 1.2)
     - +71.0 (flat +47.2)
     - 0 (flat 0)
     - +8.1 (flat +6.2; reset removal +34.6 at SS, flat +33.1)
     - 0
     - 0
     - 310,330
   * - :doc:`top-13`
     - routed, laid out again for the RTL repairs, SIGNOFF FAIL on clock slew at two pins (open)
     - +24.8 (flat +33.1)
     - 0 (flat 0)
     - +8.8 (flat +6.2; reset removal +24.5 at SS, flat +22.1)
     - 0
     - 0
     - 310,330
   * - :doc:`top-14`
     - routed, top-13 through the new leaf stage (three clock pins moved), SIGNOFF PASS, release
       bars passed (release 1.3)
     - +24.4 (flat +32.7)
     - 0 (flat 0)
     - +8.3 (flat +6.2; reset removal +24.4 at SS, flat +21.4)
     - 0
     - 0
     - 310,330

Run :doc:`eco-01` is a probe of the ECO stage on shard-08's routed database, not a build. Run
:doc:`eco-02` holds the three tries of the top's ECO stage on top-04's routed database, none of
which could be routed, so release 1.0's top is top-04. Release 1.1 is runs :doc:`shard-10` and
:doc:`top-09`, built from a clean checkout. Run :doc:`clock-01` reads where the clock
latency goes in shard-09 and top-08, and tries shard trees on shard-09's placement up to global
routing; it routes nothing. Run :doc:`clock-02` tries the top's leaf trees and reads both new
trees routed, in runs :doc:`shard-11`, :doc:`top-10` and :doc:`top-11` (release 1.2 work, not a
release; empty cells were not measured). Release 1.2 is runs :doc:`shard-12` and :doc:`top-12`,
built from a clean checkout, whose databases are byte for byte those of shard-11 and top-11.
Runs :doc:`shard-13` and :doc:`top-13` rebuild both levels for the RTL repairs of commit 57d6d9a:
the shard is shard-12's layout again, and the top is laid out anew. Run :doc:`top-14` takes
top-13's routed top through the leaf stage, which moves the three clock pins that top-13's sign-off
read over the slew limit, and through the swap and final stages again. Release 1.3 is runs
:doc:`shard-13` and :doc:`top-14` (``release-1.3-signoff.txt``).

.. image:: top-14_routed.png
   :width: 300

The picture shows the routed top of run top-14, made from its final database with
``flow/common/picture.tcl``. ``top-13_routed.png`` is that of run top-13, and
``damodar_peg_routed.png`` that of run top-12 (release 1.2).
