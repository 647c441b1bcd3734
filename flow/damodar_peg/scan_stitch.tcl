# Top scan chains stitched by location on the placed top

read_db $::env(STAGE_INPUT)
source $::env(TOP_FLOW)/views.tcl
read_sdc $::env(PROJECT_ROOT)/constraints/damodar_peg_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

# A buffer beside the port on each chain end, so the port is driven and loads a buffer.
proc port_buffer {bterm name} {
  global block
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [ord::microns_to_dbu 1.08]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# scan flops by query
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFL* $master_name]} { error "scan: [$inst getName] is clocked on the falling edge and needs a lockup" }
  if {![string match SDFH* $master_name]} continue
  lassign [$inst getLocation] x y
  lappend flops [list [$inst getName] $x $y $inst]
}

# The top's chains are the first TOP_SCAN_CHAINS bits of scan_in and scan_out; the shards'
# chains follow and pass the top as wires.
set top_chains 48
set max_length 280
set needed [expr {int(ceil([llength $flops] / double($max_length)))}]
if {$needed > $top_chains} {
  error "scan: [llength $flops] flops need $needed chains of at most $max_length, and the top has $top_chains"
}
set length [expr {int(ceil([llength $flops] / double($top_chains)))}]
puts "scan: [llength $flops] flops in $top_chains chains of at most $length"

# Chains take horizontal bands of flops from south to north, alternately to the west pins
# (chains 0 to 23) and the east pins (24 to 47). A chain goes out along the lower half of its
# band and back along the upper half, so both ends face its pins.
set by_height [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set report [open $::env(LEVEL_DIR)/scan_chains.txt w]
puts $report "# chain, position, flop; SI of each flop takes QN of the one before, so the data inverts at every flop"
for {set band 0} {$band < $top_chains} {incr band} {
  set chain [expr {$band % 2 ? $top_chains / 2 + $band / 2 : $band / 2}]
  set members [lrange $by_height [expr {$band * $length}] [expr {($band + 1) * $length - 1}]]
  set half [expr {[llength $members] / 2}]
  set outward [expr {$chain < $top_chains / 2 ? "-increasing" : "-decreasing"}]
  set back [expr {$chain < $top_chains / 2 ? "-decreasing" : "-increasing"}]
  set order [concat [lsort -integer $outward -index 1 [lrange $members 0 [expr {$half - 1}]]] \
    [lsort -integer $back -index 1 [lrange $members $half end]]]

  # chain input
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set buffer [port_buffer $scan_in scan_in_buffer_$chain]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block scan_chain_${chain}_in]
  [$buffer findITerm Y] connect $net

  set position 0
  foreach flop $order {
    set inst [lindex $flop 3]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    puts $report "$chain $position [lindex $flop 0]"
    incr position
  }

  # Chain output: the RTL ties the port low, and the tie gives way to the last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  set buffer [port_buffer $scan_out scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  set out_net [odb::dbNet_create $block scan_chain_${chain}_out]
  [$buffer findITerm Y] connect $out_net
  $scan_out connect $out_net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]] \
          && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tie_net getITerms]] == 0} { odb::dbNet_destroy $tie_net }
  }
}
close $report

# The shards' chains pass the top as wires from port to shard pin, and each end gets a buffer
# beside its port too: in top-04, 46 chain ends of the shards nearest the pins met a shard pin
# with no buffer between (sign-off's port buffer rule), since repair buffers only long wires.
set shard_ends 0
for {set bit $top_chains} {[set scan_in [$block findBTerm "scan_in\[$bit\]"]] ne "NULL"} {incr bit} {
  set net [$scan_in getNet]
  if {$net eq "NULL"} { error "scan: scan_in\[$bit\] is not connected" }
  set loads [lsearch -all -inline -not [$net getITerms] NULL]
  set buffer [port_buffer $scan_in shard_scan_in_buffer_$bit]
  set inner [odb::dbNet_create $block scan_port_${bit}_in]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner

  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set net [$scan_out getNet]
  if {$net eq "NULL"} { error "scan: scan_out\[$bit\] is not connected" }
  set buffer [port_buffer $scan_out shard_scan_out_buffer_$bit]
  set outer [odb::dbNet_create $block scan_port_${bit}_out]
  $scan_out disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $outer
  $scan_out connect $outer
  incr shard_ends 2
}
puts "scan: $shard_ends chain ends of the shards buffered at their ports"
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# The chain wires between the port buffers and bands up to 600 um north get their buffers here,
# with the test controls freed as in placement.
set test_controls [get_ports {test_mode scan_en}]
unset_case_analysis $test_controls
estimate_parasitics -placement
repair_design -max_wire_length 100
detailed_placement -max_displacement {2000 400}
set_case_analysis 0 $test_controls
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
