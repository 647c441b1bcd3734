# Clock tree of the shard, balanced by structure, and its measured latency
source $::env(PROJECT_ROOT)/flow/common/open.tcl
source $::env(PROJECT_ROOT)/flow/common/clock_tree.tcl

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

# Below each clock gate: leaves of at most 28 registers and pads of up to eight leaves. A gate
# with several pads drives them through a buffer beside it, and hangs on a quadrant buffer
# instead of a branch, so that its path keeps the same number of cells.
set from_root {}
set level3 {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set pads [tree_below $sinks 28 8 ctsg]
  if {[llength $pads] > 1} {
    set driver [tree_buffer BUFx16f_ASAP7_75t_L $pads ctsg_driver]
    tree_connect_input $driver $gated
    tree_move $gate [list $driver]
    lappend from_root $gate
  } else {
    tree_connect_input [lindex $pads 0] $gated
    tree_move $gate $pads
    lappend level3 $gate
  }
}

# Free registers get the same depth: a buffer stands in for the clock gate of each group of up
# to 112 of them.
foreach group [tree_groups $free 112] {
  set pads [tree_below $group 28 8 ctsf]
  lappend level3 [tree_buffer BUFx4_ASAP7_75t_L $pads ctsf_gate]
}

# SRAM clock pins: a leaf beside each pin, so that the macro's large clock input sees a short
# wire, and pads of up to four leaves along the macro row.
set sram_leaves {}
foreach pin $srams {
  lappend sram_leaves [tree_buffer BUFx8_ASAP7_75t_L [list $pin] ctsm_leaf]
}
set sram_pads {}
foreach group [tree_groups $sram_leaves 4] {
  lappend sram_pads [tree_buffer BUFx12f_ASAP7_75t_L $group ctsm_pad]
}
lappend level3 [tree_buffer BUFx12f_ASAP7_75t_L $sram_pads ctsm_gate]

# Branches of up to six gates within 70 um, then four quadrant buffers over the branches and
# the gates with several pads, and the root at their centroid. With the root driving every
# branch directly, its wires to the far branches cost up to 120 ps.
set branches {}
foreach group [tree_groups $level3 6 70] {
  lappend branches [tree_buffer BUFx16f_ASAP7_75t_L $group cts_branch]
}
set second [concat $branches $from_root]
set quadrants {}
foreach group [tree_groups $second [expr {([llength $second] + 3) / 4}]] {
  lappend quadrants [tree_buffer BUFx16f_ASAP7_75t_L $group cts_quadrant]
}
set root [tree_buffer BUFx24_ASAP7_75t_L $quadrants cts_root]
tree_connect_input $root $clock_net
set left [llength [$clock_net getITerms]]
if {$left != 1} {
  puts "cts: error: core_clk still drives [expr {$left - 1}] pins besides the root"
  exit 1
}
puts "cts: [llength $branches] branches, [llength $from_root] gates on the quadrant buffers, $clock_tree_count buffers"

detailed_placement
check_placement

# Budgets now count from the built tree, so the constraints are read again.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(LEVEL)_func.sdc
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/common/clock_latency.tcl

# Leaves whose registers are clocked early get delay buffers ahead of them, about 20 ps each,
# so that every leaf's mean lies within 20 ps of the latest leaves.
sta::worst_slack_cmd max
set leaf_means {}
foreach inst [$block getInsts] {
  if {![string match cts?_leaf_* [$inst getName]]} continue
  set sum 0.0
  set count 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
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
set target [expr {[lindex $means [expr {int(0.95 * [llength $means])}]] - 15.0}]
set added 0
foreach entry $leaf_means {
  lassign $entry leaf mean
  set steps [expr {int(($target - $mean) / 20.0 + 0.5)}]
  for {set step 0} {$step < $steps} {incr step} {
    set input [[$leaf findITerm A] getNet]
    set delay [tree_buffer BUFx4_ASAP7_75t_L [list $leaf] ctsd_delay [tree_location $leaf]]
    tree_connect_input $delay $input
    incr added
  }
}
puts [format "cts: %d delay buffers ahead of early leaves, target leaf mean %.1f ps" $added $target]
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_latency_summary core_clk $::env(LEVEL_DIR)/reports/4_1_cts_latency.txt
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect
write_db $::env(STAGE_OUTPUT)
