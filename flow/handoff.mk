# Hand-off views of the routed block

HANDOFF         ?= build/handoff
HANDOFF_THREADS ?= 3
HANDOFF_MODES   := func shift capture
HANDOFF_CORNERS := ss ff tt
HANDOFF_DB       = $(RESULTS)/6_final.odb
HANDOFF_RUN      = $(OPENROAD_EXE) -threads $(HANDOFF_THREADS) -exit -no_init

# Libraries and rules of each corner, as the flow's platform names them.
# Each is read from the flow once, and only by a recipe that needs it.
HANDOFF_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(HANDOFF))/flow
handoff-setting = $(shell $(HANDOFF_ORFS) print-$(1) | sed -n 's/^$(1): //p')
HANDOFF_LIBS_ss = $(eval HANDOFF_LIBS_ss := $(call handoff-setting,SLOW_LIB_FILES))$(HANDOFF_LIBS_ss)
HANDOFF_LIBS_ff = $(eval HANDOFF_LIBS_ff := $(call handoff-setting,FAST_LIB_FILES))$(HANDOFF_LIBS_ff)
HANDOFF_LIBS_tt = $(eval HANDOFF_LIBS_tt := $(call handoff-setting,TC_NLDM_LIB_FILES) \
  $(call handoff-setting,ADDITIONAL_LIBS))$(HANDOFF_LIBS_tt)
HANDOFF_RCX_RULES = $(eval HANDOFF_RCX_RULES := $(call handoff-setting,RCX_RULES))$(HANDOFF_RCX_RULES)

# The kit has one set of extraction rules for every corner.
HANDOFF_RCX_ss = $(HANDOFF_RCX_RULES)
HANDOFF_RCX_ff = $(HANDOFF_RCX_RULES)
HANDOFF_RCX_tt = $(HANDOFF_RCX_RULES)

HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/adj_resolver_$(corner).spef)
HANDOFF_SDCS  = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(HANDOFF)/sdc/adj_resolver_$(mode)_$(corner).sdc))
HANDOFF_LIBS  = $(patsubst $(HANDOFF)/sdc/%.sdc,$(HANDOFF)/lib/%.lib,$(HANDOFF_SDCS))
HANDOFF_VIEWS = $(HANDOFF)/gds/adj_resolver.gds $(HANDOFF)/lef/adj_resolver.lef \
  $(HANDOFF)/verilog/adj_resolver.v $(HANDOFF)/verilog/adj_resolver_phys.v $(HANDOFF)/scan/adj_resolver_chains.tsv \
  $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBS)

HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --openroad $(OPENROAD_EXE) --def $(WORK)/adj_resolver.def \
  --gds $(WORK)/adj_resolver.gds \
  --threads $(HANDOFF_THREADS) $(foreach corner,$(HANDOFF_CORNERS),--libraries $(corner) "$(HANDOFF_LIBS_$(corner))")

.PHONY: handoff handoff-views handoff-bad handoff-pin-map

handoff: $(HANDOFF)/check.log

handoff-views: $(HANDOFF_VIEWS)

# Layout as signed off
$(HANDOFF)/gds/adj_resolver.gds: $(WORK)/adj_resolver.gds
	mkdir -p $(@D)
	cp $< $@

# Scan chains in shift order, as stitched in the layout
$(HANDOFF)/scan/adj_resolver_chains.tsv: $(WORK)/adj_resolver.def
	mkdir -p $(@D)
	cp $(RESULTS)/scan_chains.tsv $@

# Abstract, netlists and parasitics from the final database
$(HANDOFF)/lef/adj_resolver.lef: $(WORK)/adj_resolver.def flow/handoff/abstract.tcl
	@echo "handoff: abstract"
	@mkdir -p $(@D) $(HANDOFF)/logs
	@DB_FILE=$(HANDOFF_DB) LEF_FILE=$@ OBSTRUCTED_LAYERS="M1 M2 M3 M4 M5 M6 M7" SUPPLY_LAYERS="M8 M9" \
	  $(HANDOFF_RUN) flow/handoff/abstract.tcl > $(HANDOFF)/logs/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/abstract.log; exit 1; }

$(HANDOFF)/verilog/adj_resolver.v $(HANDOFF)/verilog/adj_resolver_phys.v &: $(WORK)/adj_resolver.def flow/handoff/netlist.tcl
	@echo "handoff: netlists"
	@mkdir -p $(@D) $(HANDOFF)/logs
	@DB_FILE=$(HANDOFF_DB) LOGICAL_NETLIST=$(HANDOFF)/verilog/adj_resolver.v \
	  PHYSICAL_NETLIST=$(HANDOFF)/verilog/adj_resolver_phys.v \
	  $(HANDOFF_RUN) flow/handoff/netlist.tcl > $(HANDOFF)/logs/netlist.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/netlist.log; exit 1; }

$(HANDOFF)/spef/adj_resolver_%.spef: $(WORK)/adj_resolver.def flow/handoff/extract.tcl
	@echo "handoff: parasitics $*"
	@mkdir -p $(@D) $(HANDOFF)/logs
	@DB_FILE=$(HANDOFF_DB) RCX_RULES=$(HANDOFF_RCX_$*) SPEF_FILE=$@ \
	  $(HANDOFF_RUN) flow/handoff/extract.tcl > $(HANDOFF)/logs/extract_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/extract_$*.log; exit 1; }

# Constraints and timing model of each mode at each corner, one corner a
# session. The port slacks under the committed budgets, which count from a
# reference register, go to work/ for the check.
define handoff-mode-corner
$(HANDOFF)/sdc/adj_resolver_$(1)_$(2).sdc $(HANDOFF)/work/$(1)_$(2).reference.tsv &: $(CONSTRAINTS)/$(1).sdc \
    $(HANDOFF)/spef/adj_resolver_$(2).spef flow/handoff/resolve_sdc.tcl
	@echo "handoff: constraints $(1) $(2)"
	@mkdir -p $(HANDOFF)/sdc $(HANDOFF)/work $(HANDOFF)/logs
	@DB_FILE=$$(HANDOFF_DB) LIB_FILES="$$(HANDOFF_LIBS_$(2))" SPEF_FILE=$(HANDOFF)/spef/adj_resolver_$(2).spef \
	  CORNER_NAME=$(2) MODE_SDC=$(CONSTRAINTS)/$(1).sdc OUT_SDC=$(HANDOFF)/sdc/adj_resolver_$(1)_$(2).sdc \
	  SLACK_FILE=$(HANDOFF)/work/$(1)_$(2).reference.tsv \
	  $$(HANDOFF_RUN) flow/handoff/resolve_sdc.tcl > $(HANDOFF)/logs/resolve_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/resolve_$(1)_$(2).log; exit 1; }

$(HANDOFF)/lib/adj_resolver_$(1)_$(2).lib: $(HANDOFF)/sdc/adj_resolver_$(1)_$(2).sdc flow/handoff/write_model.tcl
	@echo "handoff: timing model $(1) $(2)"
	@mkdir -p $(HANDOFF)/lib $(HANDOFF)/logs
	@DB_FILE=$$(HANDOFF_DB) LIB_FILES="$$(HANDOFF_LIBS_$(2))" SPEF_FILE=$(HANDOFF)/spef/adj_resolver_$(2).spef \
	  MODE_SDC=$$< LIBRARY_NAME=adj_resolver_$(1)_$(2) DESIGN_NAME=adj_resolver LIB_FILE=$$@ \
	  $$(HANDOFF_RUN) flow/handoff/write_model.tcl > $(HANDOFF)/logs/model_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/model_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff-mode-corner,$(mode),$(corner)))))

# Pin map of the integration notes, from the final DEF
HANDOFF_RUN_NAME ?= the final run

handoff-pin-map: $(WORK)/adj_resolver.def scripts/pin_map.py
	$(PYTHON) scripts/pin_map.py $< --run "$(HANDOFF_RUN_NAME)" -o doc/pin_map.inc

# Check the views, then list them with their sums
$(HANDOFF)/check.log: $(HANDOFF_VIEWS) scripts/check_handoff.py flow/handoff/port_timing.tcl
	@echo "handoff: check"
	@$(HANDOFF_CHECK) --views $(HANDOFF) --work $(HANDOFF)/check 2>&1 | tee $@.new
	@mv $@.new $@
	cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$(HANDOFF_VIEWS)) > manifest.sha256

# Each bad case must fail by the check's own verdict: a pin moved off its
# edge in the abstract, a Liberty cut short, and a corner's parasitics gone.
HANDOFF_BAD = $(HANDOFF)/bad

handoff-bad: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_BAD)
	for case in pin_moved lib_truncated spef_missing; do \
	  mkdir -p $(HANDOFF_BAD)/$$case; \
	  cp -rs $(abspath $(HANDOFF))/{gds,lef,lib,scan,sdc,spef,verilog,work} $(HANDOFF_BAD)/$$case/; \
	done
	rm $(HANDOFF_BAD)/pin_moved/lef/adj_resolver.lef
	sed -f tests/cases/handoff_pin_moved.sed $(HANDOFF)/lef/adj_resolver.lef > $(HANDOFF_BAD)/pin_moved/lef/adj_resolver.lef
	rm $(HANDOFF_BAD)/lib_truncated/lib/adj_resolver_func_ss.lib
	sed -f tests/cases/handoff_lib_truncated.sed $(HANDOFF)/lib/adj_resolver_func_ss.lib \
	  > $(HANDOFF_BAD)/lib_truncated/lib/adj_resolver_func_ss.lib
	rm $(HANDOFF_BAD)/spef_missing/spef/adj_resolver_ff.spef
	@for case in pin_moved lib_truncated spef_missing; do \
	  echo "handoff-bad: $$case"; \
	  ! $(HANDOFF_CHECK) --views $(HANDOFF_BAD)/$$case --work $(HANDOFF_BAD)/$$case/check \
	    > $(HANDOFF_BAD)/$$case.log 2>&1 || exit 1; \
	  grep "^FAIL" $(HANDOFF_BAD)/$$case.log | head -3; \
	  tail -1 $(HANDOFF_BAD)/$$case.log; \
	done
	grep -q "^FAIL lef: pin fib_valid on M4 at the north edge" $(HANDOFF_BAD)/pin_moved.log
	grep -q "^FAIL model func ss: the Liberty is cut short" $(HANDOFF_BAD)/lib_truncated.log
	grep -q "^FAIL views: missing spef/adj_resolver_ff.spef" $(HANDOFF_BAD)/spef_missing.log
	for case in pin_moved lib_truncated spef_missing; do \
	  grep -q "^Hand-off check failed" $(HANDOFF_BAD)/$$case.log || exit 1; \
	done
	@echo "handoff-bad: the check failed on each bad case"
