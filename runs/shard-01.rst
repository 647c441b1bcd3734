shard-01: first synthesis and placement of peg_shard
=====================================================

This run took the shard RTL as it stood in the working tree, before its first commit, through
``make place-peg_shard``, ``make report-peg_shard``, ``make check-peg_shard`` and an early sign-off.
It fixed the outline, the scan chain count and the synthesis settings. The RTL was still
changing, so later syntheses differ from it by a few hundred cells.

Synthesis
---------

Synthesis ran at SS (``CORNER = WC``) with LVT first, then RVT and SLVT, no adder map and
``-noabc``, since the price compares and peg sums are 32-bit carry chains. LVT first gives the
flops and the clock buffers the faster threshold. Yosys's ``clockgate`` put 62 gates on the
inferred enables of 8 flops or more. From ``synth_stat.txt``::

    28507 1.34E+04 cells
     5290 1.54E+03   DFFHQNx1_ASAP7_75t_L
       62   16.271   ICGx1_ASAP7_75t_R
        7 9.63E+03   fakeram_256x128
   Chip area for module '\peg_shard': 13440.582840

.. list-table::
   :header-rows: 1

   * - Count
     - Cells
   * - All cells, SRAMs included
     - 28,507
   * - Buffers and tie cells
     - 2,692
   * - Without buffers and tie cells
     - 25,815
   * - Flops
     - 5,290
   * - Clock gates
     - 62
   * - SLVT share
     - 18.5%

Outline
-------

The width is set by the SRAM row: seven 16.72 um SRAMs, each with its 8 um pin column to the
west, and an 8 um column on the east edge for the link registers, 181.062 um in all. The height
follows from 53% utilization of the standard cells after the scan swap, the taps and the SRAMs.
From the floorplan log::

    floorplan: cells 4194.6 um2, macros 9831.4 um2, about 6355 taps
    floorplan: core 181.062 x 148.230 um, 53.0% utilization

The tap estimate came within 30 of the 6,334 taps and end caps placed. The die adds a 1.08 um
margin on each side (183.222 x 150.390 um).

Scan
----

Every flop became an SDFH of the same drive, and the 62 clock gates took ``scan_en`` on their
test enables. The flow stitches as many chains as the RTL has ``scan_in`` bits::

    scan: 5290 flops need at least 19 chains; 24 chains of at most 221

Nineteen chains of 280 would hold these flops. The RTL's 24 leave 59 flops of room on each
chain, and 20 would leave 16.

Placement
---------

Global placement ended at an overflow of 0.193 (routing estimate). Placement repair found
5 slew violations and no setup violation. ``make report-peg_shard`` times each sign-off mode on
the placed database::

    func: setup WNS 171.0 ps, TNS 0.0 ps at SS; hold WNS -14.4 ps, TNS -156.5 ps at FF
    shift: setup WNS 5648.0 ps, TNS 0.0 ps at SS; hold WNS -14.4 ps, TNS -155.6 ps at FF
    capture: setup WNS 5648.0 ps, TNS 0.0 ps at SS; hold WNS -14.4 ps, TNS -156.5 ps at FF

The worst setup paths run from ``u_nbbo_stage.stored_nbo`` to ``u_slot_evaluator.price_sell``
(nbbo stage into the price stage) with 171 ps to spare. In the flow's own view, which leaves
``scan_en`` free, its port paths to every SE pin come first at +124.65 ps. They do not exist in
functional mode, and shift mode has 10 ns.

The hold misses at FF all end at SRAM pins: ``u_capture_stage.sell_slot`` to the write data of
``u_slot[0]``, and ``u_issue_control.sram_address`` to the address, which need the SRAM's 50 ps
of hold. Hold repair after the clock tree adds delay cells in the SRAMs' pin columns. The
``scan_in`` ports to the first flop of each chain also miss by a few picoseconds.

Checks
------

``make check-peg_shard`` passed: outline sized at 52.95%, placed utilization 53.06%, the SRAM
row and its columns, 653 pins on the east edge with ``core_clk`` at the middle of the logic band,
M6 supply pins, and 24 chains of at most 221 flops. ``make test-check-floorplan`` failed its bad
case on all three faults, as it must. The early sign-off (``signoff run ... --early`` on this
database) gave SIGNOFF PARTIAL with lock, placement, constrained, exceptions and sdc passing.

Not checked
-----------

Nothing was routed, so there is no DRC count, and the clock is ideal, so neither the published
latency of 220 ps nor hold after repair is measured. The early sign-off used a configuration
whose design description was written for this run, because the shard's function part of
``signoff/peg_shard.toml`` was not written yet. Timing uses only the SRAM's typical view.
