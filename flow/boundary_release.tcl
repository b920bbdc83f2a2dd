# boundary registers free again
# They held their places by the pins through global placement. Repair and legalization may now size
# and nudge them like any other cell.
source $::env(PROJECT_DIR)/flow/port_buffers.tcl

set handle [open $::env(RESULTS_DIR)/boundary_registers.txt]
set freed 0
while {[gets $handle line] >= 0} {
  set inst [[ord::get_db_block] findInst [lindex [split $line \t] 1]]
  if {$inst eq "NULL"} { error "boundary_release: no instance [lindex [split $line \t] 1]" }
  $inst setPlacementStatus PLACED
  incr freed
}
close $handle
puts "boundary_release: $freed boundary registers free"
