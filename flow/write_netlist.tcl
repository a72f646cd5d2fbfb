# netlist for simulation and the equivalence check, without taps, fillers and decaps
read_db $::env(ODB_FILE)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
