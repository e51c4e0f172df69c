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

# Equivalence of the 1.25 GHz grade's netlists with its own sources
GRADE_EQ_RTL = $(sort $(wildcard build/grade/src/rtl/*.v))

.PHONY: grade-eq-synth grade-eq-layout

grade-eq-synth:
	@test -n "$(GRADE_EQ_RTL)" || { echo "eqcheck: no sources in build/grade/src"; exit 1; }
	EQ_RTL="$(GRADE_EQ_RTL)" tools/eqcheck.sh grade_synth build/grade/synth/adj_resolver.v plain build/grade/synth/stages

grade-eq-layout:
	@test -f build/grade/flow/placed.v || { echo "eqcheck: no netlist at build/grade/flow/placed.v"; exit 1; }
	EQ_RTL="$(GRADE_EQ_RTL)" tools/eqcheck.sh grade_layout build/grade/flow/placed.v scan build/grade/synth/stages
