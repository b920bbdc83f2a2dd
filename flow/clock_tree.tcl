# clock wires on M5
# The platform estimates clock wires at the lower layers' resistance, about 51 ohm/um against M5's 19,
# which overstates insertion delay and the tree's buffering.
set_wire_rc -clock -layer M5

# the tool's own wire estimates, where the make include names them
if { [info exists ::env(LAYOUT_ESTIMATES_TCL)] } {
  source $::env(LAYOUT_ESTIMATES_TCL)
}
