# Scan chains stitched by location
source $::env(PROJECT_ROOT)/flow/common/open.tcl

proc port_bits {pattern} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^${pattern}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index $bterm]
    }
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}
proc is_buffer {inst} { string match BUF* [[$inst getMaster] getName] }

# scan flops by query
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFL* $master_name]} { error "scan: [$inst getName] is clocked on the falling edge and needs a lockup" }
  if {![string match SDFH* $master_name]} continue
  set box [$inst getBBox]
  lappend flops [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set scan_inputs [port_bits scan_in]
set scan_outputs [port_bits scan_out]
set chains [llength $scan_inputs]
set max_length 280
set needed [expr {int(ceil([llength $flops] / double($max_length)))}]
if {$needed > $chains || $chains != [llength $scan_outputs]} {
  error "scan: [llength $flops] flops need $needed chains of at most $max_length, and the shard has $chains"
}
set length [expr {int(ceil([llength $flops] / double($chains)))}]
puts "scan: [llength $flops] flops need at least $needed chains; $chains chains of at most $length"

# Each chain takes one horizontal band of flops. It runs west along the band's upper half
# and back east along its lower half, so both of its ends lie toward the east edge.
set by_height [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set report [open $::env(LEVEL_DIR)/scan_chains.txt w]
puts $report "# chain, position, flop; SI of each flop takes QN of the one before, so the data inverts at every flop"
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $by_height [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $band] / 2}]
  set upper [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  set lower [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set order [concat $upper $lower]

  # chain input, through the port buffer where there is one
  set net [[lindex $scan_inputs $chain] getNet]
  set loads [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $loads] == 1 && [is_buffer [lindex $loads 0]]} {
    set net [[output_of [lindex $loads 0]] getNet]
  }
  set position 0
  foreach flop $order {
    set inst [lindex $flop 3]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    puts $report "$chain $position [lindex $flop 0]"
    incr position
  }

  # Chain output: the port's own buffer takes the last QN in place of the tie-off.
  set bterm [lindex $scan_outputs $chain]
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [is_buffer $driver]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
  }
}
close $report

# Remove buffers and tie cells left without a load.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match BUF* $master_name] && ![string match TIE* $master_name]} continue
    set net [[output_of $inst] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    set removed 1
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

global_connect
write_db $::env(STAGE_OUTPUT)
