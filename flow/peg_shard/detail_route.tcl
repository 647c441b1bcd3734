# Fill, detailed route and antenna checks
source $::env(PROJECT_ROOT)/flow/common/open_corners.tcl

# Fill before routing, so that the router sees the rows complete.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter 64 -verbose 1

# One round of antenna repair with the router after it, as the stock flow does.
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $reports/5_2_route_drc.rpt \
    -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $reports/5_2_antennas.rpt

global_connect
write_db $::env(STAGE_OUTPUT)
