shard-09: shard-08's flow again, on a new machine, for the top of run top-05
===========================================================================

Built by ``make views-peg_shard NUM_CORES=8 FLOW_CPUS=0-7`` at commit 9be2266 in an empty build
folder, after the machine had been replaced and every earlier database was gone. The shard's flow
inputs are those of run shard-08, and nothing in the shard changed. The top of run top-05 reads
its views.

Results
-------

The stages took 81 minutes from synthesis to the third view (detailed routing 31 minutes, 0
violations). The views stage published the same latency as shard-08::

    late clock arrival at 5304 sinks: mean 272.7 ps, earliest 248.1 ps, latest 301.6 ps
    arrival at the clock pin's loads: 11.0 ps

Sign-off (``taskset -c 8-11 signoff run signoff/peg_shard.toml -j 4 --record --out
build/signoff/peg_shard``, 32 minutes, beside the top's build as ``make signoff`` runs it)::

    SIGNOFF PASS peg_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 15 recorded figures equal shard-08's in runs/signoff.csv to the last digit (setup +21.1 ps at
SS, hold +7.2 ps at FF, 27.302 mW, die 27,703 um2, 29,209 cells), so the file did not change. The
shard's flow repeats exactly at eight threads on this machine too.
