# Two faults on a placed shard for the design check: an SRAM moved onto its neighbour,
# and a flop whose supply pins are taken off their nets.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend srams $inst }
}
lassign $srams moved neighbour
$moved setPlacementStatus PLACED
$moved setLocation [expr {[[$neighbour getBBox] xMin] + 1000}] [[$neighbour getBBox] yMin]
$moved setPlacementStatus FIRM

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    [$inst findITerm VSS] disconnect
    break
  }
}

write_db $::env(CASE_OUTPUT)
