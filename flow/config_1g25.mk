# Adjacency resolver layout settings, 1.25 GHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
# The pins are those of release 1.1, from the table of its layout.
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins_1g25.tcl
export PIN_TABLE            = $(FLOW_DIR)/pins_release_1_1.tsv

# Libraries
# RVT and LVT, as in the base grade. With SLVT open to timing repair, the
# repair swapped about 1,000 cells that LVT would have closed as well, so
# the grade reads no SLVT library and spends none of the leakage budget.
export ASAP7_USE_VT = RVT LVT

# Test-mode hold at the tree stage
# A test-mode hold repair padded to the flow's 15 ps buffered the AXI R
# channel's valid at its input, where it fans out to every capture flop, and
# took 37 ps from that port's functional setup. The tree stage therefore pads
# the test modes only to the routed repair's margin, which pads again what
# routing takes back.
export TREE_TEST_HOLD_MARGIN = 5

# A setup repair at the tree stage changes only the cells of the failing
# paths. Sized all together for a 5 ps miss at one FIB port flop, the cells
# of the first layout of release 1.4 lost up to 27 ps of hold in every mode.
export TREE_SETUP_FEW_CELLS = 1

# Routed repair
# The mode stage's extraction reads shift hold about 5 ps more optimistic
# than the sign-off's, so the routed repair pads every end that has less.
export ROUTED_HOLD_MARGIN = 5

# The routed hold repair pads with new cells and weakens no driver, since
# the stage times the modes but not the slew limit that sign-off checks
export ROUTED_HOLD_KEEP_SIZES = 1
