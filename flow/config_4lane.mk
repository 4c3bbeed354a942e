# The four-lane derivative adds to the three-lane block's settings. Its top and ports are the block's, and its
# results go to their own folder under its own name.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export DESIGN_NICKNAME = pi0_rejector_4lane

# SYNTHESIS
# The lane count is the design description's (design_4lane.json).
DERIVATIVE_LANES := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["defines"]["PI0_LANES"])' \
	$(dir $(lastword $(MAKEFILE_LIST)))../design_4lane.json)
export VERILOG_DEFINES = -D PI0_LANES=$(DERIVATIVE_LANES)

# Synthesis runs inside the sources copy. The later stages run from the checkout's root, where rtl/ holds the
# unpatched three-lane sources, so there they depend on the copy's RTL, or a newer checkout would synthesize again.
ifneq ($(wildcard design_4lane.json),)
export VERILOG_FILES = $(sort $(wildcard $(WORK_HOME)/sources/$(DESIGN_NICKNAME)/rtl/*.sv))
endif

# FLOORPLAN
export OUTLINE_CORE_SIDE = 219.24

# LANE REGIONS
# LANE_REGIONS=1 fences each lane, sized from its own cells at PLACE_DENSITY, for global and detailed placement, and
# removes the fences before the clock tree (flow/lane_regions.tcl). In run 19's trial it kept every lane whole at the
# unfenced setup and hold slack after the tree and global route, for 2.8% more wire and 59.0 ps of skew at SS against
# 44.8, and the register file stayed split, so the derivative is placed without fences.
ifeq ($(LANE_REGIONS),1)
export POST_MACRO_PLACE_TCL = flow/lane_regions.tcl
export PRE_DETAIL_PLACE_TCL = flow/lane_regions.tcl
endif

# POWER GRID
# An extra M5 stripe pair at each rail end beside a macro (flow/pdn.tcl).
export PDN_RAIL_END_STRIPES = 1

# SCAN HOLD
# The chains are stitched again by clock leaf after the tree, and a scan hop inside one clock gate is repaired to a
# hold margin of its own. In run 18 such hops lost at most 12.4 ps of hold at FF from global route to extraction,
# against 17.5 ps on the input port paths and 17.4 ps on hops between gates, which keep HOLD_SLACK_MARGIN.
export SCAN_HOLD_MARGIN = 14

# CLOCK TREE
# The tree builder's branch buffers that fall on the FIFO slices 3 and 4 were moved up to 36 um away, and one branch
# of the FIFO's tree reached its top-left registers 52 ps after the rest: register skew 86 ps at SS after the tree.
# Without obstruction awareness the buffers are placed on the tree's own points and the cells legalized beside the
# macros. Each macro clock copy is an ICGx8DC (flow/cts_gates.tcl).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_obstruction_aware
export MACRO_CLOCK_GATE = ICGx8DC_ASAP7_75t_R
export PRE_GLOBAL_ROUTE_TCL = flow/grt_scan_hops.tcl
export POST_GLOBAL_ROUTE_TCL = flow/grt_scan_hold.tcl
