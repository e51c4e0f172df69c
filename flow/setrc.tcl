# Layer resistance and capacitance

source $::env(PLATFORM_DIR)/setRC.tcl

# Give the power-only layers a resistance, which the kit leaves out.
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1e-10
