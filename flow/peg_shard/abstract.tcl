# Abstract views of the shard for the top: LEF and a slow-corner timing model
source $::env(PROJECT_ROOT)/flow/common/open.tcl

# The model must not count the clock port's driver into every arc, so the clock input gets
# an ideal drive. Before the clock tree, the clock carries the planned published latency.
set_drive 0 [get_ports core_clk]
if {![info exists ::clock_tree_built]} {
  set_clock_latency 220 [get_clocks core_clk]
}
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/peg_shard.lef
write_timing_model -library_name peg_shard_slow $::env(LEVEL_DIR)/peg_shard_slow.lib
write_db $::env(STAGE_OUTPUT)
