Damodar-PEG design review
=========================

The architecture of Damodar-PEG was reviewed before design work by working concrete cases through
it and recomputing its budgets. Each row is a case that failed, with its fix and the run that
covers it. Rows R1 to R8 come from the first review, and rows S1 to S5 from a second review of the
fixed architecture. *Damodar-PEG specification* describes the design after all the fixes, and
names the rows where they apply.

The bench runs named in the last column are the ``test`` settings of the top-level testbench, which
``signoff`` runs at both levels on the RTL in every CI run and on the netlists in ``make signoff``.
The two Murphi models of *Protocol models* run in ``make model``, outside CI, and flat timing runs
in ``make signoff``. A row marked partly has a part that no run reaches.

.. list-table::
   :header-rows: 1
   :widths: 4 32 7 27 30

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A spine stage was clock-gated whole on an empty beat. After a beat for one shard and some
       idle cycles, the held stage kept ``bc_valid`` high, so the shard queued the same quote again
       on every cycle, and credit pulses that met a held stage were lost or counted repeatedly. The
       router then deadlocked or overfilled a queue.
     - Serious
     - Only the 448 data bits are gated and load on a beat with an event. The valid and credit bits
       load on every cycle, and the valid bits clear on an empty beat.
     - Bench ``test=bursts``: 300 bursts with idle gaps of up to 150 cycles, a third of them to one
       shard only, then a full-rate stretch in which a lost or doubled credit shows. Spine link
       model in ``make model``, which fails on this case when the valid bits are gated with the
       data (*Protocol models*, section Can the models fail).
   * - R2
     - A same-symbol hazard stalled issue for a slot. Uniform symbols then gave 3,984 events per
       1,000 cycles against 3,990, and one price change on all four feeds for one symbol took 16
       cycles of its shard instead of 8.
     - Serious
     - The capture stage takes the previous event's write data on a same-symbol hit, so events
       issue every two cycles whatever their symbols.
     - Bench ``test=workload`` (same-symbol bursts across the four feeds, figure
       ``events_per_kcycle``, goal at least 3,990), ``test=latency`` (figure
       ``same_symbol_spacing_cycles``, goal at most 4) and ``test=function`` (busy symbols sharing
       one shard on every lane). Read-update model in ``make model``, where every read must see
       the latest write.
   * - R3
     - With ``cross_ready`` low for 200 cycles a shard kept issuing while its egress credits ran
       out, so a candidate reached the out stage with no room and was dropped or overran the
       buffer.
     - Serious
     - Issue reserves a candidate place for every quote or add and stalls when none is free. The
       place is freed at the cross stage when nothing crosses. The egress buffers cover the credit
       loop.
     - Bench ``test=backpressure``: six spells of 200 to 1,500 cycles with ``cross_ready`` low under
       crossing traffic, then one shard stalled until the ports close. Every candidate is checked
       per symbol against the reference model, so a lost, repeated or reordered one fails.
       Read-update model (place and egress credit accounting, no candidate lost).
   * - R4
     - Staleness was checked only when an event arrived, so a feed that went quiet kept its bid and
       an expiry that moved the pegs sent no candidate. A 16-bit tick wrapped, so a 66 ms old bid
       read as 500 ticks old, and the zeros of the SRAM sweep read as fresh quotes with a zero ask.
     - Serious
     - Each source has a valid bit that the sweep clears. An age scrub visits every symbol well
       inside one tick wrap, clears expired sources and re-evaluates. The longest unnoticed expiry
       is 655 us.
     - Bench ``test=expiry`` (expiries that only the scrub finds, SIP fallback, start-up),
       ``test=scrub`` (stored ages read right across two scrub rounds) and ``test=function``
       (swept zeros never count as fresh). Partly: no run reaches a wrap of the 16-bit tick,
       which takes 4.2 million cycles at the shortest tick, so the bound on stored ages rests on
       the argument in *Damodar-PEG specification*, section Time and ageing.
   * - R5
     - The clock budgets did not add up. 340 ps to the shard pin, 220 ps of shard latency, 20 ps
       of placement error and 20 ps of spread gave 600 ps of insertion, and the skew split allowed
       140 ps between the quote ingress and cross output registers.
     - Serious
     - 320 ps to the shard pins, at most 240 ps of published latency, shard sinks within 20 ps of
       their mean, placements within 5 ps, top registers within 20 ps of the shard span. This gives
       580 ps of insertion and 90 ps of skew.
     - ``make flat-timing`` (in ``make signoff``): insertion, skew and each placement's mean
       latency against the published one, at SS and FF. Met in run top-14 on shard-13, with
       insertion 550.9 ps, skew 78.4 ps at SS and 69.2 ps at FF, and placements 185.6 to 186.2 ps
       against the published 191.8 ps. The shard's latest sink is 21.7 ps after its mean, the
       placements lie 5.6 to 6.2 ps from the published latency and the latest top register is
       27.2 ps after the latest shard sink, so three budgets of the fix are missed
       (*Damodar-PEG specification*, section Budgets).
   * - R6
     - Bumps 100 um apart per rail could not hold the top's drop. Scaled from measured ASAP7 grids,
       the SRAMs alone gave 2.3% to 3.9%. The SRAM Liberty also gives about 2.3 mW at 800 MHz,
       not 2.0 mW.
     - Serious
     - Bumps 50 um apart per rail as 16 um pads over M9, 1.6 um straps on M8 and M9, and the 3%
       shared as 0.5% in the shard and 2.5% at the top. Each SRAM counts at least 2.0 mW.
     - ``signoff`` ir at both levels, with the bumps that ``make bumps-damodar_peg`` writes, and
       the SRAM power check of ``make targets-peg_shard`` (each SRAM at 2.0 mW or more). The drop
       passed in runs shard-08 (0.426% and 0.367% against 0.5%) and top-04 (1.358% and 1.058%
       against 2.5%, with every shard's current), and the least SRAM power in run shard-08 was
       2.290 mW, an estimate from the typical-only view.
   * - R7
     - The 18-cycle latency ignored the even-slot issue. A quote reaching issue on the odd parity
       took 19 cycles and left no margin.
     - Minor
     - A shard with no event in flight issues on the next edge whatever its parity.
     - Bench ``test=latency``: quotes on every shard accepted on even and odd edges in turn, during
       the first scrub lap and after it (figure ``quote_to_cross_cycles``, goal at most 19).
   * - R8
     - A one-cycle reset pulse cleared the router's credit counters a cycle before the shard, so a
       credit sent just before reset was counted after it and a queue could take one event too
       many.
     - Minor
     - ``reset_sync`` stretches every reset to at least 16 cycles, longer than any credit loop or
       link flush.
     - Bench ``test=reset``: one-cycle pulses in mid-traffic and between edges, requests waiting for
       the first cycle with ready high, and every input queue filled to its credit limit after
       each reset. A one-edge reset in capture mode on the edge of the first tick, after which
       the time of every shard must restart with the stamps. Spine link model with reset, which
       fails with a one-cycle stretch (*Protocol models*, case M2).
   * - S1
     - With the cross port stopped, every candidate place was taken, so the scrub could not visit.
       An expiry found then lost its candidate, or visits stopped long enough for a stored age to
       wrap and read as fresh.
     - Serious
     - A visit needs no place to clear valid bits and write the new NBBO. Without a place it sets
       a pending flag, and the symbol is re-evaluated at its next add, quote or visit that finds a
       place.
     - Bench ``test=expiry``: shard 5 is stalled with every place taken when its scrub visit comes,
       and the pending symbol must re-evaluate at its next quote. Read-update model (pending flag
       and place accounting).
   * - S2
     - Five independent skids let one port run ahead of another while the router stalled. An add
       accepted after a quote of the same symbol on another port could then reach the shard first
       and be priced at the old pegs.
     - Serious
     - One skid holds whole cycles of all five lanes, and every ``*_ready`` comes from one flop.
     - Bench ``test=function`` (quotes of one symbol on several ports in one cycle, a quote with an
       add in one cycle) and ``test=backpressure`` (an add held behind a stall, then a later quote
       of its symbol on another port). Spine link model (order per shard across lanes with the
       router stalled).
   * - S3
     - A loaded shard had no idle slots, so the scrub fell a whole round behind and then took 256
       forced visits back to back, stopping the shard for about 512 cycles.
     - Serious
     - Deadlines are spread over the round, 1,024 cycles apart, and at most one forced visit is
       taken in 512 slots.
     - Bench ``test=scrub`` (shard 6 busy on every slot, so its visit comes by force at the
       deadline) and ``test=workload``, whose measured window includes the forced visits. The
       read-update model allows more forced visits than one in 512 slots, so it covers this case
       only in part.
   * - S4
     - When the SIP was stale as well as every direct feed, the NBBO and the pegs were undefined.
     - Serious
     - With no fresh source the NBBO is invalid and so are the pegs. Nothing is priced or crossed.
     - Bench ``test=expiry``: every source stale, then an add sees an invalid NBBO and nothing is
       priced until a fresh SIP quote arrives.
   * - S5
     - A quote held in the ports during back-pressure was stamped when it reached the shard, so an
       old quote was taken as new.
     - Serious
     - Each transfer is stamped in its accepting cycle, and the stamp travels through the spine and
       the input queue. Ages saturate at 32,768 ticks while an event waits.
     - Bench ``test=backpressure`` (a quote accepted under a 3-tick limit and held in the block for
       1,500 cycles must be stale when it issues) and ``test=expiry`` (stamps through every input
       queue entry). Partly: no run holds an event for 32,768 ticks (2.1 million cycles at the
       shortest tick), so the saturation of ages is not exercised.
