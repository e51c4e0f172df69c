# Layout as DEF and netlist

read_db $::env(DB_FILE)
write_def $::env(DEF_FILE)

# Write the netlist for the equivalence proof
write_verilog $::env(VERILOG_FILE)
