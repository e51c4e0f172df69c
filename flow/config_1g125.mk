# Adjacency resolver layout settings, base grade laid out again

# A full layout that drops into release 1.1's slice floorplan takes the
# 1.25 GHz grade's settings: release 1.1's pins and the same repair margins.
# The core clock comes from the constraints.
include $(dir $(lastword $(MAKEFILE_LIST)))config_1g25.mk
