# Verilog netlist of a database, for the check simulations
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
