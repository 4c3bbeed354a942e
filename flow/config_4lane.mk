# The four-lane derivative adds to the three-lane block's settings. Its top and ports are the block's, and its
# results go to their own folder under its own name.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NICKNAME = pi0_rejector_4lane

# SYNTHESIS
# The lane count is the design description's (design_4lane.json).
DERIVATIVE_LANES := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["defines"]["PI0_LANES"])' \
	$(dir $(lastword $(MAKEFILE_LIST)))../design_4lane.json)
export VERILOG_DEFINES = -D PI0_LANES=$(DERIVATIVE_LANES)

# FLOORPLAN
export OUTLINE_CORE_SIDE = 219.24

# LANE REGIONS
# LANE_REGIONS=1 fences each lane inward of its own three macros for global and detailed placement and removes the
# fences before the clock tree (flow/lane_regions.tcl). It keeps every lane whole, but with it the core clock's skew
# after the tree was 83.8 ps at SS against 80, the cluster port register's subtree being the latest, so the first full
# pass (run 18) is placed without fences.
ifeq ($(LANE_REGIONS),1)
export POST_MACRO_PLACE_TCL = flow/lane_regions.tcl
export PRE_DETAIL_PLACE_TCL = flow/lane_regions.tcl
endif

# POWER GRID
# An extra M5 stripe pair at each rail end beside a macro (flow/pdn.tcl).
export PDN_RAIL_END_STRIPES = 1
