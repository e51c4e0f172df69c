# Release 1.5 of the base grade: the invalidate and snapshot fixes as a
# functional ECO on the routed layout of release 1.4

ECO3          = build/eco3
ECO3_SRC      = $(ECO3)/src
ECO3_WORK     = $(ECO3)/flow
ECO3_RESULTS := $(abspath $(ECO3_WORK))/results/asap7/adj_resolver/base
ECO3_REPORTS := $(abspath $(ECO3_WORK))/reports/asap7/adj_resolver/base
ECO3_NETLIST  = $(ECO3)/synth/adj_resolver.v
ECO3_PATCHES  = $(ECO2_PATCHES) eco/fix_races.patch
ECO3_FINAL    = $(ECO3_WORK)/adj_resolver.gds $(ECO3_WORK)/adj_resolver.def $(ECO3_WORK)/adj_resolver.v
ECO3_SIGNOFF  = build/signoff/eco3

.PHONY: eco3 eco3-src eco3-synth

eco3: $(ECO3_FINAL)

# Patched copy of release 1.4's sources and bench
ECO3_SRC_INPUTS = $(ECO3_PATCHES) design.json $(sort $(wildcard rtl/*.v tb/*.sv tb/*/*.v))
ECO3_SRC_HASH  := $(shell cat $(ECO3_SRC_INPUTS) 2>/dev/null | sha256sum | cut -c1-16)

eco3-src: $(ECO3_SRC)/inputs.$(ECO3_SRC_HASH)

$(ECO3_SRC)/inputs.$(ECO3_SRC_HASH):
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r rtl tb design.json $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -p1 -d $(ECO3_SRC) --no-backup-if-mismatch < $$patch; done
	sed -e 's#"rtl/#"$(ECO3_SRC)/rtl/#' -e 's#"tb/#"$(ECO3_SRC)/tb/#' $(ECO3_SRC)/design.json > $(ECO3)/design.json
	touch $@

# Synthesis of the patched sources, with the release's script
eco3-synth: $(ECO3_NETLIST)

$(ECO3_NETLIST): $(ECO3_SRC)/inputs.$(ECO3_SRC_HASH)
	$(MAKE) -f tools/synth.mk SYNTH_DIR=$(ECO3)/synth SYNTH_RTL="$$(ls $(ECO3_SRC)/rtl/*.v | sort | tr '\n' ' ')"

ECO3_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ECO3_WORK)) NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO3_NETLIST)) SDC_FILE=$(abspath $(SDC))

.PHONY: eco3-frozen eco3-signoff eco3-own-checks eco3-handoff eco3-picture

# Synchronizer stages of the patched sources, which stay off the chains.
# The list is replaced only when its content changes.
$(ECO3)/sync_stages.tsv: $(ECO3_SRC)/inputs.$(ECO3_SRC_HASH) scripts/sync_stages.py
	$(PYTHON) scripts/sync_stages.py --rtl $$(ls $(ECO3_SRC)/rtl/*.v | sort) --top adj_resolver --out $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Cones of the changed registers, placed cells and ports against release 1.4
$(ECO3)/cones.tcl: $(ECO3_NETLIST) $(ECO2_NETLIST) scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --old $(ECO2_NETLIST) --new $(ECO3_NETLIST) --lef $(ECO_LEFS) --lib "$(ECO_LIBS)" \
	  --prove --prefix eco3 --out $@ --report $(ECO3)/cones.rpt

# Patch of release 1.4's routed layout
$(ECO3_RESULTS)/5_3_eco_patch.odb: $(ECO3)/cones.tcl $(ECO3)/sync_stages.tsv $(ECO2_WORK)/adj_resolver.def flow/eco.tcl flow/eco_route.tcl
	mkdir -p $(ECO3_RESULTS) $(ECO3_REPORTS)
	$(ECO3_ORFS) ECO_DB_IN=$(ECO2_RESULTS)/6_final.odb ECO_CONES=$(abspath $(ECO3)/cones.tcl) \
	  ECO_SYNC_STAGES=$(abspath $(ECO3)/sync_stages.tsv) \
	  ECO_CHAINS_IN=$(ECO2_RESULTS)/scan_chains.tsv ECO_CHAINS_OUT=$(ECO3_RESULTS)/scan_chains.tsv \
	  ECO_DB_OUT=$@.new RUN_LOG_NAME_STEM=eco_patch run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  2>&1 | tee $(ECO3_REPORTS)/eco_patch.log
	mv $@.new $@

# Names of release 1.4's cells, which the routed repair holds in place
$(ECO3)/released_cells.txt: $(ECO2_WORK)/adj_resolver.def
	awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } inside && $$1 == "-" { print $$2 }' $< > $@.new
	test -s $@.new
	mv $@.new $@

# Every mode at every corner on extracted wires, with the routed repair
$(ECO3_RESULTS)/5_route.odb: $(ECO3_RESULTS)/5_3_eco_patch.odb $(ECO3)/released_cells.txt flow/modes.tcl scripts/timing_modes.py \
  constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
	mkdir -p $(ECO3_WORK)/modes
	ORFS_CMD='$(ECO3_ORFS) NUM_CORES=2 ROUTED_KEEP_PLACES=$(abspath $(ECO3)/released_cells.txt)' $(PYTHON) scripts/timing_modes.py --routed --repair-design \
	  --routed-hold-margin $(ECO_HOLD_MARGIN) $< $@.new \
	  --work $(abspath $(ECO3_WORK))/modes \
	  --hold-margin $$($(ORFS) print-HOLD_SLACK_MARGIN | sed -n 's/^HOLD_SLACK_MARGIN: //p') \
	  --jobs $(MODES_JOBS) 2>&1 | tee $(ECO3_WORK)/modes/modes.log
	cp $(ECO2_RESULTS)/5_route.sdc $(ECO3_RESULTS)/5_route.sdc
	mv $@.new $@

# GDS, DEF and netlist for sign-off
$(ECO3_RESULTS)/6_final.gds: $(ECO3_RESULTS)/5_route.odb
	$(ECO3_ORFS) do-finish
	$(ECO3_ORFS) do-gds

$(ECO3_FINAL) &: $(ECO3_RESULTS)/6_final.gds
	cp $(ECO3_RESULTS)/6_final.gds $(ECO3_WORK)/adj_resolver.gds
	cp $(ECO3_RESULTS)/6_final.def $(ECO3_WORK)/adj_resolver.def
	cp $(ECO3_RESULTS)/6_final.v $(ECO3_WORK)/adj_resolver.v

# The frozen table lists what the ECO removed and resized against release
# 1.4. It is committed, and this target fails if the layout no longer
# matches it.
eco3-frozen: $(ECO3_FINAL)
	$(PYTHON) scripts/eco_frozen.py $(ECO3_REPORTS)/eco_patch_cells.txt $(wildcard $(ECO3_REPORTS)/modes_eco_*_cells.txt) \
	  --start $(ECO2_WORK)/adj_resolver.def --start-name $(ECO2_WORK)/adj_resolver.def --hold-resized \
	  --out $(ECO3)/adj_resolver_eco3.frozen.toml
	diff signoff/adj_resolver_eco3.frozen.toml $(ECO3)/adj_resolver_eco3.frozen.toml

# Sign-off of the ECO layout, then its own checks
ECO3_SIGNOFF_FLAGS =
eco3-signoff: $(ECO3_FINAL) $(ECO2_FINAL)
	$(MAKE) eco3-frozen
	signoff run signoff/adj_resolver_eco3.toml -j $(NUM_CORES) --out $(ECO3_SIGNOFF) $(ECO3_SIGNOFF_FLAGS)
	$(MAKE) eco3-own-checks

eco3-own-checks: $(ECO3_FINAL)
	$(MAKE) own-checks-on LAYOUT_WORK=$(ECO3_WORK) LAYOUT_RESULTS=$(ECO3_RESULTS) LAYOUT_REPORTS=$(ECO3_REPORTS) \
	  LAYOUT_SIGNOFF=$(ECO3_SIGNOFF) SIM_BUILD=build/netsim/eco3
	$(MAKE) xprop-minimum SIM_NETLIST=$(ECO3_WORK)/adj_resolver.v SIM_BUILD=build/netsim/eco3
	$(MAKE) rdc-check-eco3 rdc-check-eco3-final

# Hand-off views of the ECO layout
eco3-handoff: $(ECO3_FINAL)
	$(MAKE) handoff WORK=$(ECO3_WORK) HANDOFF=$(ECO3)/handoff $(addprefix -o ,$(ECO3_FINAL))

# The ECO's cells on the routed layout of release 1.4
eco3-picture: $(ECO3_WORK)/layout_eco3.png

$(ECO3_WORK)/layout_eco3.png: $(ECO3_WORK)/adj_resolver.gds scripts/eco_picture.py
	klayout -zz -r scripts/eco_picture.py -rd gds=$< -rd def=$(ECO3_WORK)/adj_resolver.def \
	  -rd start=$(ECO2_WORK)/adj_resolver.def -rd lef_dir=$(FLOW_HOME)/platforms/asap7/lef -rd png=$@
