# Start of the B0 ECO: netlist and DEF of the copied A0 bank database

source [file dirname [info script]]/../flow/hos_bank/setup.tcl

read_db $results/a0.odb
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $results/a0.v
write_def $results/a0.def
