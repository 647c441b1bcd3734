Protocol models
===============

Two Murphi models check the protocols that the RTL must get right before it is written: the
spine link that carries events from the ingress skid to the shard input queues and brings their
credits back, and the read-update loop of one shard. Both are clocked models, in which one rule
firing is one edge of ``core_clk`` and every register takes its next value from the values
before the edge. Environment inputs (port requests, issue stalls, ``cross_ready``, reset, and the
outcome of the NBBO and cross tests) are chosen freely on every edge. Each model runs at the
smallest size at which requests collide.

``make model`` builds both with rumur (Debian package ``rumur``), compiles the C that rumur
writes with ``-O2 -mcx16``, and runs each verifier on two threads under a five-minute limit. A
run that reports an error, times out or crashes fails. The target is not part of CI.

Spine link model
----------------

``models/spine_link.m`` holds the ingress skid, the symbol router with one credit counter per
shard, one spine stage in each direction, each shard's link register, input queue and
``bc_credit`` output, and ``reset_sync`` with its 16-cycle stretch and the row reset register
that delays each shard's reset by one cycle.

.. list-table:: Size
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Shards
     - 2
     - 8
   * - Lanes
     - 2 (one quote lane and the order lane)
     - 5
   * - Input queue
     - 2 entries
     - 16
   * - Skid
     - 2 entries of whole cycles
     - 2
   * - Spine stages
     - 1 each way
     - 4 - r down, the same up
   * - Reset stretch
     - 16 cycles
     - 16
   * - SRAM sweep before the initial credits
     - 2 cycles
     - 256
   * - Resets in mid-traffic
     - 2 after the power-on reset
     -

The order lane can carry an event for one shard, a configuration packet that names both shards,
or a code 3 word that names none. The spine stage loads its data bits only on a beat that carries
an event, and loads its valid and credit bits on every edge. While the stage is stopped its data
bits are held undefined in the model, so that any read of them without a valid bit fails the run.
Each event carries a sequence number per shard it names and the number of resets seen so far.

The model checks:

* no event lost, repeated or reordered per shard (which covers per-symbol order), and no event
  from before a reset issued after the shard's own reset;
* credit conservation: while neither the top nor the shard is in reset, the router's counter,
  the credits in flight, the events in flight and in the queue, and the initial credits not yet
  sent add up to the queue depth, so no credit is lost or counted twice;
* no input queue or skid overflow, no router counter above the queue depth;
* no port ready while the top is in reset, no transfer accepted in reset, and no event reaching a
  shard that is in reset;
* no deadlock: every state can drain the link and reopen the ports without another reset
  (rumur liveness), and rumur's own check for states with no way out.

Read-update model
-----------------

``models/read_update.m`` holds one shard from its input queue to the cross port: issue on even
slots with the idle re-phase, the stages from issue to cross with the read at t and the write at
t+3, the bypass into the capture stage, the SRAM sweep after reset, the age scrub with idle and
forced visits and the pending flag, candidate reservations, the candidate queue, ``xc_valid``,
one return stage each way, the egress buffer, ``xc_credit`` and the shard's egress credit counter.

All seven SRAM words of a symbol are modelled as one word holding a version number and the
pending flag, and every event that names a symbol writes all of it back at t+3. The checker gives
each issued event the version that it must read, and compares it at the capture stage. The NBBO
change of a quote or scrub visit and the cross result of a re-evaluation are free choices, so
every combination is tried.

.. list-table:: Size
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Symbols
     - 2, scrubbed in turn
     - 256 per shard
   * - Input queue
     - 2 entries, one arrival per edge
     - 16, up to five per beat
   * - Candidate places
     - 1
     - set at RTL freeze
   * - Egress buffer and credits
     - 1
     - 6
   * - Return stages
     - 1 each way
     - r + 1

The model checks:

* data: every read sees the latest write of its symbol, through the SRAM or the bypass, and the
  bypass always has a writer of the same symbol;
* the single-port SRAM never reads and writes at one edge, and is not used during the sweep;
* no event reads the SRAM before the sweep has written its address;
* per-symbol order of candidates, and no candidate lost or repeated while ``cross_ready`` is low
  for any time;
* place accounting (free places, reservations in flight and queued candidates add up to the
  number of places), every quote and add holds a place, and every candidate holds one;
* egress credit accounting and no egress buffer overflow;
* no deadlock: with no new arrivals or scrub visits and ``cross_ready`` high whenever a candidate
  waits, the shard is empty within 40 edges. Rumur's liveness check could not finish at this size
  within five minutes, so this bounded drain takes its place.

What the models leave out
-------------------------

The spine model leaves out the return link and ``xc_credit`` (the read-update model holds one
stage of them), stamps, ``bc_tick`` and the age saturation in the skid, more than one row, and
three of the four quote lanes. The length of the SRAM sweep does not change the link protocol, so 2 cycles stand
in for 256.

The read-update model leaves out:

* a reset in mid-traffic. Only the power-on reset and its sweep are in ``make model``. One run
  with a reset in mid-traffic and the SRAM contents made undefined by it passed with 4,117,092
  states in 297 s, too close to the limit to keep. That run had an earlier form of the drain
  check, which read the egress buffer after the edge instead of before it.
* two candidate places and a deeper egress buffer. With two places and a mid-traffic reset the
  run passed 12.28 million states without an error and was stopped at ten minutes.
* the merger writing several lanes in one edge, which the spine model covers.
* prices, staleness and tick arithmetic, which only decide whether the NBBO changes and whether a
  candidate results, and the limit of one forced scrub visit per 512 slots. Any edge may make the
  next address overdue, which allows more forced visits than the design.
* the output skid register of the egress arbiter (folded into the buffer) and the one-cycle lag
  of the shard's reset behind the top on the return link.

Decisions
---------

Writing the models needed these rules, which the design takes as part of its specification:

* A shard is idle for the re-phase when no event sits in the issue, read, capture or nbbo stage,
  so that the write of the last event has happened before a read on the other parity.
* The bypass compares with the event issued in the previous slot only. A slot edge that issues
  nothing clears the compare, and a configuration event never matches. The bypass carries the
  whole word, pending flag included.
* Every event that names a symbol writes all its words back at t+3, unchanged words included, so
  that the bypass is correct for every SRAM. Per-SRAM write enables are allowed only if the
  capture stage takes the bypass per SRAM as well.
* A scrub visit takes a place at issue if one is free. Whether it re-evaluates is decided at the
  nbbo stage, and without a place it only writes the cleared valid bits, the NBBO and the pending
  flag.
* Issue sees the free places as counted at the start of the cycle. A place freed at the cross
  stage or by a candidate leaving on ``xc_valid`` can be taken at the next edge.
* A candidate goes from the cross stage straight to ``xc_valid`` when the candidate queue is empty
  and an egress credit is held, so the shard keeps its ten cycles from link to out. A place is
  held until its candidate leaves on ``xc_valid``.
* Every ready flop loads from the synchronizer output that loads the stretch counter, not from
  the stretched reset, so ready falls at the edge where the internal reset rises (case M1).

Cases found
-----------

Each case below is a counterexample found while the models were written. Each is a test for the
top-level testbench.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing sequence
     - Fix in the design
     - Test
   * - M1
     - Ports open and idle. ``rst_n`` falls, the synchronizer output goes low, and the internal
       reset rises at the next edge. The ready flop loads "not in reset" at that same edge from
       the old reset value, so ``*_ready`` is high for the first cycle of the internal reset and a
       transfer in that cycle is accepted by a skid that is in reset (invariant "ports closed in
       reset").
     - The ready flops load from the synchronizer output, the same signal that loads the stretch
       counter. The same rule holds for the flop that drives ``cross_valid``.
     - Hold ``_valid`` high on every port and pulse ``rst_n`` at several phases. ``*_ready`` and
       ``cross_valid`` must be low at every edge at which the internal reset is high, and no event
       offered in those cycles may take effect after the reset.
   * - M2
     - With the stretch cut to one cycle, a shard still in its initial credits sends a pulse in
       the cycle where the top is in reset and the shard is not yet (the row register delays it).
       The shard then resets and starts its initial credits again, while the old pulse enters the
       spine stage after the top's reset has ended, so the router counts one credit more than the
       queue holds (invariant "credit conservation").
     - The 16-cycle stretch of ``reset_sync``, which outlasts the row register and every spine
       stage of the credit path. The model passes with a stretch of 2 at its single stage.
     - A one-cycle ``rst_n`` pulse during the initial credits and one in mid-traffic, then a burst
       that fills one shard's queue. No queue may overflow, and a request in the first cycle with
       ``_ready`` high must be accepted.

M2 is the design review's reset case, confirmed by running the spine model with the stretch set
to one cycle. The read-update model found no counterexample at the size above.

Can the models fail
-------------------

A check that cannot fail proves nothing, so each model was run once with a bug put into a copy
of it under ``build/model/`` (not part of the repository).

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Result
   * - spine link
     - the valid bits of the spine stage gated with its data, as in the design review's first case
     - "credit conservation" fails after 27 edges (816 states)
   * - spine link
     - the router waits for one credit more than the beat needs
     - deadlock (20,497 states)
   * - spine link
     - reset stretch of one cycle
     - "credit conservation" fails (case M2)
   * - read-update
     - the capture stage never takes the bypass
     - "a read misses the latest write" after 6 edges (11,673 states)
   * - read-update
     - a reservation is never freed when no candidate results
     - "place accounting" fails (96,984 states)
   * - read-update
     - cancels and configuration events never issue
     - "pipeline drains" fails after 43 edges (136,647 states)

Runs
----

Both models run on two threads. Times are wall clock on the project machine.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``spine_link``
     - 294,813
     - 2,245,178
     - 25 s
     - no error
   * - ``read_update``
     - 2,160,734
     - 27,750,834
     - 149 s
     - no error

The first spine model held the stopped stage's data and counted sequence numbers from reset. It
passed with 14,237,499 states in 1,049 s, over the limit, so the held data was made undefined and
the sequence numbers are now kept relative to the next event that each shard expects, which keeps
every check and removes the counts from the state.
