# Repair and detailed placement, then placed timing at SS
source $::env(PROJECT_ROOT)/flow/common/open.tcl
estimate_parasitics -placement

# slew, capacitance and fanout. The fanout limit is the flow's own: the scan enable reached 107
# pins on one buffer in shard-04, and its extracted slew was 440 ps against 320.
set_max_fanout 32 [current_design]
repair_design

# Setup repair at placement stays short: a path that it cannot mend goes back to the RTL.
repair_timing -setup -skip_pin_swap -max_passes 50

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/3_placed_setup.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/3_placed_hold.txt
report_worst_slack -max > $reports/3_placed_summary.txt
report_tns >> $reports/3_placed_summary.txt
report_worst_slack -min >> $reports/3_placed_summary.txt
report_design_area >> $reports/3_placed_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/3_placed_summary.txt

global_connect
write_db $::env(STAGE_OUTPUT)
