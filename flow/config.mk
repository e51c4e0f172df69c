# Adjacency resolver layout settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR    := $(PROJECT_DIR)/flow

# Design
export DESIGN_NAME         = adj_resolver
export DESIGN_NICKNAME     = adj_resolver
export PLATFORM            = asap7
export PLATFORM_DIR       ?= $(FLOW_HOME)/platforms/$(PLATFORM)
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/adj_resolver.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/func.sdc

# The flow unsets SDC_FILE after synthesis, so the hooks read this one.
export FLOW_SDC_FILE        = $(SDC_FILE)

# Libraries
export ASAP7_USE_VT  = RVT LVT
export CORNER        = WC
export CORNERS       = slow fast

MACRO_KINDS = fakeram7_256x256 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach kind,$(MACRO_KINDS),$(PLATFORM_DIR)/lef/$(kind).lef)
export ADDITIONAL_LIBS = $(foreach kind,$(MACRO_KINDS),$(PLATFORM_DIR)/lib/NLDM/$(kind).lib)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner is timed only by the mode stage after the tree.
export TYP_LIB_FILES   = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The macros come with LEF and Liberty only.
export GDS_ALLOW_EMPTY = fake.*

# M8 and M9 need resistances for the grid analysis.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setrc.tcl

# Floorplan
# The data macros stand upright, since their M4 pins can be reached only
# along M4, so the core is the lowest whole number of rows that holds their
# 84 um: 312 rows (84.24 um). The die is exactly 5:1 with a margin of
# 1.08 um (four rows) round the core, 432.00 x 86.40 um, and the core is
# 7,960 sites wide (429.84 um). Cells and macros then fill about 48% of it;
# no 5:1 outline that holds an upright data macro reaches 54%.
export DIE_AREA  = 0 0 432.000 86.400
export CORE_AREA = 1.08 1.08 430.920 85.320

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
# The scan swap reads the synchronizer stages of the level's RTL from this
# list, which the make file writes before the floorplan.
export SCAN_SYNC_STAGES     = $(WORK_HOME)/sync_stages.tsv
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2
export TAPCELL_TCL          = $(FLOW_DIR)/taps.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl

# Clock tree
# Leaves of LVT buffers keep the insertion short. The trunk rule is given
# in the hook, after repair, so repair never meets a rule it can't size for.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -root_buf BUFx24_ASAP7_75t_L -buf_list {$(CTS_BUF_LIST)} $(CTS_TREE_LIMITS)

# The fakeram inputs ask about 50 ps of hold, which the repair meets on top
# of this margin.
export HOLD_SLACK_MARGIN = 15
