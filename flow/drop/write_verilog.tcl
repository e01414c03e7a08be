# Netlist of a database, for the drop's patch and proof
read_db $::env(ODB)
write_verilog $::env(VERILOG)
