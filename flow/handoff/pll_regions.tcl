# PLL keep-out and the strip by which the PLL output reaches core_clk, in database units
source [file join [file dirname [info script]] .. damodar_peg geometry.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set keepout_box [list [ord::microns_to_dbu $keepout_west] [$die yMin] \
  [ord::microns_to_dbu $keepout_east] [ord::microns_to_dbu $keepout_north]]

# The strip runs 2 um wide along the south edge, from the keep-out's west side to the west edge
# of the core_clk pin, which sits on that edge just west of the keep-out.
set strip_width [ord::microns_to_dbu 2.0]
set clock_term [$block findBTerm core_clk]
if {$clock_term eq "NULL"} {
  error "the top has no core_clk pin"
}
set clock_pin [lindex [[lindex [$clock_term getBPins] 0] getBoxes] 0]
set strip_box [list [$clock_pin xMin] [$die yMin] [lindex $keepout_box 0] [expr {[$die yMin] + $strip_width}]]
if {[$clock_pin yMax] > [lindex $strip_box 3] || [$clock_pin xMax] > [lindex $keepout_box 0]} {
  error "the core_clk pin ([$clock_pin xMin] [$clock_pin yMin] [$clock_pin xMax] [$clock_pin yMax]) is not on\
    a 2 um strip along the south edge west of the keep-out"
}
set clock_layer [[$clock_pin getTechLayer] getName]
