# Netlist of a placed database, for flat timing before the sign-off run writes the final one
read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_OUTPUT)
