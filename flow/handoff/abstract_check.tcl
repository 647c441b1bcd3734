# PLL keep-out and core_clk strip in the top's abstract and in its own layout
read_db $::env(HANDOFF_DATABASE)
source [file join [file dirname [info script]] pll_regions.tcl]
set lef_file $::env(HANDOFF_LEF)
set output [expr {[info exists ::env(HANDOFF_OUTPUT)] ? $::env(HANDOFF_OUTPUT) : ""}]
if {$output ne ""} {
  file delete $output
}
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set regions [dict create keep-out $keepout_box strip $strip_box]
set lines {}
set failures {}

proc microns {box} {
  return [join [lmap value $box { ord::dbu_to_microns $value }] " "]
}

# Regions that a box overlaps by a positive area
proc regions_under {x0 y0 x1 y1} {
  set found {}
  dict for {name box} $::regions {
    lassign $box west south east north
    if {$x0 < $east && $x1 > $west && $y0 < $north && $y1 > $south} {
      lappend found $name
    }
  }
  return $found
}

lappend lines "keep-out (x0 y0 x1 y1): [microns $keepout_box] um"
lappend lines "strip to the core_clk pin: [microns $strip_box] um, pin on $clock_layer at [microns \
  [list [$clock_pin xMin] [$clock_pin yMin] [$clock_pin xMax] [$clock_pin yMax]]] um"

# keep-out in the top's database
set obstructed {}
lassign $keepout_box west south east north
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL" && [$box xMin] <= $west && [$box yMin] <= $south
      && [$box xMax] >= $east && [$box yMax] >= $north} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach layer $routing_layers {
  if {$layer ni $obstructed} {
    lappend failures "the database has no $layer obstruction over the keep-out"
  }
}

# obstructions of the abstract
if {![file isfile $lef_file]} {
  puts "abstract_check: FAIL: $lef_file is missing"
  exit 1
}
set handle [open $lef_file]
set lef_lines [split [read $handle] \n]
close $handle
set dbu [$block getDbUnitsPerMicron]
set size ""
set origin {0 0}
set section ""
set obstruction_rects [dict create]
foreach line $lef_lines {
  if {[regexp {^\s+SIZE (\S+) BY (\S+) ;} $line -> width height]} {
    set size [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
  } elseif {[regexp {^\s+ORIGIN (\S+) (\S+) ;} $line -> x y]} {
    set origin [list $x $y]
  } elseif {[regexp {^  OBS} $line]} {
    set section obs
  } elseif {[regexp {^  END\M} $line]} {
    set section ""
  } elseif {$section eq "obs" && [regexp {^\s+LAYER (\S+)} $line -> layer]} {
    set current $layer
  } elseif {$section eq "obs"
      && [regexp {^\s+RECT\s+(?:MASK \d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    dict lappend obstruction_rects $current [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
  } elseif {$section eq "obs" && [string trim $line] ne ""} {
    lappend failures "the abstract's obstructions hold a line this check does not read: [string trim $line]"
  }
}
if {$size ne [list [$die dx] [$die dy]] || $origin ne {0 0}} {
  lappend failures "the abstract's size ($size) or origin ($origin) does not match the die"
}

# Each layer is cut into the cells of a grid on every rectangle edge, and each cell must be either
# inside an obstruction or inside the keep-out or strip, never both.
foreach layer $routing_layers {
  if {![dict exists $obstruction_rects $layer]} {
    lappend failures "$layer has no obstruction in the abstract"
    continue
  }
  set rects [dict get $obstruction_rects $layer]
  set xs [list [$die xMin] [$die xMax]]
  set ys [list [$die yMin] [$die yMax]]
  foreach box [concat $rects [dict values $regions]] {
    lassign $box x0 y0 x1 y1
    foreach x [list $x0 $x1] y [list $y0 $y1] {
      lappend xs [expr {min(max($x, [$die xMin]), [$die xMax])}]
      lappend ys [expr {min(max($y, [$die yMin]), [$die yMax])}]
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set overlap [dict create]
  set gap 0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
      set covered 0
      foreach rect $rects {
        lassign $rect west south east north
        if {$west <= $x0 && $east >= $x1 && $south <= $y0 && $north >= $y1} {
          set covered 1
          break
        }
      }
      set area [expr {($x1 - $x0) * ($y1 - $y0)}]
      set under [regions_under $x0 $y0 $x1 $y1]
      if {$covered} {
        foreach region $under {
          dict incr overlap $region $area
        }
      } elseif {![llength $under]} {
        if {$gap == 0} {
          set first_gap [list $x0 $y0 $x1 $y1]
        }
        incr gap $area
      }
    }
  }
  dict for {region area} $overlap {
    lappend failures [format "%s: the obstructions cover %.6g um2 of the %s" \
      $layer [expr {$area / double($dbu * $dbu)}] $region]
  }
  if {$gap > 0} {
    lappend failures [format "%s: %.6g um2 of the die outside the keep-out and strip is not obstructed, first at %s um" \
      $layer [expr {$gap / double($dbu * $dbu)}] [microns $first_gap]]
  }
  if {![dict size $overlap] && $gap == 0} {
    lappend lines "$layer: [llength $rects] obstruction rectangles, clear of the keep-out and the strip,\
      covering the rest of the die"
  }
}

# top's own layout under the keep-out and the strip
set found [dict create]
set examples [dict create]
proc record {x0 y0 x1 y1 kind layer name {net ""}} {
  foreach region [regions_under $x0 $y0 $x1 $y1] {
    # Shapes of core_clk itself may meet the PLL's wire in the strip, which carries the same net.
    set label $kind
    if {$net eq "core_clk" && $region eq "strip"} {
      set label "$kind of core_clk"
    }
    dict incr ::found [list $region $label $layer]
    set key [list $region $label]
    if {![dict exists $::examples $key]} {
      dict set ::examples $key {}
    }
    if {[llength [dict get $::examples $key]] < 3 && $name ni [dict get $::examples $key]} {
      dict lappend ::examples $key $name
    }
  }
}
proc via_layers {via} {
  lassign [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] bottom top
  if {$bottom in $::routing_layers || $top in $::routing_layers} {
    return $bottom-$top
  }
  return ""
}

# signal wires, vias and patches

set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set name [$net getName]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layer [via_layers $via]
        set kind vias
      } else {
        set layer [[$shape getTechLayer] getName]
        set kind wires
      }
      if {$layer ne "" && ($kind eq "vias" || $layer in $routing_layers)} {
        record [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $kind $layer $name $name
      }
    }
  }

  # The path iterator skips the router's patches, and the decoder gives their offsets only through
  # reference arguments, which Tcl cannot pass. The offsets are read from the wire's opcodes instead
  # (14 for a patch, followed by three operands), in step with the decoder's anchor points.
  set anchors {}
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_RECT} {
      lappend anchors [concat [$decoder getPoint] [[$decoder getLayer] getName]]
    }
  }
  if {![llength $anchors]} continue
  set offsets {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend offsets [lmap j {0 1 2 3} { $wire getData [expr {$i + $j}] }]
    }
  }
  if {[llength $offsets] != [llength $anchors]} {
    lappend failures "net $name has [llength $anchors] patches but [llength $offsets] patch records,\
      so its patches were not checked"
    continue
  }
  foreach anchor $anchors offset $offsets {
    lassign $anchor x y layer
    lassign $offset x0 y0 x1 y1
    if {$layer in $routing_layers} {
      record [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] patches $layer $name $name
    }
  }
}

# supply grid
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set layer [via_layers $via]
        set kind "special vias"
      } else {
        set layer [[$box getTechLayer] getName]
        set kind "special wires"
        if {$layer ni $routing_layers} continue
      }
      if {$layer ne ""} {
        record [$box xMin] [$box yMin] [$box xMax] [$box yMax] $kind $layer [$net getName]
      }
    }
  }
}

# cells and pins
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  record [$box xMin] [$box yMin] [$box xMax] [$box yMax] cells - "[$inst getName] ([[$inst getMaster] getName])"
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$bterm ne $clock_term && $layer in $routing_layers} {
        record [$box xMin] [$box yMin] [$box xMax] [$box yMax] pins $layer [$bterm getName]
      }
    }
  }
}

set fills [llength [$block getFills]]
if {$fills} {
  lappend failures "the top has $fills metal fill shapes, which this check does not read"
}

# report
foreach region {keep-out strip} {
  set kinds [dict create]
  dict for {key count} $found {
    lassign $key where kind layer
    if {$where eq $region} {
      dict lappend kinds $kind "$layer $count"
    }
  }
  if {![dict size $kinds]} {
    lappend lines "layout in the $region: no cells, pins or routing on M1-M7"
  }
  dict for {kind counts} $kinds {
    set total [tcl::mathop::+ {*}[lmap entry $counts { lindex $entry 1 }]]
    set layers [expr {$kind eq "cells" ? "" : " ([join $counts {, }])"}]
    set names [join [dict get $examples [list $region $kind]] {, }]
    set text "layout in the $region: $kind $total$layers, such as $names"
    if {[string match "* of core_clk" $kind]} {
      lappend lines "$text, on the net that the PLL drives"
    } else {
      lappend failures $text
    }
  }
}

set report [join $lines \n]
if {[info exists ::env(HANDOFF_REPORT)]} {
  set handle [open $::env(HANDOFF_REPORT) w]
  puts $handle $report
  foreach failure $failures {
    puts $handle "FAIL: $failure"
  }
  close $handle
}
puts $report
if {[llength $failures]} {
  foreach failure $failures {
    puts "abstract_check: FAIL: $failure"
  }
  exit 1
}
if {$output ne ""} {
  file copy -force $lef_file $output
}
