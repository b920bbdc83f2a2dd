# placed design: DEF for the checks and pictures, and the timing summary
write_def $::env(RESULTS_DIR)/3_place.def

estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/timing_summary.tcl
timing_summary $::env(REPORTS_DIR)/3_place_timing.rpt
