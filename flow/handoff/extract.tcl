# Parasitics of one corner

read_db $::env(DB_FILE)

# Extract the routed wires with the corner's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
