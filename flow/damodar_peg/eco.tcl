# ECO on the routed top in two rounds, each on extracted parasitics and rerouting only the nets
# that it changes: the clock's shard pins, port buffers and slew first, then hold and setup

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

# Extraction runs in a second session on the written database, and both corners read its SPEF.
proc read_extracted {database spef log} {
  exec env EXTRACT_DATABASE=$database EXTRACT_SPEF=$spef \
    openroad -exit -no_init -threads 1 $::env(TOP_FLOW)/extract.tcl >$log 2>@1
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc electrical_count {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

proc figures {} {
  format "setup WNS %.1f ps at SS; hold WNS %.1f ps, TNS %.1f ps at FF; %d slew and capacitance pins over" \
    [worst_slack -corner slow -max] [worst_slack -corner fast -min] [total_negative_slack -corner fast -min] \
    [electrical_count]
}

proc arrival_at {name} {
  sta::worst_slack_cmd max
  return [get_property [get_pins $name] arrival_max_rise]
}

# cells and net pins before a round's changes
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc take_snapshot {} {
  global block cell_state net_state
  set cell_state {}
  foreach inst [$block getInsts] {
    dict set cell_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set net_state {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set net_state [$net getName] [net_pins $net]
  }
}

# Only new and resized cells may move in legalization. The nets to reroute are those on new,
# resized or moved cells and those whose pin lists changed; every other wire stays as routed.
proc legalize_and_reroute {round} {
  global block cell_state net_state reports
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cell_state $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $cell_state $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement -max_displacement {2000 400}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cell_state $name] && [dict get $cell_state $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $touched $name]} continue
    if {![dict exists $net_state $name] || [dict get $net_state $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  global_route -end_incremental -congestion_report_file $reports/5_3_eco_${round}_congestion.rpt
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  note "round $round: [llength $locked] cells held in place, [dict size $touched] nets rerouted"

  # The stock schedule makes three passes over every routing window, even when a few nets lack
  # wires. One incremental pass (rip-up mode 3) routes the nets without wires and keeps the
  # rest; passes in rip-up mode 0 then visit only the windows that hold a violation.
  # The router can stop on a pin of a net that was not touched, with no access point beside
  # its kept wires (DRT-1231, top ECO on top-04: a scan enable pin). That net's wire goes too,
  # and the router starts again.
  set route_start [clock seconds]
  set unwired {}
  for {set attempt 1} {$attempt <= 12} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $reports/5_3_eco_${round}_drc.rpt -single_step_dr -verbose 1
      drt::step_dr 7 0 3 8 0 8 0.95 3 1
      set passes 1
      foreach marker_cost {32 64 128} {
        foreach offset {0 -1 -2 -3 -4 -5 -6} {
          if {[drt::detailed_route_num_drvs] == 0} break
          drt::step_dr 7 $offset 8 8 $marker_cost 8 0.95 0 1
          incr passes
        }
      }
      set left [drt::detailed_route_num_drvs]
      drt::step_end
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} { error "eco: detailed routing failed: $message" }
    catch {drt::step_end}
    foreach {match pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} { error "eco: no cell for pin $pin" }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      lappend unwired [$net getName]
    }
    note "round $round: attempt $attempt stopped on pins without access: [lmap {match pin} $pins {set pin}]"
  }
  if {$failed} { error "eco: detailed routing still stopped after [incr attempt -1] attempts" }
  note "round $round: $passes router passes in [expr {[clock seconds] - $route_start}] s, $left violations left, [llength $unwired] untouched nets rerouted for pin access"
}

proc changed_since_snapshot {} {
  global block cell_state net_state
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cell_state $name]} { return 1 }
    if {[lindex [dict get $cell_state $name] 0] ne [[$inst getMaster] getName]} { return 1 }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $net_state $name] || [dict get $net_state $name] ne [net_pins $net]} { return 1 }
  }
  return [expr {[llength [$block getInsts]] != [dict size $cell_state]}]
}

# ------------------------------------------------------------------------------
# round 1: shard clock pins, delay chains, clock leaves, port buffers and slew
# ------------------------------------------------------------------------------

read_extracted $::env(STAGE_INPUT) $level_dir/5_3_eco_before.spef $reports/5_3_eco_extract_before.log
set before [figures]
note "before: $before"
# the top's registers of each row against its shards
proc row_offset {row} {
  global block
  set sinks [lmap sink [sinks_below [$block findNet clock_tap_$row]] {lindex $sink 0}]
  set pins [expr {([arrival_at u_shard_[expr {2 * $row}]/core_clk] + [arrival_at u_shard_[expr {2 * $row + 1}]/core_clk]) / 2}]
  return [expr {[mean [arrivals $sinks]] - $pins}]
}
for {set row 0} {$row < 4} {incr row} {
  set offset_before($row) [row_offset $row]
}

# the delay chains: each row root's and each clock gate's, as lists of buffers from the source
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
set chains {}
for {set row 0} {$row < 4} {incr row} {
  set root [$block findInst clock_row_${row}_flops_buffer]
  dict set chains [$root findITerm A] $row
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

# The delay of one chain buffer, from the row's flops chain
for {set row 0} {$row < 4} {incr row} {
  set buffers [chain_of [[$block findInst clock_row_${row}_flops_buffer] findITerm A]]
  set first [[lindex $buffers 0] getName]/Y
  set last [[lindex $buffers end] getName]/Y
  set step($row) [expr {([arrival_at $last] - [arrival_at $first]) / ([llength $buffers] - 1)}]
}

take_snapshot
global_route -start_incremental
unset_case_analysis $test_controls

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

# A port meets a buffer first. The chain ends of the shards nearest the pins had none in top-04.
set ported 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {core_clk scan_clk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {!$bare} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name port_input \
    -net_name port_input_net
  incr ported
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} continue
  if {[regexp {^(BUF|HB|TIE)} [[[$driver getInst] getMaster] getName]]} continue
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name port_output \
    -net_name port_output_net
  incr ported
}
note "$ported ports given a buffer"

repair_design -slew_margin 10 -cap_margin 5
note "slew and capacitance repaired on the extracted wires"

# Shard clock pins: each tap drove its two shards over 40 um of wire that detoured to 240 to
# 500 um, and the pins read 50 to 72 ps of transition at SS (78 to 103 ps flat) against the 60 ps
# that the shard's latency assumes. Each pin now gets a buffer of its own at the spine's edge,
# fed from the split ahead of the taps, which also takes the shards about 30 ps earlier.
set pin_buffer BUFx16f_ASAP7_75t_SL
set pin_width [um [[$db findMaster $pin_buffer] getWidth]]
for {set shard 0} {$shard < 8} {incr shard} {
  set row [expr {$shard / 2}]
  set split [$block findNet [expr {$row < 2 ? "clock_split_south" : "clock_split_north"}]]
  set pin [[$block findInst u_shard_$shard] findITerm core_clk]
  lassign [$pin getAvgXY] found x y
  set x [expr {$shard % 2 ? $spine_east - $pin_width - 0.2 : $spine_west + 0.2}]
  set inst [odb::dbInst_create $block [$db findMaster $pin_buffer] clock_pin_${shard}_buffer]
  $inst setLocation [dbu $x] [expr {$y - [dbu 0.135]}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clock_pin_$shard]
  $net setSigType CLOCK
  [$inst findITerm A] connect $split
  [$inst findITerm Y] connect $net
  $pin disconnect
  $pin connect $net
}

set_case_analysis 0 $test_controls
legalize_and_reroute 1
write_db $level_dir/5_3_eco_1.odb

# ------------------------------------------------------------------------------
# round 2: hold, setup and slew on the new extracted wires
# ------------------------------------------------------------------------------
read_extracted $level_dir/5_3_eco_1.odb $level_dir/5_3_eco_1.spef $reports/5_3_eco_extract_1.log
note "after round 1: [figures]"
write_clock_report $reports/5_3_eco_1_clock.txt "Late arrivals at SS from the core_clk pin, extracted wires after round 1" \
  $::env(SHARD_LATENCY)

# The top's registers follow the shards: each row's chains lose as many buffers as the shards
# moved against the row's registers, so every row keeps the balance that the tree gave it.
take_snapshot
global_route -start_incremental
set removed 0
for {set row 0} {$row < 4} {incr row} {
  set change [expr {[row_offset $row] - $offset_before($row)}]
  set trim($row) [expr {int(round($change / $step($row)))}]
  note [format "row %d: registers %+.1f ps against the shard pins, chain buffer %.1f ps, chains shortened by %d buffers" \
    $row $change $step($row) $trim($row)]
}
dict for {input row} $chains {
  set buffers [chain_of $input]
  set count [expr {min($trim($row), [llength $buffers])}]
  for {set index 0} {$index < $count} {incr index} {
    set last [lindex $buffers end]
    set buffers [lrange $buffers 0 end-1]
    set source [[$last findITerm A] getNet]
    set output [[$last findITerm Y] getNet]
    $input disconnect
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    $input connect $source
    incr removed
  }
}
note "$removed delay buffers taken out of the top's chains"

unset_case_analysis $test_controls
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design -slew_margin 10 -cap_margin 5

# Hold keeps 15 ps more on paths that cross a shard boundary, and 7 ps for the gap to flat timing,
# as in repair: the margin is extra hold uncertainty at the shards' clock pins and at the top
# flops that the shards feed.
set hold_uncertainty 8
set boundary_uncertainty 30
set boundary_clocks [get_pins u_shard_*/core_clk]
set shard_outputs [get_pins -of_objects [get_cells u_shard_*] -filter "direction == output"]
set boundary_flops {}
foreach endpoint [all_fanout -from $shard_outputs -endpoints_only -flat] {
  set cell [get_cells -quiet -of_objects $endpoint]
  if {$cell eq "" || ![string match SDF* [get_property $cell ref_name]]} continue
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} { dict set boundary_flops [get_full_name $cell] $pin }
  }
}
set boundary_clocks [concat $boundary_clocks [dict values $boundary_flops]]
note "hold repair keeps [expr {$boundary_uncertainty - $hold_uncertainty}] ps more at the shard pins and [dict size $boundary_flops] top flops that the shards feed"
set_clock_uncertainty -hold $boundary_uncertainty $boundary_clocks
repair_timing -hold -hold_margin 3
set_clock_uncertainty -hold $hold_uncertainty $boundary_clocks
if {[worst_slack -corner slow -max] < 5.0} {
  repair_timing -setup -setup_margin 5 -skip_pin_swap
}
set_case_analysis 0 $test_controls

if {[changed_since_snapshot]} {
  legalize_and_reroute 2
  write_db $::env(STAGE_OUTPUT)
  file copy -force $reports/5_3_eco_2_drc.rpt $reports/5_3_eco_drc.rpt
} else {
  global_route -end_incremental
  note "round 2: nothing to repair, round 1's database passes on"
  file copy -force $level_dir/5_3_eco_1.odb $::env(STAGE_OUTPUT)
  file copy -force $reports/5_3_eco_1_drc.rpt $reports/5_3_eco_drc.rpt
}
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
