# constraints again behind the tree
# The port budgets follow the mean register clock arrival, which is known only once the tree stands.
set ::clock_tree_built 1
read_sdc $::env(EPP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

source $::env(PROJECT_DIR)/flow/timing_summary.tcl
timing_summary $::env(REPORTS_DIR)/4_cts_timing.rpt

write_def $::env(RESULTS_DIR)/4_cts.def
