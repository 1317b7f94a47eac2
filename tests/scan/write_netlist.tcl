# Netlist of one database for the shift simulation, without supply pins
read_db $::env(SCAN_ODB)
write_verilog $::env(SCAN_NETLIST)
