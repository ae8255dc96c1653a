# Database to netlist

read_db $::env(ODB)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
