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
