# Timing model of one mode at one corner

# Load one corner alone: with several, the fast model takes the slow clock-to-output.
read_db $::env(DB_FILE)
foreach library $::env(LIB_FILES) {
  read_liberty $library
}

# Read the resolved constraints before the parasitics, so that the loads count
read_sdc $::env(MODE_SDC)
read_spef $::env(SPEF_FILE)

# Write the block as one Liberty cell
write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $::env(DESIGN_NAME) $::env(LIB_FILE)
