# Adjacency resolver layout settings, 1.25 GHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Libraries
# Synthesis maps to RVT and LVT as in the base grade. Timing repair may
# swap a cell to SLVT only where a path misses with LVT.
export ASAP7_USE_VT = RVT LVT SLVT
