# ECO on the routed shard: slew, capacitance, setup and hold on extracted parasitics
source $::env(PROJECT_ROOT)/flow/common/open_corners.tcl
source $::env(PROJECT_ROOT)/flow/common/hold_margin.tcl
source $::env(PROJECT_ROOT)/flow/common/ports.tcl
set_max_fanout 32 [current_design]
set_routing_layers -signal M2-M6 -clock M4-M6
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LEVEL_DIR)/5_3_eco.spef
}

proc electrical_count {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
proc eco_figures {} {
  format "setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, %d slew and capacitance pins over" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min] [electrical_count]
}
set before [eco_figures]
puts "eco: before, $before"

# Nothing to mend: the routed database passes on unchanged. It is copied, not written from this
# session, since extract_parasitics drops the wires' patches from the database in memory; written
# after it, the shard lost its patches and sign-off found 23,000 routing and rule markers.
set hold_floor 5.0
if {[electrical_count] == 0 && [worst_slack -corner fast -min] >= $hold_floor && [worst_slack -corner slow -max] >= 0} {
  set summary [open $reports/5_3_eco.txt w]
  puts $summary "before the ECO: $before"
  puts $summary "nothing to repair, no net rerouted"
  close $summary
  file copy -force $::env(STAGE_INPUT) $::env(STAGE_OUTPUT)
  exit
}

# cells and places before the repair
set state {}
foreach inst [$block getInsts] {
  dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Fillers come out so that new cells find room, and go back after.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 5
repair_timing -setup -setup_margin 10 -skip_pin_swap -max_passes 30
repair_hold core_clk 5
buffer_bare_inputs
detailed_placement
check_placement

# nets on new, resized or moved cells
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $state $name] && [dict get $state $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# With only the touched nets' wires removed, the router's first pass ended with 574,308 violations
# on shard-07 (1,809 of 35,581 nets touched), and as many again with the other nets' guides removed.
# So every signal wire goes, and the router lays the whole shard again on the new guides.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets touched, every signal net rerouted"

set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/5_3_eco_antennas.rpt
write_db $::env(STAGE_OUTPUT)

# figures on the new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(LEVEL_DIR)/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(LEVEL_DIR)/5_3_eco.spef
}
set summary [open $reports/5_3_eco.txt w]
puts $summary "before the ECO: $before"
puts $summary "after the ECO: [eco_figures]"
puts $summary "[dict size $touched] nets touched by the repair, every signal net rerouted"
close $summary
puts [exec cat $reports/5_3_eco.txt]
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco_electrical.txt
