# the tool's own wire estimates, where the make include names them
if { [info exists ::env(LAYOUT_ESTIMATES_TCL)] } {
  source $::env(LAYOUT_ESTIMATES_TCL)
}

# routing reserve by layer
# The stock reserve of 25% on every layer stands for pin access and vias that global routing does not
# model. M4 to M7 hold no cell pins, and the grid's M7 straps and via stacks on them are blockages that
# global routing subtracts on its own (9% of the M6 and 7% of the M7 tracks), so they keep 15%.
set_global_routing_layer_adjustment M4-M7 0.15
