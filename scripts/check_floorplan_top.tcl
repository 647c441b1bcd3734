# Floorplan and scan rules of the top, checked on a built database (CHECK_DATABASE)

set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# wire segments of a routed net as {layer level west south east north}, vias left out
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {![$shape isVia]} {
        set layer [$shape getTechLayer]
        lappend shapes [list [$layer getName] [$layer getRoutingLevel] [um [$shape xMin]] [um [$shape yMin]] \
          [um [$shape xMax]] [um [$shape yMax]]]
      }
    }
  }
  return $shapes
}

if {![info exists ::env(CHECK_DATABASE)] || ![file exists $::env(CHECK_DATABASE)]} {
  puts "FAIL: no database to check (CHECK_DATABASE)"
  exit 1
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_west [um [$die xMin]]
set die_east [um [$die xMax]]
set die_south [um [$die yMin]]
set die_north [um [$die yMax]]
set tolerance 0.1

# shards
set shards {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "peg_shard"} {
    if {![regexp {u_shard_(\d+)$} [$inst getName] -> index]} {
      fail "shard [$inst getName] has no index"
      continue
    }
    dict set shards $index $inst
  }
}
if {[lsort -integer [dict keys $shards]] ne {0 1 2 3 4 5 6 7}} {
  fail "expected shards u_shard_0 .. u_shard_7, found [lsort -integer [dict keys $shards]]"
}
if {![dict size $shards]} {
  puts "floorplan_top: FAIL ($failures)"
  exit 1
}

# Row r holds shards 2r and 2r+1, with the lower index to the west (R0) and the other mirrored (MY).
dict for {index inst} $shards {
  set box [$inst getBBox]
  set place($index) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set expected [expr {$index % 2 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    fail "u_shard_$index is [$inst getOrient], expected $expected"
  }
  if {![$inst isFixed]} {
    fail "u_shard_$index is not fixed"
  }
}
for {set row 0} {$row < 4} {incr row} {
  set west [expr {2 * $row}]
  set east [expr {$west + 1}]
  if {![info exists place($west)] || ![info exists place($east)]} continue
  if {[lindex $place($west) 2] >= [lindex $place($east) 0]} {
    fail "u_shard_$west is not west of u_shard_$east"
  }
  if {abs([lindex $place($west) 1] - [lindex $place($east) 1]) > $tolerance} {
    fail "row $row: u_shard_$west and u_shard_$east are not level"
  }
  if {$row > 0 && [info exists place([expr {$west - 2}])]} {
    foreach index [list $west $east] {
      set gap [expr {[lindex $place($index) 1] - [lindex $place([expr {$index - 2}]) 3]}]
      if {$gap < 0 || $gap > 12.0} {
        fail "channel below u_shard_$index is [format %.3f $gap] um, allowed 0 to 12"
      }
      if {abs([lindex $place($index) 0] - [lindex $place([expr {$index - 2}]) 0]) > $tolerance} {
        fail "u_shard_$index is not in the column of u_shard_[expr {$index - 2}]"
      }
    }
  }
}

# The spine is where the top's rows lie between the two shard columns.
set band_south [lindex $place(0) 1]
set column_west [lindex $place(0) 2]
set column_east [lindex $place(1) 0]
set spine_west $column_east
set spine_east $column_west
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] < $band_south} continue
  set spine_west [expr {min($spine_west, [um [$box xMin]])}]
  set spine_east [expr {max($spine_east, [um [$box xMax]])}]
}
if {$spine_west >= $spine_east} {
  fail "no rows between the shard columns"
} else {
  if {$spine_west < $column_west || $spine_east > $column_east} {
    fail "rows beside the spine reach into the shard columns"
  }
  foreach index {0 2 4 6} {
    if {![info exists place($index)]} continue
    set gap [expr {$spine_west - [lindex $place($index) 2]}]
    if {$gap > 12.0} {
      fail "channel between u_shard_$index and the spine is [format %.3f $gap] um, allowed 12"
    }
  }
  foreach index {1 3 5 7} {
    if {![info exists place($index)]} continue
    set gap [expr {[lindex $place($index) 0] - $spine_east}]
    if {$gap > 12.0} {
      fail "channel between the spine and u_shard_$index is [format %.3f $gap] um, allowed 12"
    }
  }
}

# PLL keep-out: a placement blockage of 40 x 30 um on the south edge, 10 um east of the spine
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set width [expr {[um [$box xMax]] - [um [$box xMin]]}]
  set height [expr {[um [$box yMax]] - [um [$box yMin]]}]
  if {abs([um [$box yMin]] - $die_south) < $tolerance && abs($width - 40.0) < $tolerance \
      && abs($height - 30.0) < $tolerance && ![$blockage isSoft]} {
    set keepout [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {![llength $keepout]} {
  fail "no 40 x 30 um placement blockage on the south edge"
} else {
  lassign $keepout keep_west keep_south keep_east keep_north
  if {abs($keep_west - $spine_east - 10.0) > 0.5} {
    fail "keep-out starts [format %.3f [expr {$keep_west - $spine_east}]] um east of the spine, planned 10"
  }

  proc inside {west south east north} {
    global keep_west keep_south keep_east keep_north
    return [expr {$east > $keep_west && $west < $keep_east && $north > $keep_south && $south < $keep_north}]
  }

  proc inside_box {box} {
    return [inside [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }

  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [inside_box [$inst getBBox]]} {
      fail "instance [$inst getName] lies in the keep-out"
    }
  }

  # each of M1 to M7 is obstructed over the whole keep-out
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] ne $layer} continue
      if {[um [$box xMin]] <= $keep_west + $tolerance && [um [$box xMax]] >= $keep_east - $tolerance \
          && [um [$box yMin]] <= $keep_south + $tolerance && [um [$box yMax]] >= $keep_north - $tolerance} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "no routing obstruction on $layer over the keep-out"
    }
  }

  # no wire, power strap or pin of M1 to M7 inside it
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        if {[[$box getTechLayer] getRoutingLevel] <= 7 && [inside_box $box]} {
          fail "[$net getName] has a [[$box getTechLayer] getName] strap in the keep-out"
          break
        }
      }
    }
    foreach shape [wire_shapes $net] {
      if {[lindex $shape 1] <= 7 && [inside {*}[lrange $shape 2 5]]} {
        fail "[$net getName] is routed in the keep-out"
        break
      }
    }
  }
}

# Signals route on M1 to M7, and M8 and M9 carry only power.
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  if {!$supply} {
    if {[$net getSWires] ne ""} {
      fail "signal net [$net getName] has special wires"
    }
    foreach shape [wire_shapes $net] {
      if {[lindex $shape 1] > 7} {
        fail "signal net [$net getName] is routed on [lindex $shape 0]"
        break
      }
    }
  }
}

# ports
proc port_place {term} {
  foreach pin [$term getBPins] {
    set box [lindex [$pin getBoxes] 0]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
      [[$box getTechLayer] getRoutingLevel]]
  }
  return {}
}

foreach term [$block getBTerms] {
  set name [$term getName]
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  set shape [port_place $term]
  if {![llength $shape]} {
    fail "port $name is not placed"
    continue
  }
  lassign $shape west south east north level
  set x [expr {($west + $east) / 2}]
  if {$level > 7} {
    fail "port $name is on a layer above M7"
  }
  if {[regexp {^(quote[0-3]|order)_} $name]} {
    if {abs($north - $die_north) > $tolerance} {
      fail "port $name is not on the north edge"
    } elseif {$x < $spine_west || $x > $spine_east} {
      fail "port $name is not at the spine ([format %.3f $x] um)"
    }
  } elseif {[regexp {^(cross_|scan_|core_clk$|rst_n$|test_mode$)} $name]} {
    if {abs($south - $die_south) > $tolerance} {
      fail "port $name is not on the south edge"
    }
    if {[llength $keepout] && $x > $keep_west && $x < $keep_east} {
      fail "port $name lies in the keep-out"
    }
  }
  if {$name eq "core_clk" && [llength $keepout] && ($x > $keep_west || $x < $keep_west - 10.0)} {
    fail "core_clk is not at the keep-out's west side ([format %.3f $x] um)"
  }
}

# Top scan chains: each scan_in[i] of the top's own chains runs through buffers and scan flops to
# scan_out[i], with at most 280 flops, and every top scan flop is on one chain. The two
# synchronizer stages stay plain flops. The shards' chains pass the top as wires to their pins.
set max_chain 280
proc next_stops {net} {
  set stops {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend stops [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } elseif {[[$inst getMaster] isBlock]} {
        lappend stops [list block "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $stops
}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set name [$inst getName]
  set synchronizer [string match {u_reset_sync.meta*} $name]
  if {[string match {u_reset_sync.synced*} $name]} { set synchronizer 1 }
  if {[string match SDF* [$master getName]]} {
    if {$synchronizer} { fail "synchronizer stage $name is a scan flop" }
    dict set scan_flops $name 0
  } elseif {!$synchronizer && ![string match ICG* [$master getName]]} {
    fail "flop $name ([$master getName]) is not a scan flop"
  }
}
set shard_master [[ord::get_db] findMaster peg_shard]
set shard_chains 0
foreach term [$shard_master getMTerms] {
  if {[string match {scan_in\[*} [$term getName]]} { incr shard_chains }
}
set scan_ports 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*} [$bterm getName]]} { incr scan_ports }
}
set top_chains [expr {$scan_ports - 8 * $shard_chains}]
set longest 0
for {set chain 0} {$chain < $scan_ports} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or open"
    continue
  }
  set net [$bterm getNet]
  if {$chain >= $top_chains} {
    set shard [expr {($chain - $top_chains) / $shard_chains}]
    set bit [expr {($chain - $top_chains) % $shard_chains}]
    set stops [next_stops $net]
    if {$stops ne [list [list block "u_shard_$shard/scan_in\[$bit\]"]]} {
      fail "scan_in\[$chain\] does not reach u_shard_$shard/scan_in\[$bit\] alone"
    }
    continue
  }
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      fail "chain $chain forks or stops after $length flops ([llength $stops] scan loads)"
      break
    }
    lassign [lindex $stops 0] kind object
    if {$kind ne "flop"} {
      set end $object
      break
    }
    set name [$object getName]
    if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
      fail "chain $chain reaches $name twice or off the scan flops"
      break
    }
    dict set scan_flops $name 1
    incr length
    set net [[$object findITerm QN] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} { fail "chain $chain ends at '$end', not scan_out\[$chain\]" }
  if {$length > $max_chain} { fail "chain $chain holds $length flops, over $max_chain" }
  set longest [expr {max($longest, $length)}]
}
set off_chain [llength [lmap {name on} $scan_flops {if {$on} continue; set name}]]
if {$off_chain} { fail "$off_chain top scan flops are on no chain" }
puts "scan: $top_chains top chains hold [dict size $scan_flops] scan flops, the longest $longest"

if {$failures} {
  puts "floorplan_top: FAIL ($failures)"
  exit 1
}
puts "floorplan_top: PASS"
