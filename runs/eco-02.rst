eco-02: the top's ECO stage, incremental routing and why it became a full reroute
===============================================================================

The top's ECO stage was rewritten after probe eco-01 and tried three times on the routed top of
run top-04 (``5_2_route.odb`` of the closing run), at commits 6003ca0, 6c67b23 and 3df4f39, with
OpenROAD on eight threads. All three failed in detailed routing, the first two in the router's
incremental mode and the third, a full reroute, for lack of memory.

What the stage changes
----------------------

Extraction runs in a second OpenROAD session on the written database, since in-session
extraction drops the router's patch shapes (eco-01), and both corners read its SPEF. On the
extracted top-04, the stage found:

.. list-table::
   :header-rows: 1

   * - Item
     - top-04, extracted
     - Change in the ECO
   * - Shard clock pins
     - 50 to 72 ps of transition at SS; each tap drove two shard pins 40 um away beside the row's
       roots, on signal layers
     - one BUFx16f (SLVT) at the spine's edge for each pin, fed from the split ahead of the taps
   * - Return-link clock leaves
     - 29 register clock pins over 55 ps at SS under four BUFx12f leaf buffers (70.4 ps at TT in
       sign-off)
     - the four leaf buffers resized to BUFx24
   * - Ports
     - 23 chain-end inputs and 24 chain-end outputs met a shard pin with no buffer
     - a BUFx2 at each of the 47 ports
   * - Data slew
     - ``_26428_/Y`` and ``_26556_/A1`` at 326 and 333 ps
     - ``repair_design`` on the extracted wires
   * - Delay chains
     - the late gated branches of rows 1 and 2 at 594 and 578 ps mean, up to 610.5 ps, against
       the shards' registers at 564 to 573 ps
     - each chain set again by the tree's own rule against the new pin arrival plus the
       published 272.7 ps, shortening only

Clock arrivals are read with ``test_mode`` and ``scan_en`` held at zero. With them freed for
repair, the clock mux's select path set the arrivals (the mux output read 26 ps held and 106 ps
freed), and the first dry run shortened every chain by three buffers for that reason. The changed
clock nets lose their extracted parasitics in the session, so each split net keeps its extracted
wire capacitance (21.4 fF for the south split) plus 0.12 fF/um on the new branches, set with
``set_load`` until routing. On that estimate the shard pins came from 290.9 to 300.4 ps down to
277.0 ps with 19.5 ps of transition at SS, 126 delay buffers came out of the chains (49 chains
lost two, 28 one, six none), and each row's registers stood 268.9 to 278.0 ps after its pins.

Incremental routing
-------------------

Unchanged cells were locked around ``detailed_placement``, and only the nets on new, resized or
moved cells, or with changed pin lists, lost their wires: 123 nets. The router then ran one pass in
its incremental rip-up mode and was to continue on violating windows alone.

First try, commit 6003ca0::

    Completing 10% with 0 violations.
    [ERROR DRT-1231] Pin g_return\[5\].u_return_link.data\[0\]\[198\]$_DFFE_PP_/SE does not have access point

The pin belongs to a scan enable net that the ECO had not touched, and no new cell stands within
3 um of the flop. A standalone ``pin_access`` on the same database found an access point for every
pin (none missing out of 145,783), and the stored and recomputed access points differed on four
pins only, none of them this one. So the router fails on the kept wire at the pin, not on pin
access as such.

Second try, commit 6c67b23, destroyed the wire of each net named by DRT-1231 and started the router
again. The second attempt stopped at 60% on ``u_symbol_router.beat_data[90]`` (SE, another scan
enable net of 57 pins). The third finished its pass with 993 violations, and the router then
reported pins not visited on 45 rerouted nets (port nets, the split and pin nets of the clock, and
the first scan enable net with 23 of its 51 pins) and stopped::

    Error: net32168 25 pin not visited #guides = 335
    Error: clock_split_south 2 pin not visited #guides = 173
    Error: checkConnectivity break, net scan_out[52]

The stage failed after 2,546 s. The incremental pass left part of each such net unrouted. Why it
does so on the top, and not on the small test block of eco-01, was not found.

Full reroute
------------

The third version (commit 3df4f39) makes all the changes in one pass and then destroys every
signal wire, so that the router lays the whole top again on the kept global-route guides in its
stock schedule, as the top's own routing stage does. Before routing, with the changed clock nets
at their estimated load, the stage read setup +43.5 ps at SS and hold -1.2 ps at FF, and after
its hold repair (22 ps more at the shard pins and at the 864 top flops that the shards feed)
setup +83.5 ps and hold +5.1 ps, with no slew or capacitance pin over. It held 47,032 cells in
place and added or resized 65. It ran inside ``make signoff`` at commit 0b6ad82.

.. list-table::
   :header-rows: 1

   * - Router pass
     - Violations after it
     - Time
   * - 0
     - 8,447
     - 16 min
   * - 1
     - 1,833
     - 22 min
   * - 2
     - 1,450
     - 12 min
   * - 3
     - 77
     - 7 min
   * - 4 to 6
     - 30, 28, 28
     - 1 min or less each
   * - stubborn tiles
     - 28 at 60%
     - stopped after 10 min

The 28 violations were metal spacing and shorts on M3 against the VDD and VSS rails of the spine
(at x = 208.5, 219.3, 224.7, 230.3, 241.0, 246.6 and 252.1 um, at several heights), between signal
wires and the rails. The top's own route (run top-04) left none after 41 passes. In the
stubborn-tiles pass the router grew from 34 to 47.4 GB, and the kernel stopped it for lack of
memory (the machine has 47 GB and no swap)::

    Out of memory: Killed process 4124 (openroad.bin) total-vm:50061192kB, anon-rss:48995124kB
    stage 5_3_eco: FAILED after 4483 s

So the final stage reads the top's routed database again, and the ECO stage stays outside the
chain (``make eco-damodar_peg`` runs it alone). The release's top is run top-04, and its misses
stay in signoff/pending. Why the spine's rails draw violations on the second route and not on the
first was not found; the rails' M3 segments and the new cells near them are where to look next.

Not checked
-----------

The stepped schedule of eco-01 (incremental pass, then violating windows) was not run to its
end on either level, and the shard's ECO stage is unchanged: it still extracts in its routing
session, and its pass-through branch would write a database without the router's patches. The
shard of runs shard-08 took the repair branch, so this did not reach its database.
