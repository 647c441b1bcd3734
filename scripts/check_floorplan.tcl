# Floorplan and scan targets of the placed shard and of the flow settings
# usage: CHECK_DATABASE=build/peg_shard/3_3_placed.odb openroad -exit scripts/check_floorplan.tcl
set root [file dirname [file dirname [file normalize [info script]]]]
set database $::env(CHECK_DATABASE)
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set failures 0
proc um {value} { expr {$value / double($::dbu)} }
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}
proc pass {message} { puts "ok: $message" }

# targets
set utilization 0.53
set utilization_tolerance 0.005
set placed_utilization_limit 0.58
set pin_column 8.0
set column_tolerance 0.06
set sram_order {quote_a quote_b state slot_0 slot_1 slot_2 slot_3}
set top_layer M6
set supply_pin_layer M6
set max_chain 280

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# frozen outline, and the utilization that the netlist gives inside it
set frozen_die {183.222 151.200}
if {abs([um [$die dx]] - [lindex $frozen_die 0]) > 0.001 || abs([um [$die dy]] - [lindex $frozen_die 1]) > 0.001} {
  fail [format "die %.3f x %.3f um, the frozen outline is %.3f x %.3f um" [um [$die dx]] [um [$die dy]] {*}$frozen_die]
} else {
  pass [format "die %.3f x %.3f um, the frozen outline" {*}$frozen_die]
}
set netlist [odb::dbDoubleProperty_find $block netlist_utilization]
if {$netlist eq "NULL"} {
  fail "the database does not record the utilization that its netlist gives in the frozen outline"
} elseif {[$netlist getValue] > $utilization + $utilization_tolerance} {
  fail [format "netlist utilization %.1f%% in the frozen outline, over %.1f%%" [expr {100 * [$netlist getValue]}] [expr {100 * $utilization}]]
} else {
  pass [format "netlist utilization %.2f%% in the frozen outline" [expr {100 * [$netlist getValue]}]]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set placed [expr {$placed_area / $core_area}]
if {$placed > $placed_utilization_limit} {
  fail [format "placed utilization %.1f%% is over %.1f%%" [expr {100 * $placed}] [expr {100 * $placed_utilization_limit}]]
} else {
  pass [format "placed utilization %.2f%% (cells, taps and macros over the core)" [expr {100 * $placed}]]
}

# SRAM row: upright, flush with the north edge, quotes and state to the east, an 8 um column west of each
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set role ""
  foreach name $sram_order {
    set pattern [regsub {_(\d)$} $name {(_|\[)\1}]
    if {[regexp "(^|\\.|_)${pattern}(\\.|\\\]|$)" [string map {\\ {}} [$inst getName]]]} { set role $name }
  }
  if {$role eq ""} {
    fail "macro [$inst getName] has no place in the SRAM row"
    continue
  }
  dict set srams $role $inst
  if {[$inst getOrient] ne "R0"} { fail "SRAM [$inst getName] is placed [$inst getOrient], not R0" }
  if {[$core yMax] - [[$inst getBBox] yMax] >= 48 * $dbu / 1000} { fail "SRAM [$inst getName] is not flush with the north edge of the core" }
}
if {[dict size $srams] != [llength $sram_order]} {
  fail "found [dict size $srams] SRAMs, the floorplan has [llength $sram_order]"
} else {
  set east [$core xMax]
  set previous "the east edge"
  foreach role $sram_order {
    set box [[dict get $srams $role] getBBox]
    set column [um [expr {$east - [$box xMax]}]]
    if {abs($column - $pin_column) > $column_tolerance} {
      fail [format "%s: %.3f um to %s, the column is %.1f um" $role $column $previous $pin_column]
    }
    set east [$box xMin]
    set previous $role
  }
  set column [um [expr {$east - [$core xMin]}]]
  if {abs($column - $pin_column) > $column_tolerance} {
    fail [format "slot_3: %.3f um pin column to the west edge, the column is %.1f um" $column $pin_column]
  }
  pass "SRAM row checked: [join $sram_order {, }] from east to west"
}

# pins: every signal pin on the east edge, no higher than the top layer, the clock at the middle of the logic band
set logic_top [$core yMax]
dict for {role inst} $srams {
  set logic_top [expr {min($logic_top, [[$inst getBBox] yMin])}]
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {[$box xMax] != [$die xMax]} { fail "pin [$bterm getName] is not on the east edge" }
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} { fail "pin [$bterm getName] is on $layer, above $top_layer" }
  incr pins
}
set clock [$block findBTerm core_clk]
set middle [expr {([$core yMin] + $logic_top) / 2}]
if {$clock eq "NULL"} {
  fail "no core_clk pin"
} elseif {abs([um [expr {([[$clock getBBox] yMin] + [[$clock getBBox] yMax]) / 2 - $middle}]]) > 1.0} {
  fail [format "core_clk is at y %.2f um, the middle of the logic band is %.2f um" [um [[$clock getBBox] yMin]] [um $middle]]
}
pass "$pins signal pins checked on the east edge"

# routing layers and the supply pins
if {[$block getMaxRoutingLayer] > $top_level} { fail "routing reaches layer [$block getMaxRoutingLayer], above $top_layer" }
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        fail "supply wire of [$net getName] on [$layer getName], above $top_layer"
        break
      }
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set on_layer 0
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq $supply_pin_layer} { incr on_layer }
        }
      }
    }
  }
  if {!$on_layer} { fail "$name has no pin on $supply_pin_layer" } else { pass "$name has $on_layer pin shapes on $supply_pin_layer" }
}

# Scan chains: traced from each scan_in through buffers to the SI of the next flop and on to scan_out.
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
      }
    }
  }
  return $stops
}
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match SDF* [$master getName]]} {
    dict set scan_flops [$inst getName] 0
  } elseif {![string match ICG* [$master getName]]} {
    fail "flop [$inst getName] ([$master getName]) is not a scan flop"
    incr plain_flops
  }
}
set chains 0
set longest 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  incr chains
  set net [$bterm getNet]
  set length 0
  set end ""
  while {$net ne "NULL"} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      fail "chain $chain forks or stops after $length flops ([llength $stops] scan loads)"
      break
    }
    lassign [lindex $stops 0] kind object
    if {$kind eq "port"} {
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
if {$off_chain} { fail "$off_chain scan flops are on no chain" }
if {!$chains} { fail "no scan_in port" }
pass "$chains chains hold [dict size $scan_flops] scan flops, the longest $longest"

# flow settings that the database does not hold
proc setting {file pattern} {
  set handle [open $::root/$file]
  set text [read $handle]
  close $handle
  if {![regexp -line $pattern $text -> value]} {
    fail "$file: no setting matches '$pattern'"
    return ""
  }
  return $value
}
set value [setting flow/peg_shard/floorplan.tcl {^set core_width ([0-9.]+)$}]
if {$value ne "" && $value != 181.062} { fail "floorplan.tcl sets a core width of $value um, not the frozen 181.062" }
set value [setting flow/peg_shard/floorplan.tcl {^set core_height ([0-9.]+)$}]
if {$value ne "" && $value != 149.040} { fail "floorplan.tcl sets a core height of $value um, not the frozen 149.040" }
set value [setting flow/peg_shard/scan_stitch.tcl {^set max_length (\d+)$}]
if {$value ne "" && $value > $max_chain} { fail "scan_stitch.tcl allows chains of $value flops" }
set value [setting flow/peg_shard/global_place.tcl {^set_routing_layers -signal M\d+-(M\d+)}]
if {$value ne "" && [[$tech findLayer $value] getRoutingLevel] > $top_level} { fail "global_place.tcl routes up to $value" }
set value [setting flow/peg_shard/pdn.tcl {^define_pdn_grid -name core -pins (M\d+)$}]
if {$value ne "" && $value ne $supply_pin_layer} { fail "pdn.tcl puts the supply pins on $value" }

if {$failures} {
  puts "check_floorplan: $failures failures in $database"
  exit 1
}
puts "check_floorplan: passed on $database"
