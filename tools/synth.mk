# Synthesis by gatesyn

SYNTH_TOP     ?= adj_resolver
SYNTH_DIR     ?= build/synth
SYNTH_RTL     ?= $(sort $(wildcard rtl/*.v))
SYNTH_FUNC_SDC = constraints/func.sdc
SYNTH_SDC     ?= $(if $(wildcard $(SYNTH_FUNC_SDC)),$(SYNTH_FUNC_SDC),$(SYNTH_DIR)/func_min.sdc)
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_NETLIST  = $(SYNTH_DIR)/$(SYNTH_TOP).v

# Stamp the content of every input, so that a new date alone starts no run
SYNTH_INPUTS   = $(SYNTH_SCRIPT) tools/synth.mk $(SYNTH_SDC) $(SYNTH_RTL)
SYNTH_HASH    := $(shell cat $(SYNTH_INPUTS) 2>/dev/null | sha256sum | cut -c1-16)
SYNTH_STAMP    = $(SYNTH_DIR)/inputs.$(SYNTH_HASH)

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_STAMP):
	mkdir -p $(SYNTH_DIR)
	rm -f $(SYNTH_DIR)/inputs.*
	touch $@

$(SYNTH_NETLIST): $(SYNTH_STAMP)
	@test -f $(SYNTH_SDC) || { echo "synth: no constraints at $(SYNTH_SDC)"; exit 1; }
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_RTL="$(SYNTH_RTL)" \
	  gatesyn --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; rm -f $(SYNTH_STAMP); exit 1; }
	@grep -E "FLOW-04[0-6]" $(SYNTH_DIR)/synth.log || true
