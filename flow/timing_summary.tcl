# worst setup and hold slack at each corner, the total negative slack, and the worst paths
proc corner_slack { kind corner } {
  with_output_to_variable text { report_checks -path_delay $kind -corner $corner -format end -group_path_count 1 }
  set slacks [regexp -all -inline {(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text]
  set worst {}
  foreach {match slack} $slacks {
    if { $worst eq {} || $slack < $worst } { set worst $slack }
  }
  if { $worst eq {} } { error "timing_summary: no $kind slack at corner $corner" }
  return $worst
}

proc timing_summary { report } {
  set handle [open $report w]
  foreach corner {slow fast} {
    puts $handle "setup_slack_$corner [corner_slack max $corner]"
    puts $handle "hold_slack_$corner [corner_slack min $corner]"
  }
  with_output_to_variable text { report_tns -max -digits 1 }
  puts $handle "setup [string trim $text]"
  with_output_to_variable text { report_tns -min -digits 1 }
  puts $handle "hold [string trim $text]"
  close $handle
  report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -corner slow -digits 1 >> $report
  report_checks -path_delay min -group_path_count 4 -corner fast -digits 1 >> $report
}
