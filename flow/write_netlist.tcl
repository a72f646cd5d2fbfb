# placed netlist for the equivalence check, without taps
read_db $::env(ODB_FILE)
write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
