# The pins of a routed database by group: die size, then for each bus or single pin its nearest
# die edge, layer, count and the range of its pin centres along that edge, measured from the
# west side (north and south edges) or the south side (east and west edges). The integration
# notes' pins table is read from it.
# usage: openroad -exit -no_init scripts/pin_table.tcl, with PIN_TABLE_DB set
read_db $::env(PIN_TABLE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "die %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
set groups {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  if {$type in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  regsub {\[[0-9]+\]$} $name {} group
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} { error "pin_table: $name has [llength $pins] shapes" }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set distances [list [list west [expr {$x - [$die xMin] / double($dbu)}]] \
    [list east [expr {[$die xMax] / double($dbu) - $x}]] \
    [list south [expr {$y - [$die yMin] / double($dbu)}]] \
    [list north [expr {[$die yMax] / double($dbu) - $y}]]]
  set edge [lindex [lsort -real -index 1 $distances] 0 0]
  set position [expr {$edge in {north south} ? $x : $y}]
  dict lappend groups [list $edge $group $layer] $position
}
puts "signal pins: $signal_pins"
foreach key [lsort [dict keys $groups]] {
  lassign $key edge group layer
  set positions [lsort -real [dict get $groups $key]]
  puts [format "%-6s %-14s %-3s %4d  %.3f to %.3f um" $edge $group $layer [llength $positions] \
    [lindex $positions 0] [lindex $positions end]]
}
