shard-10: the shard of release 1.1, from a clean checkout
==========================================================

Built by ``make release`` (``make signoff`` with the release bars) at commit 987f9c7, in a clean
clone with an empty build folder and no stage kept, eight threads on cores 0 to 7. The shard's
inputs are those of run shard-09 except the scan reordering in the clock-tree stage, which now
removes orphaned chain buffers in a fixed order (run top-08), so the clock-tree stage and all that
follows give other bytes than shard-09. The top of run top-09 reads its views.

Results
-------

The stages took 85 minutes from synthesis to the third view (detailed routing 31 minutes, 0
violations; the ECO stage 36 minutes). The stage reports through global routing equal shard-09's
(setup +28.0 and +25.4 ps at SS, hold +7.4 and +3.9 ps at FF). The ECO stage then read::

    before the ECO: setup WNS 0.1 ps at SS, hold WNS -2.0 ps at FF, 0 slew and capacitance pins over
    after the ECO: setup WNS 11.7 ps at SS, hold WNS 7.2 ps at FF, 0 slew and capacitance pins over
    238 nets touched by the repair, every signal net rerouted

where shard-09 read -3.5 ps before and +21.1 ps after. The views stage published::

    late clock arrival at 5304 sinks: mean 271.9 ps, earliest 247.4 ps, latest 301.4 ps
    arrival at the clock pin's loads: 10.9 ps

with the SRAM clock pins at 251.8 to 301.4 ps. The published latency still misses the
specification's 240 ps (release 1.2 takes it up, run clock-01).

Sign-off (``taskset -c 8-11 signoff run signoff/peg_shard.toml -j 4 --record --out
build/signoff/peg_shard``, 39 minutes, beside the top's build)::

    SIGNOFF PASS peg_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +11.7 ps at SS, hold +7.2 ps at FF, clock slew 45.3 ps at TT, port register skew 19.1 ps,
27.300 mW on the workload at TT (clock network 4.631 mW), IR drop 0.426% on VDD (2.98 mV, at a branch buffer) and 0.366% on VSS, DRC 0, cell
area 4,927 um2, utilization 55.38%, wire length 355,643 um. runs/signoff.csv took the new setup,
hold, power and wire length.

The release bars (``taskset -c 8-11 signoff run signoff/peg_shard.toml -j 4 --release --out
build/release/peg_shard``, 35 minutes, after the recorded run)::

    SIGNOFF PASS peg_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check passed all 17 items against the file that the recorded run had just written.

.. image:: peg_shard_routed.png
   :width: 400

The routed shard of this run, made by ``make picture-peg_shard-routed`` from its final database.
