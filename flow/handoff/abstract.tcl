# LEF abstract of the routed top
read_db $::env(HANDOFF_DATABASE)
set work $::env(HANDOFF_WORK)
file mkdir $work
set raw_lef $work/damodar_peg_abstract.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

# The top has no supply terminals, so write_abstract_lef makes VDD and VSS pins of the whole
# grid, M1 rails and vias included, and obstructs M8 and M9 over the die along with the
# threshold-voltage layers. The chip connects to the M8 and M9 straps and may route between
# them, so the pins keep M8, M9 and the vias between them, and the obstructions keep M1 to M7.
set supply_layers {M8 V8 M9}
set obstruction_layers {M1 M2 M3 M4 M5 M6 M7}

# The bloated obstruction ends at the outermost shape, a micron inside the west edge, so it is
# replaced by rectangles that cover the whole die except the PLL keep-out and the strip from it to
# core_clk, where the chip places the PLL and routes its output.
source [file join [file dirname [info script]] pll_regions.tcl]
set open_boxes [list $keepout_box $strip_box]
set edges [list [$die xMin] [$die xMax]]
foreach box $open_boxes {
  lappend edges [lindex $box 0] [lindex $box 2]
}
set edges [lsort -integer -unique $edges]
set obstruction_rects {}
foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
  set bottom [$die yMin]
  foreach box [lsort -integer -index 1 $open_boxes] {
    lassign $box box_west box_south box_east box_north
    if {$box_west >= $east || $box_east <= $west} continue
    if {$box_south > $bottom} {
      lappend obstruction_rects [list $west $bottom $east $box_south]
    }
    set bottom [expr {max($bottom, $box_north)}]
  }
  if {$bottom < [$die yMax]} {
    lappend obstruction_rects [list $west $bottom $east [$die yMax]]
  }
}
set obstruction_lines [lmap rect $obstruction_rects {
  format "     RECT  %s %s %s %s ;" {*}[lmap value $rect { ord::dbu_to_microns $value }]
}]

set handle [open $raw_lef]
set lines [split [read $handle] \n]
close $handle

# via definitions and their layers
set via_layers [dict create]
foreach line $lines {
  if {[regexp {^VIA (\S+)} $line -> via]} {
    set layers {}
  } elseif {[regexp {^\s+LAYERS (.*) ;} $line -> layers]} {
    dict set via_layers $via $layers
  } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer] && [info exists via] && ![dict exists $via_layers $via]} {
    dict lappend via_layers $via $layer
  } elseif {[regexp {^END (\S+)} $line -> name] && [info exists via] && $name eq $via} {
    unset via
  }
}

set kept {}
set section ""
set supply_pin 0
set keep 1
foreach line $lines {
  if {[regexp {^  PIN (\S+)} $line -> pin]} {
    set section pin
    set supply_pin 0
    set keep 1
  } elseif {[regexp {^  OBS} $line]} {
    set section obs
    set keep 1
  } elseif {[regexp {^  END\M} $line] || [regexp {^END\M} $line]} {
    set section ""
    set keep 1
  } elseif {$section eq "pin" && [regexp {^\s+USE (POWER|GROUND) ;} $line]} {
    set supply_pin 1
  }

  set layer_line [regexp {^\s+LAYER (\S+) ;} $line -> layer]
  set via_line [regexp {^\s+VIA \S+ \S+ (\S+) ;} $line -> via]
  set shape_line [regexp {^\s+(RECT|POLYGON) } $line]
  if {$section eq "obs" && $layer_line} {
    set keep [expr {$layer in $obstruction_layers}]
    if {$keep} {
      lappend kept $line {*}$obstruction_lines
      continue
    }
  } elseif {$section eq "pin" && $supply_pin && $layer_line} {
    set keep [expr {$layer in $supply_layers}]
  }
  if {$section eq "pin" && $supply_pin && $via_line} {
    set inside 1
    foreach layer [dict get $via_layers $via] {
      if {$layer ni $supply_layers} { set inside 0 }
    }
    if {!$inside} {
      continue
    }
  } elseif {!$keep && ($layer_line || $shape_line)} {
    continue
  } elseif {$section eq "obs" && $shape_line} {
    continue
  }
  lappend kept $line
}

set output $::env(HANDOFF_OUTPUT)
set handle [open $output w]
puts -nonewline $handle [join $kept \n]
close $handle

# Summary of the abstract as written and as kept, for the hand-off notes
proc lef_summary {lines} {
  set summary [dict create]
  set section ""
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> pin]} {
      set section $pin
    } elseif {[regexp {^  OBS} $line]} {
      set section OBS
    } elseif {[regexp {^  END\M} $line]} {
      set section ""
    } elseif {$section ne "" && [regexp {^\s+USE (\S+) ;} $line -> use]} {
      dict incr summary "use $use"
    } elseif {$section ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
      set current $layer
    } elseif {$section in {VDD VSS OBS} && [regexp {^\s+(RECT|POLYGON)} $line]} {
      dict incr summary "$section $current"
    } elseif {$section in {VDD VSS} && [regexp {^\s+VIA \S+ \S+ (\S+) ;} $line -> via]} {
      dict incr summary "$section via"
    }
  }
  return $summary
}
set report [open $work/damodar_peg_lef.txt w]
foreach {label content} [list written $lines kept $kept] {
  dict for {key count} [lef_summary $content] {
    puts $report "$label $key $count"
  }
}
close $report
puts [exec cat $work/damodar_peg_lef.txt]

# The kept abstract must still give the chip its pins, its supply straps and its blockages.
set summary [lef_summary $kept]
set signal_terms 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_terms }
}
set failures {}
if {![dict exists $summary "use SIGNAL"] || [dict get $summary "use SIGNAL"] != $signal_terms} {
  lappend failures "the LEF does not carry the database's $signal_terms signal pins"
}
foreach key {"VDD M8" "VDD M9" "VSS M8" "VSS M9"} {
  if {![dict exists $summary $key]} { lappend failures "no $key shapes in the supply pins" }
}
foreach layer $obstruction_layers {
  if {![dict exists $summary "OBS $layer"]} { lappend failures "no obstruction on $layer" }
}
if {[llength $failures]} {
  puts "abstract: FAIL: [join $failures {; }]"
  exit 1
}
