# routed design: DEF for the checks, and the router's violation count
write_def $::env(RESULTS_DIR)/5_2_route.def
write_verilog $::env(RESULTS_DIR)/5_2_route.v -remove_cells [find_physical_only_masters]
