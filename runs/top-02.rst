top-02: the top on shard-05's views, to global routing
======================================================

Built from commit d80d229 with ``make final-damodar_peg NUM_CORES=8 TOP_CPUS=0-7`` and
``SHARD_LATENCY=220``, on the views of run shard-05. It reached global routing. Detailed routing
was stopped twice: the first time the kernel ended it for lack of memory (34 GB for the top's
router beside the 15 GB of shard-06's router, on a 47 GB machine); the second run was stopped
unfinished, since it could not reach the final stage before this session closed. No GDS, no
extraction, no sign-off and no flat timing come from this run, so the top's sign-off figures stay
those of top-01.

Changes against top-01
----------------------

- Clock: the trunk runs 6 um west of the spine's middle and the H's arms 6 um east of it, the
  taps are BUFx16f, and the trunk, H and tap nets take double spacing.
- Scan: after the tree, each half of each of the 48 chains takes its flops leaf by leaf. Hops
  between leaves fell from 8,212 to 3,704.
- Global route: repair with 20% slew and 10% capacitance margins and a 10 ps hold margin.

A trial of the same changes on shard-04's views, with double width as well as spacing on the
clock's trunk nets, read 323 to 327 ps at the shard pins on placement parasitics; its wide wires
broke the kit's rectangles-only rule in the shard, and width is no longer doubled.

Figures (estimates)
-------------------

Clock tree stage, placement parasitics with the clock on M5, SS::

    shard pins: 376.6 to 380.8 ps, spread 4.2 ps    (top-01: 366.8 to 372.0 ps)
    top sinks: 590.2 to 648.7 ps, spread 58.5 ps    (top-01: 657.4 to 710.7 ps)
    shard registers at pin arrival + 220 ps: 596.6 to 600.8 ps
    flat estimate, the shards' own spread left out: insertion 648.7 ps, skew 58.5 ps

Repair after the tree (placement parasitics)::

    setup WNS +118.2 ps at SS; hold WNS +4.3 ps at FF
    hold cells 3,634 (370.9 um2), 5.6% of the top's own cell area    (top-01: 8,174, 11.6%)

Global routing, on its parasitics::

    before repair: setup WNS +97.3 ps at SS; hold WNS -1.1 ps, TNS -4.2 ps at FF
    after repair:  setup WNS +97.3 ps at SS; hold WNS +9.6 ps at FF; no slew, capacitance or
                   fanout violation    (top-01: +56.0 ps and -5.6 ps)

In top-01 the shard pins read 10 to 35 ps less once extracted than at the tree stage, so this
trunk is likely to reach them between about 345 and 370 ps: still over the plan's 320 ps. The
estimate does not see double spacing.
