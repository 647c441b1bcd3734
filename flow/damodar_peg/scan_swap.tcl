# Scan flops and clock-gate test enables of the top

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The two synchronizer stages keep their asynchronous clear and stay out of the chains. Any
# other flop without a scan twin stops the stage.
set synchronizer {u_reset_sync.meta* u_reset_sync.synced*}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match ICG* $master_name]} continue
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    set stage 0
    foreach pattern $synchronizer {
      if {[string match $pattern $name]} { set stage 1 }
    }
    if {!$stage} {
      error "$name is a $master_name, which has no scan twin"
    }
    lappend kept $name
    continue
  }

  # swapMaster needs identical pins, so the scan flop is created anew under the same name
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
if {[llength $kept] != 2} {
  error "expected the two synchronizer stages outside scan, found: $kept"
}
puts "scan: $swapped flops swapped; not scanned: $kept"

# Synthesis tied each clock gate's test enable low; scan_en opens every gate in shift mode.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  $enable disconnect
  $enable connect $scan_enable
  incr gates
}
puts "scan: $gates clock gates take scan_en"

# tie cells and nets left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(STAGE_OUTPUT)
