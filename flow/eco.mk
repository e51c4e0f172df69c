# Functional ECO of release 1.1 on the routed layout of release 1.0

ECO          = build/eco
ECO_SRC      = $(ECO)/src
ECO_WORK     = $(ECO)/flow
ECO_RESULTS := $(abspath $(ECO_WORK))/results/asap7/adj_resolver/base
ECO_REPORTS := $(abspath $(ECO_WORK))/reports/asap7/adj_resolver/base
ECO_NETLIST  = $(ECO)/synth/adj_resolver.v
ECO_PATCHES  = $(wildcard eco/rtl.patch eco/fix_inval.patch eco/fix_fifo.patch eco/bench.patch)
ECO_FINAL    = $(ECO_WORK)/adj_resolver.gds $(ECO_WORK)/adj_resolver.def $(ECO_WORK)/adj_resolver.v
ECO_SIGNOFF  = build/signoff/eco

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(ECO_WORK)) NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(ECO_NETLIST)) SDC_FILE=$(abspath $(SDC))

# Views for the cone comparison
ECO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_[RLS]*_1x_220121a.lef \
  $(foreach kind,fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(kind).lef)
ECO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RLS]VT_TT_nldm_2*.lib*

.PHONY: eco eco-src eco-synth eco-frozen eco-signoff eco-own-checks eco-handoff eco-picture

eco: $(ECO_FINAL)

# Patched copy of the RTL and the bench
# The frozen sources stay as released. The copy's design file names the
# copied files from the project's root.
ECO_SRC_INPUTS = $(ECO_PATCHES) design.json $(sort $(wildcard rtl/*.v tb/*.sv tb/*/*.v))
ECO_SRC_HASH  := $(shell cat $(ECO_SRC_INPUTS) 2>/dev/null | sha256sum | cut -c1-16)

eco-src: $(ECO_SRC)/inputs.$(ECO_SRC_HASH)

$(ECO_SRC)/inputs.$(ECO_SRC_HASH):
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch; done
	sed -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' $(ECO_SRC)/design.json > $(ECO)/design.json
	touch $@

# Synthesis of the patched RTL, with the release's script
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SRC)/inputs.$(ECO_SRC_HASH)
	$(MAKE) -f tools/synth.mk SYNTH_DIR=$(ECO)/synth SYNTH_RTL="$$(ls $(ECO_SRC)/rtl/*.v | sort | tr '\n' ' ')"

# Cones of the changed registers
$(ECO)/cones.tcl: $(ECO_NETLIST) $(NETLIST) scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py --old $(NETLIST) --new $(ECO_NETLIST) --lef $(ECO_LEFS) --lib "$(ECO_LIBS)" \
	  --out $@ --report $(ECO)/cones.rpt

# Synchronizer stages of the patched sources, which stay off the chains.
# The list is replaced only when its content changes.
$(ECO)/sync_stages.tsv: $(ECO_SRC)/inputs.$(ECO_SRC_HASH) scripts/sync_stages.py
	$(PYTHON) scripts/sync_stages.py --rtl $$(ls $(ECO_SRC)/rtl/*.v | sort) --top adj_resolver --out $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Patch of the routed layout: cones, placement, scan, clock, incremental route
$(ECO_RESULTS)/5_3_eco_patch.odb: $(ECO)/cones.tcl $(ECO)/sync_stages.tsv $(WORK)/adj_resolver.def flow/eco.tcl flow/eco_route.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(ECO_ORFS) ECO_DB_IN=$(RESULTS)/6_final.odb ECO_CONES=$(abspath $(ECO)/cones.tcl) \
	  ECO_SYNC_STAGES=$(abspath $(ECO)/sync_stages.tsv) \
	  ECO_CHAINS_IN=$(RESULTS)/scan_chains.tsv ECO_CHAINS_OUT=$(ECO_RESULTS)/scan_chains.tsv \
	  ECO_DB_OUT=$@.new RUN_LOG_NAME_STEM=eco_patch run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  2>&1 | tee $(ECO_REPORTS)/eco_patch.log
	mv $@.new $@

# Slew and capacitance, then timing of every mode at every corner, on
# extracted wires, with the routed repair of the flow. Its hold margin
# covers the 5 ps by which this extraction reads shift hold more optimistic
# than the sign-off, and no more, so that the repair touches few cells.
ECO_HOLD_MARGIN = 5
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_3_eco_patch.odb flow/modes.tcl scripts/timing_modes.py \
  constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
	mkdir -p $(ECO_WORK)/modes
	ORFS_CMD='$(ECO_ORFS) NUM_CORES=2' $(PYTHON) scripts/timing_modes.py --routed --repair-design \
	  --routed-hold-margin $(ECO_HOLD_MARGIN) $< $@.new \
	  --work $(abspath $(ECO_WORK))/modes \
	  --hold-margin $$($(ORFS) print-HOLD_SLACK_MARGIN | sed -n 's/^HOLD_SLACK_MARGIN: //p') \
	  --jobs $(MODES_JOBS) 2>&1 | tee $(ECO_WORK)/modes/modes.log
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	mv $@.new $@

# GDS, DEF and netlist for sign-off
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ECO_ORFS) do-finish
	$(ECO_ORFS) do-gds

$(ECO_FINAL) &: $(ECO_RESULTS)/6_final.gds
	cp $(ECO_RESULTS)/6_final.gds $(ECO_WORK)/adj_resolver.gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_WORK)/adj_resolver.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_WORK)/adj_resolver.v

# The frozen table lists what the ECO removed and resized. It is committed,
# and this target fails if the layout no longer matches it.
eco-frozen: $(ECO_FINAL)
	$(PYTHON) scripts/eco_frozen.py $(ECO_REPORTS)/eco_patch_cells.txt $(wildcard $(ECO_REPORTS)/modes_eco_*_cells.txt) \
	  --start $(WORK)/adj_resolver.def --out $(ECO)/adj_resolver_eco.frozen.toml
	diff signoff/adj_resolver_eco.frozen.toml $(ECO)/adj_resolver_eco.frozen.toml

# Sign-off of the ECO layout, then its own checks
eco-signoff: $(ECO_FINAL) $(WORK)/adj_resolver.def
	$(MAKE) eco-frozen
	signoff run signoff/adj_resolver_eco.toml -j $(NUM_CORES) --out $(ECO_SIGNOFF)
	$(MAKE) eco-own-checks

eco-own-checks: $(ECO_FINAL)
	$(MAKE) own-checks-on LAYOUT_WORK=$(ECO_WORK) LAYOUT_RESULTS=$(ECO_RESULTS) LAYOUT_REPORTS=$(ECO_REPORTS) \
	  LAYOUT_SIGNOFF=$(ECO_SIGNOFF) SIM_BUILD=build/netsim/eco

# Hand-off views of the ECO layout
eco-handoff: $(ECO_FINAL)
	$(MAKE) handoff WORK=$(ECO_WORK) HANDOFF=$(ECO)/handoff $(addprefix -o ,$(ECO_FINAL))

# The ECO's cells on the routed layout
eco-picture: $(ECO_WORK)/layout_eco.png

$(ECO_WORK)/layout_eco.png: $(ECO_WORK)/adj_resolver.gds scripts/eco_picture.py
	klayout -zz -r scripts/eco_picture.py -rd gds=$< -rd def=$(ECO_WORK)/adj_resolver.def \
	  -rd start=$(WORK)/adj_resolver.def -rd lef_dir=$(FLOW_HOME)/platforms/asap7/lef -rd png=$@

# The cone comparison must find a register whose function changed over the
# same inputs (here an AND turned into an OR) and copy its cone
.PHONY: eco-cones-bad
eco-cones-bad:
	mkdir -p build/eco_cones_bad
	$(PYTHON) scripts/eco_cones.py --old tests/cases/eco_cones_and.v --new tests/cases/eco_cones_or.v \
	  --lef $(ECO_LEFS) --lib "$(ECO_LIBS)" --out build/eco_cones_bad/cones.tcl --report build/eco_cones_bad/cones.rpt
	grep -qP '^registers and placed cells changed\t1$$' build/eco_cones_bad/cones.rpt
	grep -qP '^changed\tr\$$_DFF_P_$$' build/eco_cones_bad/cones.rpt
	@echo "eco_cones: the changed AND is found"

# A change under a condition of 24 inputs, which random patterns miss and
# the solver finds
.PHONY: eco-cones-rare-bad
eco-cones-rare-bad:
	mkdir -p build/eco_cones_bad
	$(PYTHON) scripts/eco_cones.py --old tests/cases/eco_cones_rare_old.v --new tests/cases/eco_cones_rare_new.v \
	  --lef $(ECO_LEFS) --lib "$(ECO_LIBS)" --out build/eco_cones_bad/rare_random.tcl --report build/eco_cones_bad/rare_random.rpt
	grep -qP '^registers and placed cells changed\t0$$' build/eco_cones_bad/rare_random.rpt
	@echo "eco_cones: random patterns alone miss the rare change"
	$(PYTHON) scripts/eco_cones.py --prove --old tests/cases/eco_cones_rare_old.v --new tests/cases/eco_cones_rare_new.v \
	  --lef $(ECO_LEFS) --lib "$(ECO_LIBS)" --out build/eco_cones_bad/rare.tcl --report build/eco_cones_bad/rare.rpt
	grep -qP '^registers and placed cells changed\t1$$' build/eco_cones_bad/rare.rpt
	grep -qP '^changed\tr\$$_DFF_P_$$' build/eco_cones_bad/rare.rpt
	@echo "eco_cones: the solver finds the rare change"
