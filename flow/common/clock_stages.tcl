# Where a level's clock latency goes: every cell of the tree from the core_clk port to the
# registers, SRAM clock pins and shard clock pins, with its cell, fanout, routed wire length by
# layer, cell delay, wire delay and output transition at SS on the extracted parasitics, and the
# paths to the latest and the earliest sink and to each hardened block's clock pin.
#
# Reads: CLOCK_STAGES_DB (a routed database), CLOCK_STAGES_SPEF (its SS parasitics),
# CLOCK_STAGES_SDC (its functional constraints), CLOCK_STAGES_LIBS (further Liberty at SS, such as
# the shard's timing model at the top), optionally CLOCK_STAGES_CLOCK_TRANSITION (the transition at
# the core_clk port, in place of the SDC's driving cell) and writes CLOCK_STAGES_OUT, and with
# CLOCK_STAGES_CELLS set the list of the tree's cells.
# Stops with an error on a tree cell whose arrival the timer does not give.
# With CLOCK_STAGES_LOADED set, the design, its constraints and its parasitics (such as global
# route estimates in an experiment) are already in the session, and only CLOCK_STAGES_OUT is read.
if {![info exists ::env(CLOCK_STAGES_LOADED)]} {
  source $::env(PROJECT_ROOT)/flow/common/platform.tcl
  foreach lib [concat $liberty_files(slow) $macro_liberty_files $::env(CLOCK_STAGES_LIBS)] {
    read_liberty $lib
  }
  read_db $::env(CLOCK_STAGES_DB)
  set block [ord::get_db_block]
  read_spef $::env(CLOCK_STAGES_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(CLOCK_STAGES_SDC)
  set_propagated_clock [all_clocks]
  # the shard's published latency counts from the pin at its stated transition
  if {[info exists ::env(CLOCK_STAGES_CLOCK_TRANSITION)]} {
    set_input_transition $::env(CLOCK_STAGES_CLOCK_TRANSITION) [get_ports core_clk]
  }
  foreach control {test_mode scan_en} {
    if {[llength [get_ports -quiet $control]]} { set_case_analysis 0 [get_ports $control] }
  }
}
set block [ord::get_db_block]
sta::worst_slack_cmd max
set dbu [$block getDbUnitsPerMicron]

proc late_arrival {pin_name} {
  set pin [get_pins $pin_name]
  set arrivals [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  if {![dict size $arrivals]} { error "clock_stages: no clock arrival at $pin_name" }
  return [sta::time_sta_ui [tcl::mathfunc::max {*}[dict values $arrivals]]]
}

proc output_slew {pin_name} {
  # the property reads in the user's time unit already
  return [get_property [get_pins $pin_name] slew_max_rise]
}

# routed length of a net's wires on each layer, in um
proc wire_layers {net} {
  set wire [$net getWire]
  set lengths {}
  if {$wire eq "NULL"} { return $lengths }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  set layer ""
  # opcodes: 0 path, 1 junction, 2 short, 3 virtual wire, 4 point, 5 point with extension,
  # 6 via, 7 technology via, 12 end
  while {[set op [$decoder next]] != 12} {
    if {$op in {0 2 3}} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$op == 1} {
      set layer [[$decoder getLayer] getName]
      set previous [lrange [$decoder getPoint] 0 1]
    } elseif {$op in {4 5}} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) +
                           abs([lindex $point 1] - [lindex $previous 1])) / double($::dbu)}]
        set before [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
        dict set lengths $layer [expr {$before + $length}]
      }
      set previous $point
    } elseif {$op in {6 7}} {
      set layer [[$decoder getLayer] getName]
    }
  }
  return $lengths
}

proc pin_name {iterm} {
  return "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# registers, SRAMs and shards; clock gates are cells of the tree
proc is_sink {master} {
  return [expr {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc stage_kind {name master} {
  foreach {pattern kind} {
    cts_root* root cts_quadrant* quadrant cts_cluster* cluster cts_branch* branch ctsd_delay* pad
    ctsf_leaf* leaf ctsm_leaf* {SRAM leaf} ctsg_leaf* {gate leaf}
  } {
    if {[string match $pattern $name]} { return $kind }
  }
  if {[string match ICG* $master]} { return "gate leaf" }
  # a cell that synthesis named, such as the top's clock selection
  if {[regexp {^_[0-9]+_$} $name]} { return "logic" }
  # the top's own cells carry their role in their names
  regsub -all {\[[0-9]+\]|_[0-9]+} $name "" kind
  return $kind
}

# walk the tree from the port
set stages {}
set dummy_loads {}
set port_net [[$block findBTerm core_clk] getNet]
set queue [list [list $port_net "" 0]]
set port_lengths [wire_layers $port_net]
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net parent depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_sink [$inst getMaster]]} continue
    # any other cell passes the clock: buffers, inverters, clock gates, and the top's clock
    # selection ahead of its tree
    set output_iterm [output_of $inst]
    set out_net [expr {$output_iterm eq "" ? "NULL" : [$output_iterm getNet]}]
    if {$out_net eq "NULL"} {
      # a cell that only loads the net, such as the tree builder's dummy loads
      dict set dummy_loads [string map {\\ {}} [$inst getName]] $master
      continue
    }
    set output [[$output_iterm getMTerm] getName]
    set name [string map {\\ {}} [$inst getName]]
    set in_arrival [late_arrival [pin_name $iterm]]
    set out_arrival [late_arrival $name/$output]
    set loads {}
    set wire_delay 0.0
    set sinks 0
    foreach load [$out_net getITerms] {
      if {![$load isInputSignal]} continue
      lappend loads $load
      set load_master [[$load getInst] getMaster]
      if {[is_sink $load_master]} { incr sinks }
      set arrival [late_arrival [pin_name $load]]
      set wire_delay [expr {max($wire_delay, $arrival - $out_arrival)}]
    }
    set lengths [wire_layers $out_net]
    dict set stages $name [dict create parent $parent depth $depth master $master \
      kind [stage_kind $name $master] fanout [llength $loads] sinks $sinks \
      in $in_arrival out $out_arrival delay [expr {$out_arrival - $in_arrival}] \
      slew [output_slew $name/$output] wire_delay $wire_delay lengths $lengths]
    lappend queue [list $out_net $name [expr {$depth + 1}]]
  }
}
if {![dict size $stages]} { error "clock_stages: no tree cell below core_clk" }

proc tcl::mathfunc::sum {args} {
  set total 0.0
  foreach value $args { set total [expr {$total + $value}] }
  return $total
}
proc total_length {lengths} {
  set sum 0.0
  dict for {layer length} $lengths { set sum [expr {$sum + $length}] }
  return $sum
}
proc layer_text {lengths} {
  set total [total_length $lengths]
  if {$total <= 0} { return "-" }
  set parts {}
  foreach layer [lsort [dict keys $lengths]] {
    set share [expr {100.0 * [dict get $lengths $layer] / $total}]
    if {$share >= 5} { lappend parts [format "%s %.0f%%" $layer $share] }
  }
  return [join $parts ", "]
}

set out [open $::env(CLOCK_STAGES_OUT) w]
puts $out [expr {[info exists ::env(CLOCK_STAGES_LOADED)] ? "Clock tree stages at SS from the core_clk port: $::env(CLOCK_STAGES_LOADED)" :
  "Clock tree stages at SS from the core_clk port, extracted: $::env(CLOCK_STAGES_DB)"}]
puts $out [format "port net: %.1f um (%s)" [total_length $port_lengths] [layer_text $port_lengths]]
puts $out ""
puts $out "Stages by kind and depth (delay: input to output of the cell; wire: output to its latest load)"
puts $out [format "%-28s %5s %3s %-22s %9s %10s %14s %14s %12s %s" kind depth n cell fanout \
  "wire um" "cell delay ps" "wire delay ps" "slew ps" layers]
set groups {}
dict for {name stage} $stages {
  dict lappend groups [list [dict get $stage kind] [dict get $stage depth]] $name
}
foreach key [lsort -index 1 -integer [lsort -index 0 [dict keys $groups]]] {
  set names [dict get $groups $key]
  set masters [lsort -unique [lmap name $names {dict get $stages $name master}]]
  set fanouts [lmap name $names {dict get $stages $name fanout}]
  set wires [lmap name $names {total_length [dict get $stages $name lengths]}]
  set delays [lmap name $names {dict get $stages $name delay}]
  set wire_delays [lmap name $names {dict get $stages $name wire_delay}]
  set slews [lmap name $names {dict get $stages $name slew}]
  set all_lengths {}
  foreach name $names {
    dict for {layer length} [dict get $stages $name lengths] {
      set before [expr {[dict exists $all_lengths $layer] ? [dict get $all_lengths $layer] : 0.0}]
      dict set all_lengths $layer [expr {$before + $length}]
    }
  }
  set mean [list apply {{values} {expr {[tcl::mathfunc::sum {*}$values] / [llength $values]}}}]
  puts $out [format "%-28s %5d %3d %-22s %4d-%-4d %4.0f/%-5.0f %6.1f/%-7.1f %6.1f/%-7.1f %5.1f/%-6.1f %s" \
    [lindex $key 0] [lindex $key 1] [llength $names] [join [lmap m $masters {regsub {_ASAP7_75t_} $m ""}] ,] \
    [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts] \
    [{*}$mean $wires] [tcl::mathfunc::max {*}$wires] \
    [{*}$mean $delays] [tcl::mathfunc::max {*}$delays] \
    [{*}$mean $wire_delays] [tcl::mathfunc::max {*}$wire_delays] \
    [{*}$mean $slews] [tcl::mathfunc::max {*}$slews] [layer_text $all_lengths]]
}
puts $out "(figures as mean/most; fanout as least-most)"
set load_masters {}
dict for {name master} $dummy_loads { dict incr load_masters $master }
puts $out "dummy load cells on the tree's nets: [dict size $dummy_loads] ([join [lmap {master count} $load_masters {format "%d %s" $count [regsub {_ASAP7_75t_} $master ""]}] ", "])"

# the paths to the latest and the earliest sink, cell by cell
set latest ""
set earliest ""
set block_sinks {}
dict for {name stage} $stages {
  set inst [$block findInst $name]
  foreach load [[[output_of $inst] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    set load_master [[$load getInst] getMaster]
    if {![is_sink $load_master]} continue
    set pin [pin_name $load]
    set arrival [late_arrival $pin]
    if {[$load_master isBlock] && ![string match fakeram* [$load_master getName]]} {
      lappend block_sinks [list $pin $arrival $name]
    }
    if {$latest eq "" || $arrival > [lindex $latest 1]} { set latest [list $pin $arrival $name] }
    if {$earliest eq "" || $arrival < [lindex $earliest 1]} { set earliest [list $pin $arrival $name] }
  }
}
# each hardened block's clock pin, as at the top: the sink's own path
set paths [list "latest sink" $latest "earliest sink" $earliest]
foreach sink [lsort -index 0 $block_sinks] {
  lappend paths "block clock pin" $sink
}
foreach {title sink} $paths {
  lassign $sink pin arrival name
  puts $out ""
  puts $out [format "Path to the %s %s, %.1f ps" $title $pin $arrival]
  set chain {}
  while {$name ne ""} {
    set chain [linsert $chain 0 $name]
    set name [dict get $stages $name parent]
  }
  puts $out [format "  %-44s %-18s %6s %7s %7s %7s %7s  %s" cell master fanout in out slew "wire um" layers]
  foreach name $chain {
    set stage [dict get $stages $name]
    puts $out [format "  %-44s %-18s %6d %7.1f %7.1f %7.1f %7.0f  %s" $name \
      [regsub {_ASAP7_75t_} [dict get $stage master] ""] [dict get $stage fanout] \
      [dict get $stage in] [dict get $stage out] [dict get $stage slew] \
      [total_length [dict get $stage lengths]] [layer_text [dict get $stage lengths]]]
  }
  puts $out [format "  %-44s %-18s %6s %7.1f" $pin sink "" $arrival]
}
close $out
puts [exec cat $::env(CLOCK_STAGES_OUT)]

# the tree's cells, for the clock power summary
if {[info exists ::env(CLOCK_STAGES_CELLS)]} {
  set cells [open $::env(CLOCK_STAGES_CELLS) w]
  puts $cells "instance\tcell\tkind"
  dict for {name stage} $stages {
    puts $cells "$name\t[dict get $stage master]\t[dict get $stage kind]"
  }
  dict for {name master} $dummy_loads {
    puts $cells "$name\t$master\tdummy load"
  }
  close $cells
}
