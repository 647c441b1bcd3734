# Detailed routing of the top on M2 to M7

read_db $::env(STAGE_INPUT)
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $reports/5_2_antennas.rpt

write_db $::env(STAGE_OUTPUT)
