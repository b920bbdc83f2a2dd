# deliberate test fault: a false path to a port that does not exist
set sdc [file join [file dirname $::env(CHECK_DRC_REPORT)] fault_unmatched.sdc]
file copy -force $::env(CHECK_SDC) $sdc
set handle [open $sdc a]
puts $handle "set_false_path -to \[get_ports no_such_port\]"
close $handle
set ::env(CHECK_SDC) $sdc
