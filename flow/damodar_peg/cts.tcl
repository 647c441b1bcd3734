# Clock tree of the top: trunk up the spine, an H to four row taps, each shard pin on a buffer of
# its own from the H's arms, and the top's leaf trees balanced to the shard's published latency

read_db $::env(STAGE_INPUT)
source $::env(TOP_FLOW)/views.tcl
read_sdc $::env(PROJECT_ROOT)/constraints/damodar_peg_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
source $::env(TOP_FLOW)/geometry.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set latency $::env(SHARD_LATENCY)

# The clock routes on M5 and up, far below the platform's clock wire estimate.
set_wire_rc -clock -layer M5

proc um {value} { ord::dbu_to_microns $value }
proc dbu {value} { ord::microns_to_dbu $value }

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# A clock buffer placed at x y (um) on the input net; returns its output net.
proc clock_buffer {name master x y input} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_buffer]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# clock mux and its sinks
set clock_net [[[$block findInst u_shard_0] findITerm core_clk] getNet]
set mux [[driver_of $clock_net] getInst]
set shard_pins {}
set gate_pins {}
set flop_pins {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend shard_pins $iterm
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend flop_pins $iterm
  }
}
puts [format "clock: %s (%s) drives %d shard pins, %d clock gates, %d flops" [$mux getName] \
  [[$mux getMaster] getName] [llength $shard_pins] [llength $gate_pins] [llength $flop_pins]]
foreach iterm [concat $shard_pins $gate_pins $flop_pins] {
  $iterm disconnect
}

# The mux sits beside the core_clk pin, against the keep-out's west side. Synthesis gave it the
# smallest drive, which alone cost 100 ps into the first trunk wire.
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set pin_x [um [[$clock_pin getBBox] xMin]]
set mux_x [expr {$pin_x - 3.0}]
$mux swapMaster [$db findMaster AO21x2_ASAP7_75t_SL]
$mux setLocation [dbu $mux_x] [dbu 1.08]
$mux setPlacementStatus PLACED

# Row taps sit in the middle of the spine, level with the shards' clock pins.
set spine_x [expr {($spine_west + $spine_east) / 2}]
for {set row 0} {$row < 4} {incr row} {
  set sum 0.0
  foreach shard [list [expr {2 * $row}] [expr {2 * $row + 1}]] {
    lassign [[[$block findInst u_shard_$shard] findITerm core_clk] getAvgXY] found x y
    set sum [expr {$sum + [um $y]}]
  }
  set tap_y($row) [expr {$sum / 2}]
}
set centre_y [expr {($tap_y(1) + $tap_y(2)) / 2}]
set south_y [expr {($tap_y(0) + $tap_y(1)) / 2}]
set north_y [expr {($tap_y(2) + $tap_y(3)) / 2}]

# Trunk from the mux to the centre: a buffer beside the mux, then one every 80 um at most. Every
# trunk buffer is SLVT, since at SS each LVT stage took 45 ps and the pins' budget is 320 ps.
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_start 2.0
# The trunk runs 6 um west of the spine's middle and the H's arms 6 um east of it: in top-01 both
# shared one column, and the south arm, which runs back beside the trunk, reached its taps 17 ps
# after the north arm at FF on the global routes.
set trunk_x [expr {$spine_x - 6.0}]
set arm_x [expr {$spine_x + 6.0}]
# The buffers stand at equal lengths along the trunk's path, first east to west along the south
# edge and then up the spine: in top-02 the first segment took the whole 41 um from the mux to the
# trunk's column on top of a full step (105 um, 44 ps against 30 for the others). The trunk routes
# on M6 and M7 (global_route.tcl), whose resistance is 40% under M5's, so a step may reach 100 um
# for the wire delay that 70 um had on M5.
set trunk_step 100.0
set across [expr {abs($mux_x - $trunk_x)}]
set path [expr {$across + $centre_y - $trunk_start}]
set steps [expr {int(ceil($path / $trunk_step))}]
set step [expr {$path / $steps}]
set net [clock_buffer clock_trunk_0 $trunk_buffer $mux_x $trunk_start $clock_net]
for {set index 1} {$index <= $steps} {incr index} {
  set along [expr {$index * $step}]
  if {$along <= $across} {
    set x [expr {$mux_x + ($trunk_x - $mux_x) * $along / $across}]
    set y $trunk_start
  } else {
    set x $trunk_x
    set y [expr {$trunk_start + $along - $across}]
  }
  set net [clock_buffer clock_trunk_$index $trunk_buffer $x $y $net]
}
set centre $net

# The H: from the centre to the midpoints between row pairs, then to the four taps. Both arms have
# the same buffers on the same lengths.
set arm_south [clock_buffer clock_arm_south $trunk_buffer $arm_x [expr {($centre_y + $south_y) / 2}] $centre]
set arm_north [clock_buffer clock_arm_north $trunk_buffer $arm_x [expr {($centre_y + $north_y) / 2}] $centre]
set split_south [clock_buffer clock_split_south $trunk_buffer $arm_x $south_y $arm_south]
set split_north [clock_buffer clock_split_north $trunk_buffer $arm_x $north_y $arm_north]
# Each tap drives the row's roots.
set tap_buffer BUFx24_ASAP7_75t_SL
for {set row 0} {$row < 4} {incr row} {
  set split [expr {$row < 2 ? $split_south : $split_north}]
  set tap($row) [clock_buffer clock_tap_$row $tap_buffer $spine_x $tap_y($row) $split]
}

# Each shard clock pin gets a buffer of its own at the spine's edge, fed from the arm ahead of
# the taps. In top-04 each tap drove its two shard pins 40 um away beside the row's roots, on signal
# layers, and the pins read 50 to 72 ps of transition at SS extracted (78 to 103 ps in flat timing)
# against the 60 ps that the shard's views assume. A BUFx16f 10 um from its pin gave about 20 ps on
# the ECO's estimate (run eco-02), and the shards' clock comes earlier by the tap's delay.
# In top-05 the split drove the four pin buffers of its two rows and both taps, 45 fF over 260 um,
# and its wire took 17 to 22 ps to the pin buffers with 70 to 82 ps of slew at their inputs (pins
# at 294.6 to 299.6 ps at SS, extracted). Each row's two pin buffers now hang on a buffer of their
# own beside the split, fed from the arm, and the split drives only the taps: on top-05's global
# routes that brought the pins 7.5 ps earlier (326.7-331.0 to 319.4-323.5 ps). A BUFx16f there
# loaded the arm more and gained 2 ps less.
set pin_buffer BUFx16f_ASAP7_75t_SL
set pin_width [um [[$db findMaster $pin_buffer] getWidth]]
for {set row 0} {$row < 4} {incr row} {
  set arm [expr {$row < 2 ? $arm_south : $arm_north}]
  set fan_y [expr {$row < 2 ? $south_y : $north_y}]
  set pin_fan($row) [clock_buffer clock_split_pins_$row $trunk_buffer \
    [expr {$spine_x + ($row % 2 ? 2.0 : -2.0)}] $fan_y $arm]
}
foreach iterm $shard_pins {
  set shard_name [[$iterm getInst] getName]
  if {![regexp {^u_shard_(\d)$} $shard_name -> shard]} { error "cts: unexpected shard instance $shard_name" }
  set row [expr {$shard / 2}]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set x [expr {$shard % 2 ? $spine_east - $pin_width - 0.2 : $spine_west + 0.2}]
  set pin_net($shard) [clock_buffer clock_pin_$shard $pin_buffer $x [expr {[um $pin_y] - 0.135}] \
    $pin_fan($row)]
}

# The trunk, the H and the wires to the shard pins are the longest clock wires: double
# spacing lowers their coupling. Double width, which would halve their resistance, left
# violations of the kit's rectangles-only rule on M4 and M5 in the shard.
create_ndr -name clock_trunk -spacing *2
foreach net [$block getNets] {
  if {[regexp {^clock_(trunk|arm|split|tap|pin)_} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}

# Each top sink goes to the nearest row, on one of two roots at its tap: one for the clock gates
# and one for the ungated flops. Every tap then carries the same load, and each root gets its own
# delay later.
proc nearest_row {iterm} {
  global tap_y
  lassign [$iterm getAvgXY] found x y
  set best 0
  for {set row 1} {$row < 4} {incr row} {
    if {abs([um $y] - $tap_y($row)) < abs([um $y] - $tap_y($best))} { set best $row }
  }
  return $best
}
set root_buffer BUFx4f_ASAP7_75t_SL
set roots {}
set leaf_nets {}
foreach {kind pins} [list gates $gate_pins flops $flop_pins] {
  for {set row 0} {$row < 4} {incr row} {
    set members($kind,$row) {}
  }
  foreach iterm $pins {
    lappend members($kind,[nearest_row $iterm]) $iterm
  }
  for {set row 0} {$row < 4} {incr row} {
    if {![llength $members($kind,$row)]} continue
    set root [clock_buffer clock_row_${row}_$kind $root_buffer $spine_x $tap_y($row) $tap($row)]
    dict set roots $kind,$row $root
    foreach iterm $members($kind,$row) {
      $iterm connect $root
    }
    lappend leaf_nets $root
    puts [format "clock: row %d %s: %d sinks" $row $kind [llength $members($kind,$row)]]
  }
}

# Synthesis gave every clock gate the smallest drive, which made the gated branches the latest.
foreach inst [$block getInsts] {
  if {[regexp {^ICGx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
    $inst swapMaster [$db findMaster ICGx2_ASAP7_75t_$vt]
  }
}

# Leaf trees under the roots and under every clock gate; the trunk and the H stay as built.
# Leaf clusters of up to 30 registers within 60 um, and no dummy loads: with the tree builder's
# defaults the top had 1,202 clock buffers for its 10,700 registers, mostly BUFx8 and BUFx12f, and
# 834 dummy loads (release 1.1), which drew 4.06 of the tree's 4.61 mW. On top-09's placement, the
# tree stage with these settings gave 859 buffers instead of 1,199 and a third less clock power on
# placement estimates, for the same arrival spread at the top's registers (run clock-02).
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_nets [[$inst findITerm GCLK] getNet]
  }
}
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $leaf_nets {$net getName}] \
  -root_buf BUFx12f_ASAP7_75t_SL -buf_list {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
  -dont_use_dummy_load -repair_clock_nets

# The shards join their pin buffers after the tree builder, which would otherwise give them a
# macro tree of their own.
foreach iterm $shard_pins {
  regexp {^u_shard_(\d)$} [[$iterm getInst] getName] -> shard
  $iterm connect $pin_net($shard)
}
detailed_placement

# Budgets now count from the built tree, so the constraints are read again.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/damodar_peg_func.sdc
estimate_parasitics -placement

source $::env(TOP_FLOW)/clock_report.tcl

# Delay chains: the root of each row's ungated flops, and each clock gate's clock input, get a
# chain of buffers so that the mean arrival of the flops below meets the row's shard pins plus the
# published latency. Gated branches that come late already keep no chain. Each chain's buffer
# delay is learned from its first version and the chains are redone twice.
set delay_buffer BUFx2_ASAP7_75t_L
set chains {}
dict for {key root} $roots {
  if {![string match flops,* $key]} continue
  lassign [split $key ,] kind row
  set input [[[driver_of $root] getInst] findITerm A]
  dict set chains $key [list $input $row $spine_x $tap_y($row)]
  set sinks($key) [lmap sink [sinks_below $root] {lindex $sink 0}]
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set input [$inst findITerm CLK]
  lassign [$input getAvgXY] found x y
  set key gate,[$inst getName]
  dict set chains $key [list $input [nearest_row $input] [um $x] [um $y]]
  set sinks($key) [lmap sink [sinks_below [[$inst findITerm GCLK] getNet]] {lindex $sink 0}]
}
dict for {key chain_data} $chains {
  set chain($key) {}
  set delay_step($key) 15.0
  set source($key) [[lindex $chain_data 0] getNet]
}

proc set_chain {key length} {
  global chains chain source delay_buffer block
  lassign [dict get $chains $key] input row x y
  foreach inst $chain($key) {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set chain($key) {}
  $input disconnect
  set net $source($key)
  if {[string match flops,* $key]} {
    set name clock_row_${row}_flops
  } else {
    set name [string map {gate, clock_gate_ . _ \\ _ [ _ ] _ $ _} $key]
  }
  for {set index 0} {$index < $length} {incr index} {
    set net [clock_buffer ${name}_delay_$index $delay_buffer $x $y $net]
    lappend chain($key) [$block findInst ${name}_delay_${index}_buffer]
  }
  $input connect $net
}

for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  for {set row 0} {$row < 4} {incr row} {
    set target($row) [expr {([shard_arrival [expr {2 * $row}]] + [shard_arrival [expr {2 * $row + 1}]]) / 2 + $latency}]
  }
  set moved 0
  set padded 0
  dict for {key chain_data} $chains {
    set row [lindex $chain_data 1]
    set mean [mean [arrivals $sinks($key)]]
    set length [llength $chain($key)]
    if {$round == 1 && $length} {
      set delay_step($key) [expr {max(5.0, ($mean - $first_mean($key)) / $length)}]
    }
    if {$round == 0} { set first_mean($key) $mean }
    set wanted [expr {max(0, $length + int(round(($target($row) - $mean) / $delay_step($key))))}]
    if {[string match flops,* $key]} {
      puts [format "clock: round %d row %d flops: mean %.1f ps, target %.1f ps, %d delay buffers of %.1f ps, now %d" \
        $round $row $mean $target($row) $length $delay_step($key) $wanted]
    }
    if {$wanted != $length} {
      set_chain $key $wanted
      set moved 1
    }
    incr padded $wanted
  }
  puts "clock: round $round, $padded delay buffers in all"
  if {!$moved} break
}

# The top's chains, from the net behind each scan_in port buffer to each scan_out port buffer,
# now run leaf by leaf.
source $::env(PROJECT_ROOT)/flow/common/scan_order.tcl
set scan_ends {}
for {set index 0} {[set tail [$block findInst scan_out_buffer_$index]] ne "NULL"} {incr index} {
  lappend scan_ends [list [$block findNet scan_chain_${index}_in] [$tail findITerm A]]
}
scan_reorder_by_leaf $scan_ends $::env(LEVEL_DIR)/scan_chains.txt
detailed_placement
check_placement
estimate_parasitics -placement

# reports
set reports $::env(LEVEL_DIR)/reports
file mkdir $reports
write_clock_report $reports/4_1_cts_clock.txt \
  "Late arrivals at SS from the core_clk pin, placement wires with the clock on M5" $latency
report_checks -path_delay max -through [get_pins u_shard_0/core_clk] -format full_clock_expanded \
  -fields {slew cap fanout} > $reports/4_1_cts_shard_clock_path.txt
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

global_connect
write_db $::env(STAGE_OUTPUT)
