# Equivalence by eqcheck

EQ_LAYOUT_NETLIST ?= build/flow/placed.v

.PHONY: eq-synth eq-layout

# Prove the synthesized netlist against the RTL
eq-synth: $(SYNTH_NETLIST)
	tools/eqcheck.sh synth $(SYNTH_NETLIST) plain $(SYNTH_DIR)/stages

# Prove the stitched netlist of the flow in functional mode
eq-layout: $(SYNTH_NETLIST)
	@test -f $(EQ_LAYOUT_NETLIST) || { echo "eqcheck: no netlist at $(EQ_LAYOUT_NETLIST)"; exit 1; }
	tools/eqcheck.sh layout $(EQ_LAYOUT_NETLIST) scan $(SYNTH_DIR)/stages
