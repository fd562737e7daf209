# netlist of a layout for the equivalence check, without the cells that have no function
read_db $::env(DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUT)
