# the tool's own wire estimates, where the make include names them
if { [info exists ::env(LAYOUT_ESTIMATES_TCL)] } {
  source $::env(LAYOUT_ESTIMATES_TCL)
}
