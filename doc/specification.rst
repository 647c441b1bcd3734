Damodar-PEG specification
=========================

Damodar-PEG reprices the pegged orders of a dark-pool matching chip from the national best bid and
offer (NBBO). Quotes from three direct feeds and the SIP, and orders from the gateway, enter on the
north edge. The top sends each event down a central spine to the shard that owns its symbol, and
eight identical shards keep 256 symbols each in seven single-port SRAMs. When an add or a change of
the pegs makes a symbol's best buy meet its best sell, the shard sends a cross candidate back down
the spine to the egress arbiter, which drives it out on the south edge. The chip holds four of
these blocks to cover 8,192 symbols.

The block is built in ASAP7 for an 800 MHz core clock (1.25 ns). It is signed off at SS (0.63 V,
100 C) with 5% OCV, and hold is also checked at FF. The behaviour seen at the ports, the word
formats and the configuration registers are given in *Damodar-PEG interface*, and this document
describes how the block is built to meet them.

Names
-----

The locked limits use these names, so they do not change.

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Top level, module and sign-off configuration
     - ``damodar_peg``
   * - Hardened partition, module and sign-off configuration
     - ``peg_shard``, instances ``u_shard_0`` to ``u_shard_7``
   * - Functional clock
     - ``core_clk``, a top port and the shard's clock port
   * - Scan clock
     - ``scan_clk``, 100 MHz, a top port. Inside a shard it arrives on ``core_clk``.
   * - Modes
     - ``func``, ``shift`` (``scan_en`` high, ``scan_clk``), ``capture`` (``scan_en`` low,
       ``test_mode`` high, ``scan_clk``)
   * - SRAM macro and its wrapper
     - ``fakeram_256x128`` inside ``sram_256x128``

Shard ``s`` owns the symbols whose low three bits equal ``s``, so consecutive symbol numbers are
spread over all shards, and symbol bits 10:3 address the shard's SRAMs. Shard ``s`` sits in row
``s / 2`` and column ``s % 2``. Row 0 is the south row. Column 0 is west of the spine and is placed
R0, column 1 is east of it and is placed MY. Sizes and field positions are kept in the package
``peg_pkg``, and the RTL takes them from there.

Top ports
---------

The words and handshakes are defined in *Damodar-PEG interface*, section Top-level ports. The table
below adds where each port sits and its budget in ``func``.

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Budget in ``func``
   * - ``quote0_*`` to ``quote3_*`` (``quote3`` is the SIP)
     - North, at the spine
     - 500 ps input delay, also on ``quote*_ready``
   * - ``order_*``
     - North, at the spine
     - 680 ps input delay, also on ``order_ready``
   * - ``cross_*``
     - South, at the spine
     - 560 ps output delay, also on ``cross_ready``
   * - ``core_clk``
     - South, against the west side of the PLL keep-out
     -
   * - ``scan_clk``, ``scan_en``, ``test_mode``, ``rst_n``
     - South, between the spine and the PLL keep-out, just west of ``core_clk``
     -
   * - ``scan_in``, ``scan_out``
     - South
     - 125 ps input and output delay (chain ends, below)

Every budget counts from the mean clock arrival at the port registers, and the handshake signal
that runs the other way takes the budget of its interface. Minimum delays are 0 ps. In ``shift``
and ``capture`` every port has 4.0 ns of the 10 ns period. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

The chain ends carry nothing in ``func``, since with ``scan_en`` held low every scan flop takes its
functional input. They are still timed there as real paths, with no exception, at both levels and
in flat timing: at the top with 125 ps outside, a tenth of the period, so that the wires between
the south edge and the north shards' chain pins (up to 600 um) have nearly the whole period, and
at the shard with 625 ps, as its other ports. ``shift`` times them at 100 MHz. The top's repair on
the global routes holds them 80 ps inside their budgets: in run top-05 the global routes read the
chain-end path into shard 7 at +64.3 ps where extraction read +4.6 ps, and flat timing read it
7.5 ps lower still, since it places the shards' registers' clock 8 to 9 ps earlier than the shard's
timing model.

Top units
---------

The top's synthesized netlist has 29,636 standard cells besides the eight shards, 10,751 of them
flops (section Cell counts). Its units are listed in the order in which an event passes them.

``ingress_port`` is a single two-entry skid for all five lanes. An entry holds one cycle's
transfers (five valid bits, the 448 data bits and the 16-bit tick stamp of the accepting cycle)
and is written only in a cycle where some lane transfers. All five ``*_ready`` outputs come
straight from one flop, with no gate after it. The flop is high when the skid has room, the router
has counted every shard's initial credits, and ``port_open`` from ``reset_sync`` is high, so the
ports close on a clock edge (section Reset). Because a whole cycle travels as one entry, the
arrival order between ports survives a stalled router (case S2 of *Damodar-PEG design review*).

``symbol_router`` takes the skid head as one beat. The shard of a quote or order is its symbol
bits 2:0. A configuration packet names every shard on lane 4, and a word with code 3 names none,
so it is dropped after it has been accepted. The router keeps one credit counter per shard and
sends the beat when every shard it names has at least as many credits as lanes naming it. A beat
waits whole, which keeps arrival order across lanes and cycles.

``config_decode`` holds ``tick_period`` and the 16-bit tick counter, and sends a one-cycle
``bc_tick`` pulse when the counter advances. It takes a ``tick_period`` write from the order port
on the edge that accepts it (``order_valid`` and the ready flop both high), registers it, and
applies it one cycle later. The port pins go straight into these registers, so the order port's
input paths stay as short as those into the skid. The tick in which the write was accepted keeps
its length and the next tick has the new one. A write accepted in the last cycle of a tick is
applied when the next tick has already begun with the old reload value, so the counter is then set
one cycle into the new length. For example, with ticks of 800 cycles, a write of 64 accepted on the
edge that ends tick 5 is applied one edge into tick 6. The counter is then set to 62, the value
that it has one cycle into a 64-cycle tick, and tick 6 lasts 64 cycles. The staleness limits are
held in the shards, which apply them when the configuration event issues, so they take effect in
arrival order.

``spine_stage`` is one register stage per row, placed in series from the north (rows 3, 2, 1, 0).
Row ``r`` therefore sees ``4 - r`` stages. The stage registers ``bc_data`` and ``bc_stamp`` only
on a beat that carries an event, and registers the ``bc_valid`` bits of the rows it serves,
``bc_tick`` and the ``bc_credit`` bits going north on every cycle. The valid bits clear on an empty
beat, so a stage that holds its data cannot repeat an event or lose a credit (case R1).

``return_link`` brings the candidates of row ``r`` south through ``r + 1`` register stages, and
takes the ``xc_credit`` pulses north through as many.

``egress_arbiter`` has one six-entry buffer per shard, chooses between shards round robin, and
drives ``cross_valid`` and ``cross_data`` from an output skid register. It sends one ``xc_credit``
pulse for each buffer entry it frees. The ``cross_valid`` flop loads low while ``port_open`` is
low.

The wrappers are ``clock_mux`` (``core_clk`` or ``scan_clk``, selected by ``test_mode``),
``reset_sync`` and ``sram_256x128``. ``reset_sync`` synchronizes ``rst_n``, stretches the internal
reset and gives ``port_open`` (section Reset). Clock gates are inserted by synthesis (section
Test).

Shard ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Clock. ``scan_clk`` arrives here in the test modes.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, made by the top. It lasts at least 16 cycles and is
       registered once per row.
   * - ``bc_data``
     - in
     - 448
     - Beat: ``quote0`` in 79:0, ``quote1`` in 159:80, ``quote2`` in 239:160, ``quote3`` in
       319:240 and the order word in 447:320. Loaded only on a beat that carries an event, and
       undefined otherwise.
   * - ``bc_valid``
     - in
     - 5
     - Bit ``i`` is set when the event of lane ``i`` belongs to this shard. A configuration
       packet (code 2) sets bit 4 at every shard. Code 3 words never reach a shard.
   * - ``bc_stamp``
     - in
     - 16
     - Tick of the cycle in which the top accepted the beat's events, loaded with ``bc_data``
   * - ``bc_tick``
     - in
     - 1
     - One-cycle pulse each time the top's tick counter advances
   * - ``bc_credit``
     - out
     - 1
     - One pulse per freed input queue entry. After reset and the SRAM sweep the shard sends 16
       pulses, one per cycle, as its initial credits.
   * - ``xc_valid``
     - out
     - 1
     - One-cycle pulse per candidate
   * - ``xc_data``
     - out
     - 128
     - Cross word, as in *Damodar-PEG interface*, section Cross word
   * - ``xc_credit``
     - in
     - 1
     - One pulse per freed egress buffer entry. The shard's egress credit counter resets to 6.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - Test controls, unused by the function
   * - ``scan_in``
     - in
     - 24
     - Chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 24
     - Chain outputs, tied low in the RTL and stitched by the flow

Every shard input goes straight into a flip-flop and every shard output comes straight from one,
so the boundary paths are one wire long and the budgets stay simple. All ports sit on the edge
that faces the spine (east on an R0 shard).

Shard units and pipeline
------------------------

The link registers take the beat at the shard's edge. ``event_merger`` writes up to five events of
one beat into the input queue in lane order, quotes first and the order last, each with its stamp,
and returns a credit for each entry that it frees. ``issue_control`` issues the oldest event, or a
scrub visit, on every even slot. ``age_scrub`` chooses the address that the scrub visits next. The
rest of the pipeline is the NBBO and peg logic, the slot evaluator and the candidate queue.

Each SRAM reads on even cycles and writes back on odd cycles, so a shard completes one event every
two cycles and eight shards sustain four events per cycle. An event read at edge ``t`` is written
back at edge ``t + 3``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - t-3
     - link
     - ``bc_data``, ``bc_valid`` and ``bc_stamp`` registered
   * - t-2
     - merge
     - Lanes that belong to the shard written into the input queue in lane order
   * - t-1
     - issue
     - Oldest event or scrub visit chosen, its symbol compared with the event one slot ahead,
       address registered, candidate place reserved, configuration applied
   * - t
     - read
     - All seven SRAMs read at symbol bits 10:3
   * - t+1
     - capture
     - Read data registered, or the previous event's write data on a same-symbol hit. The event's
       quote or slot merged into its word. Ages and fresh sources registered.
   * - t+2
     - nbbo
     - NBB and NBO, SIP fallback, locked or crossed test, pegs
   * - t+3
     - write
     - Quote and state words written. Slot words written on an add or cancel.
   * - t+3
     - price
     - Each slot priced at its peg capped by its limit
   * - t+4
     - best
     - Best buy and best sell
   * - t+5
     - cross
     - Cross test and the midpoint clipped to both prices. The place is freed when nothing
       crosses.
   * - t+6
     - out
     - Candidate registered on ``xc_data`` with an egress credit

The read-update loop closes from the read at ``t`` to the write at ``t + 3``. The next event reads
at ``t + 2`` and captures at ``t + 3``, while the first event's write data is still in its
registers, so the capture stage takes that data in place of the SRAM output when the symbols
match. Events issue every two cycles whatever their symbols, which meets the four-cycle bound for
same-symbol events with two cycles to spare and keeps a burst of one symbol from all four feeds at
full rate (case R2).

A configuration event takes a slot and writes no SRAM. It applies at issue, so every event
behind it in the queue sees the new limits.

After reset the shard writes zeros to all 256 addresses of all seven SRAMs, one address per
cycle, because the SRAMs have no reset. Only then does it send its 16 initial credits. Zero words
read as absent quotes with clear valid bits and empty slots.

Latency
-------

Latency is counted in ``core_clk`` edges from the edge that accepts a quote to the edge that
raises ``cross_valid``. The row of the shard moves cycles between the spine and the return link,
so the total is the same in every row.

.. list-table::
   :header-rows: 1

   * - Step
     - Row 0
     - Row 3
     - Row ``r``
   * - Skid and router
     - 1
     - 1
     - 1
   * - Spine stages
     - 4
     - 1
     - 4 - r
   * - Shard, link register to ``xc`` register
     - 10
     - 10
     - 10
   * - Return link stages
     - 1
     - 4
     - r + 1
   * - Egress buffer
     - 1
     - 1
     - 1
   * - Output register
     - 1
     - 1
     - 1
   * - Total
     - 18
     - 18
     - 18

The count of 18 assumes that the read falls on an even edge. An event that reaches issue on the
odd parity would wait a cycle and take 19, which leaves no margin against the specification's 19
cycles. To avoid this, a shard with no event in flight issues on the next edge whatever its
parity, and its read and write slots follow that event (case R7).

The scrub walks idle slots early in every round, and such a visit never delays an event. An event
that reaches issue while an idle-slot visit is in its read or capture slot cancels the visit and
takes the slot, so a quote keeps its 18 cycles during the walk. A forced visit is not cancelled
and counts as an event in flight.

Memories
--------

Each shard holds seven ``fakeram_256x128`` macros (16.72 x 84 um). All seven are read and written
at the same address, the symbol, in each event.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Word (bit 0 on the right)
   * - ``quote_a``
     - ``{ask1, bid1, ask0, bid0}``, 32 bits each, ``bid0`` in 31:0
   * - ``quote_b``
     - ``{ask3, bid3, ask2, bid2}``, source 3 is the SIP
   * - ``state``
     - Stamps of sources 0 to 3 (4 x 16), valid bits (4), stored NBB (32), stored NBO (32),
       NBBO valid (1), pending (1)
   * - ``slot_0`` to ``slot_3``
     - Sell slot ``k`` in 127:64, buy slot ``k`` in 63:0

The fields of the ``state`` word add up to 4 x 16 + 4 + 32 + 32 + 1 + 1 = 134 bits, six more than
the word holds. Their packing is an open point and is not settled in this document.

A slot is 64 bits, with valid in bit 63, peg kind in 62:61, limit in 60:29 and order tag in 28:0.
An add carries its side and slot number and replaces that slot, and a cancel clears it.
``SLOTS_PER_SIDE`` (4 here, 3 to 6 accepted) sets the number of slot SRAMs, so a shard holds 3 +
``SLOTS_PER_SIDE`` macros, 56 in the block at 4. All slots of a symbol are priced in parallel, so
throughput does not depend on the slot count.

The SRAM Liberty view is typical only (0.7 V, 25 C). Sign-off derates it by 10%, and every SRAM
timing or power figure in this document is an estimate.

Time and ageing
---------------

``config_decode`` counts ``core_clk`` cycles into ticks of ``tick_period`` cycles. At the reset
value of 800 a tick is 1 us, and the shortest tick, 64 cycles, is 80 ns. The 16-bit tick counter
wraps after 65,536 ticks, which is 65.5 ms at 800 cycles and 5.2 ms at 64. The counter restarts
at zero when the internal reset ends, and at the reset value the first tick ends 800 cycles later,
820 cycles after ``rst_n`` rises (section Reset). Each shard counts the ``bc_tick`` pulses into its
own 16-bit tick, which resets to zero together with the top's counter.

The skid stamps each cycle's transfers with the top's tick, and the stamp travels with the beat
(``bc_stamp``) and then with each event through the input queue. Because the beat passes the
router and the same spine stages as the tick pulse, a shard's tick is never behind a stamp that it
receives. The capture stage takes the age of each quote as the shard's tick minus the quote's
stamp, modulo 65,536, so a quote held back by a stopped cross port keeps its real age (case S5).

The age is taken at the same point of time in every row. In row ``r`` the shard's tick trails the
top's by ``6 - r`` edges (``4 - r`` spine stages, the link register and the shard's counter), and
an event with nothing ahead of it reaches its capture edge ``10 - r`` edges after the edge that
accepted it (the router, ``4 - r`` spine stages, link, merge, issue, read and capture). For example,
a quote accepted at edge 100 into row 0 is captured at edge 110 with the shard's tick of the cycle
before it, which is the top's tick after edge 103, the tick of the fourth cycle after the accepting
one. An event that waits in the skid, behind other events of its shard or for a candidate place
takes a later tick.

An event that waits in the skid or the input queue has its age saturated at 32,768 ticks. Once its
age reaches 32,768, its stamp is rewritten on every cycle to the current tick minus 32,768. The
largest ``stale_limit`` is 32,767, so a quote that waited that long is stale under any setting,
and its age cannot wrap to a small value however long the wait.

A stored quote is aged by ``age_scrub``. The scrub works in rounds of 262,144 (2^18) cycles. Address
``k`` has its deadline 1,024 x ``k`` + 512 cycles into the round, so the deadlines are spread evenly
and address 255 is due 512 cycles before the round ends. The scrub visits the addresses in order,
each once per round, in idle slots, and a quote or an add that re-evaluates counts as the visit of
its address when that is the address the scrub expects next, since it checks the same ages. When the
next unvisited address is past its deadline, the scrub takes a slot by force, but never more than
one forced slot in 1,024 cycles (512 slots). That is the rate of the deadlines themselves, so the
scrub keeps up while a fully loaded shard loses at most one slot in 512 to it (case S3). At full
load a shard thus completes at least 511 events in 1,024 cycles, and the block at least 3,992 events
per 1,000 cycles against the goal of 3,990. Forced slots are rarer than that, because quotes and
adds often reach the expected address before its deadline. The sustained workload of the bench
reads 3,994 events per 1,000 cycles (sign-off of runs shard-13 and top-13).

A symbol can be visited early in one round and at its deadline near the end of the next, so the
longest gap between visits is two rounds, 524,288 cycles or 655 us. An expiry goes unnoticed for
at most 655 us plus the pipeline when no event of the symbol arrives (case R4).

Stored ages never wrap. A source that is still fresh at a visit is at most 32,767 ticks old. The
next visit comes within 524,288 cycles, which is 524,288 / 64 = 8,192 ticks at the shortest tick.
The age read then is at most 32,767 + 8,192 = 40,959, well below the wrap at 65,536, so the
expiry is seen.

A visit takes a slot like any other event. It reads the symbol, clears the valid bit of each source
whose age is above its limit and recomputes the NBBO. When the stored NBBO changes, or when the
symbol is pending, it re-evaluates the pegs and may send a candidate, taking a candidate place for
it. With no place free it only clears the valid bits, writes the new NBBO and sets the pending
flag, which a later add, quote or visit with a free place clears by re-evaluating. The scrub never
needs a place to keep ages from wrapping (case S1).

When no source is fresh, the NBBO is invalid and so are the pegs, and nothing is priced or crossed
(case S4). The full rules for fresh sources, the SIP fallback and locked or crossed markets are in
*Damodar-PEG interface*, section Function.

Credits and queue sizes
-----------------------

The router sends a beat only when each shard it names holds a credit for every lane naming it.
Its counters reset to zero and the shards send their 16 initial credits after the sweep, and the
ports stay closed until every counter has reached 16 once.

Input queue
~~~~~~~~~~~

The input queue has 16 entries. Row 0 has the longest credit loop, about 13 cycles from the beat
leaving the router to the credit counted there (four spine stages down, link, merge, issue, the
credit flop and four stages back up). A shard issues one event every two cycles, so 7 entries
drain during one loop. A beat can need five credits at once, so the router may hold up to four
unused credits while it waits for the fifth. Together that needs 7 + 4 = 11 entries to keep a busy
shard issuing. We use 16, which leaves five entries for uneven arrival between shards.

Egress buffers
~~~~~~~~~~~~~~

Each shard has a six-entry buffer in the egress arbiter. Row 3 has the longest egress loop, 12
cycles from a candidate leaving the shard's ``xc`` register through four return stages, the buffer
and the output register, to its credit coming back up four stages. A shard can send one candidate
every two cycles, so 12 / 2 = 6 entries let it send at full rate while ``cross_ready`` is high.

Candidate places
~~~~~~~~~~~~~~~~

Each shard has eight candidate places. ``issue_control`` reserves a place for every quote, add or
scrub re-evaluation that it issues, and frees it at the cross stage when no candidate results. A
candidate keeps its place until it leaves on ``xc_data``, which needs an egress credit. Issue stalls
when no place is free. A place is held for six cycles (issue to cross) by an event that does not
cross, so three places cover the pipeline at one event every two cycles, and the remaining places
hold candidates waiting for an egress credit. With one cross in eight events and ``cross_ready``
high the workload never waits for a place. When ``cross_ready`` stays low, the egress buffers fill,
then the places, then issue stops, the input queues fill and the ports close, and no candidate is
dropped (case R3).

Cell counts
-----------

Both levels came out of synthesis larger than the first estimates of about 24,000 cells for the
shard and 14,000 for the top. The shard's netlist, after synthesis and the scan swap, has 29,216
instances: 5,290 scan flops, 62 clock gates, 23,857 other standard cells and the seven SRAMs. The
floorplan stage prints this total ("Number of instances: 29216" in run shard-07). The top's
synthesized netlist has 29,644 instances, which are 10,751 flops, 79 clock gates, 18,806 other
standard cells and the eight shards. Only the two synchronizer stages of its flops stay plain, so
10,749 become scan flops. In the routed top of run top-13 the flops and clock gates are the same,
and the clock tree, buffering and hold repair have raised all the cells to 45,737.

The tables below are generated by ``scripts/cell_breakdown.py``. Flops and clock gates are
counted in the synthesized netlists (``build/peg_shard/1_synth.v`` and
``build/damodar_peg/1_synth.v``). Synthesis flattens both levels, but every flop keeps its RTL
path in its name (``u_capture_stage.stamp[38]``), and a clock gate is counted with the unit whose
flops it drives. The other cells carry no unit in those netlists, so their split is an estimate
from a second synthesis that keeps the units apart (``scripts/unit_synth.tcl``: Yosys with
``read_slang``, the flow's libraries, clock gating, ABC script and clock period, with no
optimization across units). That synthesis gives 6% more of these cells than the netlist in the
shard and 12% more in the top.

.. Generated by scripts/cell_breakdown.py peg_shard --hierarchical from build/peg_shard/1_synth.v; do not edit.

.. list-table:: peg_shard by unit
   :header-rows: 1

   * - Unit
     - Flops
     - Clock gates
     - Other cells (estimate)
   * - ``peg_shard`` outside the units
     - 404
     - 0
     - 504
   * - ``event_merger``
     - 1,914
     - 40
     - 6,025
   * - ``issue_control``
     - 214
     - 1
     - 656
   * - ``age_scrub``
     - 27
     - 0
     - 125
   * - ``capture_stage``
     - 943
     - 9
     - 6,492
   * - ``nbbo_stage``
     - 85
     - 1
     - 815
   * - ``slot_evaluator``
     - 730
     - 2
     - 7,933
   * - ``cross_stage``
     - 0
     - 0
     - 629
   * - ``candidate_queue``
     - 973
     - 9
     - 2,010
   * - Total
     - 5,290
     - 62
     - 25,189 (23,857 in the netlist)

.. Generated by scripts/cell_breakdown.py damodar_peg --hierarchical from build/damodar_peg/1_synth.v; do not edit.

.. list-table:: damodar_peg by unit
   :header-rows: 1

   * - Unit
     - Flops
     - Clock gates
     - Other cells (estimate)
   * - ``damodar_peg`` outside the units
     - 1
     - 0
     - 75
   * - ``clock_mux``
     - 0
     - 0
     - 3
   * - ``reset_sync``
     - 9
     - 0
     - 28
   * - ``ingress_port``
     - 806
     - 4
     - 902
   * - ``symbol_router``
     - 484
     - 1
     - 2,689
   * - ``config_decode``
     - 66
     - 0
     - 310
   * - ``spine_stage`` (4 copies)
     - 1,708
     - 4
     - 1,878
   * - ``return_link`` (8 copies)
     - 2,200
     - 20
     - 3,112
   * - ``egress_arbiter``
     - 5,477
     - 50
     - 12,649
   * - Total
     - 10,751
     - 79
     - 21,646 (18,806 in the netlist)

In the shard, the part outside the units is the link registers, which keep 380 of the 448 beat
bits because the reserved fields are not read.

The design stays off the estimates at the planned four slots per side because most of its cells
hold or select queued words, and the number of those follows from the credit loops and the
pipeline, not from the slot count. In the top, the egress buffers alone hold 8 x 6 entries of 108
bits (5,184 flops), and with their read selection and the round robin the arbiter takes about
17,000 cells, more than the whole first estimate for the top. The return links add 20 stages of 110
bits. In the shard, three units take about 24,000 of the 30,600 standard cells of the unit
synthesis: the 16-entry input queue, which writes up to five lanes in lane order, the capture stage
with its bypass over seven 128-bit words, and the slot evaluator, which prices all eight slots in
parallel. Only the slot evaluator and the slot words of the capture stage grow with the slot count.
The same synthesis at three slots per side, which ``scripts/cell_breakdown.py peg_shard --slots 3``
runs, gives 27,948 standard cells against 30,632 at four. One slot per side is thus worth about
2,700 cells, and even three slots per side would leave the shard above 24,000.

Reset
-----

``rst_n`` is asynchronous at the pin and reaches only the clears of the two synchronizer flops of
``reset_sync``. It clears both at once, so a pulse of any length is caught, and it is released
through them. Their fall is asynchronous to ``core_clk``, so two more flops without a reset, the
assertion stages, take it to the clock and give ``port_open``. A counter then stretches the
internal reset until 16 cycles after the assertion stages have seen ``rst_n`` high. The stretch is
longer than any credit loop or link flush, so a short pulse cannot leave a credit or a candidate
from before the reset in a link after it (case R8). The internal reset is synchronous and is
registered once per row on its way to the shards.

The ready flop of ``ingress_port`` and the ``cross_valid`` flop of ``egress_arbiter`` load
``port_open`` on the same edge at which the stretched reset falls, so the ports are closed before
any logic behind them is cleared. For example, when ``rst_n`` falls between edges 100 and 101, the
assertion stages take the fall at edges 101 and 102. At edge 103 the five ``_ready`` outputs and
``cross_valid`` go low and the internal reset begins, and at edge 104 the logic behind the ports is
cleared. A transfer taken at edge 103 or before is discarded with everything else in flight. When
``rst_n`` falls too close before edge 101 for the first assertion stage to resolve, each step comes
one edge later. No output changes between edges.

The internal reset ends on the 20th edge after ``rst_n`` rises: 2 synchronizer cycles, 2 assertion
cycles and the 16-cycle stretch. The ports open about 300 cycles after ``rst_n`` rises. That is the
sum of those 20 cycles, the row register and the shard's own reset register, the 256-cycle sweep,
16 initial credits, four spine stages for the last credit of row 0, the router's credit counter and
its flag that all 16 have arrived, and the ready flop, 301 cycles in all. An RTL simulation of the
testbench reads the same (``ready rose 301 cycles after rst_n rose``), with ``rst_n`` first seen
high at edge 18, the internal reset ending at edge 37 and the first tick ending at edge 837.
*Damodar-PEG interface*, section Reset, gives 400 cycles as the bound. In ``test_mode`` ``rst_n``
drives the internal reset and ``port_open`` directly, so scan controls both.

The functional constraints bound ``rst_n`` to the synchronizer at 1,250 ps for recovery and
declare it false for hold, since its release is asynchronous there. ``shift`` and ``capture`` time
``rst_n`` like any input of the tester's period, with the removal check at both synchronizer
stages. The flow's repair stages time ``func`` only, so the top's swap stage
(``flow/damodar_peg/swap.tcl``) times each test mode on the routed, extracted top and gives cells
on its short paths the slower threshold voltage of their footprint, which moves no pin or wire.
On run top-06's routed database it swapped the last two of the reset's three buffers (BUFx6f from
L to R, BUFx16f from SL to L) and one data buffer, and the worst hold at SS, the removal check before the swaps, went from 1.6 to 13.1 ps
in ``shift`` and from -0.9 to 10.7 ps in ``capture`` (stage report ``5_3_swap.txt``, run top-07).
The stage repairs ``func`` first as well, since detailed routing moves its hold too, and may also
slow a scan flop that launches a short path, where the setup slack at its data inputs and its
output is large. In run top-08 routing left ``func`` at 1.6 ps of hold at FF, on a return-link
flop driving the egress arbiter through one RVT inverter. The stage gave 40 launching flops the
RVT variant, which took ``func`` to 8.1 ps at FF with setup unchanged at +32.7 ps.

The block has one functional clock domain, so a reset always acts on the whole block.

Clocks
------

``core_clk`` enters on the south edge from the PLL output, 2 um west of the PLL keep-out, and
meets ``scan_clk`` in ``clock_mux`` 3 um west of the pin. A buffered trunk runs from there up the
spine to its middle and splits as an H. At each end of the H's two arms, a split buffer drives two
row taps, which drive the leaf trees of the top registers nearest their rows, and beside it one
buffer for each of the two rows drives the ``core_clk`` pin buffers of that row's two shards, one
buffer for each pin.
Each shard builds a tree below its pin and publishes the latency of that tree, and the top
balances its registers to the shard pins plus that latency.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Place and load
   * - ``clock_mux``
     - ``AO21x2_ASAP7_75t_SL``
     - 3 um west of the pin. Synthesis gave it the smallest drive, which cost 100 ps into the first
       trunk wire.
   * - Trunk, arms and splits
     - ``BUFx12f_ASAP7_75t_SL``
     - One beside the mux, then at equal steps of at most 100 um to the centre, one halfway along
       each arm, and one at each split
   * - Row pin drivers
     - ``BUFx12f_ASAP7_75t_SL``
     - Two at each split point, fed from the arm, each driving its row's two shard pin buffers
   * - Shard pin buffers
     - ``BUFx16f_ASAP7_75t_SL``
     - At the spine's edge, level with the shard's ``core_clk`` pin and about 10 um from it; the
       pin is its only load
   * - Row taps
     - ``BUFx24_ASAP7_75t_SL``
     - In the middle of the spine, level with the row's shard pins. The row's two roots.
   * - Row roots
     - ``BUFx4f_ASAP7_75t_SL``
     - One for the clock gates and one for the ungated flops of the row, below them the tree
       builder's leaf trees
   * - Delay chains
     - ``BUFx2_ASAP7_75t_L``
     - At each row's ungated root and at each clock gate's clock input

Top tree
~~~~~~~~

``flow/damodar_peg/cts.tcl`` builds the trunk and the H from the positions of the shard clock
pins. The trunk runs west along the south edge to a column 6 um west of the spine's middle and up
that column to the centre, midway between the taps of rows 1 and 2. The arms of the H run 6 um
east of the spine's middle, so that the arm that turns back south does not share the trunk's
column. Each arm ends at a split point midway between the taps of rows 0 and 1 (or rows 2 and 3),
where the split buffer drives the two taps and, beside it, a row pin driver for each of the two rows
drives that row's two shard pin buffers. Both arms have the same buffers on the same lengths, so
each shard pin is nine cells from the PLL pin (the mux, five trunk buffers, the arm, the row pin
driver and the pin buffer) through wires of nearly the same length. In run top-05 the split drove
the taps and all four pin buffers of its side, 45 fF over about 260 um, and its wire took 17 to
22 ps to the pin buffers with 70 to 82 ps of slew at their inputs; with a driver for each row, the
same placement's global routes read the pins 7.5 ps earlier. Up to
run top-04 each tap drove its row's two shard pins 40 um away beside the row's roots, and the pins
read 50 to 72 ps of transition at SS extracted (78 to 103 ps in flat timing) against the 60 ps that
the shard's latency assumes; a buffer of its own at the spine's edge drives each pin now. In run top-03 the trunk's path from the
mux to the centre was 354 um, 41 um along the south edge and 313 um up the spine, in four steps of
88.6 um after the buffer at the mux.

The trunk and the H use SLVT cells only, because an LVT stage took 45 ps at SS and the pins'
budget is 320 ps. The trunk, the H, the delay chains and the tree builder's upper nets route on M6
and M7, whose resistance is 40% under that of M5, so a step of 100 um there costs about the wire
delay of 70 um on M5. The pin buffers' wires reach the shard pins, which count as register pins, so
they keep the signal layers (M2 to M7). The trunk, the H and the pin buffers' wires route at double
spacing.
Double width is not used, because the kit's M2 to M6 take only rectangles and wide clock wires left
violations of that rule at their vias.

Each top register and clock gate joins the tap of the nearest row, through one of two roots there,
one for the clock gates and one for the ungated flops. The tree builder (``clock_tree_synthesis``)
then builds the leaf trees below the roots and below each clock gate, which is upsized to
``ICGx2``. The shard pins join their pin buffers only after that, so the tree builder does not give
them a tree of their own. Last, a delay chain at the root of each row's ungated flops and at the
clock input of each clock gate brings the mean arrival of the flops below it to the mean arrival at
the row's two shard pins plus the published latency. The delay of one chain buffer (about 20 ps) is
learned from the first version of each chain, and the chains are sized in three rounds. Run top-03
used 316 delay buffers.

The tree stage sizes the chains on placement estimates, with every clock wire at M5's resistance,
and in run top-04 the gated branches of rows 1 and 2 came 20 to 35 ps after the shards' registers
once extracted. So the global routing stage (``flow/damodar_peg/clock_adjust.tcl``) sets the clock
again on the global routes, whose layers the estimates then know, before its timing repair: every
register clock pin over 50 ps of transition at SS gets a stronger driver, or, where the driver is
already a ``BUFx24``, half of its registers on a copy of it; then each chain is lengthened or
shortened, in up to three rounds, until its registers meet the row's pins plus the latency. Each
round makes its changes inside an incremental global route of its own.

The copy takes the half of the registers past the median along the longer side of their box, and
the global routes' estimate can stay under 50 ps where the extracted wire does not. So the leaf
stage after detailed routing (``flow/damodar_peg/leaf.tcl``) reads every register clock pin at
TT on the extracted routes, the corner at which sign-off judges clock slew, and moves each pin over
55 ps to the nearest other leaf buffer on the same input net that has fewer than 30 sinks and
stands nearer to the pin. Such a sibling has the same clock path up to the leaf, and the same
gating, so a move changes only the delay of the leaf wire to the moved pins. No cell is added,
moved or resized. The two leaf nets of each move lose their wires and are routed again around the
kept wires. The router also rips up kept wires where it finds violations, and it can stop there
on a pin of an untouched net that has no access point (DRT-1231). The stage then removes that
net's wires too and routes again, in up to five tries. It fails if a register clock pin is still
over 55 ps at TT, or if routing leaves a violation. A top with no pin over the limit passes the
stage unchanged.

Shard tree
~~~~~~~~~~

``flow/peg_shard/cts.tcl`` builds the shard's tree by recursive bisection
(``flow/common/clock_tree.tcl``) rather than with the tree builder, which balanced the 62 gated
branches against the free registers with chains of delay buffers and gave each gated net a separate
H-tree. Each sink sees the same five cells after the pin: root, quadrant, cluster, branch and leaf,
with delay buffers ahead of early leaves. Every cell of the tree is SLVT.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Grouping
   * - Root
     - ``BUFx24_ASAP7_75t_SL``
     - One, at the centroid of the quadrant buffers. It is the only load of the ``core_clk`` pin.
   * - Quadrant
     - ``BUFx24_ASAP7_75t_SL``
     - Four, each over a quarter of the clusters
   * - Cluster
     - ``BUFx16f_ASAP7_75t_SL``
     - Up to 4 branches within 70 um
   * - Branch
     - ``BUFx16f_ASAP7_75t_SL``
     - Up to 12 leaves within 60 um
   * - Leaf
     - ``ICGx4_ASAP7_75t_SL`` (a clock gate or a copy), or ``BUFx8_ASAP7_75t_SL``
     - Up to 16 registers within 30 um (width plus height)
   * - SRAM leaf
     - ``BUFx16f_ASAP7_75t_SL``
     - One beside each SRAM clock pin
   * - Delay
     - ``BUFx2_ASAP7_75t_SL``
     - Counted at 20 ps each, ahead of a leaf that comes early

A clock gate drives its own leaf. A gate whose registers need more than one leaf gets a copy, with
the same enable and test enable, for each further leaf, so gated and free registers pass the same
number of cells. Free registers get buffer leaves. The leaf size keeps the delay of each leaf short,
since an ICGx4 takes 32 ps with 8 registers and 55 ps with 28. Leaves, branches and clusters are
grouped within one of the channels between the SRAMs or within the rest of the core, because a net
that spans two channels is routed round the SRAM between them (27.8 ps of wire from a cluster to a
branch one channel over, run clock-01).

We use SLVT because on shard-09's placement the same tree read a mean latency of 254.3 ps on
global routes in LVT and 217.1 ps in SLVT (run clock-01). The shard's SLVT share is then 15.97% of
its cells (targets check of run shard-12), under the specification's 28%. The cluster level sits
between the quadrants and the branches because without it each quadrant drove 13 or 14 branches
over up to 351 um, with 41 ps of wire delay on average and 84.5 ps at most (run clock-01, on
shard-09). With it each quadrant drives four or five clusters, and the quadrant wires take 13.2 ps
on average and 20.9 ps at most. Each SRAM clock pin has a leaf of its own beside it, so that the
macro's large clock input (25 fF) sees a short wire. A BUFx8 there took 42 to 52 ps and clocked the
SRAMs last (run clock-01, on shard-09), where the BUFx16f takes 27.2 ps on average and 28.3 ps at
most. These routed figures come from the stage table of run clock-02 on the database of run
shard-11, which run shard-12 rebuilt byte for byte.

Rows and their rails end at the SRAM halos, and a large clock buffer at such a row end drew the
shard's worst static drop (run shard-06). So branch and cluster buffers leave the 5 um band around
the SRAM that they stand nearest to, and the root and the quadrants move to the nearest place that
is 5 um clear of every SRAM. No spot in the 8 um channels between the SRAMs is 5 um clear of both
sides, so the root and the quadrants leave the channels altogether. The pin, root and quadrant nets
route at double spacing, and each clock cell keeps one site free on either side.

Once the tree stands, the stage measures the mean arrival of each leaf on placement wires and puts
delay buffers ahead of each early leaf, as many as bring its mean to 10 ps over the median of the
leaf means. Leaves later than that are left as they are, so that a few far leaves do not pull the
whole shard late. With a target 15 ps under the 95th percentile instead, the same tree took 449
delay buffers and a mean of 260.8 ps, against 259 and 254.3 ps with the median (run clock-01, LVT,
global routes). The chains are then reordered leaf by leaf (section Test). In run shard-12 the tree
has 135 buffers, 442 gate leaves (the 62 clock gates of synthesis and 380 copies) and 254 delay
buffers, and it draws 2.811 mW of the shard's 25.373 mW in the sign-off power run (``make
clock-report``).

Published latency and the shard pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shard publishes one latency, the mean late arrival at its registers and SRAM clock pins from
its ``core_clk`` pin, at SS, extracted, with a 60 ps transition at the pin. The views stage
measures it on the routed shard and writes it beside the arrival at the pin's loads (the
root's input). The top's clock tree stage reads both from there, so the top is always balanced to
the shard that it is built with. The published figure of each shard run is recorded with the run.
Run shard-12 published 191.8 ps over 5,304 sinks (earliest 177.6 ps, latest 213.5 ps) with the
arrival at the pin's loads at 12.1 ps, and its SRAM clock pins saw the clock 182.4 to 206.9 ps
after the pin.

The shard's constraints state the transitions that the top guarantees at the shard's pins: 60 ps
at ``core_clk`` and 100 ps at each data input. The shard's sign-off timing keeps a
``BUFx4_ASAP7_75t_R`` driving each input, as sign-off asks. The timing views are characterized at
the stated transitions instead, since a model would count the driver into every arc, and they
carry them as ``max_transition`` on the pins, so that the top's repair and sign-off hold the slew
at the pins to what the views assume. The fast view, which decides hold at the top, is
characterized with 20 ps at the data inputs, as the strongest top buffer gives them, so that the
top sees the shard's earliest internal arrivals. In ``func`` each shard port has 625 ps outside
the shard (half the period, since each port meets a flop on both sides) and 0 ps minimum, both
counted from the mean clock at the shard's registers. In ``shift`` and ``capture`` it has 4.0 ns.

Flat timing counts each placement's latency from the shard's clock pin on the same terms. The pin
has no timing node in a flat netlist, so its arrival is taken as the arrival at the pin's loads
inside the shard less the shard's own delay to them, from the published figures. A placement's
latency is then the mean arrival at its registers and SRAM clock pins less that pin arrival, and
flat timing also reports the transition at the pin's loads against 60 ps.

Budgets
~~~~~~~

All figures below are at SS with the late derate. The measured figures are flat and extracted
unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Measured
   * - PLL pin to each shard clock pin
     - At most 320 ps, the eight pins within 10 ps of each other
     - 301.6 to 310.2 ps, 8.6 ps apart (run top-14, final stage)
   * - Published shard latency
     - About 220 ps, at most 240 ps
     - 191.8 ps at the 60 ps pin transition (runs shard-12 and shard-13)
   * - Shard sinks around the shard's own mean
     - Within 20 ps either way
     - 177.6 to 213.5 ps about a mean of 191.8 ps, so 14.2 ps early and 21.7 ps late: missed (run
       shard-12)
   * - Each placement's mean against the published latency
     - Within 5 ps by design (20 ps is the specification's limit)
     - 185.6 to 186.2 ps against 191.8 ps, so 5.6 to 6.2 ps early: missed, within the
       specification's 20 ps (run top-14 on shard-13, flat)
   * - Top registers
     - Inside the span of all shard sinks, widened by 20 ps at each end
     - 472.5 to 550.9 ps against shard sinks at about 479.2 to 523.7 ps (the pins plus shard-13's
       sinks), so 27.2 ps after the latest: missed (run top-14, final stage)
   * - Insertion, PLL pin to the latest sink
     - 320 + 240 + 20 = 580 ps, under 590 ps
     - 550.9 ps (run top-14 on shard-13, flat)
   * - Skew over all ``core_clk`` registers and SRAM clock pins
     - 50 + 2 x 20 = 90 ps, under 100 ps
     - 78.4 ps, and 69.2 ps at FF (run top-14 on shard-13, flat)

The 320 ps for the shard pins is what the 590 ps insertion limit leaves after the largest
published latency, the 20 ps spread and 10 ps of margin. The nine cells from the PLL pin take about
33 to 34 ps each with their wires, and the pins saw the clock 301.6 to 310.2 ps after the PLL pin
(run top-14, final stage). All pins have the same cells on nearly the same lengths, so the spread of the
eight pins comes mainly from how their wires are routed. The published latency is set by the
shard's five cells and by the balancing, which pads early leaves up to 10 ps over the median leaf.

The shard sinks over all placements span at most 50 ps. The spread of 20 ps either way about
each shard's mean gives 40 ps, and the placement means, within 5 ps of the published latency,
add 10 ps. The top registers may lie 20 ps outside that span at each end, which gives the 90 ps.
The insertion budget adds the pins' 320 ps, the largest published latency and the spread of
20 ps. Both sums leave 10 ps (case R5), and a placement 5 ps late still leaves 5 ps of insertion.

Three of these budgets are missed. The latest sink of run shard-12 comes 21.7 ps after the shard's
mean, flat timing of run top-14 reads every placement 5.6 to 6.2 ps under the published latency,
and the latest top register, in the data register of ``u_spine_0`` behind its clock gate, comes
27.2 ps after the latest shard sink. The specification's own limits are met all the same: skew
78.4 ps against 100 ps, insertion 550.9 ps against 590 ps and every placement within 6.2 ps of the
published latency against 20 ps (run top-14 on shard-13, flat).

Hold at the shard boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~

The boundary links are short and wide, so hold at FF is the risk there. Every boundary path keeps
at least 15 ps of hold margin at FF in flat timing, beyond the 8 ps hold uncertainty, and the
margin comes from delay cells rather than from clock skew, because the skew between a shard and the
top changes with the placement and the corner. The shard's repair holds 15 ps on the boundary paths
inside it, counted from the mean clock at its registers. The top's repair times each path across a
shard boundary, into the shard pins and into the top flops that receive from the shards, with 30 ps
of hold uncertainty: the 8 ps, the 15 ps margin and 7 ps for the gap between the shard's model and
flat timing (hold into shard 0 read 8.1 ps flat in run top-03). All shards are the same design, so
what one placement lacks is mended on the top's side.

Test
----

Every flop is a scan flop except the two synchronizer stages of ``reset_sync``. The flow inserts
the chains, and no compression is used. A chain holds at most 280 flops, 20 under the
specification's 300, so an ECO can add a few. Each shard keeps its own 24 chains and the top its
own 48, and every chain has its own pins on the south edge. The shard's 5,290 flops fill its 24
chains to at most 221 flops, and the top's 10,749 scan flops fill its 48 chains to at most 224
(stitching stages of runs shard-12 and top-13).

The top's ``scan_in`` and ``scan_out`` have 240 bits. Bits 47:0 are the top's own chains, and
then each shard has 24 bits in shard order, wired straight to its ``scan_in`` and ``scan_out``.

Clock gates are inferred from register enables at synthesis, wherever one enable holds at least
8 flops. Synthesis inserts the kit's ``ICGx1_ASAP7_75t_R`` directly, with its test enable tied low,
and the scan swap stage connects every gate's test enable to ``scan_en``, so every gated flop
shifts in ``shift``. The RTL itself instantiates no clock gate. The shard's clock tree upsizes its
gates to ``ICGx4_ASAP7_75t_SL`` and copies them, one for each leaf, and the top upsizes its own to
``ICGx2``. The chains are first stitched by location, each out along one half of a horizontal band
of flops and back along the other, so both ends face the chain's pins. Once the clock tree is
built, each half of a chain takes its flops leaf by leaf, so that a shift from one flop to the next
crosses a clock skew only where it changes leaf; each chain keeps its flops, its length and its
pins. ``scan_clk`` shifts at 100 MHz from its south-edge pin.

Floorplan
---------

The shards sit in four rows of mirrored pairs beside a north-south spine. The top's cells stand
only in the spine and in a band along the south edge, which are the only places with rows in the
top. The shard outline was derived at RTL freeze from 53% utilization, counting standard cells,
taps and macros, and is now frozen. The floorplan script (``flow/peg_shard/floorplan.tcl``) holds
the core as fixed figures, so that a later netlist moves neither the shard nor the top. The
floorplan stage prints the utilization that its netlist gives inside the frozen core. The floorplan
check fails on a die other than the frozen one, on core figures in the script other than the frozen
ones, and on a netlist utilization over 53.5%.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Derived from
   * - Shard core
     - 181.062 x 149.040 um
     - The SRAM row for the width, and (macro, cell and tap area) / 0.53 for the height
   * - Shard die
     - 183.222 x 151.200 um
     - The core and four rows (1.08 um) on every side for the pins and the ends of the straps
   * - Channels
     - 10 um between rows and between a shard and the spine, with no rows
     - The specification's limit of 12 um
   * - Spine
     - 60 um wide
     - The wires at its south end, which take under half of its vertical tracks
   * - South band
     - 40 um tall
     - The 30 um keep-out, and 10 um of rows above it that join the band's two sides
   * - PLL keep-out
     - 40 x 30 um on the south edge, starting 10 um east of the spine
     - In line with the west edge of the east column of shards
   * - Die
     - 456.462 x 679.860 um
     - Shard dies, channels, spine, south band and 5 um margins

Shard outline
~~~~~~~~~~~~~

The width is that of the SRAM row: seven SRAMs of 16.72 um, each with its 8 um pin column, and an
8 um column for the link registers, 181.04 um, rounded up to the 0.054 um site, 181.062 um. The
height follows from the areas of the netlist after the scan swap. For the frozen RTL the
floorplan stage prints (run shard-07)::

    floorplan: cells 4263.1 um2, macros 9831.4 um2, about 6372 taps
    floorplan: core 181.062 x 149.040 um, 52.9% utilization

With a tap of 0.029 um², the taps take 186 um², so cells, taps and macros take 14,280 um².
Divided by 0.53 and by the width, that gives 148.8 um, which rounds up to 552 rows of 0.27 um,
149.04 um. The tap count is an estimate from the rows and the SRAMs, and the tap stage of run
shard-07 placed 6,350 taps and end caps. The clock tree, hold cells and timing repair later raise
the utilization, to 54.97% routed in run shard-07, and the check allows up to 58% there.

Shard
~~~~~

The seven SRAMs stand upright in one row along the north edge, each with an 8 um column to its
west for its pin registers and hold buffers. That row is 7 x (16.72 + 8) + 8 = 181.04 um wide,
which sets the core width, and 84 um tall, which leaves a logic band of 65 um below it. The link
registers sit in the east column along the spine-facing edge. SRAM pins are on the west edge on
M4 and the clock pin is at the north-west corner, so every SRAM faces its own pin column. The
quote SRAMs and the state SRAM sit nearest the spine and the slot SRAMs to the west, so data runs
from the link edge to the NBBO logic and on to the slot evaluator.

The seven macros take 7 x 16.72 x 84 = 9,831 um², 36% of the 26,985 um² core. At 53% that
leaves about 4,470 um² for cells and taps, of which the frozen netlist takes 4,449 um².

All 653 signal pins sit on the east edge on M4. The broadcast arrives from the north on the spine
and the candidates leave to the south, so the broadcast, ``rst_n`` and ``bc_credit`` (472 pins)
take the edge above the clock pin and the cross link and test pins (180) the edge below it.
``core_clk`` sits at the middle of the logic band, 33.6 um above the die's south edge, and the
top's row taps and the shards' pin buffers stand level with it.

Die
~~~

The width is 2 x 183.222 um of shard dies, 60 um of spine and two 10 um channels, 446.4 um,
with about 5 um at each side, 456.462 um. The height is the 40 um south band, four rows of
151.2 um and three 10 um channels, 674.8 um, with 5 um at the north edge, 679.860 um. The rows
start at 40.03, 201.22, 362.40 and 523.63 um. The shards of column 0 stand at 5 um from the west
edge and those of column 1 at 268.222 um, 10 um east of the spine.

Spine
~~~~~

Beside row 0 the spine carries the broadcast to row 0 (380 data bits, since the reserved fields
of the words are not sent, 16 stamp, 10 valid and 1 tick bits) and row 0's 2 credit bits, and the
return links of all eight shards with their credits (8 x 110), about 1,290 signals. The shard
scan chains add 8 x 24 x 2 = 384 wires, which makes about 1,670. Across 60 um the vertical layers
M3 (36 nm pitch), M5 (48 nm) and M7 (64 nm) give 1,666 + 1,250 + 937 = 3,853 tracks, so the
spine uses under half of them and leaves the rest for the spine registers, the clock trunk and the
M7 straps.

Pins and layers
~~~~~~~~~~~~~~~

The quote and order ports sit on the north edge at the spine, and the cross port and the scan
pins on the south edge. The south band holds the clock mux, ``reset_sync``, the egress arbiter, the
cross and scan pins and the PLL keep-out, which has no cells and no M1 to M7 routing inside it.
The PLL output reaches ``core_clk`` through a strip 2 um tall along the south edge, from the pin to
the keep-out's west side, and that strip is kept clear in the same way: the rows beside it end
1 um west of the pin, and M1 to M7 are obstructed from 0.1 um east of the pin to the keep-out.

Shards route signals on M1 to M6 and the top on M1 to M7, with the top's signals over the shards on
M7 only. M8 and M9 carry power.

Power
-----

Shards have M1 and M2 rails and M5 and M6 straps, and their M6 straps are their power pins. The
top joins them through M7 straps to a mesh of 1.6 um straps on M8 and M9. The chip feeds each rail
from bumps 50 um apart, which we model as 16 um pads over the M9 straps. Over the 450 x 655 um die
that is about 9 x 13 = 117 bumps per rail.

The static drop limit of 3% per rail is shared between the levels, because their drops add. The
shard gets 0.5% and the top 2.5%, since the path from the bumps to the shard pins carries the
current of every shard and is most of the drop (case R6).

The drop is computed with each SRAM at 2.0 mW or more at full load. The SRAM Liberty gives
2 x 1.345 pJ of clock-pin energy per cycle, 2.15 mW at 800 MHz, and 0.13 mW of leakage, about
2.3 mW in all. This figure rests on the typical-only model, so it is an estimate. The 56 SRAMs
draw at least 112 mW. One of the project's scripts reads each SRAM's power from the power report
and fails when any is under 2.0 mW.

Verification and sign-off
-------------------------

The self-checking testbench drives the top and tests the shards where they stand. It checks the
outputs against a reference model written from *Damodar-PEG interface*, and each run is chosen by
its ``test`` plusarg. Three runs print the figures that the locked goals hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Goal
   * - ``events_per_kcycle``
     - Sustained workload, events spread evenly over the shards, same-symbol bursts across the
       feeds, a cross on about one event in eight
     - At least 3,990
   * - ``quote_to_cross_cycles``
     - Single quotes without contention, at both parities in rows 0 and 3, longest seen
     - At most 19
   * - ``same_symbol_spacing_cycles``
     - Back-to-back events of one symbol, longest spacing seen
     - At most 4

The sustained workload also gives the switching activity for the power check. The faults of
*Damodar-PEG design review* each have a run listed there.

Two Murphi models check the protocols before their RTL is written, and ``make model`` runs them.
The first is the spine link: router credits, lane order, a stage that holds its data, and reset.
The second is the shard's read-update loop cycle by cycle: the bypass, the sweep, the scrub and
the candidate places. The models have not been run yet, so their findings, what they leave out to
stay under five minutes and what their writer had to decide are not recorded here.

Sign-off is the ``signoff`` command, configured in ``signoff/damodar_peg.toml`` and
``signoff/peg_shard.toml``. It checks the testbench on the RTL and netlists, coverage and mutants,
equivalence, clock-domain crossings, timing in every mode at SS and FF with extracted parasitics,
port budgets and skew at the port registers, electrical limits, placement, routing, the grid and
static IR drop, DRC and LVS. The project's own scripts cover the rest:

* Flat timing over both levels at SS and FF, with insertion, skew and the published-latency
  match at all eight placements, and hold at every shard boundary.
* Hold buffer area under 10% of cell area, and SLVT cells at most 28% of cells.
* Shard utilization and the floorplan rules above (keep-out, pin sides, macro orientation,
  chains and routing layers).
* A scan shift simulation through every chain.
* A four-state simulation (Icarus) in which no control output is unknown after reset.
* The SRAM power check above.

The design is signed off when one ``make signoff`` run gives SIGNOFF PASS at both levels and these
scripts pass. The README's Status gives the result of the latest such run.
