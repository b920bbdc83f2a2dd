# spare islands first, so that the chains take their flops
source $::env(PROJECT_DIR)/flow/spare_cells.tcl
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# the tie nets are kept from buffering; the cells themselves are kept after repair (spare_keep.tcl)
foreach net $::spare_tie_nets { $net setDoNotTouch 1 }
