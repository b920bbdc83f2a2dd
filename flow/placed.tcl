# placed design: DEF for the checks and pictures, and the worst paths at the slow corner

write_def $::env(RESULTS_DIR)/3_place.def

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -corner slow -digits 1 \
  -fields {slew cap fanout} >> $report
report_checks -path_delay min -group_path_count 4 -corner fast -digits 1 >> $report
