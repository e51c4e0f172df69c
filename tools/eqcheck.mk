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

# Equivalence of release 1.4's base-grade netlists with its patched sources:
# the synthesized netlist, and the routed netlist of the ECO on release 1.1
ECO2_EQ_RTL = $(sort $(wildcard build/eco2/src/rtl/*.v))

.PHONY: eco2-eq-synth eco2-eq-layout

eco2-eq-synth:
	@test -n "$(ECO2_EQ_RTL)" || { echo "eqcheck: no sources in build/eco2/src"; exit 1; }
	EQ_RTL="$(ECO2_EQ_RTL)" tools/eqcheck.sh eco2_synth build/eco2/synth/adj_resolver.v plain build/eco2/synth/stages

eco2-eq-layout:
	@test -f build/eco2/flow/adj_resolver.v || { echo "eqcheck: no netlist at build/eco2/flow/adj_resolver.v"; exit 1; }
	EQ_RTL="$(ECO2_EQ_RTL)" tools/eqcheck.sh eco2_layout build/eco2/flow/adj_resolver.v scan build/eco2/synth/stages
