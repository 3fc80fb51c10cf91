# Netlist of a layout database
read_db $::env(RDO_ODB)
write_verilog $::env(RDO_NETLIST)
