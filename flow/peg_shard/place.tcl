# Repair and detailed placement, then placed timing at SS
source $::env(PROJECT_ROOT)/flow/common/open.tcl

# Port buffers back beside their pins. The placer pulls them towards their loads (shard-07:
# input39 stood 62 um from bc_data[136], and the hold cell ahead of it then drove 343 ps of slew).
set port_buffers {}
set core [$block getCoreArea]
set inset 1000
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend port_buffers $inst
  }
}
puts "place: [llength $port_buffers] port buffers moved beside their pins"
detailed_placement
estimate_parasitics -placement

# slew, capacitance and fanout. The fanout limit is the flow's own: the scan enable reached 107
# pins on one buffer in shard-04, and its extracted slew was 440 ps against 320.
set_max_fanout 32 [current_design]
repair_design

# Setup repair at placement stays short: a path that it cannot mend goes back to the RTL.
repair_timing -setup -skip_pin_swap -max_passes 50

detailed_placement
foreach inst $port_buffers { $inst setPlacementStatus FIRM }
improve_placement
optimize_mirroring
foreach inst $port_buffers { $inst setPlacementStatus PLACED }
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
