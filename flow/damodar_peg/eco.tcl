# ECO on the routed top, on extracted parasitics: the top's delay chains, clock leaves, slew and
# hold, then routing again on the kept guides. The shards' clock pin buffers and the chain-end
# port buffers, which run eco-02 added here, are now built by the clock tree and stitching stages.

read_db $::env(STAGE_INPUT)
source $::env(TOP_FLOW)/corners.tcl
source $::env(TOP_FLOW)/geometry.tcl
source $::env(TOP_FLOW)/clock_report.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M6-M7
set test_controls [get_ports {test_mode scan_en}]
set start [clock seconds]
set summary_lines {}

proc note {line} {
  global summary_lines
  puts "eco: $line"
  lappend summary_lines $line
}

proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

# extract_parasitics rewrites every wire in its own order and drops the router's patch shapes,
# so extraction runs in a second session on the written database, and both corners read its SPEF.
proc read_extracted {database spef log} {
  exec env EXTRACT_DATABASE=$database EXTRACT_SPEF=$spef \
    openroad -exit -no_init -threads 1 $::env(TOP_FLOW)/extract.tcl >$log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc figures {} {
  format "setup WNS %.1f ps at SS; hold WNS %.1f ps, TNS %.1f ps at FF; %d slew and capacitance pins over" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min] [total_negative_slack -corner fast -min] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc arrival_at {name} {
  sta::worst_slack_cmd max
  return [get_property [get_pins $name] arrival_max_rise]
}

# the top's registers of each row against its two shards
proc row_offset {row} {
  global block
  set sinks [lmap sink [sinks_below [$block findNet clock_tap_$row]] {lindex $sink 0}]
  set pins [expr {([arrival_at u_shard_[expr {2 * $row}]/core_clk] + [arrival_at u_shard_[expr {2 * $row + 1}]/core_clk]) / 2}]
  return [expr {[mean [arrivals $sinks]] - $pins}]
}

# a delay chain as its buffers from the source, found back from the input that it drives
proc chain_of {input} {
  set buffers {}
  set net [$input getNet]
  while {[regexp {_delay_\d+$} [$net getName]]} {
    set buffer [[$net getFirstOutput] getInst]
    set buffers [linsert $buffers 0 $buffer]
    set net [[$buffer findITerm A] getNet]
  }
  return $buffers
}

# before
read_extracted $::env(STAGE_INPUT) $level_dir/5_3_eco_before.spef $reports/5_3_eco_extract_before.log
note "before: [figures]"
for {set row 0} {$row < 4} {incr row} {
  set offset_before($row) [row_offset $row]
}

# chains of the row roots and of the clock gates, by row
set chains {}
for {set row 0} {$row < 4} {incr row} {
  dict set chains [[$block findInst clock_row_${row}_flops_buffer] findITerm A] $row
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set input [$inst findITerm CLK]
  set source [[[[lindex [chain_of $input] 0] findITerm A] getNet] getName]
  if {![regexp {clock_row_(\d)_gates} $source -> row]} {
    error "eco: no row for clock gate [$inst getName] (source net $source)"
  }
  dict set chains $input $row
}

# delay of one chain buffer, on each row's flops chain
for {set row 0} {$row < 4} {incr row} {
  set buffers [chain_of [[$block findInst clock_row_${row}_flops_buffer] findITerm A]]
  set first [[lindex $buffers 0] getName]/Y
  set last [[lindex $buffers end] getName]/Y
  set step($row) [expr {([arrival_at $last] - [arrival_at $first]) / ([llength $buffers] - 1)}]
}

# cells as routed
set cell_state {}
foreach inst [$block getInsts] {
  dict set cell_state [$inst getName] [$inst getMaster]
}
global_route -start_incremental

# Clock leaves over the limit: the leaf buffers of the return links drove their 10 to 12 flops
# at up to 74 ps at SS (70 ps at TT against 60) in top-04. Their driver is doubled.
set leaf_drivers {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] <= 55.0} continue
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  if {[get_property $cell ref_name] eq "BUFx12f_ASAP7_75t_SL"} {
    dict set leaf_drivers [get_full_name $cell] 1
  }
}
foreach name [dict keys $leaf_drivers] {
  [$block findInst $name] swapMaster [$db findMaster BUFx24_ASAP7_75t_SL]
}
note "[dict size $leaf_drivers] clock leaf buffers over 55 ps at SS resized to BUFx24"

# The delay chains were set at the tree on placement estimates, and on the extracted wires the
# late gated branches of rows 1 and 2 came 20 to 35 ps after the shards' registers (top-04). Each
# chain is set again by the tree's own rule against the shard pins: the mean arrival of the
# flops below it meets the row's pins plus the published latency. Chains only shorten here.
set removed 0
for {set row 0} {$row < 4} {incr row} {
  set target($row) [expr {([arrival_at u_shard_[expr {2 * $row}]/core_clk] + \
    [arrival_at u_shard_[expr {2 * $row + 1}]/core_clk]) / 2 + $::env(SHARD_LATENCY)}]
}
set trims {}
dict for {input row} $chains {
  set inst [$input getInst]
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set sinks [lmap sink [sinks_below [[$inst findITerm $output] getNet]] {lindex $sink 0}]
  set late [expr {[mean [arrivals $sinks]] - $target($row)}]
  set buffers [chain_of $input]
  set count [expr {min([llength $buffers], max(0, int(round($late / $step($row)))))}]
  dict incr trims $count
  for {set index 0} {$index < $count} {incr index} {
    set last [lindex $buffers end]
    set buffers [lrange $buffers 0 end-1]
    set source [[$last findITerm A] getNet]
    set output_net [[$last findITerm Y] getNet]
    $input disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output_net
    $input connect $source
    incr removed
  }
}
note "chains shortened, as buffers and chains: [lsort -integer -stride 2 -index 0 $trims]"
note "$removed delay buffers taken out of the top's chains"
for {set row 0} {$row < 4} {incr row} {
  note [format "row %d: registers %+.1f ps from the shard pins, before %+.1f ps" $row [row_offset $row] $offset_before($row)]
}

# Repair sees shift paths too, so the test controls are free for it and held again afterwards.
unset_case_analysis $test_controls
repair_design -slew_margin 10 -cap_margin 5
note "slew and capacitance repaired on the extracted wires"

# Hold keeps 15 ps more on paths that cross a shard boundary, and 7 ps for the gap to flat timing,
# as in repair: the margin is extra hold uncertainty at the shards' clock pins and at the top
# flops that the shards feed.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set hold_uncertainty 8
set boundary_uncertainty 30
set boundary_clocks [get_pins u_shard_*/core_clk]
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
          dict set boundary_flops [string map {\\ {}} [$cell getName]]/CLK 1
        }
      }
    }
  }
}
set flop_clocks {}
foreach pin [sta::all_registers -clock_pins] {
  if {[dict exists $boundary_flops [get_full_name $pin]]} { lappend flop_clocks $pin }
}
set boundary_clocks [concat $boundary_clocks $flop_clocks]
note "hold repair keeps [expr {$boundary_uncertainty - $hold_uncertainty}] ps more at the shard pins and [llength $flop_clocks] top flops that the shards feed"
note "before hold repair: [figures]"
set_clock_uncertainty -hold $boundary_uncertainty $boundary_clocks
repair_timing -hold -hold_margin 3
set_clock_uncertainty -hold $hold_uncertainty $boundary_clocks
if {[worst_slack -corner slow -max] < 5.0} {
  repair_timing -setup -setup_margin 5 -skip_pin_swap
}
set_case_analysis 0 $test_controls
note "after repair, changed clock nets at their estimated load: [figures]"

# Only new and resized cells move in legalization.
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_state $name] || [dict get $cell_state $name] ne [$inst getMaster]} {
    incr changed
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement {2000 400}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
note "[llength $locked] cells held in place, $changed new or resized"
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# With the touched nets' wires removed alone, the router stopped on pins of untouched nets
# without an access point (DRT-1231), and its incremental first pass left pins of rerouted nets
# unconnected. Every signal wire goes, and the router lays the design again on the kept guides.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
set route_start [clock seconds]
detailed_route -output_drc $reports/5_3_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
note "$rerouted nets routed again in [expr {[clock seconds] - $route_start}] s"
check_antennas -report_file $reports/5_3_eco_antennas.rpt
write_db $::env(STAGE_OUTPUT)

# after
read_extracted $::env(STAGE_OUTPUT) $level_dir/5_3_eco_after.spef $reports/5_3_eco_extract_after.log
note "after the ECO: [figures]"
note "run time [expr {[clock seconds] - $start}] s"
set handle [open $reports/5_3_eco.txt w]
puts $handle [join $summary_lines \n]
close $handle
write_clock_report $reports/5_3_eco_clock.txt "Late arrivals at SS from the core_clk pin, extracted wires after the ECO" \
  $::env(SHARD_LATENCY)
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco_electrical.txt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded > $reports/5_3_eco_hold.txt
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded > $reports/5_3_eco_setup.txt
