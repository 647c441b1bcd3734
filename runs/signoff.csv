name,figure,value
peg_shard,bench_events_per_kcycle,3994
peg_shard,bench_quote_to_cross_cycles,18
peg_shard,bench_same_symbol_spacing_cycles,2
peg_shard,cell_area_um2,4729.94
peg_shard,core_area_um2,26985.5
peg_shard,die_area_um2,27703.2
peg_shard,excepted_endpoints,0
peg_shard,exceptions,5
peg_shard,hold_slack_ns,-0.003294
peg_shard,period_ns,1.25
peg_shard,power_mw,24.0707
peg_shard,setup_slack_ns,0.035002
peg_shard,synth_cells,29209
peg_shard,timed_endpoints,35211
peg_shard,wire_length_um,338902
