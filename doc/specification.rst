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
     - South, west of the spine
     -
   * - ``scan_in``, ``scan_out``
     - South
     -

Every budget counts from the mean clock arrival at the port registers, and the handshake signal
that runs the other way takes the budget of its interface. Minimum delays are 0 ps. In ``shift``
and ``capture`` every port has 4.0 ns of the 10 ns period. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.

Top units
---------

The top has about 14,000 cells, which is an estimate until the first synthesis. Its units are
listed in the order in which an event passes them.

``ingress_port`` is a single two-entry skid for all five lanes. An entry holds one cycle's
transfers (five valid bits, the 448 data bits and the 16-bit tick stamp of the accepting cycle)
and is written only in a cycle where some lane transfers. All five ``*_ready`` outputs come from
one flop, which is high when the skid is not full, the block is out of reset and the ports have
opened. Because a whole cycle travels as one entry, the arrival order between ports survives a
stalled router (case S2 of *Damodar-PEG design review*).

``symbol_router`` takes the skid head as one beat. The shard of a quote or order is its symbol
bits 2:0. A configuration packet names every shard on lane 4, and a word with code 3 names none,
so it is dropped after it has been accepted. The router keeps one credit counter per shard and
sends the beat when every shard it names has at least as many credits as lanes naming it. A beat
waits whole, which keeps arrival order across lanes and cycles.

``config_decode`` watches the order lane of the beats that leave the router. It holds
``tick_period`` and the 16-bit tick counter, and sends a one-cycle ``bc_tick`` pulse when the
counter advances. The staleness limits are held in the shards, which apply them when the
configuration event issues, so they take effect in arrival order.

``spine_stage`` is one register stage per row, placed in series from the north (rows 3, 2, 1, 0).
Row ``r`` therefore sees ``4 - r`` stages. The stage registers ``bc_data`` and ``bc_stamp`` only
on a beat that carries an event, and registers the ``bc_valid`` bits of the rows it serves,
``bc_tick`` and the ``bc_credit`` bits going north on every cycle. The valid bits clear on an empty
beat, so a stage that holds its data cannot repeat an event or lose a credit (case R1).

``return_link`` brings the candidates of row ``r`` south through ``r + 1`` register stages, and
takes the ``xc_credit`` pulses north through as many.

``egress_arbiter`` has one six-entry buffer per shard, chooses between shards round robin, and
drives ``cross_valid`` and ``cross_data`` from an output skid register. It sends one ``xc_credit``
pulse for each buffer entry it frees.

The wrappers are ``clock_mux`` (``core_clk`` or ``scan_clk``, selected by ``test_mode``),
``reset_sync``, ``clock_gate`` and ``sram_256x128``.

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
       quote or slot merged into its word.
   * - t+2
     - nbbo
     - Ages, fresh sources, NBB and NBO, SIP fallback, locked or crossed test, pegs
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
wraps after 65,536 ticks, which is 65.5 ms at 800 cycles and 5.2 ms at 64. Each shard counts the
``bc_tick`` pulses into its own 16-bit tick, which resets to zero together with the top's counter.

The skid stamps each cycle's transfers with the top's tick, and the stamp travels with the beat
(``bc_stamp``) and then with each event through the input queue. Because the beat passes the
router and the same spine stages as the tick pulse, a shard's tick is never behind a stamp that it
receives. The age of a quote is the shard's tick at the nbbo stage minus the quote's stamp,
modulo 65,536. A quote held back by a stopped cross port therefore keeps its real age (case S5).

An event that waits in the skid or the input queue has its age saturated at 32,768 ticks. Once its
age reaches 32,768, its stamp is rewritten on every cycle to the current tick minus 32,768. The
largest ``stale_limit`` is 32,767, so a quote that waited that long is stale under any setting,
and its age cannot wrap to a small value however long the wait.

A stored quote is aged by ``age_scrub``. The scrub works in rounds of 262,144 (2^18) cycles.
Address ``k`` has its deadline 1,024 x (``k`` + 1) cycles into the round, so the deadlines are
spread evenly and address 255 is due at the end of the round. The scrub visits the addresses in
order, each once per round, in idle slots. When the next unvisited address is past its deadline,
the scrub takes a slot by force, but never more than one forced slot in 1,024 cycles (512 slots).
That is the rate of the deadlines themselves, so the scrub keeps up while a fully loaded shard
loses one slot in 512 to it (case S3). At full load a shard thus completes 511 events in 1,024
cycles, and the block at most 3,992 events per 1,000 cycles, which is only 2 above the goal of
3,990.

A symbol can be visited early in one round and at its deadline at the end of the next, so the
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

``issue_control`` reserves a place for every quote, add or scrub re-evaluation that it issues, and
frees it at the cross stage when no candidate results. A candidate keeps its place until it leaves
on ``xc_data``, which needs an egress credit. Issue stalls when no place is free. A place is held
for six cycles (issue to cross) by an event that does not cross, so three places cover the pipeline
at one event every two cycles, and the remaining places hold candidates waiting for an egress
credit. With one cross in eight events and ``cross_ready`` high the workload never waits for a
place. When ``cross_ready`` stays low, the egress buffers fill, then the places, then issue stops,
the input queues fill and the ports close, and no candidate is dropped (case R3).

Reset
-----

``rst_n`` is asynchronous at the pin. ``reset_sync`` passes it through two flops with an
asynchronous reset and then stretches it with a counter, so the internal reset lasts until 16
cycles after ``rst_n`` is seen high. The stretch is longer than any credit loop or link flush, so
a short pulse cannot leave a credit or a candidate from before the reset in a link after it (case
R8). The internal reset is synchronous and is registered once per row on its way to the shards.

The ports open about 300 cycles after ``rst_n`` rises. That is the sum of 2 synchronizer cycles,
the 16-cycle stretch, the row register, the 256-cycle sweep, 16 initial credits, up to four spine
stages and the ready flop. *Damodar-PEG interface*, section Reset, gives 400 cycles as the bound.
In ``test_mode`` the synchronizer is bypassed and scan controls the reset.

The block has one functional clock domain, so a reset always acts on the whole block.

Clocks
------

``core_clk`` enters on the south edge against the west side of the PLL keep-out and meets
``scan_clk`` in ``clock_mux`` next to the pin. A buffered trunk runs up the spine to its middle and
splits as an H into four row taps. Each tap drives the ``core_clk`` pins of its two shards with
equal wires, and the leaf trees of the row's top registers. The shard's clock pin sits at the
middle of its logic band on the spine-facing edge, and the shard builds its own tree, with its
SRAM clock pins hung on the register tree.

The shard's tree has four cells between its pin and every sink: a root at the core's centre, four
quadrant buffers, branches of up to 12 leaves within 60 um, and leaves of up to 16 registers within
30 um. A clock gate is the driver of its own leaf. A gate whose registers need several leaves gets
a copy, with the same enable and test enable, for each further leaf, so gated and free registers
pass the same cells. Each SRAM clock pin has a leaf of its own beside it. Leaves that come early
get delay buffers ahead of them. The port, root and quadrant nets route at double spacing.

The top's trunk runs 6 um west of the spine's middle and the H's arms 6 um east of it, so that
the arm that runs back south does not share the trunk's routing column. The trunk, the H and the
taps' wires to the shard pins route at double spacing. Double width is not used: the kit's M2 to
M6 take only rectangles, and wide clock wires left violations of that rule at their vias.

The shard publishes one latency, the mean clock arrival at its registers and SRAM clock pins from
its ``core_clk`` pin, at SS with the late derate. Every figure below is at SS, flat and extracted,
with the late derate on insertion.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - PLL pin to each shard clock pin
     - At most 320 ps, the eight pins within 10 ps of each other
   * - Published shard latency
     - About 220 ps, at most 240 ps
   * - Shard sinks around the shard's own mean
     - Within 20 ps either way
   * - Each placement's mean against the published latency
     - Within 5 ps by design (20 ps is the specification's limit)
   * - Top registers
     - Inside the span of all shard sinks, widened by 20 ps at each end
   * - Insertion, PLL pin to the latest sink
     - 320 + 240 + 20 = 580 ps, under 590 ps
   * - Skew over all ``core_clk`` registers and SRAM clock pins
     - 50 + 2 x 20 = 90 ps, under 100 ps

The shard sinks over all placements span at most 50 ps. The spread of 20 ps either way about
each shard's mean gives 40 ps, and the placement means, within 5 ps of the published latency,
add 10 ps. The top registers may lie 20 ps outside that span at each end, which gives the 90 ps.
Both sums leave 10 ps (case R5).

The boundary links are short and wide, so hold at FF is the risk there. The shard's port budgets
are written against its published latency. Every boundary path keeps at least 15 ps of hold margin
at FF in flat timing, beyond the 8 ps hold uncertainty. The margin comes from a delay cell on the
receiving side (inside the shard for ``bc_*`` and ``xc_credit``, in the top for ``xc_*`` and
``bc_credit``), not from clock skew, because the skew between a shard and the top changes with the
placement and the corner.

Test
----

Every flop is a scan flop except the two synchronizer stages of ``reset_sync``. The flow inserts
the chains, and no compression is used. A chain holds at most 280 flops, 20 under the
specification's 300, so an ECO can add a few. Each shard keeps its own 24 chains and the top its
own 48, and every chain has its own pins on the south edge. The 24 chains per shard hold up to
6,720 flops and the 48 top chains up to 13,440. These counts are first cuts and are set from the
flop counts of the first synthesis.

The top's ``scan_in`` and ``scan_out`` have 240 bits. Bits 47:0 are the top's own chains, and
then each shard has 24 bits in shard order, wired straight to its ``scan_in`` and ``scan_out``.

Clock gates are inferred from register enables at synthesis and use ``clock_gate``, an
``ICGx1_ASAP7_75t_R`` with ``scan_en`` on its test enable, so every gated flop shifts in
``shift``. The shard's clock tree upsizes its gates to ``ICGx4_ASAP7_75t_L`` and copies them, one
for each leaf; the top upsizes its own to ``ICGx2``. The chains are first stitched by location, each out along
one half of a horizontal band of flops and back along the other, so both ends face the chain's
pins. Once the clock tree is built, each half of a chain takes its flops leaf by leaf, so that a
shift from one flop to the next crosses a clock skew only where it changes leaf; each chain keeps
its flops, its length and its pins. ``scan_clk`` shifts at 100 MHz from its south-edge pin.

Floorplan
---------

The shards sit in four rows of mirrored pairs beside a north-south spine. The outline of the shard
is set by 53% utilization, counting standard cells, taps and macros, and was fixed at RTL freeze
from the synthesized netlist with scan flops.

.. list-table::
   :header-rows: 1

   * - Item
     - Fixed at RTL freeze
     - From
   * - Shard core
     - 181.062 x 149.040 um
     - SRAM row width, and (macro, cell and tap area) / 0.53 for the height
   * - Shard die
     - 183.222 x 151.200 um
     - Core and a margin of four rows (1.08 um) on every side
   * - Channels
     - 10 um between rows and between a shard and the spine, with no cells
     - Kept from the plan
   * - Spine
     - 60 um wide
     - Wire count at the south end
   * - South band
     - 40 um tall
     - Kept from the plan
   * - PLL keep-out
     - 40 x 30 um on the south edge, starting 10 um east of the spine
     - Kept from the plan
   * - Die
     - 456.462 x 679.860 um
     - Shard dies, channels, spine and south band

The outline is derived by ``flow/peg_shard/floorplan.tcl`` from the netlist after the scan swap.
The width is that of the SRAM row: seven SRAMs of 16.72 um, each with its 8 um pin column, and an
8 um column for the link registers, 181.04 um, rounded up to the 0.054 um site, 181.062 um. The
height then follows from the areas of the frozen netlist::

    floorplan: cells 4263.1 um2, macros 9831.4 um2, about 6372 taps
    floorplan: core 181.062 x 149.040 um, 52.9% utilization

With a tap of 0.029 um², the taps take 186 um², so cells, taps and macros take 14,280 um².
Divided by 0.53 and by the width, that gives 148.8 um, which rounds up to 552 rows of 0.27 um,
149.04 um. The clock tree, hold cells and timing repair later raise the routed utilization to
about 55%.

Shard
~~~~~

The seven SRAMs stand upright in one row along the north edge, each with an 8 um
column to its west for its pin registers and hold buffers. That row is 7 x (16.72 + 8) = 173 um
wide, which fits the 180 um core, and 84 um tall, which leaves a logic band of 61 um below it.
The link registers sit along the spine-facing edge. SRAM pins are on the west edge on M4 and the
clock pin is at the north-west corner, so every SRAM faces its own pin column. The quote SRAMs and
the state SRAM sit nearest the spine and the slot SRAMs to the west, so data runs from the link
edge to the NBBO logic and on to the slot evaluator.

The seven macros take 7 x 16.72 x 84 = 9,831 um², 36% of the 26,985 um² core. At 53% that
leaves about 4,450 um² for cells and taps.

Die
~~~

The width is 2 x 183.222 um of shard dies, 60 um of spine and two 10 um channels, 446.4 um,
with about 5 um at each side, 456.462 um. The height is the 40 um south band, four rows of
151.2 um and three 10 um channels, 674.8 um, with 5 um at the north edge, 679.860 um. The rows
start at 40.03, 201.22, 362.40 and 523.63 um.

Spine
~~~~~

Beside row 0 the spine carries the broadcast to row 0 (448 data, 16 stamp, 10 valid
and 1 tick bits), row 0's 2 credit bits, the return links of all eight shards (8 x 129) and their
8 credit bits, about 1,520 signals. The shard scan chains add 8 x 24 x 2 = 384 wires, which makes
about 1,900. Across 60 um the vertical layers M3 (36 nm pitch), M5 (48 nm) and M7 (64 nm) give
1,666 + 1,250 + 937 = 3,853 tracks, so the spine uses about half of them and leaves the rest for
its own registers and the M7 straps.

Pins and layers
~~~~~~~~~~~~~~~

The quote and order ports sit on the north edge at the spine, and the cross port and the scan
pins on the south edge. The south band holds the clock mux, ``reset_sync``, the egress arbiter, the
cross and scan pins and the PLL keep-out, which has no cells and no M1 to M7 routing inside it.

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
scripts pass. It has not been run yet.
