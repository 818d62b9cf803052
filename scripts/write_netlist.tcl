# the logical netlist of a database, without taps, fill and decap, for the simulations and sta
read_db $::env(CHECK_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
