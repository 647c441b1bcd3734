# Faults on a copy of a placed shard, for the target check to catch: cells added until they fill
# 60% of the core, hold buffers among them at 12% of the cell area, SLVT on every second
# cell, and an SRAM whose clock pin is left open.
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# census
proc area {master} { expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)} }
set cell_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used_area [expr {$used_area + [area $master]}]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [area $master]}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# added buffers, unconnected, at the core's origin
set added_area [expr {0.60 * $core_area - $used_area}]
set final_area [expr {$cell_area + $added_area}]
set buffer [$db findMaster BUFx4_ASAP7_75t_R]
set hold_count [expr {int(ceil(0.12 * $final_area / [area $buffer]))}]
set count [expr {int(ceil($added_area / [area $buffer]))}]
for {set i 0} {$i < $count} {incr i} {
  set name [expr {$i < $hold_count ? "hold_case_$i" : "spare_case_$i"}]
  set inst [odb::dbInst_create $block $buffer $name]
  $inst setLocation [$core xMin] [$core yMin]
  $inst setPlacementStatus PLACED
}
puts "targets_bad: $count buffers added, $hold_count of them named as hold buffers"

# SLVT: every second cell that has an SLVT twin
set swapped 0
set index 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[incr index] % 2 || ![regexp {^(.*)_(R|L)$} $name -> base]} continue
  set twin [$db findMaster ${base}_SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr swapped
}
puts "targets_bad: $swapped cells swapped to SLVT"

# one SRAM without its clock
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    [$inst findITerm clk] disconnect
    puts "targets_bad: clock of [$inst getName] left open"
    break
  }
}

write_db $::env(CASE_OUTPUT)
