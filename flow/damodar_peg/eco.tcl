# ECO on the routed top: slew, capacitance and hold repair on extracted parasitics

read_db $::env(STAGE_INPUT)
source $::env(TOP_FLOW)/corners.tcl
set block [ord::get_db_block]
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M6-M7

# extracted parasitics, as the final stage reads them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_3_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_3_eco_before.spef
}

proc violation_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

set test_controls [get_ports {test_mode scan_en}]
set before [format "setup WNS %.1f ps at SS; hold WNS %.1f ps, TNS %.1f ps at FF; %d slew and capacitance pins over" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min] [total_negative_slack -corner fast -min] \
  [violation_count]]
puts "eco: before, $before"

# Repair with the global route stage's slew and capacitance margins. Hold takes half that stage's
# margin, since these parasitics are extracted. Hold may use the kit's hold buffers, and scan_en
# and test_mode are left free so that shift paths get hold repair too.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_case_analysis $test_controls
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -hold -hold_margin 5
detailed_placement -max_displacement {2000 400}
check_placement

# With only the touched nets' wires removed, the router still laid every net on the new guides,
# over the wires that were kept, and its first pass showed a million violations. So every signal
# wire goes, and the router lays the whole design again.
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] == "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "eco: $rerouted nets rerouted"
set_case_analysis 0 $test_controls
detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
check_antennas -report_file $reports/5_3_eco_antennas.rpt
write_db $::env(STAGE_OUTPUT)

# figures on the new wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $level_dir/5_3_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level_dir/5_3_eco_after.spef
}
set summary [open $reports/5_3_eco.txt w]
puts $summary "before the ECO: $before"
puts $summary [format "after the ECO: setup WNS %.1f ps at SS; hold WNS %.1f ps, TNS %.1f ps at FF; %d slew and capacitance pins over" \
  [worst_slack -corner slow -max] [worst_slack -corner fast -min] [total_negative_slack -corner fast -min] \
  [violation_count]]
puts $summary "$rerouted nets rerouted"
close $summary
puts [exec cat $reports/5_3_eco.txt]
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco_electrical.txt
