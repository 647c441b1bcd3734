shard-11: the shard with the new clock tree, routed and signed off
===================================================================

Built on main by ``make views-peg_shard NUM_CORES=8 FLOW_CPUS=0-7`` at commit 7b3a212 (the tree
of commit aecdad1, run clock-01), eight threads on cores 0 to 7, then the ECO stage again at
commit 707dfa9 (below). Synthesis was kept from shard-10; the floorplan and placement stages ran
again and gave shard-09's placement, on which clock-01's trials ran. Not a release run: the
sign-off below was run without ``--record``, and the release bars were not run.

Results
-------

The stages took 40 minutes from the floorplan to the third view: placement 4 minutes, tree and
repair 2, global route 5 (setup +17.1 ps at SS with the test controls free, hold +7.0 ps at FF,
as trial f1 of clock-01 read), detailed routing 26 minutes with 0 violations. The ECO stage read::

    before the ECO: setup WNS 3.8 ps at SS, hold WNS 6.2 ps at FF, 0 slew and capacitance pins over
    nothing to repair, no net rerouted

(its session leaves the test controls free, so its setup is the ``scan_en`` paths that sign-off
holds low in ``func``). The views stage published::

    late clock arrival at 5304 sinks: mean 191.8 ps, earliest 177.6 ps, latest 213.5 ps
    arrival at the clock pin's loads: 12.1 ps

with the SRAM clock pins at 182.4 to 206.9 ps. Release 1.1 (shard-10) published 271.9 ps
(247.4 to 301.4 ps); the specification's limit is 240 ps and its aim about 220 ps.

A first sign-off of this database failed ``routing`` (about 23,000 spacing and minimum-area
markers on M2 to M6), ``drc`` and ``lvs`` (four M2 shapes missing from the GDS), with the note
that no wire had a patch. With nothing to repair, the ECO stage had written the routed database
after ``extract_parasitics``, which drops the wires' patches; every earlier shard had been repaired
and rerouted there, so the branch had never run. The stage now copies the routed database in that
case (commit 707dfa9). Run again, the ECO, final, GDS and view stages gave the same views and
published latency byte for byte.

Sign-off (``taskset -c 8-11 signoff run signoff/peg_shard.toml -j 4 --out ...``, 27 minutes,
beside the top's global routing)::

    SIGNOFF FAIL peg_shard (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The only failure is ``record``, which holds the figures to those recorded by shard-10 (setup,
power, cell area and wire length all moved beyond its tolerances); a recorded run (``--record``,
as ``make signoff`` runs) takes the new figures. Every other check passes: setup +47.2 ps at SS
(``func``), hold +6.0 ps at FF, clock slew 39.2 ps at TT, port register skew 12.1 ps, intra-shard
skew 33.2 ps, 25.373 mW on the workload at TT (clock network 2.811 mW), IR drop 0.45% on VDD and
0.471% on VSS (3.29 mV, at the SRAM clock leaf ``ctsm_leaf_440`` in the core's top row), DRC 0,
cell area 4,679 um2, utilization 54.46%, wire length 345,184 um.

Against release 1.1 (shard-10): published latency 271.9 to 191.8 ps; setup +11.7 to +47.2 ps;
hold +7.2 to +6.0 ps; power 27.300 to 25.373 mW, of which the clock network 4.631 to 2.811 mW;
IR drop 0.426/0.366% to 0.45/0.471% (VDD/VSS), within the release's 0.475% by 0.004 points on VSS;
cell area 4,927 to 4,679 um2; wire length 355,643 to 345,184 um.

``make targets-peg_shard`` on the final database::

    hold cell area, peg_shard                    2.86%          under 10.0%            pass
    SLVT cells, peg_shard                        15.97%         at most 28.0%          pass
    shard utilization                            54.46%         52.5% to 58.0%         pass
    SRAM power, least of 7                       2.290 mW       at least 2.0 mW        pass

(release 1.1: hold cells 5.49%, SLVT 12.33%).

Not done here: the sign-off with ``--record`` and ``--release`` (the release run does both); the
picture of this database.
