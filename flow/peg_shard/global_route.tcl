# Global route on M2 to M6, antenna repair and timing repair with routed parasitics
source $::env(PROJECT_ROOT)/flow/common/open_corners.tcl
source $::env(PROJECT_ROOT)/flow/common/hold_margin.tcl
source $::env(PROJECT_ROOT)/flow/common/ports.tcl
set_max_fanout 32 [current_design]

# The shard keeps M7 and above for the top. Clocks stay on M4 and up.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
pin_access
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

estimate_parasitics -global_routing
# Margins absorb the step from estimated to extracted parasitics, which cost 9 ps of setup
# and two slew limits by 1 ps in the first routed run, and four by up to 9 ps in shard-05.
repair_design -slew_margin 15 -cap_margin 5
repair_timing -setup -setup_margin 25 -skip_pin_swap -max_passes 30
repair_hold core_clk 10
pad_macro_inputs 18
buffer_bare_inputs
# Hold cells are sized for delay, not drive: slew and capacitance once more after them.
repair_design -slew_margin 15 -cap_margin 5

# Repair moved and added cells: legalize them and route their nets again.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_incremental.rpt

repair_antennas -ratio_margin 30
check_placement
estimate_parasitics -global_routing

source $::env(PROJECT_ROOT)/flow/common/stage_report.tcl
stage_report 5_1_grt

global_connect
write_db $::env(STAGE_OUTPUT)
