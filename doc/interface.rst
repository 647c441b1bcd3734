Damodar-PEG interface
=====================

Damodar-PEG takes normalized top-of-book quotes on four ports and orders on a fifth, keeps the
national best bid and offer (NBBO) of 2,048 symbols, reprices pegged orders from it and sends a
cross candidate whenever the best pegged buy of a symbol meets its best pegged sell. This document
gives everything that can be seen at the ports and in the configuration registers, in enough detail
to build a testbench from. Every port is synchronous to ``core_clk`` (800 MHz) in functional mode.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``quote0_valid`` .. ``quote3_valid``
     - in
     - 1
     - Quote transfer request. ``quote3`` carries the SIP, ``quote0`` to ``quote2`` the direct feeds.
   * - ``quote0_data`` .. ``quote3_data``
     - in
     - 80
     - Quote word
   * - ``quote0_ready`` .. ``quote3_ready``
     - out
     - 1
     - Port can accept. Driven by a flop and independent of the ``_valid`` inputs.
   * - ``order_valid``, ``order_data``, ``order_ready``
     - in, in, out
     - 1, 128, 1
     - Adds, cancels and configuration packets
   * - ``cross_valid``, ``cross_data``
     - out
     - 1, 128
     - Cross candidate
   * - ``cross_ready``
     - in
     - 1
     - Downstream can accept a candidate
   * - ``core_clk``
     - in
     - 1
     - Functional clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - Asynchronous reset, active low
   * - ``scan_clk``
     - in
     - 1
     - Scan clock, 10 ns, used when ``test_mode`` is high
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - Test controls, held low in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - one bit per chain
     - Scan chain ends, one pair per chain of the top and of each shard

A transfer happens on a rising edge of ``core_clk`` where ``_valid`` and ``_ready`` are both high.
The four quote ports and the order port share one ready condition, so their ``_ready`` outputs are
always equal. A source may raise ``_valid`` whatever ``_ready`` is, and may change or drop a request
that has not transferred. On the cross port the block keeps ``cross_valid`` high and
``cross_data`` stable until the transfer.

Words
-----

Symbols are 11-bit numbers. Prices are unsigned 32-bit counts of the minimum price increment
(the tick size of the instrument, not to be confused with the time tick below). A price of zero
means that side is absent. Pegs and cross prices are counted in half increments, so they carry one
bit more.

Quote word (80 bits)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``symbol``
     - Symbol number
   * - 15:11
     - reserved
     - Ignored
   * - 47:16
     - ``bid``
     - Best bid of this source, 0 for none
   * - 79:48
     - ``ask``
     - Best ask of this source, 0 for none

A quote replaces the whole previous quote of its source for the symbol.

Order word (128 bits)
~~~~~~~~~~~~~~~~~~~~~

Bits 127:126 hold the operation code: 0 add, 1 cancel, 2 configuration, 3 reserved. A word with
code 3 is accepted and has no effect.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Add
     - Cancel
   * - 10:0
     - ``symbol``
     - Symbol number
     - Symbol number
   * - 11
     - ``side``
     - 0 buy, 1 sell
     - 0 buy, 1 sell
   * - 14:12
     - ``slot``
     - Slot index on that side
     - Slot index on that side
   * - 16:15
     - ``peg``
     - 0 primary, 1 midpoint, 2 market, 3 reserved
     - Ignored
   * - 48:17
     - ``limit``
     - Limit price
     - Ignored
   * - 77:49
     - ``tag``
     - Order tag, returned in the cross word
     - Ignored
   * - 125:78
     - reserved
     - Ignored
     - Ignored

Each symbol has ``SLOTS_PER_SIDE`` buy slots and as many sell slots (4 in this build). An add
writes its slot and replaces whatever order was there. A cancel clears the slot. An add or cancel
whose slot index is ``SLOTS_PER_SIDE`` or more has no effect. An add with peg code 3 clears the
slot as a cancel does, and like a cancel it does not re-evaluate.

Configuration word
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:126
     - ``code``
     - 2
   * - 3:0
     - ``register``
     - Register index (table below)
   * - 31:16
     - ``value``
     - New value
   * - others
     - reserved
     - Ignored

.. list-table:: Configuration registers
   :header-rows: 1

   * - Index
     - Register
     - Width
     - Reset value
     - Meaning
   * - 0 to 3
     - ``stale_limit[source]``
     - 15 (value bits 30:16)
     - 1,000
     - Largest age, in time ticks, at which a quote of that source is still fresh
   * - 4
     - ``tick_period``
     - 16
     - 800
     - Length of one time tick in ``core_clk`` cycles. Values below 64 act as 64.
   * - 5 to 15
     - reserved
     -
     -
     - A write has no effect

A ``stale_limit`` write takes effect in arrival order. Every event accepted in a later cycle sees
the new value, and every event accepted in an earlier cycle or in the same cycle on a quote port
sees the old one. A ``tick_period`` write leaves the tick in which it was accepted at its old length, and
the next tick has the new length, also when the write was accepted in the last cycle of its tick.
For example, with ticks of 800 cycles, a write of 64 accepted in any cycle of tick 5, its last
included, makes tick 6 last 64 cycles.

Cross word (128 bits)
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 10:0
     - ``symbol``
     - Symbol number
   * - 13:11
     - ``buy_slot``
     - Slot of the best buy
   * - 16:14
     - ``sell_slot``
     - Slot of the best sell
   * - 45:17
     - ``buy_tag``
     - Tag of the best buy
   * - 74:46
     - ``sell_tag``
     - Tag of the best sell
   * - 107:75
     - ``price``
     - Cross price in half increments
   * - 127:108
     - reserved
     - Zero

Time
----

The block counts time in ticks of ``tick_period`` cycles with a 16-bit tick counter that wraps.
The counter restarts at zero when the internal reset ends, and the first tick ends 800 cycles later,
820 cycles after ``rst_n`` rises. Every accepted transfer is stamped with the tick of the cycle that
accepted it. The age of a quote is the current tick minus its stamp, modulo 65,536. A shard with
nothing in flight takes an event's age with the tick of the fourth cycle after the cycle that
accepted it, and with a later tick when the event has to wait on its way, in the skid or behind
other events of its shard. While an event waits inside the block, its age saturates at 32,768
ticks, and a stored quote is marked stale before its age can wrap, so an age never reads small
after a long wait. The largest ``stale_limit`` is 32,767, so a quote that waited
32,768 ticks or more is stale under every setting.

Function
--------

Each symbol keeps, for each of the four sources, the last bid and ask with their stamp and a valid
bit, the last valid NBB and NBO with a valid flag, and its buy and sell slots. After reset every
valid bit and every slot is clear.

Fresh sources and the NBBO
~~~~~~~~~~~~~~~~~~~~~~~~~~

A source is fresh when its valid bit is set and its age is at most its ``stale_limit``. When a
source is found stale its valid bit is cleared, so it stays stale until its next quote. A quote
whose age on arrival is above its limit is stored with its valid bit clear.

The NBBO is formed from the fresh direct feeds (sources 0 to 2). When no direct feed is fresh it is
formed from the SIP alone, if the SIP is fresh. The NBB is the highest non-zero bid and the NBO the
lowest non-zero ask among the sources used. Then:

* no source used, or no bid, or no ask: the NBBO is invalid, and the stored NBBO is cleared to
  invalid. No order is priced and no candidate is sent until a fresh source gives a valid NBBO.
* NBB below NBO: the stored NBBO becomes this NBB and NBO, valid.
* NBB equal to or above NBO (locked or crossed): the stored NBBO is kept as it was.

Pegs and prices
~~~~~~~~~~~~~~~

The pegs follow the stored NBBO. In half increments, with NBB and NBO taken from it:

.. list-table::
   :header-rows: 1

   * - Peg code
     - Buy peg
     - Sell peg
   * - 0 primary
     - 2 x NBB
     - 2 x NBO
   * - 1 midpoint
     - NBB + NBO
     - NBB + NBO
   * - 2 market
     - 2 x NBO
     - 2 x NBB

A buy is priced at the lower of its peg and 2 x limit, and a sell at the higher of its peg and
2 x limit. The best buy is the valid buy slot with the highest price and the best sell the valid
sell slot with the lowest price. On equal prices the lower slot index wins.

Re-evaluation and candidates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A symbol is re-evaluated by an add with peg code 0 to 2, and by a quote or an expiry that changes
its stored NBBO (value or valid flag). A re-evaluation with a valid stored NBBO, at least one buy
and one sell, and best buy price at or above best sell price sends one candidate. Its price is
NBB + NBO clipped to lie between the best sell price and the best buy price. Cancels, adds with
peg code 3 and configuration packets never re-evaluate. A candidate does not change any slot, so
the same pair can be sent again by a later re-evaluation.

An expiry is found by the age scrub, which visits every symbol at least once in every 524,288
cycles (655 us), whatever the load, and by every quote and every add with peg code 0 to 2 of the
symbol. Cancels, adds with peg code 3 and configuration packets do not look at the sources. An
expiry can therefore go unnoticed for at most 655 us plus the pipeline. When the scrub finds an
expiry that changes the NBBO while the shard has no room for a candidate, it clears the valid bits
and marks the symbol pending. A visit has no room when all eight candidate places of its shard are
taken, which happens only while candidates of that shard wait for the cross port. A pending symbol
is re-evaluated at its next add, quote or scrub visit that has room, whether or not that changes
the NBBO.

Ordering
--------

Events of one symbol take effect in the order in which they were accepted. Events accepted in the
same cycle take effect in lane order: quote0, quote1, quote2, quote3, then the order port.
Candidates of one symbol leave in the order of the events that made them. Candidates of different
symbols may leave in any order.

.. list-table:: Requests that meet on one symbol, slot or resource
   :header-rows: 1

   * - Case
     - Outcome
   * - Quotes of one symbol on several ports in one cycle
     - Applied in lane order, each one a separate event that may re-evaluate
   * - Quote and add of one symbol in one cycle
     - The quote first, so the add is priced at the new pegs
   * - Events waiting behind a stalled shard
     - Arrival order kept across every port and cycle, because a cycle's transfers travel as one beat
   * - Two adds to one slot
     - The later one replaces the earlier
   * - Add and then cancel of one slot
     - The slot ends empty. A candidate made by the add is still sent.
   * - Cancel of an empty slot
     - No effect
   * - Configuration packet during traffic
     - For a ``stale_limit``, quotes of the same cycle and all earlier events use the old value,
       later events the new one. A ``tick_period`` sets the length of the tick after the one that
       accepted it.
   * - Scrub expiry against a new quote of the same source
     - Whichever comes first in the symbol's event order applies. A quote after the expiry makes the source fresh again.
   * - Several shards with a candidate in the same cycle
     - Round robin between shards. The order between symbols is free.
   * - ``cross_ready`` low for any time
     - Every candidate is held, none is lost or repeated. Input ports stop once the internal queues are full.

Throughput and latency
----------------------

With events spread evenly over the shards (symbol bits 2:0 select the shard), the block accepts
four events per cycle when ``cross_ready`` is high. The locked goals hold the sustained figure to at
least 3,990 events per 1,000 cycles. Each shard takes one event every two cycles, so events of one
symbol issue at most four cycles apart (two in this design).

The latency from the edge that accepts a quote to the edge that raises ``cross_valid`` with its
candidate is at most 19 cycles when nothing else is in flight (18 in this design, in every row).

Reset
-----

``rst_n`` is asynchronous and active low, and a pulse of any length is caught. The ports close on
the ``core_clk`` edge at which the internal reset begins, the third edge after ``rst_n`` falls (the
fourth when it falls just before an edge), and a transfer taken before that edge is discarded with
the rest. So is a transfer taken on the closing edge itself. Until that edge the ports work as
usual, and on it every ``_ready`` output and ``cross_valid`` go low. A candidate that transfers on
or before the closing edge has left the block, and one that was offered and not taken by then is
discarded. The outputs change only on ``core_clk`` edges, also when ``rst_n`` falls. At power-up
they are undefined until the third ``core_clk`` edge with ``rst_n`` low, and low from it.

The internal reset ends on the 20th edge after ``rst_n`` rises, however short the pulse. During it
every ``_ready`` output and ``cross_valid`` are low, and every input request is ignored. After it
each shard clears the symbol state in its SRAMs, which takes 256 cycles, and then the ports open:
every ``_ready`` rises at most 400 cycles after ``rst_n`` rises (301 in this design), and a request
in the first cycle with ``_ready`` high is accepted. A reset discards every event and candidate in
flight and all symbol state, and returns the configuration registers to their reset values. There
is one functional clock domain, so a reset acts on the whole block. In ``test_mode`` there is no
synchronizer or stretch, and ``rst_n`` drives the internal reset and the closing of the ports
directly.
