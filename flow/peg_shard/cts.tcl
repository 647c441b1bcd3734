# Clock tree and the shard's measured clock latency
source $::env(PROJECT_ROOT)/flow/common/open.tcl

# The clock routes on M5 and M6, whose resistance is far below the platform's clock estimate.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# SRAM clock pins leave the tree builder's view and join the register tree afterwards. Left to
# it, they get a macro tree of their own that clocks them well ahead of the flops.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend srams $inst
  $pin disconnect
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets

# Each SRAM clock pin takes the nearest leaf net of the ungated tree, whose buffers lead back
# to the clock port without passing a clock gate.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc ungated {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { set drives_flops 1 }
  }
  if {$driver ne "" && $drives_flops && [string match BUF* [[$driver getMaster] getName]] && [ungated $net]} {
    lappend leaves $net [$driver getLocation]
  }
}
foreach inst $srams {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  foreach {net location} $leaves {
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "cts: %s clock on %s, %.1f um from its buffer" [$inst getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

detailed_placement
check_placement

# Budgets now count from the built tree, so the constraints are read again.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(LEVEL)_func.sdc
estimate_parasitics -placement

# The published latency is the mean late arrival at the registers and SRAM clock pins at SS.
sta::worst_slack_cmd max
set sinks [concat [sta::all_registers -clock_pins] [lmap inst $srams {get_pins [$inst getName]/clk}]]
set sum 0.0
set count 0
set earliest ""
set latest ""
foreach pin $sinks {
  set arrivals [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  if {![dict size $arrivals]} continue
  set arrival [sta::time_sta_ui [tcl::mathfunc::max {*}[dict values $arrivals]]]
  set sum [expr {$sum + $arrival}]
  incr count
  if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
  if {$latest eq "" || $arrival > $latest} { set latest $arrival }
}
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
set summary [open $reports/4_cts_latency.txt w]
puts $summary [format "late clock arrival at %d sinks: mean %.1f ps, earliest %.1f ps, latest %.1f ps" \
  $count [expr {$sum / $count}] $earliest $latest]
foreach inst $srams {
  set arrivals [::clock_arrival::edges [lindex [[get_pins [$inst getName]/clk] vertices] 0] rise max]
  puts $summary [format "%s clk %.1f ps" [$inst getName] [sta::time_sta_ui [tcl::mathfunc::max {*}[dict values $arrivals]]]]
}
puts $summary "mean arrival by the budgets' measure: [mean_clock_arrival core_clk] ps"
close $summary
puts [exec cat $reports/4_cts_latency.txt]
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect
write_db $::env(STAGE_OUTPUT)
