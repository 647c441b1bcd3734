shard-12: the shard of release 1.2, from a clean checkout
==========================================================

Built by ``make release`` (``make signoff`` with the release bars) at commit 630aa25, in a clean
clone with an empty build folder and no stage kept, eight threads on cores 0 to 7. The shard's
inputs are those of run shard-11 (the tree of run clock-01, and the ECO stage that copies the
routed database when it has nothing to repair). The top of run top-12 reads its views.

Results
-------

The stages took 38 minutes from synthesis to the third view: placement 3 minutes, tree and repair
2, global routing 4, detailed routing 25 with 0 violations. The ECO stage read::

    eco: before, setup WNS 3.8 ps at SS, hold WNS 6.2 ps at FF, 0 slew and capacitance pins over

and had nothing to repair (its session leaves the test controls free, so its setup is the
``scan_en`` paths that sign-off holds low in ``func``). The views stage published::

    late clock arrival at 5304 sinks: mean 191.8 ps, earliest 177.6 ps, latest 213.5 ps
    arrival at the clock pin's loads: 12.1 ps

with the SRAM clock pins at 182.4 to 206.9 ps, against the specification's 240 ps (release 1.1,
shard-10: 271.9 ps, 247.4 to 301.4 ps). The routed database and the three Liberty views are byte
for byte those of shard-11, built stage by stage on main: the flow repeats at a fixed thread
count.

Sign-off (``taskset -c 8-11 signoff run signoff/peg_shard.toml -j 4 --record --out
build/signoff/peg_shard``, 32 minutes, beside the top's build)::

    SIGNOFF PASS peg_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +47.2 ps at SS, hold +6.0 ps at FF, clock slew 39.2 ps at TT,
port register skew 12.1 ps, 25.373 mW on the workload at TT (clock network 2.811 mW), IR drop
0.449% on VDD and 0.471% on VSS (3.29 mV, at the SRAM clock leaf ``ctsm_leaf_440`` in the core's
top row), DRC 0, cell area 4,679 um2, utilization 54.46%, wire length 345,184 um. runs/signoff.csv
took the new setup, hold, power, cell area and wire length.

The release bars (``taskset -c 8-11 signoff run signoff/peg_shard.toml -j 4 --release --out
build/release/peg_shard``, 33 minutes, after the recorded run)::

    SIGNOFF PASS peg_shard: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check passed all 17 items against the file that the recorded run had just written.

Against release 1.1 (shard-10): published latency 271.9 to 191.8 ps; setup +11.7 to +47.2 ps;
hold +7.2 to +6.0 ps; power 27.300 to 25.373 mW, of which the clock network 4.631 to 2.811 mW;
IR drop 0.426% and 0.366% to 0.449% and 0.471% (VDD, VSS), within release 1.2's 0.475% by 0.004
points on VSS; cell area 4,927 to 4,679 um2; wire length 355,643 to 345,184 um.

The targets check of the release run (``make targets-damodar_peg``), shard rows::

    hold cell area, peg_shard                    2.86%          under 10.0%            pass
    SLVT cells, peg_shard                        15.97%         at most 28.0%          pass
    shard utilization                            54.46%         52.5% to 58.0%         pass
    SRAM power, least of 7                       2.290 mW       at least 2.0 mW        pass

(release 1.1: hold cells 5.49%, SLVT 12.33%).

.. image:: peg_shard_routed.png
   :width: 400

The routed shard of this run, made by ``make picture-peg_shard-routed`` from its final database.
