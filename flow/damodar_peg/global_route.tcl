# Global routing of the top, where congestion and timing are judged

read_db $::env(STAGE_INPUT)
source $::env(TOP_FLOW)/corners.tcl
set block [ord::get_db_block]
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports

# Signals route on M2 to M7 and leave M1 to the cell pins; M8 and M9 carry only the grid. The
# router gives the clock's layer range only to clock nets that drive no register, which are here
# the trunk, the H, the delay chains and the tree builder's upper nets: they take M6 and M7, whose
# resistance is 40% under M5's. On the same placement (run top-02) that took the shard pins'
# arrival at SS from 378-400 ps to 328-348 ps on the global routes.
# The taps' nets reach the shard clock pins, which count as register pins, so they keep the signal
# range; in top-02 each tap's wire to one shard ran on M2 and to the other on M4 (14 ps apart at SS).
# Closing M2, or M2 and M4, in a band along the taps (tried on the same placement) made the router
# go round the band on M2 and M3, so the taps' layers are left to the router.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# timing on the global routes, then one round of repair on them
set test_controls [get_ports {test_mode scan_en}]
estimate_parasitics -global_routing
set before [format "setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps, TNS %.1f ps at FF" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
source $::env(TOP_FLOW)/clock_report.tcl
source $::env(TOP_FLOW)/clock_adjust.tcl
set ::clock_adjust_lines {}
write_clock_report $reports/5_1_clock_before.txt "Late arrivals at SS from the core_clk pin, global routes, before the clock adjustments" \
  $::env(SHARD_LATENCY)

# The clock on the global routes, whose layers the estimates now know. The tree stage set its delay
# chains on placement estimates, and in top-04 the extracted gated branches of rows 1 and 2 came
# 20 to 35 ps after the shards' registers (insertion 609.2 ps flat against 590): each chain is set
# again here. Clock leaves over 50 ps at SS get a stronger driver first, since that moves their
# arrival; the limit is 60 ps at TT, and top-04's leaves read 74 ps at SS for 70 ps at TT. Arrivals
# are read with the test controls held at zero.
resize_clock_leaves 50.0
rebalance_delay_chains $::env(SHARD_LATENCY)
clock_parasitics

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_case_analysis $test_controls
global_route -start_incremental
# Margins on the global routes: in top-01, extraction added up to 170 ps of slew on long nets
# that passed here, and hold at FF fell from -5.6 to -17.4 ps. In top-04 two pins that a 20% margin
# had held under 256 ps here read 326 and 333 ps extracted (up to 30% more), so the margin is 35%.
repair_design -max_wire_length 100 -slew_margin 35 -cap_margin 10
# Chain ends: the top times the wires between its chain-end ports and the shards' chain pins on
# the shard's timing model, whose capture arcs carry the published latency. Flat timing placed the
# shards' registers' clock 8 to 9 ps earlier than that (run top-05, 263.8 to 264.8 ps against
# 272.7 ps), and read scan_in[228] into shard 7 at -2.9 ps where the top read +4.6 ps. These are
# the longest wires of the top (up to 600 um through a dozen buffers), and the global routes read
# the same path at +64.3 ps: the extracted wires came 60 ps slower. The repair holds these paths
# 80 ps inside their budgets by raising the SDC's outside delays on the chain-end ports for the
# repair alone; the SDC's figures are read from it.
set chain_end_margin 80.0
set handle [open $::env(PROJECT_ROOT)/constraints/damodar_peg_func.sdc]
set sdc_text [read $handle]
close $handle
set chain_end_delays {}
foreach {command port} {set_input_delay scan_in set_output_delay scan_out} {
  if {![regexp -line "^$command \\{\\*\\}\\\$outside -max (\\S+) \\\[get_ports $port\\\]\$" $sdc_text -> delay]} {
    error "global_route: no -max $command on $port in the functional SDC"
  }
  lappend chain_end_delays $command $port $delay
}
set outside [at_mean_arrival core_clk]
foreach {command port delay} $chain_end_delays {
  $command {*}$outside -max [expr {$delay + $chain_end_margin}] [get_ports $port]
}
# With buffer removal, the first build with this margin removed 34 buffers on the chain-end wires
# into shard 7 and left four of its chain pins at 300 to 1,265 ps of slew on the global routes
# (776 ps extracted) against the 100 ps that the shard's model allows. So the setup repair keeps
# the buffers, and the slew repair runs again after it.
repair_timing -setup -setup_margin 0 -skip_buffer_removal
foreach {command port delay} $chain_end_delays {
  $command {*}$outside -max $delay [get_ports $port]
}
repair_design -max_wire_length 100 -slew_margin 35 -cap_margin 10
# Hold margin 15 ps, and 30 ps across the shard boundaries as at the tree: top-03 repaired to 10 ps
# here and read -0.14 ps at sign-off and -0.7 ps flat on a spine path.
set hold_uncertainty 8
set boundary_uncertainty 30
set shard_clocks [get_pins u_shard_*/core_clk]
set_clock_uncertainty -hold $boundary_uncertainty $shard_clocks
# Paths from the functional input ports get 15 ps more. Their hold counts from the register nearest
# the mean clock arrival, with the early and late derates over the whole clock path, and in top-10
# the ingress port registers' paths lost 12 to 16 ps between here and the routed database (their
# clock 16 ps later against the reference, the hold buffer's load 1.6 fF more): 284 of them read
# 0.1 to 3 ps at FF in func and down to -1.3 ps in capture, where no cell was left to swap.
set port_margin 15
set port_inputs [get_ports {quote*_valid quote*_data order_valid order_data cross_ready}]
set_input_delay {*}$outside -min [expr {-$port_margin}] $port_inputs
repair_timing -hold -hold_margin 15
set_input_delay {*}$outside -min 0 $port_inputs
set_clock_uncertainty -hold $hold_uncertainty $shard_clocks
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
set_case_analysis 0 $test_controls
estimate_parasitics -global_routing

# reports
set summary [open $reports/5_1_global_route.txt w]
puts $summary "before repair: $before"
puts $summary [format "after repair: setup WNS %.1f ps, TNS %.1f ps at SS; hold WNS %.1f ps, TNS %.1f ps at FF" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max] \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
puts $summary "cells [llength [$block getInsts]]"
puts $summary [join $::clock_adjust_lines \n]
close $summary
write_clock_report $reports/5_1_clock.txt "Late arrivals at SS from the core_clk pin, global routes, after the clock adjustments and repair" \
  $::env(SHARD_LATENCY)
puts [exec cat $reports/5_1_global_route.txt]
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/5_1_setup.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/5_1_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_electrical.txt

write_guides $::env(LEVEL_DIR)/5_1_global_route.guide
write_db $::env(STAGE_OUTPUT)
