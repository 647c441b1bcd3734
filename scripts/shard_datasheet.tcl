# Datasheet of the routed shard for chip integration, from the run's own files

proc fail {message} {
  puts "shard_datasheet: FAIL: $message"
  exit 1
}

proc read_file {file} {
  if {![file isfile $file]} { fail "$file is missing" }
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

# inputs
set run $::env(DATASHEET_SHARD_DIR)
set output $::env(DATASHEET_OUTPUT)
set root $::env(PROJECT_ROOT)
file delete $output
set database $run/6_final.odb
set lef_file $run/peg_shard.lef
set latency_file $run/reports/published_latency.txt
set limits_file $root/signoff/peg_shard.limits.toml
set modes {func shift capture}
set corners {slow typ fast}
set inputs [list $database $lef_file $latency_file $limits_file]
foreach mode $modes { lappend inputs $root/constraints/peg_shard_$mode.sdc }
foreach corner $corners { lappend inputs $run/peg_shard_$corner.lib }
foreach file $inputs {
  if {![file isfile $file]} { fail "$file is missing" }
}

# published latency
set latency_text [read_file $latency_file]
if {![regexp -line {^late clock arrival at (\d+) sinks: mean ([0-9.]+) ps, earliest ([0-9.]+) ps, latest ([0-9.]+) ps$} \
      $latency_text -> sinks latency earliest latest]} {
  fail "$latency_file has no line 'late clock arrival at N sinks: mean X ps, earliest, latest'"
}
if {![regexp -line {^arrival at the clock pin's loads: ([0-9.]+) ps$} $latency_text -> entry]} {
  fail "$latency_file has no line \"arrival at the clock pin's loads: Y ps\""
}
if {![regexp -line {^mean arrival by the budgets' measure: ([0-9.eE+-]+) ps$} $latency_text -> budget_reference]} {
  fail "$latency_file has no line \"mean arrival by the budgets' measure\""
}

# Each SDC is evaluated in an interpreter of its own, whose commands only record the clocks
# and the external delays. A command that it does not know stops the datasheet.
proc read_constraints {file} {
  set sdc [interp create]
  $sdc eval {
    set clocks {}
    set delays {}
    proc option {arguments name} {
      set index [lsearch -exact $arguments $name]
      if {$index < 0} { return "" }
      return [lindex $arguments [expr {$index + 1}]]
    }
    proc create_clock {args} {
      dict set ::clocks [option $args -name] [option $args -period]
    }
    proc external_delay {direction arguments} {
      set sides {}
      foreach side {max min} {
        if {"-$side" in $arguments} { lappend sides $side }
      }
      if {![llength $sides]} { set sides {max min} }
      set value [lindex $arguments end-1]
      foreach side $sides {
        lappend ::delays [list $direction [option $arguments -clock] $side $value [lindex $arguments end]]
      }
    }
    proc set_input_delay {args} { external_delay input $args }
    proc set_output_delay {args} { external_delay output $args }
    proc get_ports {patterns} { return [list ports $patterns] }
    proc all_inputs {args} { return [list all_inputs $args] }
    proc all_outputs {} { return all_outputs }
    proc get_clocks {name} { return $name }
    proc get_lib_cells {args} { return lib_cells }
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    foreach command {set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell set_load} {
      proc $command {args} {}
    }
    rename source tcl_source
    proc source {file} {}
  }
  if {[catch {$sdc eval [read_file $file]} message]} {
    fail "cannot read $file: $message"
  }
  set transitions {}
  foreach name {clock_pin_transition data_pin_transition} {
    if {[$sdc eval [list info exists $name]]} { dict set transitions $name [$sdc eval [list set $name]] }
  }
  set result [list [$sdc eval {set clocks}] [$sdc eval {set delays}] $transitions]
  interp delete $sdc
  return $result
}

# transitions that the top guarantees at the pins, from the functional constraints
set func_sdc $root/constraints/peg_shard_func.sdc
lassign [read_constraints $func_sdc] - - transitions
if {![dict exists $transitions clock_pin_transition] || ![dict exists $transitions data_pin_transition]} {
  fail "$func_sdc does not set clock_pin_transition and data_pin_transition"
}
set clock_transition [dict get $transitions clock_pin_transition]
set data_transition [dict get $transitions data_pin_transition]

# The Liberty views must carry those transitions as the limits at their inputs.
foreach corner $corners {
  set lib_file $run/peg_shard_$corner.lib
  set group ""
  set limits [dict create]
  set directions [dict create]
  foreach line [split [read_file $lib_file] \n] {
    if {[regexp {^\s*(?:pin|bus)\("?([^")]+)"?\)} $line -> group]} continue
    if {$group eq ""} continue
    if {[regexp {^\s*direction : (\w+);} $line -> direction]} { dict set directions $group $direction }
    if {[regexp {^\s*max_transition : ([0-9.]+);} $line -> limit]} { dict set limits $group $limit }
  }
  dict for {group direction} $directions {
    if {$direction ne "input"} continue
    set expected [expr {$group eq "core_clk" ? $clock_transition : $data_transition}]
    if {![dict exists $limits $group]} { fail "$lib_file: input $group has no max_transition" }
    if {[dict get $limits $group] != $expected} {
      fail "$lib_file: input $group has max_transition [dict get $limits $group], the constraints give $expected"
    }
  }
  if {![dict exists $directions core_clk]} { fail "$lib_file has no core_clk pin" }
  if {$corner eq "slow" && ![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} [read_file $lib_file] -> slow_voltage]} {
    fail "$lib_file has no nom_voltage"
  }
}

# IR drop share
if {![regexp -line {^ir_drop_pct\s*=\s*([0-9.]+)} [read_file $limits_file] -> ir_share]} {
  fail "$limits_file has no ir_drop_pct"
}

# outline, pins and supply from the database
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
set die [$block getDieArea]
set core [$block getCoreArea]

set port_names {}
set edge_pins [dict create north {} east {} south {} west {}]
set supply [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      dict incr supply "$name [string tolower [$bterm getSigType]] [[$box getTechLayer] getName]"
    }
    continue
  }
  lappend port_names $name
  if {![llength $boxes]} { fail "port $name has no pin shape in $database" }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    north [expr {[$die yMax] - $y}] east [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] west [expr {$x - [$die xMin]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  regsub {\[\d+\]$} $name "" group
  dict set edge_pins $edge $group [expr {[dict exists $edge_pins $edge $group] ? [dict get $edge_pins $edge $group] + 1 : 1}]
}
if {![dict size $supply]} { fail "$database has no supply pins" }

# supply pins as the LEF gives them
set lef_supply [dict create]
set pin ""
foreach line [split [read_file $lef_file] \n] {
  if {[regexp {^  PIN (\S+)} $line -> name]} {
    set pin $name
    set power 0
  } elseif {[regexp {^  END } $line]} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s+USE (POWER|GROUND) ;} $line]} {
    set power 1
  } elseif {$pin ne "" && $power && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    dict lappend lef_supply $pin $layer
  }
}
if {![dict size $lef_supply]} { fail "$lef_file has no supply pins" }

proc match_ports {pattern} {
  return [lsearch -all -inline -glob $::port_names [string map {[ \\[ ] \\]} $pattern]]
}

set lines {}
lappend lines "Generated by scripts/shard_datasheet.tcl from the shard run in $run; do not edit."
lappend lines ""
lappend lines "peg_shard datasheet"
lappend lines ""
lappend lines "Outline"
lappend lines [format "  %-6s %s x %s um" die [microns [$die dx]] [microns [$die dy]]]
lappend lines [format "  %-6s %s x %s um, lower left corner at (%s, %s) um" core [microns [$core dx]] [microns [$core dy]] \
  [microns [expr {[$core xMin] - [$die xMin]}]] [microns [expr {[$core yMin] - [$die yMin]}]]]
lappend lines ""
lappend lines "Clock (SS, extracted)"
lappend lines [format "  %-34s %s ps, mean late arrival at %d register and SRAM clock pins from the core_clk pin" \
  "published latency" $latency $sinks]
lappend lines [format "  %-34s %s ps and %s ps" "earliest and latest sink" $earliest $latest]
lappend lines [format "  %-34s %s ps" "arrival at the clock pin's loads" $entry]
lappend lines [format "  %-34s %.1f ps, midway between early and late, from which the port budgets count" \
  "mean arrival, budgets' measure" $budget_reference]
lappend lines [format "  %-34s %s ps on core_clk, at which the latency is characterized" "input transition assumed" $clock_transition]
lappend lines [format "  %-34s %s ps on every other input" "" $data_transition]
lappend lines "  Both transitions are the max_transition of the inputs in the Liberty views at SS, TT and FF."
lappend lines ""

# port budgets
lappend lines "Port budgets (ps), external delays against the mean clock arrival at the shard's registers"
lappend lines [format "  %-8s %-9s %6s  %-9s %5s %5s %5s  %s" mode clock period direction ports max min "port patterns"]
foreach mode $modes {
  set sdc_file $root/constraints/peg_shard_$mode.sdc
  lassign [read_constraints $sdc_file] clocks delays
  set rows [dict create]
  set budgeted {}
  foreach delay $delays {
    lassign $delay direction clock side value ports
    if {[lindex $ports 0] ne "ports"} { fail "$sdc_file: an external delay on '$ports', not on named ports" }
    set patterns [lindex $ports 1]
    set count 0
    foreach pattern $patterns {
      set matched [match_ports $pattern]
      if {![llength $matched]} { fail "$sdc_file: '$pattern' matches no port of the shard" }
      incr count [llength $matched]
      lappend budgeted {*}$matched
    }
    dict set rows [list $direction $clock $patterns] count $count
    dict set rows [list $direction $clock $patterns] $side $value
  }
  dict for {key row} $rows {
    lassign $key direction clock patterns
    if {![dict exists $clocks $clock]} { fail "$sdc_file: budget against $clock, which it does not create" }
    foreach side {max min} {
      if {![dict exists $row $side]} { fail "$sdc_file: no -$side delay on $patterns" }
    }
    lappend lines [format "  %-8s %-9s %6s  %-9s %5d %5s %5s  %s" $mode $clock [dict get $clocks $clock] $direction \
      [dict get $row count] [dict get $row max] [dict get $row min] $patterns]
  }
  set open {}
  foreach port $port_names {
    if {$port ni $budgeted && ![string match core_clk $port]} { lappend open $port }
  }
  if {[llength $open]} {
    lappend lines "  $mode: [llength $open] ports without a budget: [lrange $open 0 9]"
  }
}
lappend lines ""

# pin sides
lappend lines "Pins by die edge"
lappend lines [format "  %-6s %5s  %s" edge pins "port groups (pins)"]
dict for {edge groups} $edge_pins {
  set total 0
  set labels {}
  dict for {group count} $groups {
    incr total $count
    lappend labels [expr {$count > 1 ? "$group ($count)" : $group}]
  }
  if {!$total} { set labels none }
  set text [format "  %-6s %5d " $edge $total]
  foreach label $labels {
    if {[string length "$text $label,"] > 100} {
      lappend lines $text
      set text [string repeat " " 15]
    }
    append text " $label,"
  }
  lappend lines [string trimright $text ,]
}
lappend lines ""

# supply
lappend lines "Supply pins"
foreach key [lsort [dict keys $supply]] {
  set count [dict get $supply $key]
  lassign $key name use layer
  set lef_layers [expr {[dict exists $lef_supply $name] ? [join [lsort -unique [dict get $lef_supply $name]] ", "] : "none"}]
  lappend lines [format "  %-4s %-7s %3d shapes on %s in the database, pin on %s in the LEF" $name $use $count $layer $lef_layers]
}
lappend lines ""

# IR drop
lappend lines "Static IR drop"
lappend lines [format "  The shard's share is %s%% of the supply (ir_drop_pct in signoff/peg_shard.limits.toml), %.2f mV at the %s V of the SS view." \
  $ir_share [expr {$ir_share / 100.0 * $slow_voltage * 1000}] $slow_voltage]

file mkdir [file dirname $output]
set handle [open $output.part w]
puts $handle [join $lines \n]
close $handle
file rename -force $output.part $output
puts [join $lines \n]
