# Netlist of a stage database

read_db $::env(RESULTS_DIR)/$::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
