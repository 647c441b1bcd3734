# Clock adjustments on the global routes: clock leaves over a slew threshold get a stronger
# driver, and the delay chains of the row roots and clock gates are set again so that each chain's
# registers meet the row's shard pins plus the published latency. Each round reads the global
# routes' parasitics and then makes its changes inside an incremental global route of its own,
# which lays the changed nets again before the next round reads them. After such edits the next
# repair_design stopped with EST-0104 (inconsistent parasitics state) even with the global routes'
# parasitics estimated again; a placement estimate ahead of that cleared it, on the same database. Needs clock_report.tcl (arrivals, sinks_below,
# shard_arrival) and the test controls held at zero, since with them free the clock mux's select
# path sets the arrivals (run eco-02).

proc clock_parasitics {} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

proc clock_round_begin {} {
  clock_parasitics
  global_route -start_incremental
}

proc clock_round_end {} {
  detailed_placement -max_displacement {2000 400}
  global_route -end_incremental
}

proc clock_adjust_note {line} {
  puts "clock: $line"
  lappend ::clock_adjust_lines $line
}

# the next stronger cell of the same family, or "" at the top of the family
proc stronger_master {name} {
  set families {
    {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
    {BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    {BUFx2_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
    {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
    {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
    {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
  }
  foreach family $families {
    set index [lsearch -exact $family $name]
    if {$index >= 0 && $index < [llength $family] - 1} {
      return [lindex $family [expr {$index + 1}]]
    }
  }
  return ""
}

# A clock driver whose net is too long for its largest size is cloned: the sinks are split at the
# median along the longer side of their box, and the clone, with the same inputs, takes the second
# half from beside it. Returns the clone, or with one sink the driver moved beside it.
proc split_clock_leaf {inst} {
  set block [ord::get_db_block]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set output $iterm }
  }
  if {$output eq ""} { return "" }
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] == 1} { return [move_to_sink $inst [lindex $sinks 0]] }
  if {[llength $sinks] < 2} { return "" }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set first [lrange $sorted 0 [expr {$half - 1}]]
  set second [lrange $sorted $half end]
  set name [$inst getName]_split
  while {[$block findInst $name] ne "NULL"} { append name _1 }
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$clone findITerm [[$output getMTerm] getName]] connect $net
  foreach sink $second {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }
  foreach group [list $first $second] cell [list $inst $clone] {
    set cx [expr {round([tcl::mathfunc::sum {*}[lmap sink $group {lindex $sink 1}]] / [llength $group])}]
    set cy [expr {round([tcl::mathfunc::sum {*}[lmap sink $group {lindex $sink 2}]] / [llength $group])}]
    $cell setLocation $cx $cy
    $cell setPlacementStatus PLACED
  }
  return $clone
}

# A driver with a single far sink cannot be split. It moves beside its sink, and so do the buffers
# ahead of it that drive nothing else (a row root's delay chain), so that the long wire is driven
# by the first stronger cell above them. In the first global routes with these adjustments, row
# 0's ungated root, a BUFx24 at the tap, drove its one register 80 um away at 72 ps at SS.
# Returns the driver.
proc move_to_sink {inst sink} {
  lassign $sink iterm x y
  set cell $inst
  while {1} {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set input [$cell findITerm A]
    if {$input eq "NULL" || [set net [$input getNet]] eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] != 2} break
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} break
  }
  return $inst
}

# Register clock pins over the threshold (ps, at SS): their drivers go one size up, in rounds,
# until none is over or no driver can grow; a driver already at its largest size is split, or moved
# beside a single sink. Top-04 read 11 register clock pins over the 60 ps limit
# at TT in sign-off, under four BUFx12f leaf buffers that the tree builder had sized on M5 wires;
# leaves that drive registers route on the signal layers.
proc resize_clock_leaves {threshold} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set resized {}
  for {set round 0} {$round < 4} {incr round} {
    clock_round_begin
    set over 0
    set grown 0
    set split 0
    set stuck {}
    set worst 0.0
    foreach pin [sta::all_registers -clock_pins] {
      set slew [get_property $pin slew_max_rise]
      set worst [expr {max($worst, $slew)}]
      if {$slew <= $threshold} continue
      incr over
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {![llength $driver]} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {$inst eq "NULL"} continue
      set name [$inst getName]
      if {[dict exists $resized $name] && [dict get $resized $name] == $round} continue
      set stronger [stronger_master [[$inst getMaster] getName]]
      if {$stronger eq "" || [$db findMaster $stronger] eq "NULL"} {
        set clone [split_clock_leaf $inst]
        if {$clone ne ""} {
          dict set resized $name $round
          dict set resized [$clone getName] $round
          incr split
        } else {
          dict incr stuck [[$inst getMaster] getName]
        }
        continue
      }
      $inst swapMaster [$db findMaster $stronger]
      dict set resized $name $round
      incr grown
    }
    clock_round_end
    clock_adjust_note [format "leaves, round %d: %d register clock pins over %.0f ps at SS (worst %.1f ps), %d drivers one size up, %d split in two or moved beside their one sink; left as they are, by driver: %s" \
      $round $over $threshold $worst $grown $split [expr {[dict size $stuck] ? $stuck : "none"}]]
    if {!($grown + $split)} break
  }
  return [dict size $resized]
}

# a delay chain as its buffers from the source, found back from the input that it drives
proc delay_chain_of {input} {
  set buffers {}
  set net [$input getNet]
  while {[regexp {_delay_\d+$} [$net getName]]} {
    set buffer [[$net getFirstOutput] getInst]
    set buffers [linsert $buffers 0 $buffer]
    set net [[$buffer findITerm A] getNet]
  }
  return $buffers
}

proc late_at {name} {
  sta::worst_slack_cmd max
  return [get_property [get_pins $name] arrival_max_rise]
}

# Every chain against its row: the mean arrival of the registers below it should be the row's two
# shard pins' mean plus the latency. Chains lengthen or shorten by the delay of one chain buffer,
# measured on each row's flops chain, in up to three rounds.
proc rebalance_delay_chains {latency} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set chains {}
  for {set row 0} {$row < 4} {incr row} {
    # a row whose registers all sit under clock gates has no ungated root
    set root [$block findInst clock_row_${row}_flops_buffer]
    if {$root eq "NULL"} continue
    dict set chains [$root findITerm A] [list $row clock_row_${row}_flops]
  }
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm CLK]
    set buffers [delay_chain_of $input]
    set source [expr {[llength $buffers] ? [[[lindex $buffers 0] findITerm A] getNet] : [$input getNet]}]
    set found ""
    set net $source
    # the gate's row: its source net, or the nets above it up to the row's gates root
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
      if {[regexp {^clock_row_(\d)_gates$} [$net getName] -> found]} break
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set a [[$driver getInst] findITerm A]
      if {$a eq "NULL"} break
      set net [$a getNet]
    }
    if {$found eq ""} { error "clock: no row for clock gate [$inst getName]" }
    dict set chains $input [list $found [string map {. _ \\ _ [ _ ] _ $ _} clock_gate_[$inst getName]]]
  }

  set changes 0
  for {set round 0} {$round < 3} {incr round} {
    clock_round_begin
    # the delay of one chain buffer, on the longest chain of each row
    for {set row 0} {$row < 4} {incr row} {
      set target($row) [expr {([shard_arrival [expr {2 * $row}]] + [shard_arrival [expr {2 * $row + 1}]]) / 2 + $latency}]
      set longest($row) {}
    }
    dict for {input chain_data} $chains {
      set row [lindex $chain_data 0]
      set buffers [delay_chain_of $input]
      if {[llength $buffers] > [llength $longest($row)]} { set longest($row) $buffers }
    }
    for {set row 0} {$row < 4} {incr row} {
      set step($row) 15.0
      set buffers $longest($row)
      if {[llength $buffers] >= 2} {
        set first [late_at [[lindex $buffers 0] getName]/Y]
        set last [late_at [[lindex $buffers end] getName]/Y]
        set step($row) [expr {max(5.0, ($last - $first) / ([llength $buffers] - 1))}]
      }
    }
    set added 0
    set removed 0
    set worst_late -1e9
    set worst_early 1e9
    dict for {input chain_data} $chains {
      lassign $chain_data row prefix
      set inst [$input getInst]
      set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
      set sinks [lmap sink [sinks_below [[$inst findITerm $output] getNet]] {lindex $sink 0}]
      set values [arrivals $sinks]
      if {![llength $values]} continue
      set offset [expr {[mean $values] - $target($row)}]
      set worst_late [expr {max($worst_late, $offset)}]
      set worst_early [expr {min($worst_early, $offset)}]
      set buffers [delay_chain_of $input]
      set wanted [expr {max(0, [llength $buffers] - int(round($offset / $step($row))))}]
      while {[llength $buffers] > $wanted} {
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
      lassign [$input getAvgXY] found x y
      while {[llength $buffers] < $wanted} {
        set index [llength $buffers]
        while {[$block findNet ${prefix}_delay_$index] ne "NULL" || [$block findInst ${prefix}_delay_${index}_buffer] ne "NULL"} {
          incr index 100
        }
        set source [$input getNet]
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] ${prefix}_delay_${index}_buffer]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${prefix}_delay_$index]
        $net setSigType CLOCK
        $input disconnect
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        $input connect $net
        lappend buffers $buffer
        incr added
      }
    }
    clock_round_end
    clock_adjust_note [format "chains, round %d: registers %+.1f to %+.1f ps from their targets, steps %s ps; %d delay buffers added, %d removed" \
      $round $worst_early $worst_late [join [lmap row {0 1 2 3} {format %.1f $step($row)}] /] $added $removed]
    incr changes [expr {$added + $removed}]
    if {!($added + $removed)} break
  }
  return $changes
}
