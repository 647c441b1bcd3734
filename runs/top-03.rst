top-03: the top on shard-07's views, routed and signed off with misses
=====================================================================

Built with ``make final-damodar_peg NUM_CORES=8 TOP_CPUS=0-7`` on the views of run shard-07
(published latency 235 ps), then ``signoff run signoff/damodar_peg.toml -j 6 --record`` and
``make flat-timing``. Changes against top-02: clock nets that drive no register route on M6 and
M7, the trunk buffers stand 100 um apart along the trunk, and the taps are BUFx24.

Clock, SS, late derate::

    tree stage, placement wires:   shard pins 370.5 to 375.0 ps, top sinks 596.4 to 658.4 ps
    final stage, extracted wires:  shard pins 285.7 to 293.3 ps, top sinks 503.8 to 568.5 ps
    flat (make flat-timing):       insertion 588.2 ps (590), skew 85.9 ps (100)

The shard pins meet the plan's 320 ps for the first time (top-01: 335.8 to 359.4 ps), and flat
insertion and skew pass.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, SS
     - Hold WNS, FF
     - Slew pins over
   * - Global route, after repair
     - +92.1 ps
     - +8.3 ps
     - 0
   * - Sign-off, extracted
     - +97.1 ps
     - -0.14 ps (one endpoint)
     - 81, and one capacitance pin

Detailed routing took 62 minutes and left no violation. Sign-off passed 26 checks, DRC and LVS
among them, with IR drop 0.991% (limit 2.5%), skew 60 ps, power 11.7 mW, coverage 100% of lines
and 98.7% of branches, mutants 28 of 30 and 18 of 20 in control logic. It left slack and electrical
open and failed levels (see signoff/pending). Hold cells are 6.99% of the top's own area and 5.28%
with the shards; SLVT 7.48% and 12.02%. The scan shift simulation shifts a pattern through all 240
chains of the routed netlists.

Flat timing (excerpt in top-03-flat-timing.txt) misses setup by 126.9 ps on chain-end scan inputs
into shard 6, hold by 0.7 ps on the spine, boundary hold into shard 0 (8.1 ps against 15), and
the latency of each placement (259 to 271 ps against the published 235 ps).

The slew misses are inputs of placement buffers on long nets, which global routing with a 20%
margin did not show. An ECO stage (``make eco-damodar_peg``) repaired them on the extracted routes
(282 buffers, 31 hold buffers, hold +5.2 ps), but with only the 900 touched nets' wires removed
the router laid every net again over the kept wires and showed a million violations in its first
pass. It was stopped, and the stage now removes every wire; that version has not been run.
