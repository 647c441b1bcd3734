# Clock leaf ECO on the routed top: register clock pins whose transition at TT, on the extracted
# routes, exceeds the stage's limit move to the nearest other leaf buffer on the same input net,
# and only the two leaf nets of each move are routed again. No cell is added, removed or moved.
#
# The global-route stage splits a leaf that reads over 50 ps at SS in two at the median of its
# sinks along the longer side of their box. In run top-13 that left one half with four
# config_decode flops at y 620 um and three spine_2 flops at y 518 um, driven from between them
# (a 59 um wire to the spine_2 pins), while a sibling leaf on the same input net stood 17 um from
# those pins. Sign-off read 61.2 ps at TT there against the limit of 60; the next pin read 42.9 ps.
# A sibling on the same input net has the same clock path up to the leaf and the same gating, so a
# move changes only the leaf wire's delay to the moved pins.
#
# The driver runs each part in a session of its own: extraction (which rewrites every wire and
# must not run where the database is written), the move and the routing, and the check, which
# reads the routed result at TT and fails if a register clock pin is still over the limit.
# LEAF_REPAIR=0 runs the check alone on the stage's input (the stage's bad case).

source $::env(PROJECT_ROOT)/flow/common/platform.tcl

# register clock pin transition at TT that the stage leaves, ps (sign-off's limit is 60 ps)
set slew_limit 55.0
# a leaf takes no more sinks than the tree's clusters had (cts.tcl)
set leaf_size 30
# routing sessions, each clearing the nets of the pins at which the previous one stopped
set route_tries 5

proc um {value} { ord::dbu_to_microns $value }

# the kit's TT views and the shard's typical view, one corner in the session as in sign-off
proc load_typical {database spef} {
  global platform_dir macro_liberty_files
  read_db $database
  set libs {}
  foreach vt {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend libs {*}[lsearch -all -inline -not \
        [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*] *_250407.lib*]
    }
  }
  foreach lib [concat $libs $macro_liberty_files [list $::env(SHARD_LIB_TYP)]] {
    read_liberty $lib
  }
  # the routes before the constraints, whose port budgets count from the clock's mean arrival
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/damodar_peg_func.sdc
  set_propagated_clock [all_clocks]
}

# register clock pins over the limit at TT, worst first, as {name slew arrival}
proc pins_over {limit} {
  set over {}
  foreach pin [sta::all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} {
      lappend over [list [get_full_name $pin] $slew [get_property $pin arrival_max_rise]]
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}

proc worst_clock_pin {} {
  set worst 0.0
  set name ""
  foreach pin [sta::all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set name [get_full_name $pin]
    }
  }
  return [list $name $worst]
}

proc db_iterm {name} {
  set pin [get_pins $name]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL"} { error "leaf: no instance for pin $name" }
  return [$inst findITerm [get_property $pin lib_pin_name]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [um [expr {abs($ax - $bx) + abs($ay - $by)}]]
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

if {[info exists ::env(LEAF_PART)] && $::env(LEAF_PART) eq "check"} {
  load_typical $::env(LEAF_INPUT) $::env(LEAF_SPEF)
  lassign [worst_clock_pin] name worst
  puts [format "leaf: check: worst register clock pin %.1f ps at TT (%s), %d over %.1f ps" \
    $worst $name [llength [pins_over $::env(LEAF_LIMIT)]] $::env(LEAF_LIMIT)]
  foreach name [split $::env(LEAF_MOVED)] {
    if {$name eq ""} continue
    set pin [get_pins $name]
    puts [format "leaf: check: moved pin %s: %.1f ps at TT, arrival %.1f ps" $name \
      [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}] \
      [get_property $pin arrival_max_rise]]
  }
  exit 0
}

if {[info exists ::env(LEAF_PART)] && $::env(LEAF_PART) eq "move"} {
  load_typical $::env(LEAF_INPUT) $::env(LEAF_SPEF)
  set block [ord::get_db_block]
  set over [pins_over $::env(LEAF_LIMIT)]
  set_routing_layers -signal M2-M7 -clock M6-M7
  global_route -start_incremental
  set touched {}
  set moved {}
  foreach item $over {
    lassign $item name slew arrival
    set iterm [db_iterm $name]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    set leaf [$driver getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} {
      error "leaf: $name is driven by [$leaf getName] ([[$leaf getMaster] getName]), not a leaf buffer"
    }
    set input [[$leaf findITerm A] getNet]
    set best ""
    set best_distance [distance $iterm $driver]
    foreach other [$input getITerms] {
      if {![$other isInputSignal]} continue
      set sibling [$other getInst]
      if {$sibling eq $leaf || ![string match BUF* [[$sibling getMaster] getName]]} continue
      set output [output_of $sibling]
      if {$output eq "" || [sink_count [$output getNet]] >= $::leaf_size} continue
      set length [distance $iterm $output]
      if {$length < $best_distance} {
        set best $output
        set best_distance $length
      }
    }
    if {$best eq ""} {
      error [format "leaf: %s (%.1f ps) has no nearer leaf buffer on %s with room" $name $slew [$input getName]]
    }
    $iterm disconnect
    $iterm connect [$best getNet]
    dict set touched [$net getName] 1
    dict set touched [[$best getNet] getName] 1
    lappend moved $name
    puts [format "leaf: move: %s (%.1f ps at TT, arrival %.1f ps) from %s, %.1f um away, to %s, %.1f um away" \
      $name $slew $arrival [$leaf getName] [distance $iterm $driver] [[$best getInst] getName] $best_distance]
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  # the new guides of the touched nets are kept in the database for the routing session
  global_route -end_incremental
  puts [format "leaf: move: %d pins moved, %d leaf nets to route again: %s" [llength $moved] \
    [dict size $touched] [join [dict keys $touched]]]
  puts "leaf: move: moved [join $moved]"
  write_db $::env(LEAF_OUTPUT)
  exit 0
}

# Routing of the touched nets around the kept wires. The router also rips up and reroutes kept
# wires where it finds violations, and there it can stop on a pin of an untouched net that has no
# access point (DRT-1231, at an untouched flop's D pin in the first trial on top-13). The driver
# then names those pins in LEAF_CLEAR, whose nets lose their wires too and are routed afresh.
if {[info exists ::env(LEAF_PART)] && $::env(LEAF_PART) eq "route"} {
  read_db $::env(LEAF_INPUT)
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M7 -clock M6-M7
  set cleared 0
  foreach name [split $::env(LEAF_CLEAR)] {
    if {$name eq ""} continue
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "leaf: no instance for pin $name" }
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  set start [clock seconds]
  detailed_route -output_drc $::env(LEAF_REPORTS)/5_3_leaf_drc.rpt -verbose 1
  check_antennas -report_file $::env(LEAF_REPORTS)/5_3_leaf_antennas.rpt
  puts [format "leaf: route: routed in %d s, with %d more nets cleared for pins without access" \
    [expr {[clock seconds] - $start}] $cleared]
  write_db $::env(LEAF_OUTPUT)
  exit 0
}

# driver
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
file mkdir $reports
set repair [expr {![info exists ::env(LEAF_REPAIR)] || $::env(LEAF_REPAIR)}]

proc part {name log args} {
  global reports
  if {[catch {exec env {*}$args openroad -exit -no_init -threads [ord::thread_count] \
      $::env(TOP_FLOW)/leaf.tcl >$reports/$log 2>@1} message]} {
    error "leaf: the $name session failed ($message), log $reports/$log"
  }
  set handle [open $reports/$log]
  set lines [regexp -all -inline -line "^leaf: $name: .*\$" [read $handle]]
  close $handle
  if {![llength $lines]} { error "leaf: the $name session wrote no figures, log $reports/$log" }
  return $lines
}

proc extract {database spef log} {
  global reports
  exec env EXTRACT_DATABASE=$database EXTRACT_SPEF=$spef \
    openroad -exit -no_init -threads 1 $::env(TOP_FLOW)/extract.tcl >$reports/$log 2>@1
}

set summary [list "Clock leaf ECO on the routed top: register clock pins over $slew_limit ps at TT move to\
  the nearest other leaf buffer on their leaf's input net (at most $leaf_size sinks a leaf)"]
set before_spef $level_dir/5_3_leaf_before.spef
extract $::env(STAGE_INPUT) $before_spef 5_3_leaf_extract_before.log
set common [list LEAF_LIMIT=$slew_limit SHARD_LIB_TYP=$::env(SHARD_LIB_TYP) LEAF_REPORTS=$reports]
set lines [part check 5_3_leaf_before.log {*}$common LEAF_PART=check LEAF_INPUT=$::env(STAGE_INPUT) \
  LEAF_SPEF=$before_spef LEAF_MOVED=]
lappend summary "before: [string range [lindex $lines 0] 13 end]"
regexp {, (\d+) over } [lindex $lines 0] -> count
set result $::env(STAGE_INPUT)
set moved {}
set violations 0
if {$repair && $count > 0} {
  set edited $level_dir/5_3_leaf_edited.odb
  set lines [part move 5_3_leaf_move.log {*}$common LEAF_PART=move LEAF_INPUT=$::env(STAGE_INPUT) \
    LEAF_SPEF=$before_spef LEAF_OUTPUT=$edited]
  foreach line $lines {
    if {[regexp {^leaf: move: moved (.*)$} $line -> names]} {
      set moved $names
    } else {
      lappend summary [string range $line 12 end]
    }
  }
  set result $level_dir/5_3_leaf_routed.odb
  set clear {}
  set routed 0
  for {set try 1} {$try <= $route_tries} {incr try} {
    set log 5_3_leaf_route_$try.log
    if {![catch {part route $log {*}$common LEAF_PART=route LEAF_INPUT=$edited LEAF_OUTPUT=$result \
        LEAF_CLEAR=[join $clear]} lines]} {
      lappend summary "route, try $try: [string range [lindex $lines 0] 13 end]"
      set routed 1
      break
    }
    set handle [open $reports/$log]
    set found [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    set pins [lmap {match pin} $found {set pin}]
    if {![llength $pins]} { error "leaf: routing failed for another reason than DRT-1231, log $reports/$log" }
    lappend summary "route, try $try: stopped with DRT-1231 at [join $pins {, }]; their nets are routed afresh next"
    lappend clear {*}$pins
  }
  if {!$routed} { error "leaf: routing still stopped after $route_tries tries, see $reports/5_3_leaf.txt" }
  set after_spef $level_dir/5_3_leaf_after.spef
  extract $result $after_spef 5_3_leaf_extract_after.log
  set lines [part check 5_3_leaf_after.log {*}$common LEAF_PART=check LEAF_INPUT=$result \
    LEAF_SPEF=$after_spef LEAF_MOVED=$moved]
  foreach line $lines {
    lappend summary "after: [string range $line 13 end]"
  }
  regexp {, (\d+) over } [lindex $lines 0] -> count
  set handle [open $reports/5_3_leaf_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
  lappend summary "after: detailed routing left $violations violations"
}
set handle [open $reports/5_3_leaf.txt w]
puts $handle [join $summary \n]
close $handle
puts [join $summary \n]
set failed {}
if {$count > 0} { lappend failed "$count register clock pins over $slew_limit ps at TT" }
if {$violations > 0} { lappend failed "$violations routing violations" }
if {[llength $failed]} {
  error "leaf: [join $failed {, }] after the stage, see $reports/5_3_leaf.txt"
}
file copy -force $result $::env(STAGE_OUTPUT)
