# deliberate test fault: the decoder outputs lose their output delays
set sdc [file join [file dirname $::env(CHECK_DRC_REPORT)] fault_unconstrained.sdc]
set source [open $::env(CHECK_SDC)]
set sink [open $sdc w]
foreach line [split [read $source] "\n"] {
  if { ![string match "set_output_delay*ldpc_*" $line] } { puts $sink $line }
}
close $source
close $sink
set ::env(CHECK_SDC) $sdc
