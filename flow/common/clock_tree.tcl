# Clock tree builder by recursive bisection
#
# We build the tree ourselves rather than with clock_tree_synthesis, because the tree builder
# balances the 62 gated branches against the free registers with chains of delay buffers and
# gives every gated net an H-tree of its own, which took the shard to 400 ps. Here every sink
# sees the same number of cells after the clock port: root, quadrant, branch and leaf, where a
# leaf is a buffer or a copy of a clock gate.

set clock_tree_count 0

proc tree_location {item} {
  if {[string match *dbITerm* $item]} {
    lassign [$item getAvgXY] found x y
    return [list $x $y]
  }
  set box [$item getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split items into groups of at most size items and at most span um across (width plus
# height), cutting the wider side each time so that groups stay compact and even.
proc tree_groups {items size {span 0}} {
  global dbu
  set count [llength $items]
  if {$count <= 1} { return [list $items] }
  set located {}
  foreach item $items {
    lappend located [concat [list $item] [tree_location $item]]
  }
  set xs [lmap entry $located {lindex $entry 1}]
  set ys [lmap entry $located {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && ($span == 0 || $width + $height <= $span * $dbu)} { return [list $items] }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap entry [lsort -integer -index $axis $located] {lindex $entry 0}]
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set left [expr {(($groups + 1) / 2) * $count / $groups}]
  return [concat [tree_groups [lrange $sorted 0 [expr {$left - 1}]] $size $span] \
                 [tree_groups [lrange $sorted $left end] $size $span]]
}

# The same split, made first by region: the channels between the SRAMs of a row of macros, and
# the rest of the core. A group that spans two channels has a net over the SRAM between them, and
# the global router took such a net round the macro: 28 ps from a cluster to a branch one channel
# over (run clock-01), where nets inside one channel took 5 to 10 ps.
proc tree_groups_by_region {items size {span 0}} {
  set regions {}
  foreach item $items {
    dict lappend regions [tree_region [tree_location $item]] $item
  }
  set groups {}
  foreach region [lsort [dict keys $regions]] {
    lappend groups {*}[tree_groups [dict get $regions $region] $size $span]
  }
  return $groups
}

# "core", or "channel N" for a point between the macros' bottom and top edges, where N counts the
# macros whose right edge lies west of the point.
proc tree_region {location} {
  global block
  if {![info exists ::tree_macro_boxes]} {
    set ::tree_macro_boxes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::tree_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $::tree_macro_boxes]} { return core }
  lassign $location x y
  set bottom [tcl::mathfunc::min {*}[lmap box $::tree_macro_boxes {lindex $box 1}]]
  set top [tcl::mathfunc::max {*}[lmap box $::tree_macro_boxes {lindex $box 3}]]
  if {$y < $bottom || $y > $top} { return core }
  set west 0
  foreach box $::tree_macro_boxes {
    if {[lindex $box 2] <= $x} { incr west }
  }
  return [format "channel %02d" $west]
}

proc tree_centroid {items} {
  set sx 0
  set sy 0
  foreach item $items {
    lassign [tree_location $item] x y
    incr sx $x
    incr sy $y
  }
  set count [llength $items]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# A buffer at the centroid of its loads, which move from their net to the buffer's output.
# Loads are input ITerms, or instances whose clock input is given by input_pin.
proc tree_buffer {master_name loads prefix {at ""}} {
  global block clock_tree_count
  set master [[ord::get_db] findMaster $master_name]
  incr clock_tree_count
  set name ${prefix}_$clock_tree_count
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach load $loads {
    set iterm [tree_input $load]
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm Y] connect $net
  if {$at eq ""} { set at [tree_centroid $loads] }
  lassign $at x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The clock input of a load: the ITerm itself, or A of a buffer, or CLK of a clock gate.
proc tree_input {load} {
  if {[string match *dbITerm* $load]} { return $load }
  set master [[$load getMaster] getName]
  if {[string match ICG* $master]} { return [$load findITerm CLK] }
  return [$load findITerm A]
}

proc tree_connect_input {inst net} {
  [tree_input $inst] connect $net
}

# Moves a placed cell, such as a clock gate, to the centroid of the given loads.
proc tree_move {inst loads} {
  lassign [tree_centroid $loads] x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus PLACED
}

# A copy of a clock gate with the same enable and test enable, placed at the centroid of the
# loads that move to its output. Each copy gates only its own leaf, so the gate is the leaf
# driver and adds no stage of its own.
proc tree_gate_copy {gate master_name loads prefix} {
  global block clock_tree_count
  set master [[ord::get_db] findMaster $master_name]
  incr clock_tree_count
  set name ${prefix}_$clock_tree_count
  set inst [odb::dbInst_create $block $master $name]
  foreach pin {ENA SE} {
    [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  [$inst findITerm GCLK] connect $net
  tree_move $inst $loads
  return $inst
}

# Moves a clock buffer that stands within clearance um of a macro out of that band, away from
# the macro's nearest side. Rows end at a macro's halo, and so do the rails that feed them: in
# shard-05 a quadrant buffer at a row end beside an SRAM drew the shard's worst IR drop (5.7 mV,
# where the rest of the core stayed under 3.2 mV).
proc tree_clear_macros {inst clearance} {
  global block dbu
  set margin [expr {int($clearance * $dbu)}]
  set box [$inst getBBox]
  set core [$block getCoreArea]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set mbox [$macro getBBox]
    set x0 [expr {[$mbox xMin] - $margin}]
    set x1 [expr {[$mbox xMax] + $margin}]
    set y0 [expr {[$mbox yMin] - $margin}]
    set y1 [expr {[$mbox yMax] + $margin}]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    # the shortest way out of the band that stays inside the core
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set moves {}
    if {$x0 - $width >= [$core xMin]} { lappend moves [list [expr {[$box xMax] - $x0}] [expr {$x0 - $width}] [$box yMin]] }
    if {$x1 + $width <= [$core xMax]} { lappend moves [list [expr {$x1 - [$box xMin]}] $x1 [$box yMin]] }
    if {$y0 - $height >= [$core yMin]} { lappend moves [list [expr {[$box yMax] - $y0}] [$box xMin] [expr {$y0 - $height}]] }
    if {$y1 + $height <= [$core yMax]} { lappend moves [list [expr {$y1 - [$box yMin]}] [$box xMin] $y1] }
    if {![llength $moves]} continue
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    $inst setLocation $x $y
    set box [$inst getBBox]
    puts [format "cts: %s moved %.1f um clear of %s" [$inst getName] [expr {double($distance) / $dbu}] [$macro getName]]
  }
}

# Moves a clock buffer to the nearest place that stands clearance um clear of every macro, for
# the root and quadrant buffers, whose current is the largest. The channels between the SRAMs
# are 8 um wide, so no spot in them is 5 um clear of both sides: in shard-06 the quadrant that
# tree_clear_macros moved out of one SRAM's band landed in its neighbour's, and drew the shard's
# worst IR drop (5.4 mV, where cells below the SRAMs stayed under 1.7 mV). The nearest clear
# place of a box among rectangular bands lies on the bands' edges, so the candidates are the
# crossings of those edges with each other and with the buffer's own row and column.
proc tree_clear_all {inst clearance} {
  global block dbu
  set margin [expr {int($clearance * $dbu)}]
  set box [$inst getBBox]
  set core [$block getCoreArea]
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set x_start [$box xMin]
  set y_start [$box yMin]
  set bands {}
  set xs [list $x_start]
  set ys [list $y_start]
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set mbox [$macro getBBox]
    set band [list [expr {[$mbox xMin] - $margin}] [expr {[$mbox yMin] - $margin}] \
                   [expr {[$mbox xMax] + $margin}] [expr {[$mbox yMax] + $margin}]]
    lappend bands $band
    lassign $band x0 y0 x1 y1
    lappend xs [expr {$x0 - $width}] $x1
    lappend ys [expr {$y0 - $height}] $y1
  }
  set best ""
  foreach x $xs {
    if {$x < [$core xMin] || $x + $width > [$core xMax]} continue
    foreach y $ys {
      if {$y < [$core yMin] || $y + $height > [$core yMax]} continue
      set clear 1
      foreach band $bands {
        lassign $band x0 y0 x1 y1
        if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} { set clear 0; break }
      }
      if {!$clear} continue
      set distance [expr {abs($x - $x_start) + abs($y - $y_start)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
    }
  }
  if {$best eq ""} {
    puts "cts: error: no place [format %.1f $clearance] um clear of every macro for [$inst getName]"
    exit 1
  }
  lassign $best distance x y
  if {$distance == 0} return
  $inst setLocation $x $y
  puts [format "cts: %s moved %.1f um clear of every macro" [$inst getName] [expr {double($distance) / $dbu}]]
}
