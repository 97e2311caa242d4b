# Gate netlist of a database, for simulation: ODB and NETLIST from the environment
read_db $::env(ODB)
write_verilog $::env(NETLIST)
