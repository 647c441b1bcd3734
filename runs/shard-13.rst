shard-13: the shard of release 1.2 rebuilt, signed off with the new testbench
=============================================================================

``make views-peg_shard NUM_CORES=8 FLOW_CPUS=0-7`` at commit 57d6d9a on an empty build folder,
eight threads on cores 0 to 7. The RTL change of that commit lies outside the shard, so the
shard's inputs are those of run shard-12, and the top of run top-13 reads these views.

Results
-------

The stages took 52 minutes from synthesis to the third view, with a testbench run beside them on
the other cores. The views stage published the figures of shard-12::

    late clock arrival at 5304 sinks: mean 191.8 ps, earliest 177.6 ps, latest 213.5 ps
    arrival at the clock pin's loads: 12.1 ps

with the SRAM clock pins at 182.4 to 206.9 ps, and the ECO stage again had nothing to repair
(setup WNS 3.8 ps at SS on the free ``scan_en`` paths, hold WNS 6.2 ps at FF).

Sign-off at commit a79b5c8, whose testbench has the three new tests (``taskset -c 8-11 signoff
run signoff/peg_shard.toml -j 4 --record --out build/signoff/peg_shard``, 43 minutes, beside the
top's detailed routing)::

    PASS  bench        15 of 15 items passed, 961 s
    PASS  gatesim      24 of 24 items passed, 2299 s
    PASS  mutants      2 of 2 items passed, 2539 s
    SIGNOFF PASS peg_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure is shard-12's: setup +47.2 ps at SS, hold +6.0 ps at FF, clock slew 39.2 ps at TT,
port register skew 12.1 ps, IR drop 0.449% on VDD and 0.471% on VSS (3.29 mV at
``ctsm_leaf_440``), cell area 4,679 um2, wire length 345,184 um, DRC 0. Only the power moved,
from 25.373 to 25.376 mW (clock network 2.811 mW), because the workload test of the new bench
runs a slightly different stimulus (103,055 ns). The shard's mutants now all die (30 of 30, and
20 of 20 control mutants), since the function test sweeps the price caps near the NBB and NBO.
runs/signoff.csv took the new power.
