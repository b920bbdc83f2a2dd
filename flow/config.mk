export DESIGN_NAME = epp
export DESIGN_NICKNAME = epp
export PLATFORM = asap7

# views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(STAGING_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SDC_FILE = $(FLOW_SDC)

# floorplan
# The floorplan's timing repair runs before any stage sets the don't-use list, so the hook sets it.
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/dont_use.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
# Outline fixed at RTL freeze: a 1.6:1 die at 58% starting utilization of the frozen netlist (78,138
# cells, 11,980 um2 of cells, 6,180 um2 of macros and about 170 um2 of taps). The core keeps 2.16 um to
# the die on every side and is a whole number of rows (518) and sites (4,192).
export DIE_AREA = 0 0 230.688 144.180
export CORE_AREA = 2.160 2.160 228.528 142.020
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/density.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# pins
export IO_PLACER_H = M6
export IO_PLACER_V = M5
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pins.tcl

# placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/port_buffers.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/release_density.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/placed.tcl
export SKIP_REPORT_METRICS = 1

# repair margins, in ps
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# clock tree
# Port budgets count from the mean register clock arrival, so the constraints are read again once the
# tree stands, and timing is repaired in the hook after it.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_tree.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_repair.tcl
export EPP_FLOW_SDC = $(FLOW_SDC)

# trunk buffers and tree cells
export EPP_CLOCK_ROOT_CELL = BUFx16f_ASAP7_75t_SL
export EPP_CLOCK_TAP_CELL = BUFx16f_ASAP7_75t_SL
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL

# leaf clusters
export CTS_CLUSTER_SIZE = 30
export CTS_CLUSTER_DIAMETER = 20

# CTS_ARGS takes the place of the variables above, so it repeats them. CTS_TOOL_ARGS comes from the make
# include with the tree builder's own skew bound.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -apply_ndr half $(CTS_TOOL_ARGS)

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/routed_timing.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/routed.tcl
export POST_FILLCELL_TCL = $(PROJECT_DIR)/flow/filled.tcl

# final
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/upper_metal_rc.tcl
