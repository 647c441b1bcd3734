# Final database, DEF and netlist of the routed shard
source $::env(PROJECT_ROOT)/flow/common/open_corners.tcl

set results [file dirname $::env(STAGE_OUTPUT)]
write_def $results/6_final.def
write_verilog $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_pg.v
write_db $::env(STAGE_OUTPUT)
