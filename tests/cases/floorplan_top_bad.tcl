# Faults on a placed top for the floorplan check to catch: a shard moved off its column, one not
# mirrored, a cell in the keep-out, core_clk and a quote pin on wrong edges, signal wires on M8
# and through the keep-out, and a scan flop taken from chain 0 onto chain 1's input

read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

# a shard moved 6 um away from the spine, and its pair partner not mirrored
set moved [$block findInst u_shard_2]
$moved setPlacementStatus PLACED
lassign [$moved getLocation] x y
$moved setLocation [expr {$x - [ord::microns_to_dbu 6.0]}] $y
$moved setPlacementStatus LOCKED
set flipped [$block findInst u_shard_3]
$flipped setPlacementStatus PLACED
$flipped setOrient R0
$flipped setPlacementStatus LOCKED

# a cell in the keep-out
set cell [lindex [get_cells -filter "ref_name =~ BUF*"] 0]
if {$cell eq ""} {
  set cell [lindex [get_cells -filter "ref_name =~ DFF*"] 0]
}
set inst [$block findInst [get_full_name $cell]]
$inst setLocation [ord::microns_to_dbu 280.0] [ord::microns_to_dbu 10.0]
$inst setPlacementStatus PLACED

# core_clk on the north edge and a quote bit far from the spine
place_pin -pin_name core_clk -layer M5 -location [list 100.012 [ord::dbu_to_microns [[$block getDieArea] yMax]]] \
  -pin_size {0.024 0.240} -force_to_die_boundary
place_pin -pin_name {quote0_data[5]} -layer M5 -location {20.012 0} -pin_size {0.024 0.240} -force_to_die_boundary

# a signal wire on M8, and one on M5 through the keep-out
set net [[$block findBTerm rst_n] getNet]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint [ord::microns_to_dbu 100.0] [ord::microns_to_dbu 20.04]
$encoder addPoint [ord::microns_to_dbu 120.0] [ord::microns_to_dbu 20.04]
$encoder newPath [[ord::get_db_tech] findLayer M5] ROUTED
$encoder addPoint [ord::microns_to_dbu 280.032] [ord::microns_to_dbu 2.0]
$encoder addPoint [ord::microns_to_dbu 280.032] [ord::microns_to_dbu 20.0]
$encoder end

# the fifth flop of chain 0 also hangs on chain 1's input
set net [[$block findBTerm {scan_in[1]}] getNet]
set flop ""
set hops 0
set current [[$block findBTerm {scan_in[0]}] getNet]
while {$hops < 5 && $current ne "NULL"} {
  set next "NULL"
  foreach iterm [$current getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop $inst
      set next [[$inst findITerm QN] getNet]
      incr hops
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  set current $next
}
set input [$flop findITerm SI]
$input disconnect
$input connect $net

write_db $::env(CASE_OUTPUT)
