# Scan chains reordered by clock leaf, once the tree is built
#
# Stitching orders each chain by location before the tree exists, so neighbours on a chain often
# hang on different leaves, and every such hop from QN to SI needs hold cells against the skew
# between the two leaves. In top-01, 5,508 of the 6,947 endpoints that missed hold at FF after the
# tree were scan inputs. Here each chain keeps its flops, its length and its ports, but takes its
# flops leaf by leaf, so that only the hops between leaves keep a skew.

# The SDFH flop whose SI the net reaches, directly or through buffers other than the chain's
# output buffer; buffers passed on the way are appended to the caller's list.
proc scan_next_flop {net tail_inst passed_name} {
  upvar $passed_name passed
  set frontier [list $net]
  while {[llength $frontier]} {
    set frontier [lassign $frontier current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[string match BUF* $master] && $inst ne $tail_inst} {
        lappend passed $inst
        lappend frontier [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Flops of one half of a chain in leaf-by-leaf order: the leaves in the order of their flops'
# mean position along the half, and each leaf's flops in their old order. A half runs along its
# band, so this sweeps the band once, and a leaf's flops lie close together.
proc scan_sweep {members} {
  set leaves {}
  set position 0
  foreach flop $members {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $position $flop]
    incr position
  }
  set ranked {}
  dict for {leaf entries} $leaves {
    set sum 0
    foreach entry $entries { incr sum [lindex $entry 0] }
    lappend ranked [list $leaf [expr {double($sum) / [llength $entries]}]]
  }
  set order {}
  foreach entry [lsort -real -index 1 $ranked] {
    foreach member [dict get $leaves [lindex $entry 0]] {
      lappend order [lindex $member 1]
    }
  }
  return $order
}

# ends: for each chain, the net that feeds its first SI and the ITerm or BTerm that takes its
# last QN.
proc scan_reorder_by_leaf {ends report_file} {
  set report [open $report_file w]
  puts $report "# chain, position, flop; SI of each flop takes QN of the one before, so the data inverts at every flop"
  set passed {}
  set hops_before 0
  set hops_after 0
  set chain 0
  foreach end $ends {
    lassign $end head tail
    if {$head eq "NULL" || $head eq "" || $tail eq "NULL" || $tail eq ""} {
      error "scan: chain $chain has no input net or no output"
    }
    set tail_inst ""
    if {[string match *dbITerm* $tail]} { set tail_inst [$tail getInst] }

    # the chain as stitched
    set members {}
    set net $head
    while {[set flop [scan_next_flop $net $tail_inst passed]] ne ""} {
      if {[llength $members] > 1000} { error "scan: chain $chain does not end" }
      lappend members $flop
      set net [[$flop findITerm QN] getNet]
    }
    if {![llength $members]} { error "scan: chain $chain has no flops" }

    # Stitching sent each chain out along one half of its band and back along the other, so
    # that both ends face the pins. Each half is swept on its own. Over the whole chain, a leaf
    # that lay on both halves was placed at its mean position, and its flops then reached across
    # the band; a nearest-neighbour walk left a long hop wherever the walk's stragglers lay.
    set half [expr {[llength $members] / 2}]
    set order [concat [scan_sweep [lrange $members 0 [expr {$half - 1}]]] \
      [scan_sweep [lrange $members $half end]]]
    if {[llength $order] != [llength $members]} { error "scan: chain $chain lost flops in reordering" }

    set previous ""
    foreach flop $members {
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} { incr hops_before }
      set previous $leaf
    }

    # rewire: SI of each flop on QN of the one before it, the last on the port buffer
    set net $head
    set previous ""
    set position 0
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $net
      set net [[$flop findITerm QN] getNet]
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous ne "" && $leaf ne $previous} { incr hops_after }
      set previous $leaf
      puts $report "$chain $position [$flop getName]"
      incr position
    }
    $tail disconnect
    $tail connect $net
    incr chain
  }
  close $report

  # Buffers that the old chain wires passed and that now drive nothing go, in the order that the
  # walk met them. The order of removal decides which database ids later cells reuse: sorted as
  # handles, which hold addresses, it gave each run of the stage other ids and global routing
  # other routes from the same placement.
  set unique {}
  foreach inst $passed { dict set unique [$inst getName] $inst }
  set passed [dict values $unique]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach inst $passed {
      set output [[$inst findITerm Y] getNet]
      set loads 0
      if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} { incr loads }
        }
        incr loads [llength [$output getBTerms]]
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
        set changed 1
      } else {
        lappend kept $inst
      }
    }
    set passed $kept
  }
  puts "scan: chains reordered by clock leaf: $hops_before hops between leaves before, $hops_after after; $removed chain buffers removed"
}
