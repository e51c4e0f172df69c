# Scan exclusion lists and scan targets of the levels

ifeq ($(GRADE_SRC),)
$(error flow/scan.mk reads the grade's folders, so it is included after flow/grade.mk)
endif

# Synchronizer stages of the level that the flow lays out
# Both flops of every synchronizer wrapper stay off the chains. The list is
# written from the level's RTL before the floorplan and replaced only when
# its content changes, so that its date moves with the content alone.
SCAN_RTL         ?= $(if $(GRADE_INNER),$(GRADE_SRC)/rtl/*.v,rtl/*.v)
SYNC_STAGES_LIST  = $(abspath $(WORK))/sync_stages.tsv

$(SYNC_STAGES_LIST): $(wildcard $(SCAN_RTL)) scripts/sync_stages.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/sync_stages.py --rtl $(sort $(wildcard $(SCAN_RTL))) --top adj_resolver --out $@.new \
	  --work $(abspath $(WORK))/sync_stages
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RESULTS)/2_floorplan.odb: $(SYNC_STAGES_LIST)

# Lists for the scan check
# The check reads the list of its layout's level from SCAN_SYNC_STAGES.
check-scan own-checks: export SCAN_SYNC_STAGES = $(SYNC_STAGES_LIST)
check-scan own-checks: $(SYNC_STAGES_LIST)
check-scan-bad: export SCAN_SYNC_STAGES = $(CURDIR)/tests/cases/scan_mixed_domains_stages.tsv

ifeq ($(GRADE_INNER),)
grade-check-scan grade-own-checks: export SCAN_SYNC_STAGES = $(abspath $(GRADE_WORK))/sync_stages.tsv
base-check-scan base-own-checks: export SCAN_SYNC_STAGES = $(abspath $(BASE_WORK))/sync_stages.tsv
eco-own-checks: export SCAN_SYNC_STAGES = $(abspath $(ECO))/sync_stages.tsv
eco-own-checks: $(ECO)/sync_stages.tsv
eco2-own-checks: export SCAN_SYNC_STAGES = $(abspath $(ECO2))/sync_stages.tsv
eco2-own-checks: $(ECO2)/sync_stages.tsv
endif

# The check must fail on a flop that its name alone kept off the chains,
# here a plain count register of a reset view, and on nothing else.
.PHONY: check-scan-name-bad
check-scan-name-bad:
	mkdir -p $(WORK)
	! $(PYTHON) scripts/check_scan.py tests/cases/scan_name_only.def tests/cases/scan_name_only.tsv \
	  --sync-stages tests/cases/scan_name_only_stages.tsv | tee $(WORK)/scan_name_only.log
	grep -q '^check_scan: FAIL functional flop u_rsync_x.count_q\$$_DFF_P_ ' $(WORK)/scan_name_only.log
	grep -q '^check_scan: FAIL, 1 faults$$' $(WORK)/scan_name_only.log

# Shift simulation of the chains of the new levels
# The grade's runs on its placed netlist, as the base grade's does in CI.
# Release 1.4's runs on its final netlist, the first that holds its chains.
ifeq ($(GRADE_INNER),)
.PHONY: grade-scan-sim eco2-scan-sim
grade-scan-sim: grade-place
	$(MAKE) scan-sim SIM_NETLIST=$(GRADE_WORK)/placed.v SIM_CHAINS=$(GRADE_RESULTS)/scan_chains.tsv \
	  SIM_BUILD=build/netsim/grade_placed

eco2-scan-sim: $(ECO2_FINAL)
	$(MAKE) scan-sim SIM_NETLIST=$(ECO2_WORK)/adj_resolver.v SIM_CHAINS=$(ECO2_RESULTS)/scan_chains.tsv \
	  SIM_BUILD=build/netsim/eco2
endif
