# spare islands first, so that the chains take their flops
source $::env(PROJECT_DIR)/flow/spare_cells.tcl
source $::env(PROJECT_DIR)/flow/scan_stitch.tcl

# spares kept from repair, with their tie nets
set_dont_touch [get_cells $::spare_cells]
foreach net $::spare_tie_nets { $net setDoNotTouch 1 }
