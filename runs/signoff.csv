name,figure,value
damodar_peg,bench_events_per_kcycle,3994
damodar_peg,bench_quote_to_cross_cycles,18
damodar_peg,bench_same_symbol_spacing_cycles,2
damodar_peg,cell_area_um2,7547.69
damodar_peg,core_area_um2,308371
damodar_peg,die_area_um2,310330
damodar_peg,excepted_endpoints,6
damodar_peg,exceptions,11
damodar_peg,hold_slack_ns,0.008343
damodar_peg,max_delays_ns,1.25
damodar_peg,period_ns,1.25
damodar_peg,power_mw,214.571
damodar_peg,setup_slack_ns,0.024392
damodar_peg,synth_cells,29636
damodar_peg,timed_endpoints,76027
damodar_peg,wire_length_um,873196
peg_shard,bench_events_per_kcycle,3994
peg_shard,bench_quote_to_cross_cycles,18
peg_shard,bench_same_symbol_spacing_cycles,2
peg_shard,cell_area_um2,4678.55
peg_shard,core_area_um2,26985.5
peg_shard,die_area_um2,27703.2
peg_shard,excepted_endpoints,0
peg_shard,exceptions,5
peg_shard,hold_slack_ns,0.005983
peg_shard,period_ns,1.25
peg_shard,power_mw,25.3763
peg_shard,setup_slack_ns,0.047189
peg_shard,synth_cells,29209
peg_shard,timed_endpoints,36351
peg_shard,wire_length_um,345184
