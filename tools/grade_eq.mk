# Equivalence targets of the 1.25 GHz grade, run from the eqcheck make file

grade-eq-synth: grade-synth
	$(MAKE) --no-print-directory -f tools/synth.mk -f tools/eqcheck.mk $@

grade-eq-layout: grade-place
	$(MAKE) --no-print-directory -f tools/synth.mk -f tools/eqcheck.mk $@

# Equivalence targets of release 1.4's base grade
eco2-eq-synth: eco2-synth
	$(MAKE) --no-print-directory -f tools/synth.mk -f tools/eqcheck.mk $@

eco2-eq-layout: eco2
	$(MAKE) --no-print-directory -f tools/synth.mk -f tools/eqcheck.mk $@

# Equivalence of the base grade of release 1.5 with its sources
BASE_EQ_RTL = $(sort $(wildcard build/base/src/rtl/*.v))

.PHONY: base-eq-synth base-eq-layout

base-eq-synth:
	@test -n "$(BASE_EQ_RTL)" || { echo "eqcheck: no sources in build/base/src"; exit 1; }
	EQ_RTL="$(BASE_EQ_RTL)" tools/eqcheck.sh base_synth build/base/synth/adj_resolver.v plain build/base/synth/stages

base-eq-layout:
	@test -f build/base/flow/placed.v || { echo "eqcheck: no netlist at build/base/flow/placed.v"; exit 1; }
	EQ_RTL="$(BASE_EQ_RTL)" tools/eqcheck.sh base_layout build/base/flow/placed.v scan build/base/synth/stages
