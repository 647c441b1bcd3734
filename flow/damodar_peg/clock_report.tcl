# Clock arrivals of the top: shard clock pins and the top's sinks under each row root

# late arrival at a pin at SS, in ps
proc arrival {pin} {
  set arrivals [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  if {![dict size $arrivals]} { return "" }
  set latest {}
  dict for {key value} $arrivals {
    if {[lindex $key 1] in {slow default}} { lappend latest $value }
  }
  if {![llength $latest]} { set latest [dict values $arrivals] }
  return [sta::time_sta_ui [tcl::mathfunc::max {*}$latest]]
}

proc shard_arrival {shard} {
  sta::worst_slack_cmd max
  arrival [get_pins u_shard_$shard/core_clk]
}

# register clock pins below a clock net, through buffers and clock gates, each as {pin gated}
proc sinks_below {net} {
  if {![info exists ::register_pins]} {
    set ::register_pins {}
    foreach pin [sta::all_registers -clock_pins] {
      dict set ::register_pins [get_full_name $pin] $pin
    }
  }
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    lassign $current current gated
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend nets [list $output $gated] }
      } elseif {[string match ICG* $master_name]} {
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} { lappend nets [list $output 1] }
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        # database names escape brackets, timing names do not
        lappend found [list [dict get $::register_pins "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"] $gated]
      }
    }
  }
  return $found
}

proc arrivals {pins} {
  sta::worst_slack_cmd max
  set values {}
  foreach pin $pins {
    set value [arrival $pin]
    if {$value ne ""} { lappend values $value }
  }
  return $values
}

proc mean {values} {
  if {![llength $values]} { return 0.0 }
  return [expr {[tcl::mathfunc::sum {*}$values] / [llength $values]}]
}
proc tcl::mathfunc::sum {args} {
  set total 0.0
  foreach value $args { set total [expr {$total + $value}] }
  return $total
}

# Summary against the published shard latency: pin arrivals, each root's sinks, and the flat
# estimate that puts the shard's registers at pin arrival plus latency.
proc write_clock_report {path title latency} {
  set block [ord::get_db_block]
  set summary [open $path w]
  puts $summary $title
  set pin_times {}
  for {set shard 0} {$shard < 8} {incr shard} {
    set value [shard_arrival $shard]
    lappend pin_times $value
    puts $summary [format "u_shard_%d/core_clk %.1f ps" $shard $value]
  }
  set pin_low [tcl::mathfunc::min {*}$pin_times]
  set pin_high [tcl::mathfunc::max {*}$pin_times]
  puts $summary [format "shard pins: %.1f to %.1f ps, spread %.1f ps" $pin_low $pin_high [expr {$pin_high - $pin_low}]]
  set top_times {}
  for {set row 0} {$row < 4} {incr row} {
    set tap [$block findNet clock_tap_$row]
    if {$tap eq "NULL"} continue
    set pins(0) {}
    set pins(1) {}
    foreach sink [sinks_below $tap] {
      lappend pins([lindex $sink 1]) [lindex $sink 0]
    }
    set delays 0
    set root [$block findNet clock_row_${row}_flops]
    if {$root ne "NULL"} {
      set input [[[[$root getFirstOutput] getInst] findITerm A] getNet]
      while {[string match clock_row_${row}_flops_delay_* [$input getName]]} {
        incr delays
        set input [[[[$input getFirstOutput] getInst] findITerm A] getNet]
      }
    }
    foreach gated {0 1} kind {ungated gated} {
      set values [arrivals $pins($gated)]
      if {![llength $values]} continue
      lappend top_times {*}$values
      puts $summary [format "row %d %s flops: %d sinks, %.1f to %.1f ps, mean %.1f ps%s" $row $kind \
        [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] \
        [expr {$gated ? "" : ", $delays delay buffers at the root"}]]
    }
  }
  set top_low [tcl::mathfunc::min {*}$top_times]
  set top_high [tcl::mathfunc::max {*}$top_times]
  set shard_low [expr {$pin_low + $latency}]
  set shard_high [expr {$pin_high + $latency}]
  puts $summary [format "top sinks: %.1f to %.1f ps, spread %.1f ps" $top_low $top_high [expr {$top_high - $top_low}]]
  puts $summary [format "shard registers at pin arrival + %s ps: %.1f to %.1f ps" $latency $shard_low $shard_high]
  puts $summary [format "flat estimate, the shards' own spread left out: insertion %.1f ps, skew %.1f ps" \
    [expr {max($top_high, $shard_high)}] [expr {max($top_high, $shard_high) - min($top_low, $shard_low)}]]
  close $summary
  puts [exec cat $path]
}
