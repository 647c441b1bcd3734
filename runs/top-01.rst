top-01: first routed top level
==============================

This run took the top from synthesis to GDS on the views of run shard-04
(``make final-damodar_peg SHARD_LATENCY=290``, 8 threads on fixed cores), then ran
``signoff run signoff/damodar_peg.toml``.

Scan and placement
------------------

The 10,730 top flops were swapped for scan flops and stitched by location into 48 chains of at
most 224, with the two reset synchronizer stages left plain. The first placement after the scan
swap did not finish: the placer's timing repair re-estimated the 10,809-pin ``scan_en`` net
after every change and ran for over nine minutes. Splitting ``scan_en`` into 146 buffers by unit
before placement took the stage to 129 s.

Clock tree
----------

The first trunk reached the shard pins at 488 ps: synthesis had mapped ``clock_mux`` to an
AO21x1 (100 ps), and each LVT trunk stage took 43 to 48 ps at SS. An SLVT mux with a buffer
beside it and SLVT trunk buffers brought the pins to 348 ps at the tree stage. From the final
stage's report (extracted wires, SS)::

    shard pins: 335.8 to 359.4 ps, spread 23.5 ps
    top sinks: 606.6 to 701.8 ps, spread 95.2 ps
    shard registers at pin arrival + 290 ps: 625.8 to 649.4 ps

Against the plan, the pins are 16 to 39 ps over the 320 ps budget and 13.5 ps wider than the
10 ps spread, and the latest sink sits at 702 ps against the 590 ps insertion limit. The
shard's own 290 ps (against 240) accounts for 50 ps of that.

Routing
-------

Global route on M2 to M7 had no overflow, busiest layer M3 at 25.7%. Detailed routing needed
about 28 GB and ended with 0 violations (13,077 after the first pass, 2,280, 1,840, then 22,
2 and 0). Timing on the extracted top, with the shard's Liberty views::

    worst slack max 62.03
    worst slack min -22.31   (TNS -2,226.6 ps at FF)
    worst hold slack at FF on paths from the shards: 27.6 ps
    cells 43415, with 201421 fill, decap and tap cells besides

Hold repair ran on placement and global-route parasitics, so the top misses hold once extracted,
as the shard did.

Sign-off
--------

The full run (``signoff run signoff/damodar_peg.toml``, 8 cores) failed structure and crossings
on the reserved fields and the reset synchronizer, which were not yet listed; with the entries
both pass. It failed lvs (10 M2 wires and vias missing from the GDS) and routing (Min_Area and
Corner_Spacing markers, 'no wire has a patch'): the final stage had written the database and
DEF after extraction, which drops the router's patches. With the writes moved ahead of the
extraction, ``--only routing,lvs`` on the new final stage passes both (routing 6 of 6 items,
lvs 7 of 7). The other misses:

- slack: hold -17.4 ps at FF on 327 endpoints, from the return links into the egress arbiter;
- electrical: 124 pins over the 320 ps slew limit at SS (worst 492 ps), one pin 0.1 fF over its
  capacitance limit;
- the project's checks: the top's own hold cells take 11.65% of its cell area (7.92% with the
  shards), and flat timing misses insertion (752.5 ps), skew (147.9 ps), each placement's latency
  against the published 290 ps (317 to 332 ps), boundary hold into shards 0 and 1 (3.7 and
  11.9 ps at FF) and setup on a chain-end input (-151.8 ps). The excerpt of the flat timing
  report is kept beside this record.

The drc check (626 of the die's 3,128 windows, an hour) judged the same GDS without patches and
failed on V1 enclosure by M2 (27,451), corner spacing on M2 (198) and M3 (1,494) and the 10
missing wires, all of which the router's patches cover. The run's verdict was SIGNOFF FAIL, with
levels open because the shard is open, and record failing because the run had no ``--record``.

A second full run on the mended GDS (``signoff run signoff/damodar_peg.toml --record``, 8 cores)
passed drc (626 windows, 3,382 s; 492,216 markers lie in the 19 rules that stock blocks also
break and are not judged), structure, crossings, routing and lvs, and wrote the top's figures to
runs/signoff.csv. Its verdict was SIGNOFF FAIL with 25 checks passed: drc and record failed only
because their pending rows had nothing left to fail, and those rows are gone. Slack and
electrical stay open with the figures above, and levels stays open while the shard is.

Equivalence, the bench (16 runs, RTL and gate level), coverage, mutants, power, IR drop with the
plan's bumps, clocks, constraints and exceptions passed. All 240 chains shift a pattern through
on the routed netlists.
