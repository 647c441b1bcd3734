# Design checks on a placed database: constraints in every mode, macros and supplies
# usage: LEVEL=... MODE=... CHECK_DATABASE=... [CHECK_SDC=...] openroad -exit check_design.tcl
source $::env(PROJECT_ROOT)/flow/common/platform.tcl
set database $::env(CHECK_DATABASE)
set level $::env(LEVEL)
set mode $::env(MODE)
read_db $database
foreach lib [concat $liberty_files(slow) $macro_liberty_files] {
  read_liberty $lib
}
set block [ord::get_db_block]
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# constraints that match nothing
set sdc $::env(PROJECT_ROOT)/constraints/${level}_${mode}.sdc
if {[info exists ::env(CHECK_SDC)]} { set sdc $::env(CHECK_SDC) }
tee -variable sdc_messages -quiet [list read_sdc $sdc]
foreach line [split $sdc_messages \n] {
  if {[regexp {not found|no valid objects|matches nothing} $line]} { fail "$mode constraints: $line" }
}

# OpenSTA passes no edge through a clock gate whose test enable is held high, so in shift
# mode it leaves the gated registers unclocked, while sign-off times them. Here the gates'
# test enables are held low on their own pins instead, which keeps their clocks timed.
if {$mode eq "shift"} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if {[llength $gates]} {
    suppress_message STA 1521
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
  puts "check_design: [llength $gates] clock gates keep their clock in shift mode"
}

# unconstrained endpoints, unclocked registers, loops
tee -variable setup_messages -quiet {check_setup -verbose}
foreach line [split [string trim $setup_messages] \n] {
  if {$line ne ""} { fail "$mode check_setup: $line" }
}

if {$mode eq "func"} {
  # macros: placed, fixed, on the grid, inside the core, apart
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is [$inst getPlacementStatus], not fixed" }
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro $name is off the manufacturing grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        fail "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {![llength $boxes]} { fail "no macro found" }

  # every supply pin on a supply net of its kind, and each grid whole with its pins
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        if {[incr open] <= 10} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net" }
      }
    }
  }
  if {$open > 10} { fail "[expr {$open - 10}] more supply pins are not on a supply net" }
  foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
      fail "supply net $net is missing"
    } elseif {[catch {check_power_grid -net $net -floorplanning} result] || !$result} {
      fail "supply net $net: check_power_grid failed"
    }
  }
}

if {[llength $failures]} {
  puts "check_design $level $mode: [llength $failures] failures"
  exit 1
}
puts "check_design $level $mode: passed"
