# Timing repair after the clock tree: setup at SS, hold at FF, then detailed placement

read_db $::env(STAGE_INPUT)
source $::env(TOP_FLOW)/corners.tcl
set block [ord::get_db_block]

# The kit's hold buffers (HB*) are barred with the other weak cells; hold repair may use them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Paths from the shards end on top flops, which keep 15 ps more hold margin than the rest. The
# margin is taken as extra hold uncertainty on those flops' clock pins, so that repair puts its
# delay cells in front of them and not in the shard.
# Database names escape brackets and timing names do not.
set shard_outputs [get_pins -of_objects [get_cells u_shard_*] -filter "direction == output"]
set boundary_flops {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set cell [$load getInst]
        set master_name [[$cell getMaster] getName]
        if {[string match BUF* $master_name] || [string match HB* $master_name]} {
          lappend nets [[$cell findITerm Y] getNet]
        } elseif {[string match SDF* $master_name]} {
          dict set boundary_flops [string map {\\ {}} [$cell getName]] 1
        }
      }
    }
  }
}
set boundary_clocks {}
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $boundary_flops [string range $name 0 [expr {[string last / $name] - 1}]]]} {
    lappend boundary_clocks $pin
  }
}
puts "repair: [dict size $boundary_flops] top flops receive from the shards"
# Paths into the shards end at the shards' clock pins, and the same margin goes there: every shard
# is the same design, so a boundary short of hold is mended on the top's side. A few picoseconds
# more cover flat timing, which read hold into shard 0 at 8.1 ps where the model gave more.
set hold_uncertainty 8
set boundary_margin 15
set flat_gap 7
set_clock_uncertainty -hold [expr {$hold_uncertainty + $boundary_margin + $flat_gap}] $boundary_clocks
set shard_clocks [get_pins u_shard_*/core_clk]
set_clock_uncertainty -hold [expr {$hold_uncertainty + $boundary_margin + $flat_gap}] $shard_clocks

# Repair sees shift paths too, so the test controls are free for it and held again afterwards.
set test_controls [get_ports {test_mode scan_en}]
unset_case_analysis $test_controls
estimate_parasitics -placement
set cells_before [llength [$block getInsts]]
repair_design -max_wire_length 100
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 5 -allow_setup_violations
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement -max_displacement {2000 400}
check_placement -verbose
set_case_analysis 0 $test_controls
estimate_parasitics -placement

# reports
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
set hold_cells 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match HB* [$master getName]] || [string match *hold* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
set summary [open $reports/4_2_repair.txt w]
puts $summary [format "setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps, TNS %.1f ps at FF" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
set_clock_uncertainty -hold $hold_uncertainty $boundary_clocks
set_clock_uncertainty -hold $hold_uncertainty $shard_clocks
set boundary_path [find_timing_paths -path_delay min -corner fast -through $shard_outputs -group_path_count 1]
if {[llength $boundary_path]} {
  puts $summary [format "worst hold slack on paths from the shards at FF, with the plain 8 ps uncertainty: %.1f ps" \
    [sta::time_sta_ui [[lindex $boundary_path 0] slack]]]
}
puts $summary [format "cells %d (%+d in this stage), standard cell area %.1f um2, hold cells %d (%.1f um2, %.1f%%)" \
  [llength [$block getInsts]] [expr {[llength [$block getInsts]] - $cells_before}] $cell_area $hold_cells $hold_area \
  [expr {100.0 * $hold_area / $cell_area}]]
close $summary
puts [exec cat $reports/4_2_repair.txt]
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/4_2_repair_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/4_2_repair_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_2_repair_electrical.txt

global_connect
write_db $::env(STAGE_OUTPUT)
