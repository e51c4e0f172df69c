# The base grade of release 1.5: the sources of both grades at 0.889 ns,
# laid out again in release 1.1's outline and pins

BASE          = build/base
BASE_SRC      = $(BASE)/src
BASE_NETLIST  = $(BASE)/synth/adj_resolver.v
BASE_WORK     = $(BASE)/flow
BASE_CONFIG   = flow/config_1g125.mk
BASE_SIGNOFF  = build/signoff/base
BASE_PATCHES  = $(GRADE_PATCHES)
BASE_RESULTS := $(abspath $(BASE_WORK))/results/asap7/adj_resolver/base
BASE_REPORTS := $(abspath $(BASE_WORK))/reports/asap7/adj_resolver/base
BASE_FINAL    = $(BASE_WORK)/adj_resolver.gds $(BASE_WORK)/adj_resolver.def $(BASE_WORK)/adj_resolver.v

# The flow's targets, run on this level's netlist and settings with the base
# constraints. The inner make leaves out the rules below, which name the
# same files.
BASE_MAKE = $(MAKE) --no-print-directory WORK=$(BASE_WORK) NETLIST=$(BASE_NETLIST) FLOW_CONFIG=$(BASE_CONFIG) \
  GRADE_INNER=1 SCAN_RTL='$(BASE_SRC)/rtl/*.v' \
  FLOORPLAN_EXTRA_FILES="flow/pins_1g25.tcl $(GRADE_PIN_TABLE)" ROUTE_EXTRA_SETTINGS="ROUTED_HOLD_MARGIN ROUTED_HOLD_KEEP_SIZES" \
  CTS_EXTRA_SETTINGS="TREE_TEST_HOLD_MARGIN TREE_SETUP_FEW_CELLS"

ifeq ($(GRADE_INNER),)

.PHONY: base base-src base-synth base-place base-check-floorplan base-check-scan base-signoff base-own-checks \
  base-handoff base-picture base-path-classes

# Sources: release 1.4 with the invalidate and snapshot fixes
BASE_SRC_INPUTS = $(BASE_PATCHES) design.json $(sort $(wildcard rtl/*.v tb/*.sv tb/*/*.v))
BASE_SRC_HASH  := $(shell cat $(BASE_SRC_INPUTS) 2>/dev/null | sha256sum | cut -c1-16)

base-src: $(BASE_SRC)/inputs.$(BASE_SRC_HASH)

$(BASE_SRC)/inputs.$(BASE_SRC_HASH):
	rm -rf $(BASE_SRC)
	mkdir -p $(BASE_SRC)
	cp -r rtl tb design.json $(BASE_SRC)/
	for patch in $(BASE_PATCHES); do patch -p1 -d $(BASE_SRC) --no-backup-if-mismatch < $$patch; done
	sed -e 's#"rtl/#"$(BASE_SRC)/rtl/#' -e 's#"tb/#"$(BASE_SRC)/tb/#' $(BASE_SRC)/design.json > $(BASE)/design.json
	grep -q '"port": "core_clk", "period_ns": 0.889,' $(BASE)/design.json
	touch $@

# Synthesis with the release's script
base-synth: $(BASE_NETLIST)

$(BASE_NETLIST): $(BASE_SRC)/inputs.$(BASE_SRC_HASH)
	$(MAKE) -f tools/synth.mk SYNTH_DIR=$(BASE)/synth SYNTH_RTL="$$(ls $(BASE_SRC)/rtl/*.v | sort | tr '\n' ' ')"

# Floorplan, placement, and the placed layout as DEF
base-place: $(BASE_NETLIST)
	$(BASE_MAKE) place placed-def

base-check-floorplan: base-place
	$(PYTHON) scripts/check_floorplan.py --def $(BASE_WORK)/placed.def --config $(BASE_CONFIG) \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --pending signoff/pending

base-check-scan: base-place
	$(PYTHON) scripts/check_scan.py $(BASE_WORK)/placed.def $(BASE_RESULTS)/scan_chains.tsv

# Clock trees, routing, the routed repair and the final layout
base: $(BASE_NETLIST)
	$(BASE_MAKE) final

# Sign-off, then the own checks. The frozen check compares the layout with
# release 1.1's, which is therefore built first.
BASE_SIGNOFF_FLAGS ?=

base-signoff: base $(ECO_WORK)/adj_resolver.def
	signoff run signoff/adj_resolver_1g125.toml -j $(NUM_CORES) $(BASE_SIGNOFF_FLAGS) --out $(BASE_SIGNOFF)
	$(MAKE) base-own-checks

base-own-checks: base
	$(BASE_MAKE) own-checks-on LAYOUT_WORK=$(BASE_WORK) LAYOUT_RESULTS=$(BASE_RESULTS) LAYOUT_REPORTS=$(BASE_REPORTS) \
	  LAYOUT_SIGNOFF=$(BASE_SIGNOFF) SIM_BUILD=build/netsim/base
	$(BASE_MAKE) xprop-minimum SIM_NETLIST=$(BASE_WORK)/adj_resolver.v SIM_BUILD=build/netsim/base
	$(MAKE) rdc-check-base rdc-check-base-final

base-path-classes: base
	$(BASE_MAKE) path-classes LAYOUT_SIGNOFF=$(BASE_SIGNOFF)

# Hand-off views and the layout picture
base-handoff: base
	$(BASE_MAKE) handoff HANDOFF=$(BASE)/handoff $(addprefix -o ,$(BASE_FINAL))

base-picture: base
	$(BASE_MAKE) routed-picture

endif
