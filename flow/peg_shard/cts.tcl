# Clock tree of the shard, balanced by structure, and its measured latency
source $::env(PROJECT_ROOT)/flow/common/open.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_tree.tcl

# Every cell of the tree is SLVT. In the trials of run clock-01 on shard-09's placement, the same
# tree in LVT read a mean latency of 254.3 ps on the global routes and in SLVT 217.1 ps; the
# top's tree was SLVT already.
set clock_vt SL

# The clock routes on M5 and M6, whose resistance is far below the platform's clock estimate.
set_wire_rc -clock -layer M5

# sinks on the port's net
set clock_net [$block findNet core_clk]
set gates {}
set free {}
set srams {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    lappend gates $inst
  } elseif {[$master isBlock]} {
    lappend srams $iterm
  } else {
    lappend free $iterm
  }
}
puts "cts: [llength $gates] clock gates, [llength $free] free registers, [llength $srams] SRAM clock pins"

# Leaves of at most 16 registers within 30 um. A clock gate is the driver of its leaf: a gate
# with more registers than one leaf takes gets a copy for each further leaf, so that gated and
# free registers pass the same number of cells. The gates are upsized to drive a whole leaf.
# On the placed shard, leaves of 28 registers within 40 um gave a mean of 266 ps and arrivals
# from 244 to 302 ps, since an ICGx4 takes 32 ps with 8 registers and 55 ps with 28; leaves of
# 16 within 30 um gave 252 ps and 229 to 272 ps. Leaves, branches and clusters are grouped within
# one channel between SRAMs or within the rest of the core (tree_groups_by_region).
set leaf_gate ICGx4_ASAP7_75t_$::clock_vt
set leaves {}
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set groups [tree_groups_by_region $sinks 16 30]
  foreach group [lrange $groups 1 end] {
    lappend leaves [tree_gate_copy $gate $leaf_gate $group ctsg_leaf]
    incr copies
  }
  $gate swapMaster [[ord::get_db] findMaster $leaf_gate]
  tree_move $gate [lindex $groups 0]
  [$gate findITerm CLK] disconnect
  lappend leaves $gate
}
foreach group [tree_groups_by_region $free 16 30] {
  lappend leaves [tree_buffer BUFx8_ASAP7_75t_$::clock_vt $group ctsf_leaf]
}

# SRAM clock pins: a leaf beside each pin, so that the macro's large clock input (25 fF) sees a
# short wire. A BUFx8 took 42 to 52 ps there and clocked the SRAMs last (shard-09); a BUFx16f takes
# about 28 ps.
foreach pin $srams {
  lappend leaves [tree_buffer BUFx16f_ASAP7_75t_$::clock_vt [list $pin] ctsm_leaf]
}

# Branches of up to 12 leaves within 60 um, clusters of up to 4 branches within 70 um, four
# quadrant buffers over the clusters, and the root at their centroid. In shard-09 each quadrant
# drove 13 or 14 branches over up to 351 um of wire on M4 to M6, 41 ps of wire delay on average
# and 84.5 ps at most (extracted), and the leaves' arrivals spread so far that balancing added
# 1,261 delay buffers. With the clusters each quadrant drives 4 or 5 of them. In the trials of
# run clock-01 (this stage's output on shard-09's placement, global routes) the quadrants' wires
# took 17 ps on average and 25 ps at most, and the sinks lay 201 to 238 ps after the pin, where
# shard-09's tree read 277 to 342 ps.
set branches {}
foreach group [tree_groups_by_region $leaves 12 60] {
  lappend branches [tree_buffer BUFx16f_ASAP7_75t_$::clock_vt $group cts_branch]
}
set clusters {}
foreach group [tree_groups_by_region $branches 4 70] {
  lappend clusters [tree_buffer BUFx16f_ASAP7_75t_$::clock_vt $group cts_cluster]
}
set quadrants {}
foreach group [tree_groups $clusters [expr {([llength $clusters] + 3) / 4}]] {
  lappend quadrants [tree_buffer BUFx24_ASAP7_75t_$::clock_vt $group cts_quadrant]
}
set root [tree_buffer BUFx24_ASAP7_75t_$::clock_vt $quadrants cts_root]
tree_connect_input $root $clock_net
set left [llength [$clock_net getITerms]]
if {$left != 1} {
  puts "cts: error: core_clk still drives [expr {$left - 1}] pins besides the root"
  exit 1
}
puts "cts: [llength $leaves] leaves ($copies clock gate copies), [llength $branches] branches, [llength $clusters] clusters, $clock_tree_count cells added"

# The root, quadrant and branch buffers keep 5 um from the SRAMs, where the rows and their rails
# end. The branches only leave the band of the SRAM that they stand nearest to, since those in
# the channels serve leaves there; the root and the quadrants leave the channels altogether (the
# channels' short rails gave them 3.3 to 5.4 mV of drop in shard-06, against 1.6 mV below the
# SRAMs).
foreach inst [concat $branches $clusters] {
  tree_clear_macros $inst 5.0
}
foreach inst [concat $quadrants [list $root]] {
  tree_clear_all $inst 5.0
}

# The port, root and quadrant nets are the longest: double spacing lowers their coupling. Double
# width would halve their resistance too, but the kit's M2 to M6 take only rectangles (RECTONLY),
# and the wide wires' joints to the vias left about 180 violations on M4 and M5 that detailed
# routing did not clear.
create_ndr -name clock_trunk -spacing *2
foreach net [concat [list $clock_net] [lmap inst [concat [list $root] $quadrants] {[$inst findITerm Y] getNet}]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Clock cells draw current on every edge: a site of space on either side spreads it over the
# rails.
set clock_cells [concat $leaves $branches $clusters $quadrants [list $root]]
set_placement_padding -instances [lmap inst $clock_cells {$inst getName}] -left 1 -right 1
detailed_placement
check_placement

# Budgets now count from the built tree, so the constraints are read again.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(LEVEL)_func.sdc
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/common/clock_latency.tcl

# Leaves whose registers are clocked early get delay buffers (BUFx2, about 20 ps each) ahead of
# them, up to 10 ps over the median leaf. Up to shard-09 they were BUFx4, which took 27 to 29 ps
# where 20 were counted, and led up to 15 ps under the 95th percentile: 1,261 of them, and a mean
# latency that the slowest leaves set. In the trials of run clock-01 (LVT tree, global routes) the
# median rule with BUFx2 left 259 buffers and a mean of 254.3 ps, where the old rule left 449 and
# 264.2 ps; the latest sink stayed at 298 ps.
sta::worst_slack_cmd max
set leaf_means {}
foreach inst $leaves {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set sum 0.0
  set count 0
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set arrival [clock_sink_arrival $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count} { lappend leaf_means [list $inst [expr {$sum / $count}]] }
}
set means [lsort -real [lmap entry $leaf_means {lindex $entry 1}]]
puts [format "cts: leaf means before balancing: least %.1f, median %.1f, 95th percentile %.1f, most %.1f ps" \
  [lindex $means 0] [lindex $means [expr {[llength $means] / 2}]] \
  [lindex $means [expr {int(0.95 * [llength $means])}]] [lindex $means end]]
set target [expr {[lindex $means [expr {[llength $means] / 2}]] + 10.0}]
set added 0
foreach entry $leaf_means {
  lassign $entry leaf mean
  set steps [expr {int(($target - $mean) / 20.0 + 0.5)}]
  for {set step 0} {$step < $steps} {incr step} {
    set input [[tree_input $leaf] getNet]
    set delay [tree_buffer BUFx2_ASAP7_75t_$::clock_vt [list $leaf] ctsd_delay [tree_location $leaf]]
    tree_connect_input $delay $input
    set_placement_padding -instances [$delay getName] -left 1 -right 1
    incr added
  }
}
puts [format "cts: %d delay buffers ahead of early leaves, target leaf mean %.1f ps" $added $target]

# The chains now run leaf by leaf: each from the net behind its scan_in port buffer to its
# scan_out port buffer, or to the port where it has none.
source $::env(PROJECT_ROOT)/flow/common/scan_order.tcl
proc port_buffer_of {bterm direction} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    if {$direction eq "input" && [$iterm isInputSignal] && [llength [$net getITerms]] == 1} {
      return [[$inst findITerm Y] getNet]
    }
    if {$direction eq "output" && [$iterm isOutputSignal]} {
      return [$inst findITerm A]
    }
  }
  return [expr {$direction eq "input" ? $net : $bterm}]
}
set scan_ends {}
for {set chain 0} {[set scan_in [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  lappend scan_ends [list [port_buffer_of $scan_in input] [port_buffer_of $scan_out output]]
}
scan_reorder_by_leaf $scan_ends $::env(LEVEL_DIR)/scan_chains.txt
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_latency_summary core_clk $::env(LEVEL_DIR)/reports/4_1_cts_latency.txt
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect
write_db $::env(STAGE_OUTPUT)
