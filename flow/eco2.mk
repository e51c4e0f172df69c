# Release 1.4 of the base grade: the FIFO reset and the reset-domain fix as
# a functional ECO on the routed layout of release 1.1

ECO2          = build/eco2
ECO2_SRC      = $(ECO2)/src
ECO2_WORK     = $(ECO2)/flow
ECO2_RESULTS := $(abspath $(ECO2_WORK))/results/asap7/adj_resolver/base
ECO2_REPORTS := $(abspath $(ECO2_WORK))/reports/asap7/adj_resolver/base
ECO2_NETLIST  = $(ECO2)/synth/adj_resolver.v
ECO2_PATCHES  = $(ECO_PATCHES) grade/40_async_fifo.patch eco/reset_domains.patch grade/41_axi_capture.patch
ECO2_FINAL    = $(ECO2_WORK)/adj_resolver.gds $(ECO2_WORK)/adj_resolver.def $(ECO2_WORK)/adj_resolver.v
ECO2_SIGNOFF  = build/signoff/eco2

.PHONY: eco2 eco2-src eco2-synth

eco2: $(ECO2_FINAL)

# Patched copy of release 1.1's sources and bench
ECO2_SRC_INPUTS = $(ECO2_PATCHES) design.json $(sort $(wildcard rtl/*.v tb/*.sv tb/*/*.v))
ECO2_SRC_HASH  := $(shell cat $(ECO2_SRC_INPUTS) 2>/dev/null | sha256sum | cut -c1-16)

eco2-src: $(ECO2_SRC)/inputs.$(ECO2_SRC_HASH)

$(ECO2_SRC)/inputs.$(ECO2_SRC_HASH):
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb design.json $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 -d $(ECO2_SRC) --no-backup-if-mismatch < $$patch; done
	sed -e 's#"rtl/#"$(ECO2_SRC)/rtl/#' -e 's#"tb/#"$(ECO2_SRC)/tb/#' $(ECO2_SRC)/design.json > $(ECO2)/design.json
	touch $@

# Synthesis of the patched sources, with the release's script
eco2-synth: $(ECO2_NETLIST)

$(ECO2_NETLIST): $(ECO2_SRC)/inputs.$(ECO2_SRC_HASH)
	$(MAKE) -f tools/synth.mk SYNTH_DIR=$(ECO2)/synth SYNTH_RTL="$$(ls $(ECO2_SRC)/rtl/*.v | sort | tr '\n' ' ')"

ECO2_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ECO2_WORK)) NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO2_NETLIST)) SDC_FILE=$(abspath $(SDC))

.PHONY: eco2-frozen eco2-signoff eco2-own-checks eco2-handoff eco2-picture

# Synchronizer stages of the patched sources, which stay off the chains.
# The list is replaced only when its content changes.
$(ECO2)/sync_stages.tsv: $(ECO2_SRC)/inputs.$(ECO2_SRC_HASH) scripts/sync_stages.py
	$(PYTHON) scripts/sync_stages.py --rtl $$(ls $(ECO2_SRC)/rtl/*.v | sort) --top adj_resolver --out $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Cones of the changed registers, placed cells and ports against release 1.1
$(ECO2)/cones.tcl: $(ECO2_NETLIST) $(ECO_NETLIST) scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --old $(ECO_NETLIST) --new $(ECO2_NETLIST) --lef $(ECO_LEFS) --lib "$(ECO_LIBS)" \
	  --prefix eco2 --out $@ --report $(ECO2)/cones.rpt

# Patch of release 1.1's routed layout
$(ECO2_RESULTS)/5_3_eco_patch.odb: $(ECO2)/cones.tcl $(ECO2)/sync_stages.tsv $(ECO_WORK)/adj_resolver.def flow/eco.tcl flow/eco_route.tcl
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS)
	$(ECO2_ORFS) ECO_DB_IN=$(ECO_RESULTS)/6_final.odb ECO_CONES=$(abspath $(ECO2)/cones.tcl) \
	  ECO_SYNC_STAGES=$(abspath $(ECO2)/sync_stages.tsv) \
	  ECO_CHAINS_IN=$(ECO_RESULTS)/scan_chains.tsv ECO_CHAINS_OUT=$(ECO2_RESULTS)/scan_chains.tsv \
	  ECO_DB_OUT=$@.new RUN_LOG_NAME_STEM=eco_patch run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  2>&1 | tee $(ECO2_REPORTS)/eco_patch.log
	mv $@.new $@

# Names of release 1.1's cells, which the routed repair holds in place
$(ECO2)/released_cells.txt: $(ECO_WORK)/adj_resolver.def
	awk '/^COMPONENTS/ { inside = 1; next } /^END COMPONENTS/ { inside = 0 } inside && $$1 == "-" { print $$2 }' $< > $@.new
	test -s $@.new
	mv $@.new $@

# Every mode at every corner on extracted wires, with the routed repair
$(ECO2_RESULTS)/5_route.odb: $(ECO2_RESULTS)/5_3_eco_patch.odb $(ECO2)/released_cells.txt flow/modes.tcl scripts/timing_modes.py \
  constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
	mkdir -p $(ECO2_WORK)/modes
	ORFS_CMD='$(ECO2_ORFS) NUM_CORES=2 ROUTED_KEEP_PLACES=$(abspath $(ECO2)/released_cells.txt)' $(PYTHON) scripts/timing_modes.py --routed --repair-design \
	  --routed-hold-margin $(ECO_HOLD_MARGIN) $< $@.new \
	  --work $(abspath $(ECO2_WORK))/modes \
	  --hold-margin $$($(ORFS) print-HOLD_SLACK_MARGIN | sed -n 's/^HOLD_SLACK_MARGIN: //p') \
	  --jobs $(MODES_JOBS) 2>&1 | tee $(ECO2_WORK)/modes/modes.log
	cp $(ECO_RESULTS)/5_route.sdc $(ECO2_RESULTS)/5_route.sdc
	mv $@.new $@

# GDS, DEF and netlist for sign-off
$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/5_route.odb
	$(ECO2_ORFS) do-finish
	$(ECO2_ORFS) do-gds

$(ECO2_FINAL) &: $(ECO2_RESULTS)/6_final.gds
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_WORK)/adj_resolver.gds
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_WORK)/adj_resolver.def
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_WORK)/adj_resolver.v

# The frozen table lists what the ECO removed and resized against release
# 1.1. It is committed, and this target fails if the layout no longer
# matches it.
eco2-frozen: $(ECO2_FINAL)
	$(PYTHON) scripts/eco_frozen.py $(ECO2_REPORTS)/eco_patch_cells.txt $(wildcard $(ECO2_REPORTS)/modes_eco_*_cells.txt) \
	  --start $(ECO_WORK)/adj_resolver.def --start-name $(ECO_WORK)/adj_resolver.def --hold-resized \
	  --out $(ECO2)/adj_resolver_eco2.frozen.toml
	diff signoff/adj_resolver_eco2.frozen.toml $(ECO2)/adj_resolver_eco2.frozen.toml

# Sign-off of the ECO layout, then its own checks
ECO2_SIGNOFF_FLAGS =
eco2-signoff: $(ECO2_FINAL) $(ECO_FINAL)
	$(MAKE) eco2-frozen
	signoff run signoff/adj_resolver_eco2.toml -j $(NUM_CORES) --out $(ECO2_SIGNOFF) $(ECO2_SIGNOFF_FLAGS)
	$(MAKE) eco2-own-checks

eco2-own-checks: $(ECO2_FINAL)
	$(MAKE) own-checks-on LAYOUT_WORK=$(ECO2_WORK) LAYOUT_RESULTS=$(ECO2_RESULTS) LAYOUT_REPORTS=$(ECO2_REPORTS) \
	  LAYOUT_SIGNOFF=$(ECO2_SIGNOFF) SIM_BUILD=build/netsim/eco2
	$(MAKE) xprop-minimum SIM_NETLIST=$(ECO2_WORK)/adj_resolver.v SIM_BUILD=build/netsim/eco2
	$(MAKE) rdc-check-eco2 rdc-check-eco2-final

# Hand-off views of the ECO layout
eco2-handoff: $(ECO2_FINAL)
	$(MAKE) handoff WORK=$(ECO2_WORK) HANDOFF=$(ECO2)/handoff $(addprefix -o ,$(ECO2_FINAL))

# The ECO's cells on the routed layout
eco2-picture: $(ECO2_WORK)/layout_eco2.png

$(ECO2_WORK)/layout_eco2.png: $(ECO2_WORK)/adj_resolver.gds scripts/eco_picture.py
	klayout -zz -r scripts/eco_picture.py -rd gds=$< -rd def=$(ECO2_WORK)/adj_resolver.def \
	  -rd start=$(ECO_WORK)/adj_resolver.def -rd lef_dir=$(FLOW_HOME)/platforms/asap7/lef -rd png=$@
