# Netlist of a routed database, with its scan chains
read_db $::env(HANDOFF_DATABASE)

# Fill, decap and tap cells have no signal pin and no Liberty view, so the netlist leaves them
# out, as sign-off's own export does.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $physical} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { lappend physical [$master getName] }
}
puts "left out of the netlist: [lsort $physical]"
write_verilog -remove_cells $physical $::env(HANDOFF_OUTPUT)
