# deliberate test fault: the router's report holds one marker
set report [file join [file dirname $::env(CHECK_DRC_REPORT)] fault_route_drc.rpt]
set handle [open $report w]
puts $handle "violation type: Metal Spacing"
puts $handle "\tsrcs: net:a net:b"
puts $handle "\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M2"
close $handle
set ::env(CHECK_DRC_REPORT) $report
