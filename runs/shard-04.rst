shard-04: second routed shard, the one handed to the top
========================================================

This run took the changes of shard-03 from the power grid on (``make views-peg_shard``) and ran
``signoff run signoff/peg_shard.toml --record``. Its views are the ones that the top read.

Clock tree
----------

With the quadrant level the tree stage read a mean late arrival of 334 ps (314 to 361 ps) on
placement parasitics. On the routed and extracted shard, without a driving cell on the clock
port, the mean late arrival at the 5,304 registers and SRAM clock pins is 289.7 ps (265.1 to
380.8 ps), so the shard publishes 290 ps. Sign-off, with the SDC's driving cell, read::

    clock_latency_ns 0.305   clock_skew_ns 0.111   clock_slew_ps 53.9

The plan's budget is about 220 ps and at most 240 ps, so the published latency misses it by
50 ps. Every sink passes six cells after the port at 35 to 50 ps each at SS (0.63 V), and the port
wire to the root at the core's centre costs another 50 ps. The skew of 111 ps has two parts:
the balancing delay buffers were sized on placement parasitics, and sign-off compares late
arrivals against early ones with the 5% derates.

Sign-off
--------

SIGNOFF FAIL, 24 checks passed. The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - shard-03
     - shard-04
     - Cause
   * - slack
     - setup -8.6 ps, hold -2.1 ps
     - setup +35.0 ps, hold -3.3 ps (19 endpoints, SRAM write enables and data)
     - hold repaired on estimated parasitics with 8 ps of margin
   * - electrical
     - 2 slew pins
     - 75 scan-enable pins at 440 ps against 320 ps, and ``scan_in[23]`` with no input buffer
     - a BUFx10 drives 107 scan-enable pins, and extraction adds more wire than the estimate
   * - ir
     - 0.502%
     - 0.641% on VDD, 0.678% on VSS, against 0.5%
     - the peak lies at the clock pads and delay buffers near (57, 93) um; denser M5 straps did not help
   * - structure, gatesim, record
     - fail
     - pass
     - allow lists, the bench's clock power-up fix, ``--record``

Equivalence, LVS, DRC (0 violations), routing (0 violations), coverage (100% lines and
branches), mutants (27 of 30 over all, 19 of 20 in control logic) and the bench passed. Power was
24.1 mW. The project's checks on this database: 24 of 24 chains shift a pattern through, hold
cells take 7.20% of cell area, SLVT 12.30% of cells, utilization 54.65%, and every SRAM draws at
least 2.289 mW.

An ECO stage on the routed database, repair on its own extraction and an incremental route,
was tried and stopped: the router's first pass found 1.36 million markers, since the session
had no global routing guides for the unchanged nets. The misses above stay open.
