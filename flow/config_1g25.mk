# Adjacency resolver layout settings, 1.25 GHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
# The pins are those of release 1.1, from the table of its layout.
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins_1g25.tcl
export PIN_TABLE            = $(FLOW_DIR)/pins_release_1_1.tsv

# Libraries
# Synthesis maps to RVT and LVT as in the base grade. Timing repair may
# swap a cell to SLVT only where a path misses with LVT.
export ASAP7_USE_VT = RVT LVT SLVT

# Fill cells of every threshold, since a gap takes the implant of the cells
# beside it, but decap cells of RVT and LVT alone, because an SLVT decap
# leaks for nothing.
override export FILL_CELLS = $(foreach vt,R L,$(addsuffix $(vt),$(FILL_CELLS_T))) \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
