Damodar-PEG design review
=========================

The architecture of Damodar-PEG was reviewed before design work by working concrete cases through
it and recomputing its budgets. Each row is a case that failed, with its fix and the run that
covers it. Rows R1 to R8 come from the first review, and rows S1 to S5 from a second review of the
fixed architecture. *Damodar-PEG specification* describes the design after all the fixes, and
names the rows where they apply.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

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
     - ``test=idle_gaps``, spine link model
   * - R2
     - A same-symbol hazard stalled issue for a slot. Uniform symbols then gave 3,984 events per
       1,000 cycles against 3,990, and one price change on all four feeds for one symbol took 16
       cycles of its shard instead of 8.
     - Serious
     - The capture stage takes the previous event's write data on a same-symbol hit, so events
       issue every two cycles whatever their symbols.
     - ``test=workload``, ``test=same_symbol``, read-update loop model
   * - R3
     - With ``cross_ready`` low for 200 cycles a shard kept issuing while its egress credits ran
       out, so a candidate reached the out stage with no room and was dropped or overran the
       buffer.
     - Serious
     - Issue reserves a candidate place for every quote or add and stalls when none is free. The
       place is freed at the cross stage when nothing crosses. The egress buffers cover the credit
       loop.
     - ``test=cross_stall``, read-update loop model
   * - R4
     - Staleness was checked only when an event arrived, so a feed that went quiet kept its bid and
       an expiry that moved the pegs sent no candidate. A 16-bit tick wrapped, so a 66 ms old bid
       read as 500 ticks old, and the zeros of the SRAM sweep read as fresh quotes with a zero ask.
     - Serious
     - Each source has a valid bit that the sweep clears. An age scrub visits every symbol well
       inside one tick wrap, clears expired sources and re-evaluates. The longest unnoticed expiry
       is 655 us.
     - ``test=expiry``, ``test=sip_fallback``, ``test=tick_wrap``, ``test=startup``
   * - R5
     - The clock budgets did not add up. 340 ps to the shard pin, 220 ps of shard latency, 20 ps
       of placement error and 20 ps of spread gave 600 ps of insertion, and the skew split allowed
       140 ps between the quote ingress and cross output registers.
     - Serious
     - 320 ps to the shard pins, at most 240 ps of published latency, shard sinks within 20 ps of
       their mean, placements within 5 ps, top registers within 20 ps of the shard span. This gives
       580 ps of insertion and 90 ps of skew.
     - Flat timing script at SS and FF
   * - R6
     - Bumps 100 um apart per rail could not hold the top's drop. Scaled from measured ASAP7 grids,
       the SRAMs alone gave 2.3% to 3.9%. The SRAM Liberty also gives about 2.3 mW at 800 MHz,
       not 2.0 mW.
     - Serious
     - Bumps 50 um apart per rail as 16 um pads over M9, 1.6 um straps on M8 and M9, and the 3%
       shared as 0.5% in the shard and 2.5% at the top. Each SRAM counts at least 2.0 mW.
     - ``signoff`` ir at both levels, SRAM power script
   * - R7
     - The 18-cycle latency ignored the even-slot issue. A quote reaching issue on the odd parity
       took 19 cycles and left no margin.
     - Minor
     - A shard with no event in flight issues on the next edge whatever its parity.
     - ``test=latency`` at both parities in rows 0 and 3
   * - R8
     - A one-cycle reset pulse cleared the router's credit counters a cycle before the shard, so a
       credit sent just before reset was counted after it and a queue could take one event too
       many.
     - Minor
     - ``reset_sync`` stretches every reset to at least 16 cycles, longer than any credit loop or
       link flush.
     - ``test=reset_pulse``, spine link model
   * - S1
     - With the cross port stopped, every candidate place was taken, so the scrub could not visit.
       An expiry found then lost its candidate, or visits stopped long enough for a stored age to
       wrap and read as fresh.
     - Serious
     - A visit needs no place to clear valid bits and write the new NBBO. Without a place it sets
       a pending flag, and the symbol is re-evaluated at its next add, quote or visit that finds a
       place.
     - ``test=cross_stall_expiry``, read-update loop model
   * - S2
     - Five independent skids let one port run ahead of another while the router stalled. An add
       accepted after a quote of the same symbol on another port could then reach the shard first
       and be priced at the old pegs.
     - Serious
     - One skid holds whole cycles of all five lanes, and every ``*_ready`` comes from one flop.
     - ``test=port_order``, spine link model
   * - S3
     - A loaded shard had no idle slots, so the scrub fell a whole round behind and then took 256
       forced visits back to back, stopping the shard for about 512 cycles.
     - Serious
     - Deadlines are spread over the round, 1,024 cycles apart, and at most one forced visit is
       taken in 512 slots.
     - ``test=workload``, read-update loop model
   * - S4
     - When the SIP was stale as well as every direct feed, the NBBO and the pegs were undefined.
     - Serious
     - With no fresh source the NBBO is invalid and so are the pegs. Nothing is priced or crossed.
     - ``test=sip_fallback``
   * - S5
     - A quote held in the ports during back-pressure was stamped when it reached the shard, so an
       old quote was taken as new.
     - Serious
     - Each transfer is stamped in its accepting cycle, and the stamp travels through the spine and
       the input queue. Ages saturate at 32,768 ticks while an event waits.
     - ``test=stamp_hold``
