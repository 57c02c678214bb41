# Netlist of a database
# The database holds its technology and masters, so no LEF is read.
read_db $::env(ODB)
write_verilog $::env(NETLIST)
