# 1.6 GHz grade: release 1.2's block at 625.0 ps in the standard outline, on the same scripts
include $(PROJECT_DIR)/flow/config.mk

# floorplan: release 1.2's die and core, restated for the floorplan's size report
export DIE_AREA = 0 0 230.688 144.180
export CORE_AREA = 2.160 2.160 228.528 142.020

# pins at release 1.2's places, and the boundary registers by their pins
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pin_plan.tcl
export EPP_PIN_ORDER = $(PROJECT_DIR)/flow/pin_order.tsv
export EPP_PIN_PLACES = released

# placement
# The chains are stitched once the boundary registers stand by their pins, and the spare islands go in
# just before, so that their flops join the chains. Each ring_clk chain begins at the flop nearest its
# scan_in pin.
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/spare_stitch.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/boundary_release.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/spare_keep.tcl
export EPP_CHAIN_START_NEAREST = ring_clk

# repair margin, in ps
# Setup at SS fell by 9 to 14 ps from the tree's repair to the extracted routed layout in the first two
# trials, and a chain head near its scan_in pin takes hold buffers for the shift mode out of its
# functional crossing's budget, which left -0.02 ps at 10.
export SETUP_SLACK_MARGIN = 25

# clock tree: the spare flops move to their nearest leaf before the repair behind the tree
export POST_CTS_TCL = $(PROJECT_DIR)/flow/spare_clock.tcl

# spare islands: grid pitch in um, and the RVT mix of one island besides its tie cell
export EPP_SPARE_PITCH = 20
export EPP_SPARE_MIX = SDFHx1:2 NAND2x1:6 NOR2x1:6 INVx1:8 AOI22x1:3 AO22x1:3 TIEHIx1:1
