shard-07: root and quadrant buffers out of the SRAM channels
===========================================================

Built from commit d2dc7de in a clean build folder with ``make views-peg_shard`` (4 threads on
fixed cores), then ``signoff run signoff/peg_shard.toml -j 4 --record``. The top of run top-03 reads
its views. Detailed routing took 50 minutes and ended with no violation.

Cause and change
----------------

In shard-06 the worst static drop (5.4 mV on VDD, 0.765%) sat at the quadrant buffer
``cts_quadrant_507`` in the 8 um channel between two SRAMs, and the root and the other quadrant
buffer were the next peaks. The rows in those channels are short and their rails end at the SRAM
halos, so a BUFx24 there has little grid around it. The stage now moves the root and both
quadrant buffers to the nearest place 5 um clear of every SRAM (``tree_clear_all``), while branch
buffers still only leave the band of their nearest SRAM::

    cts: cts_quadrant_507 moved 44.6 um clear of every macro
    cts: cts_quadrant_509 moved 19.7 um clear of every macro
    cts: cts_root_510 moved 7.6 um clear of every macro

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - shard-06
     - shard-07
   * - Static drop, VDD
     - 0.765% (5.4 mV)
     - 0.42% (2.91 mV)
   * - Static drop, VSS
     - 0.694%
     - 0.50% (3.47 mV, limit 3.5 mV)
   * - Setup WNS, SS
     - +21.9 ps
     - +3.8 ps
   * - Hold WNS, FF
     - +4.1 ps
     - +5.1 ps
   * - Published latency (mean, earliest, latest)
     - 218.1, 194.3, 245.7 ps
     - 234.8, 210.1, 280.9 ps
   * - Sign-off clock latency and skew
     - 234 ps, 47 ps
     - 250 ps, 66 ps
   * - Delay buffers ahead of early leaves
     - 281
     - 772
   * - Hold cells, share of cell area
     - 3.63%
     - 4.97%
   * - Power (testbench workload)
     - 25.2 mW
     - 26.3 mW
   * - Slew pins over 320 ps
     - 0
     - 2

The move fixed the drop but cost the clock. Both quadrant buffers now stand further from their
leaves, so the leaf means before balancing spread wider (least 240.3, median 257.3, 95th percentile
305.2, most 324.4 ps). The balancing step pads early leaves to the late ones and put 772 delay
buffers in, which raised the published mean from 218 to 235 ps (plan: about 220, at most 240) and
the latest sink to 281 ps. The seven SRAM clock pins read 252.7 to 263.9 ps. With a BUFx4 driving
``core_clk`` the mean is 269.1 ps.

The worst setup path now launches from a high-fanout register behind two of those delay buffers
(``ctsd_delay_1223``, ``ctsd_delay_1224``) under quadrant 508 and ends at
``u_issue_control.issued_payload[19]`` under quadrant 509, which leaves +3.8 ps.

The drop peak has moved to a leaf buffer beside an SRAM edge row near (102, 93) um, and VSS sits
0.03 mV under its limit. IR passed; it was reported as failed only because its pending row had
nothing left to fail, and that row is gone.

Open
----

Sign-off failed electrical on one net at SS in every mode: ``hold6561/Y`` 340 ps and
``input39/A`` 343 ps against 320 ps. The placer had pulled the input buffer of ``bc_data[136]``
62 um from its port towards its register, and hold repair then put a weak delay cell
(HB2xp67) between them, 29 um from the port. Global routing already showed it (376 ps) and its
slew repair did not touch it. The fix is an ECO on the routed shard (a stronger or moved delay
cell), which is not written yet. It changes the shard's views, so the top would be rebuilt.

The other 25 checks passed, among them DRC, LVS, equivalence, slack in every mode, coverage
(100% lines and branches) and mutants (28 of 30 caught in the full draw, 19 of 20 in control
logic). A second sign-off of the same GDS, with the new tests and the IR row gone, gave SIGNOFF
OPEN on electrical alone, with mutants 30 of 30 and 20 of 20. The project's checks on the routed database: hold cells 4.97%,
SLVT 12.67% of cells, utilization 54.97%, least SRAM power 2.290 mW, and the scan shift
simulation shifts a pattern through all 24 chains.

Not tried: bringing the quadrant buffers back towards their leaves at a place between the channel
and the logic, or M5 straps at a finer pitch over the channels, either of which might give the
latency back without the drop.
