# Ports: quote and order on the north edge at the spine, the rest on the south edge

read_db $::env(STAGE_INPUT)
source $::env(TOP_FLOW)/geometry.tcl

# Every pin is on M5, whose tracks run north-south at 0.048 um from 0.012 um.
set track_pitch 0.048
set track_offset 0.012
set pin_size {0.024 0.240}

proc bits {pattern} {
  set found {}
  foreach port [get_ports $pattern] {
    lappend found [get_full_name $port]
  }
  set found [lsort -dictionary $found]
  if {![llength $found]} {
    error "no port matches $pattern"
  }
  return $found
}

# Place ports west to east from x, every step um, on one edge.
proc place_run {ports x step edge} {
  global track_pitch track_offset pin_size die_height
  set y [expr {$edge eq "north" ? $die_height : 0}]
  foreach port $ports {
    set track [expr {round(($x - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]
    place_pin -pin_name $port -layer M5 -location [list $track $y] -pin_size $pin_size -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  return $x
}

set spine_middle [expr {($spine_west + $spine_east) / 2}]
set step [expr {2 * $track_pitch}]

# north: quote0 .. quote3, then order, each as valid, data, ready
set north {}
foreach port {quote0 quote1 quote2 quote3 order} {
  lappend north {*}[bits ${port}_valid] {*}[bits ${port}_data*] {*}[bits ${port}_ready]
}
place_run $north [expr {$spine_middle - [llength $north] * $step / 2}] $step north

# south: cross port under the spine
set cross [concat [bits cross_valid] [bits cross_data*] [bits cross_ready]]
place_run $cross [expr {$spine_middle - [llength $cross] * $step / 2}] $step south

# Clock and test controls sit against the keep-out's west side, where the PLL output and the
# clock mux are.
place_run [list rst_n scan_en test_mode scan_clk core_clk] [expr {$clock_pin_x - 4 * $step}] $step south

# The chip routes the PLL output through the strip, so M1 to M7 are closed there for the top. The
# closure starts 0.1 um east of the pin, which keeps the pin's own access clear of it.
set clock_box [[lindex [[[ord::get_db_block] findBTerm core_clk] getBPins] 0] getBBox]
set strip [list [expr {[ord::dbu_to_microns [$clock_box xMax]] + 0.1}] 0 $keepout_west $strip_north]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  create_obstruction -region $strip -layer $layer
}

# Scan chains: the top's first half and the west shards' chains west of the spine, the rest east
# of the keep-out. Each chain's input and output pins are neighbours.
set shard_chains 0
foreach term [$shard_master getMTerms] {
  if {[string match {scan_in\[*} [$term getName]]} {
    incr shard_chains
  }
}
set top_chains [expr {[llength [bits scan_in*]] - 8 * $shard_chains}]
set west {}
set east {}
for {set chain 0} {$chain < $top_chains} {incr chain} {
  set side [expr {$chain < $top_chains / 2 ? "west" : "east"}]
  lappend $side "scan_in\[$chain\]" "scan_out\[$chain\]"
}
for {set shard 0} {$shard < 8} {incr shard} {
  set side [expr {$shard % 2 ? "east" : "west"}]
  for {set chain 0} {$chain < $shard_chains} {incr chain} {
    set bit [expr {$top_chains + $shard * $shard_chains + $chain}]
    lappend $side "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
}
set scan_step [expr {4 * $track_pitch}]
place_run $west [expr {$spine_west - 5.0 - [llength $west] * $scan_step}] $scan_step south
place_run $east [expr {$keepout_east + 5.0}] $scan_step south

write_db $::env(STAGE_OUTPUT)
