export PLATFORM = asap7
export DESIGN_NAME = pi0_rejector
export DESIGN_NICKNAME = pi0_rejector

# SYNTHESIS
export VERILOG_FILES = $(sort $(wildcard rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# LVT first, so flops and clock buffers are LVT. The stock adder map (FAx1, HAxp5) and synth's quick abc pass give
# slow arithmetic, so both are off and ABC's speed script maps all logic.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# LIBRARIES
export CORNER = WC
export CORNERS = slow fast
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

# FLOORPLAN
export OUTLINE_CORE_SIDE = 199.80
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export FOOTPRINT_TCL = flow/pins.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export TAPCELL_TCL = flow/tapcell.tcl
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/grid_trim.tcl
export CORE_UTILIZATION_TARGET = 46
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/supply_connect.tcl

# CLOCK TREE
# Timing is repaired in the post-tree hook, after the constraints are read again against the built tree.
export PRE_CTS_TCL = flow/cts_gates.tcl
export POST_CTS_TCL = flow/cts_repair.tcl
export CTS_SDC_FILE = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1

# MARGINS
# Run 08 met setup at global route by 0.9 ps and missed it by 25.3 ps on extracted wires, and met hold at FF by 9.9 ps
# and missed it by 0.8 ps. The margins cover those gaps, and repair_design keeps slews 20% under the limit.
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 20
export SLEW_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = flow/grt_reports.tcl

# FINISHING
export PRE_FINAL_REPORT_TCL = flow/final_hooks.tcl

# RUN
export NUM_CORES ?= 8
export SKIP_REPORT_METRICS = 1
