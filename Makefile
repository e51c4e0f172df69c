# Adjacency resolver

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
PYTHON    ?= python3

NETLIST ?= build/synth/adj_resolver.v
SDC     ?= constraints/func.sdc
WORK    ?= build/flow

# Constraints of every mode and the layout settings; the 1.25 GHz grade
# names its own.
CONSTRAINTS ?= constraints
FLOW_CONFIG ?= flow/config.mk

include tools/flow.mk

RESULTS := $(abspath $(WORK))/results/asap7/adj_resolver/base
REPORTS := $(abspath $(WORK))/reports/asap7/adj_resolver/base
STAMPS  := $(abspath $(WORK))/stamps

# Hand-off views
include flow/handoff.mk

# Functional ECO of release 1.1
include flow/eco.mk

# Release 1.4 of the base grade, an ECO on release 1.1
include flow/eco2.mk

# The 1.25 GHz grade, and the base grade of release 1.5, which shares its sources
include flow/grade.mk
include flow/base.mk
include tools/grade_eq.mk

# Synchronizer lists for the scan swap and check, and the reset-crossing check
include flow/scan.mk
include flow/rdc.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(abspath $(WORK)) NUM_CORES=$(NUM_CORES) \
  SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) SDC_FILE=$(abspath $(SDC))


.PHONY: routed-picture
.PHONY: all synth floorplan floorplan-check place placed-def place-report place-checks picture check-floorplan check-floorplan-bad check-scan check-scan-bad clean-flow FORCE
.PHONY: cts route final clock-report clock-report-bad signoff signoff-timing
all: place

# Synthesis
synth:
	$(MAKE) -f tools/synth.mk

$(NETLIST):
	$(MAKE) -f tools/synth.mk

# Stage inputs
# A stage reruns only when the content of its files or the value of its
# settings changes. Each stamp holds a hash of both and is rewritten only
# when the hash differs, so its date moves with the content alone.
FLOORPLAN_SETTINGS = OPENROAD_EXE ASAP7_USE_VT CORNERS SLOW_LIB_FILES FAST_LIB_FILES ADDITIONAL_LEFS \
  DIE_AREA CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  POST_FLOORPLAN_TCL MACRO_PLACEMENT_TCL POST_MACRO_PLACE_TCL MACRO_PLACE_HALO \
  MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAPCELL_TCL PDN_TCL LAYER_PARASITICS_FILE
FLOORPLAN_FILES = $(NETLIST) $(SDC) tools/flow.mk flow/floorplan.tcl flow/pins.tcl flow/taps.tcl \
  flow/pdn.tcl flow/setrc.tcl flow/scan_swap.tcl $(FLOORPLAN_EXTRA_FILES)

PLACE_SETTINGS = OPENROAD_EXE PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN \
  POST_GLOBAL_PLACE_TCL DONT_USE_CELLS
PLACE_FILES = tools/flow.mk flow/scan_stitch.tcl

CTS_SETTINGS = OPENROAD_EXE PRE_CTS_TCL POST_CTS_TCL SKIP_CTS_REPAIR_TIMING CTS_ARGS \
  HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN FLOW_SDC_FILE $(CTS_EXTRA_SETTINGS)
CTS_FILES = $(SDC) tools/flow.mk flow/clock_tree.tcl flow/post_cts.tcl flow/modes.tcl flow/eco_route.tcl scripts/timing_modes.py \
  $(CONSTRAINTS)/shift.sdc $(CONSTRAINTS)/capture.sdc

ROUTE_SETTINGS = OPENROAD_EXE MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
  GLOBAL_ROUTE_ARGS DETAILED_ROUTE_ARGS HOLD_SLACK_MARGIN FILL_CELLS $(ROUTE_EXTRA_SETTINGS)
ROUTE_FILES = tools/flow.mk flow/modes.tcl flow/eco_route.tcl scripts/timing_modes.py $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc \
  $(CONSTRAINTS)/capture.sdc

FINAL_SETTINGS = OPENROAD_EXE USE_FILL GDS_FILES GDS_ALLOW_EMPTY
FINAL_FILES = tools/flow.mk

define update-stamp
	@mkdir -p $(STAMPS)
	@{ $(ORFS) $(addprefix print-,$(2)); cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs of $(basename $(notdir $@)) changed"; fi
endef

$(STAMPS)/floorplan.sha: FORCE | $(NETLIST)
	$(call update-stamp,$(FLOORPLAN_FILES),$(FLOORPLAN_SETTINGS))

$(STAMPS)/place.sha: FORCE
	$(call update-stamp,$(PLACE_FILES),$(PLACE_SETTINGS))

$(STAMPS)/cts.sha: FORCE
	$(call update-stamp,$(CTS_FILES),$(CTS_SETTINGS))

$(STAMPS)/route.sha: FORCE
	$(call update-stamp,$(ROUTE_FILES),$(ROUTE_SETTINGS))

$(STAMPS)/final.sha: FORCE
	$(call update-stamp,$(FINAL_FILES),$(FINAL_SETTINGS))

# Floorplan
# The netlist goes in as the flow's synthesis result, so the flow's own
# synthesis never runs.
floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan

# Prove the macro pins and the grid at the floorplan.
floorplan-check: $(REPORTS)/floorplan_check.rpt

$(REPORTS)/floorplan_check.rpt: $(RESULTS)/2_floorplan.odb flow/floorplan_check.tcl
	mkdir -p $(REPORTS)
	FLOORPLAN_DB=$< CHECK_DIR=$(REPORTS) $(OPENROAD_EXE) -exit -no_init flow/floorplan_check.tcl \
	  2>&1 | tee $(REPORTS)/floorplan_check.log
	cp $(REPORTS)/floorplan_check.log $@

# Placement, through detailed placement
place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(ORFS) do-place

# Placed layout as DEF, for the early sign-off and the other tools
placed-def: $(WORK)/placed.def

$(WORK)/placed.def: $(RESULTS)/3_place.odb flow/write_def.tcl
	DB_FILE=$< DEF_FILE=$@ VERILOG_FILE=$(WORK)/placed.v $(OPENROAD_EXE) -exit -no_init flow/write_def.tcl

# Clock trees, with timing repaired at both corners
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(ORFS) do-4_1_cts
	$(MAKE) --no-print-directory modes-stage

# Timing in every mode
# The tree stage repairs functional mode. This stage times func, shift and
# capture at SS, TT and FF, one corner a session, repairs hold and setup in
# the test modes where they miss, and stops if a repair makes any mode worse.
MODES_WORK  = $(abspath $(WORK))/modes
MODES_JOBS := 3

.PHONY: modes-stage
modes-stage:
	mkdir -p $(MODES_WORK)
	ORFS_CMD='$(ORFS) NUM_CORES=2' $(PYTHON) scripts/timing_modes.py $(RESULTS)/4_1_cts.odb $(RESULTS)/4_cts.odb \
	  --work $(MODES_WORK) \
	  $(if $(CTS_EXTRA_SETTINGS),--hold-margin $$($(ORFS) print-TREE_TEST_HOLD_MARGIN | sed -n 's/^TREE_TEST_HOLD_MARGIN: //p'),--hold-margin $$($(ORFS) print-HOLD_SLACK_MARGIN | sed -n 's/^HOLD_SLACK_MARGIN: //p')) \
	  --constraints $(CONSTRAINTS) --jobs $(MODES_JOBS) 2>&1 | tee $(MODES_WORK)/modes.log

# Global and detailed routing, then filler cells
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha
	$(ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route.sdc
	$(MAKE) --no-print-directory eco-stage

# Timing ECO on the routed layout
# The routed layout is extracted and timed in every mode at every corner.
# A miss is repaired in its mode and corner, only the nets that the repair
# touched are routed again, and all modes are timed again; the stage stops if
# a repair makes any mode worse.
ROUTED_MODES_WORK = $(abspath $(WORK))/eco

.PHONY: eco-stage
eco-stage:
	mkdir -p $(ROUTED_MODES_WORK)
	ORFS_CMD='$(ORFS) NUM_CORES=2' $(PYTHON) scripts/timing_modes.py --routed \
	  $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_route.odb --work $(ROUTED_MODES_WORK) \
	  --hold-margin $$($(ORFS) print-HOLD_SLACK_MARGIN | sed -n 's/^HOLD_SLACK_MARGIN: //p') \
	  $(if $(ROUTE_EXTRA_SETTINGS),--routed-hold-margin $$($(ORFS) print-ROUTED_HOLD_MARGIN | sed -n 's/^ROUTED_HOLD_MARGIN: //p')) \
	  --constraints $(CONSTRAINTS) --jobs $(MODES_JOBS) 2>&1 | tee $(ROUTED_MODES_WORK)/eco.log

# Final layout: the GDS with the macros left empty, the DEF and the netlist
# that sign-off reads
final: $(WORK)/adj_resolver.gds $(WORK)/adj_resolver.def $(WORK)/adj_resolver.v

$(RESULTS)/6_final.gds: $(RESULTS)/5_route.odb $(STAMPS)/final.sha
	$(ORFS) do-finish
	$(ORFS) do-gds

$(WORK)/adj_resolver.gds: $(RESULTS)/6_final.gds
	cp $< $@

$(WORK)/adj_resolver.def $(WORK)/adj_resolver.v &: $(RESULTS)/6_final.gds
	cp $(RESULTS)/6_final.def $(WORK)/adj_resolver.def
	cp $(RESULTS)/6_final.v $(WORK)/adj_resolver.v

# Insertion delay and skew of each tree at SS and FF, from extracted wires
CLOCK_INSERTION_LIMIT ?= 350
CLOCK_SKEW_LIMIT      ?= 80

clock-report: $(REPORTS)/clock_report.rpt

# Each mode's constraints reach the same trees from their own clock port.
define clock-report-run
	mkdir -p $(2)
	{ status=0; \
	  for mode in func shift capture; do \
	    for corner in slow fast; do \
	      $(ORFS) DB_FILE=$(1) REPORT_DIR=$(2) CORNERS=$$corner \
	        FLOW_SDC_FILE=$(abspath $(CONSTRAINTS))/$$mode.sdc \
	        CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	        run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl || status=1; \
	    done; \
	  done; \
	  exit $$status; } 2>&1 | tee $(2)/clock_report.log
	cp $(2)/clock_report.log $(2)/clock_report.rpt
endef

$(REPORTS)/clock_report.rpt: $(WORK)/adj_resolver.def scripts/clock_report.tcl $(CONSTRAINTS)/func.sdc \
  $(CONSTRAINTS)/shift.sdc $(CONSTRAINTS)/capture.sdc
	$(call clock-report-run,$(RESULTS)/6_final.odb,$(REPORTS))

# The report must fail on a tree that misses a limit: here a skew limit of 1 ps.
clock-report-bad: $(WORK)/adj_resolver.def
	mkdir -p $(REPORTS)
	! $(ORFS) DB_FILE=$(RESULTS)/6_final.odb REPORT_DIR=$(REPORTS) CORNERS=slow \
	  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=1 \
	  run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl 2>&1 | tee $(REPORTS)/clock_report_bad.log
	grep -q "^Clock report failed" $(REPORTS)/clock_report_bad.log

# Sign-off of both grades of release 1.5, each followed by its own checks.
# Each writes its record in a run of its own and then signs off as a
# release, since the sign-off refuses both in one call. Releases 1.0 to 1.4
# are no longer offered; their sign-off stays in eco-signoff, eco2-signoff
# and signoff-release-1-0.
signoff:
	$(MAKE) base-signoff BASE_SIGNOFF_FLAGS=--record
	signoff run signoff/adj_resolver_1g125.toml -j $(NUM_CORES) --release --out build/signoff/base_release
	$(MAKE) grade-signoff GRADE_SIGNOFF_FLAGS=--record
	signoff run signoff/adj_resolver_1g25.toml -j $(NUM_CORES) --release --out build/signoff/grade_release

.PHONY: signoff-release-1-0
signoff-release-1-0: $(WORK)/adj_resolver.gds $(WORK)/adj_resolver.def
	signoff run signoff/adj_resolver.toml -j $(NUM_CORES) --out build/signoff/full
	$(MAKE) own-checks

# The project's own checks on the final layout, for the targets that sign-off
# does not measure
LAYOUT_WORK    ?= $(WORK)
LAYOUT_RESULTS ?= $(RESULTS)
LAYOUT_REPORTS ?= $(REPORTS)
LAYOUT_SIGNOFF ?= build/signoff/full

.PHONY: own-checks own-checks-on
own-checks: $(WORK)/adj_resolver.def
	$(MAKE) own-checks-on SIM_BUILD=build/netsim/final

# The same checks on any finished layout, named by the LAYOUT_ variables
own-checks-on:
	$(call clock-report-run,$(LAYOUT_RESULTS)/6_final.odb,$(LAYOUT_REPORTS))
	$(PYTHON) scripts/check_scan.py $(LAYOUT_WORK)/adj_resolver.def $(LAYOUT_RESULTS)/scan_chains.tsv
	$(PYTHON) scripts/check_floorplan.py --def $(LAYOUT_WORK)/adj_resolver.def --config $(FLOW_CONFIG) \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --pending signoff/pending
	$(MAKE) scan-sim xprop occ-netlist SIM_NETLIST=$(LAYOUT_WORK)/adj_resolver.v \
	  SIM_CHAINS=$(LAYOUT_RESULTS)/scan_chains.tsv SIM_BUILD=$(SIM_BUILD)
	$(PYTHON) scripts/check_targets.py --def $(LAYOUT_WORK)/adj_resolver.def --report $(LAYOUT_SIGNOFF)/report.json

# The share check must fail on a layout whose logic is 40% SLVT, which the
# fill around it would dilute to 10% of all instances.
.PHONY: check-targets-bad
check-targets-bad:
	mkdir -p $(WORK)
	! $(PYTHON) scripts/check_targets.py --def tests/cases/slvt_share_bad.def \
	  --report tests/cases/targets_report.json | tee $(WORK)/targets_bad.log
	grep -q "^check_targets: FAIL SLVT 4 of 10 instances" $(WORK)/targets_bad.log

# Slack and electrical checks alone, a few minutes, between layouts
signoff-timing: $(WORK)/adj_resolver.def
	signoff run signoff/adj_resolver.toml -j $(NUM_CORES) --only slack,electrical --out build/signoff/timing

# Timing and congestion after placement
place-report: $(REPORTS)/place_timing.rpt

$(REPORTS)/place_timing.rpt: $(RESULTS)/3_place.odb $(SDC) flow/place_report.tcl
	mkdir -p $(REPORTS)
	$(ORFS) DB_FILE=$< REPORT_DIR=$(REPORTS) \
	  run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl 2>&1 | tee $(REPORTS)/place_timing.log
	cp $(REPORTS)/place_timing.log $@

# Slack of the path classes of the grade review on the final layout, with
# the slow corner's wires of a sign-off run
PATH_SPEF ?= $(LAYOUT_SIGNOFF)/parasitics/SS.spef

.PHONY: path-classes placed-path-classes
path-classes: $(WORK)/adj_resolver.def
	mkdir -p $(REPORTS)
	test -f $(PATH_SPEF)
	$(ORFS) DB_FILE=$(RESULTS)/6_final.odb CORNERS=slow PATH_SPEF=$(abspath $(PATH_SPEF)) \
	  run RUN_SCRIPT=$(CURDIR)/scripts/path_classes.tcl 2>&1 | tee $(REPORTS)/path_classes.log
	grep -q "^class " $(REPORTS)/path_classes.log
	! grep -q "^Path classes failed" $(REPORTS)/path_classes.log

# The same classes on the placement, with estimated wires and ideal clocks
placed-path-classes: $(RESULTS)/3_place.odb
	mkdir -p $(REPORTS)
	$(ORFS) DB_FILE=$(RESULTS)/3_place.odb CORNERS=slow PATH_SPEF= \
	  run RUN_SCRIPT=$(CURDIR)/scripts/path_classes.tcl 2>&1 | tee $(REPORTS)/placed_path_classes.log
	grep -q "^class " $(REPORTS)/placed_path_classes.log
	! grep -q "^Path classes failed" $(REPORTS)/placed_path_classes.log

# Layout picture and floorplan check
picture: $(WORK)/layout.png

$(WORK)/layout.png: $(WORK)/placed.def scripts/layout_picture.py scripts/check_floorplan.py
	klayout -zz -r scripts/layout_picture.py -rd def=$< -rd png=$@ -rd lef_dir=$(FLOW_HOME)/platforms/asap7/lef

# Picture of the routed layout
routed-picture: $(WORK)/layout_routed.png

$(WORK)/layout_routed.png: $(WORK)/adj_resolver.gds scripts/routed_picture.py
	klayout -zz -r scripts/routed_picture.py -rd gds=$< -rd def=$(WORK)/adj_resolver.def \
	  -rd lef_dir=$(FLOW_HOME)/platforms/asap7/lef -rd png=$@

check-floorplan: $(WORK)/placed.def
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/config.mk \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --pending signoff/pending

# The check must reject a floorplan that misses its targets, by its own
# verdict rather than by a crash.
check-floorplan-bad:
	! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def --config flow/config.mk \
	  --lef-dir $(FLOW_HOME)/platforms/asap7/lef --pending signoff/pending | tee $(WORK)/floorplan_bad.log
	grep -q "^Floorplan check failed" $(WORK)/floorplan_bad.log

clean-flow:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(STAMPS)

FORCE:

# Placement checks: illegal cells and macros, unconnected supplies
place-checks: $(RESULTS)/3_place.odb flow/place_checks.tcl
	mkdir -p $(REPORTS)
	$(ORFS) DB_FILE=$< run RUN_SCRIPT=$(CURDIR)/flow/place_checks.tcl 2>&1 | tee $(REPORTS)/place_checks.log

# Scan chains of the placed layout, and the check's bad case
check-scan: $(WORK)/placed.def
	$(PYTHON) scripts/check_scan.py $< $(RESULTS)/scan_chains.tsv

check-scan-bad:
	! $(PYTHON) scripts/check_scan.py tests/cases/scan_mixed_domains.def tests/cases/scan_mixed_domains.tsv

# Protocol models, run outside CI
.PHONY: model
model:
	bash model/run_models.sh

# Netlist simulations: scan shift, reset X-propagation and the clock controllers
SIM_NETLIST ?= $(WORK)/placed.v
SIM_CHAINS  ?= $(RESULTS)/scan_chains.tsv
SIM_BUILD   ?= build/netsim

.PHONY: scan-sim scan-sim-bad xprop xprop-minimum xprop-bad occ-netlist occ-netlist-bad
scan-sim:
	$(PYTHON) tests/scan/scan_sim.py $(SIM_NETLIST) $(SIM_CHAINS) --build $(SIM_BUILD)/scan

# Each bad case must fail by the check's verdict rather than by a crash.
scan-sim-bad:
	mkdir -p $(SIM_BUILD)
	! $(PYTHON) tests/scan/scan_sim.py tests/cases/scan_short_chain.v tests/cases/scan_short_chain.tsv \
	  --build $(SIM_BUILD)/scan_bad | tee $(SIM_BUILD)/scan_bad.log
	grep -q "^scan_sim: FAIL chain 1: .* arrives 3 shifts" $(SIM_BUILD)/scan_bad.log

xprop:
	XPROP_BUILD=$(SIM_BUILD)/xprop tests/xprop/run.sh $(SIM_NETLIST)

# The same from the shortest resets that the interface allows, for the grade
xprop-minimum:
	NETSIM_PARAMS="MINIMUM_RESETS=1 CORE_PERIOD=$(OCC_CORE_PERIOD)" XPROP_BUILD=$(SIM_BUILD)/xprop_minimum \
	  tests/xprop/run.sh $(SIM_NETLIST)

xprop-bad:
	mkdir -p $(SIM_BUILD)
	! XPROP_BUILD=$(SIM_BUILD)/xprop_bad tests/xprop/run.sh tests/cases/xprop_unreset.v | tee $(SIM_BUILD)/xprop_bad.log
	grep -q "after reset: fib_ready is x" $(SIM_BUILD)/xprop_bad.log

OCC_CORE_PERIOD ?= 889

occ-netlist:
	$(PYTHON) tests/occ/occ_netlist.py $(SIM_NETLIST) --build $(SIM_BUILD)/occ --core-period $(OCC_CORE_PERIOD)

# The bad cases put back the faults of the reviews: a pulse gate enabled by
# scan_en, and test-side flops that the reset does not clear.
occ-netlist-bad:
	mkdir -p $(SIM_BUILD)/occ_bad
	test -f $(SIM_NETLIST)
	sed -f tests/cases/occ_pulse_gate_open.sed $(SIM_NETLIST) > $(SIM_BUILD)/occ_bad/gate_open.v
	sed -f tests/cases/occ_test_side_no_clear.sed $(SIM_NETLIST) > $(SIM_BUILD)/occ_bad/no_clear.v
	! $(PYTHON) tests/occ/occ_netlist.py $(SIM_BUILD)/occ_bad/gate_open.v --build $(SIM_BUILD)/occ_bad/gate_open \
	  | tee $(SIM_BUILD)/occ_bad/gate_open.log
	grep -q "ERROR capture: 2 pulses, expected 1" $(SIM_BUILD)/occ_bad/gate_open.log
	! $(PYTHON) tests/occ/occ_netlist.py $(SIM_BUILD)/occ_bad/no_clear.v --build $(SIM_BUILD)/occ_bad/no_clear \
	  | tee $(SIM_BUILD)/occ_bad/no_clear.log
	grep -q "ERROR power-up in reset: 0 clk_out pulses" $(SIM_BUILD)/occ_bad/no_clear.log
