# compact derivative: release 1.2's block in a die about 11% smaller, on the same scripts
include $(PROJECT_DIR)/flow/config.mk

# floorplan
# 488 rows of 3,952 sites with 2.16 um to the die on every side: 217.728 x 136.080 um (29,628 um2, 1.600:1),
# 65% starting utilization of the patched netlist (specification, compact derivative).
export DIE_AREA = 0 0 217.728 136.080
export CORE_AREA = 2.160 2.160 215.568 133.920

# densities by region (west band, matrix, east) in percent, and the matrix's share east of the band
export EPP_DENSITY_CAPS = 64 68 74
export EPP_MATRIX_SHARE = 0.6

# pins in release 1.2's order, spread over their spans, and the boundary registers by their pins
export PRE_IO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/pin_plan.tcl
export EPP_PIN_ORDER = $(PROJECT_DIR)/flow/pin_order.tsv

# placement
# The chains are stitched once the boundary registers stand by their pins, before the second global
# placement buffers the scan enable, and the spare islands go in just before, so that their flops join
# the chains.
export PLACE_DENSITY = 0.72
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/spare_stitch.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/boundary_release.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/spare_keep.tcl

# clock tree: the spare flops move to their nearest leaf before the repair behind the tree
export POST_CTS_TCL = $(PROJECT_DIR)/flow/spare_clock.tcl

# spare islands: grid pitch in um, and the RVT mix of one island besides its tie cell
export EPP_SPARE_PITCH = 20
export EPP_SPARE_MIX = SDFHx1:2 NAND2x1:6 NOR2x1:6 INVx1:8 AOI22x1:3 AO22x1:3 TIEHIx1:1

# the floorplan check's targets for this outline: starting utilization in percent, die area in um2
export EPP_START_UTILIZATION = 65
export EPP_DIE_AREA_RANGE = 29450 29700
