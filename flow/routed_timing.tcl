# timing on the global routes
source $::env(PROJECT_DIR)/flow/timing_summary.tcl
timing_summary $::env(REPORTS_DIR)/5_global_route_timing.rpt

write_def $::env(RESULTS_DIR)/5_1_grt.def
