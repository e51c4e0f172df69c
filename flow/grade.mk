# The 1.25 GHz grade: the function of release 1.1 at a 0.800 ns core clock

GRADE          = build/grade
GRADE_SRC      = $(GRADE)/src
GRADE_NETLIST  = $(GRADE)/synth/adj_resolver.v
GRADE_WORK     = $(GRADE)/flow
GRADE_SDC_DIR  = $(GRADE)/constraints
GRADE_CONFIG   = flow/config_1g25.mk
GRADE_SIGNOFF  = build/signoff/grade
GRADE_PATCHES  = $(ECO2_PATCHES) eco/fix_races.patch
GRADE_RESULTS := $(abspath $(GRADE_WORK))/results/asap7/adj_resolver/base
GRADE_REPORTS := $(abspath $(GRADE_WORK))/reports/asap7/adj_resolver/base
GRADE_FINAL    = $(GRADE_WORK)/adj_resolver.gds $(GRADE_WORK)/adj_resolver.def $(GRADE_WORK)/adj_resolver.v

# The flow's targets, run on the grade's netlist, constraints and settings.
# The inner make leaves out the rules below, which name the same files.
GRADE_MAKE = $(MAKE) --no-print-directory WORK=$(GRADE_WORK) NETLIST=$(GRADE_NETLIST) SDC=$(GRADE_SDC_DIR)/func.sdc \
  CONSTRAINTS=$(GRADE_SDC_DIR) FLOW_CONFIG=$(GRADE_CONFIG) GRADE_INNER=1 \
  FLOORPLAN_EXTRA_FILES="flow/pins_1g25.tcl $(GRADE_PIN_TABLE)" ROUTE_EXTRA_SETTINGS="ROUTED_HOLD_MARGIN ROUTED_HOLD_KEEP_SIZES" \
  CTS_EXTRA_SETTINGS="TREE_TEST_HOLD_MARGIN TREE_SETUP_FEW_CELLS"

# The pins of release 1.1, which the grade's floorplan takes
GRADE_PIN_TABLE = flow/pins_release_1_1.tsv

ifeq ($(GRADE_INNER),)

.PHONY: grade-placed-path-classes grade-check-floorplan grade-check-scan grade-pin-table grade-path-classes grade grade-src grade-sdc grade-synth grade-place grade-place-report grade-final grade-signoff \
  grade-own-checks grade-handoff grade-picture

# Sources: release 1.1 with the grade's changes
# The copy holds the RTL, the bench and the design file of release 1.1 with
# the grade's patches on top, and the design file names the 0.800 ns period,
# which the bench takes as its core period.
GRADE_SRC_INPUTS = $(GRADE_PATCHES) design.json $(sort $(wildcard rtl/*.v tb/*.sv tb/*/*.v))
GRADE_SRC_HASH  := $(shell cat $(GRADE_SRC_INPUTS) 2>/dev/null | sha256sum | cut -c1-16)

grade-src: $(GRADE_SRC)/inputs.$(GRADE_SRC_HASH)

$(GRADE_SRC)/inputs.$(GRADE_SRC_HASH):
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r rtl tb design.json $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -p1 -d $(GRADE_SRC) --no-backup-if-mismatch < $$patch; done
	sed -e 's#"rtl/#"$(GRADE_SRC)/rtl/#' -e 's#"tb/#"$(GRADE_SRC)/tb/#' \
	  -e 's#"port": "core_clk", "period_ns": 0.889, "target_ns": 0.889#"port": "core_clk", "period_ns": 0.8, "target_ns": 0.8#' \
	  $(GRADE_SRC)/design.json > $(GRADE)/design.json
	grep -q '"port": "core_clk", "period_ns": 0.8,' $(GRADE)/design.json
	touch $@

# Constraints, written from those of the base grade
GRADE_SDCS = $(GRADE_SDC_DIR)/func.sdc $(GRADE_SDC_DIR)/shift.sdc $(GRADE_SDC_DIR)/capture.sdc

grade-sdc: $(GRADE_SDCS)

$(GRADE_SDC_DIR)/%.sdc: constraints/%.sdc scripts/grade_sdc.py
	$(PYTHON) scripts/grade_sdc.py --out $(GRADE_SDC_DIR) $*

# Synthesis with the release's script
grade-synth: $(GRADE_NETLIST)

$(GRADE_NETLIST): $(GRADE_SRC)/inputs.$(GRADE_SRC_HASH) $(GRADE_SDCS)
	$(MAKE) -f tools/synth.mk SYNTH_DIR=$(GRADE)/synth SYNTH_SDC=$(GRADE_SDC_DIR)/func.sdc \
	  SYNTH_RTL="$$(ls $(GRADE_SRC)/rtl/*.v | sort | tr '\n' ' ')"

# Floorplan, placement, and the placed layout as DEF
grade-place: $(GRADE_NETLIST)
	$(GRADE_MAKE) place placed-def

# Floorplan and scan targets on the grade's placement
grade-check-floorplan: grade-place
	$(PYTHON) scripts/check_floorplan.py --def $(GRADE_WORK)/placed.def --config $(GRADE_CONFIG) \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --pending signoff/pending

grade-check-scan: grade-place
	$(PYTHON) scripts/check_scan.py $(GRADE_WORK)/placed.def $(GRADE_RESULTS)/scan_chains.tsv

grade-place-report: $(GRADE_NETLIST)
	$(GRADE_MAKE) place-report

# Clock trees, routing, the routed repair and the final layout
grade: $(GRADE_NETLIST)
	$(GRADE_MAKE) final

# Sign-off of the grade, then its own checks. A release run adds
# GRADE_SIGNOFF_FLAGS=--release, so that nothing may be open. The sign-off's
# frozen check compares the grade with the routed layout of release 1.1,
# which is therefore built first.
GRADE_SIGNOFF_FLAGS ?=

grade-signoff: grade $(ECO_WORK)/adj_resolver.def
	signoff run signoff/adj_resolver_1g25.toml -j $(NUM_CORES) $(GRADE_SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF)
	$(MAKE) grade-own-checks

grade-own-checks: grade
	$(GRADE_MAKE) own-checks-on LAYOUT_WORK=$(GRADE_WORK) LAYOUT_RESULTS=$(GRADE_RESULTS) LAYOUT_REPORTS=$(GRADE_REPORTS) \
	  LAYOUT_SIGNOFF=$(GRADE_SIGNOFF) SIM_BUILD=build/netsim/grade OCC_CORE_PERIOD=800
	$(GRADE_MAKE) xprop-minimum SIM_NETLIST=$(GRADE_WORK)/adj_resolver.v SIM_BUILD=build/netsim/grade OCC_CORE_PERIOD=800
	$(MAKE) rdc-check-grade rdc-check-grade-final

# The pin table is committed, so that the grade's placement needs no
# routed layout. This target fails if the rebuilt release 1.1 no longer
# matches it.
grade-pin-table: $(ECO_FINAL)
	$(PYTHON) scripts/pin_table.py $(ECO_WORK)/adj_resolver.def \
	  --title "Signal pins of release 1.1, which the 1.25 GHz grade keeps" -o $(GRADE)/pins_release_1_1.tsv
	diff $(GRADE_PIN_TABLE) $(GRADE)/pins_release_1_1.tsv

# Slack of the path classes of the grade review, on the placement and on
# the final layout with the wires of its sign-off
grade-placed-path-classes: $(GRADE_NETLIST)
	$(GRADE_MAKE) placed-path-classes

grade-path-classes: grade
	$(GRADE_MAKE) path-classes LAYOUT_SIGNOFF=$(GRADE_SIGNOFF)

# Hand-off views of the grade
grade-handoff: grade
	$(GRADE_MAKE) handoff HANDOFF=$(GRADE)/handoff $(addprefix -o ,$(GRADE_FINAL))

grade-picture: grade
	$(GRADE_MAKE) routed-picture

endif
