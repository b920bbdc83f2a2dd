# the tool's own wire estimates, where the make include names them
if { [info exists ::env(LAYOUT_ESTIMATES_TCL)] } {
  source $::env(LAYOUT_ESTIMATES_TCL)
}

# routing reserve by layer
# The stock reserve of 25% on every layer stands for pin access and vias that global routing does not
# model. M4 to M7 hold no cell pins, and the grid's M7 straps and via stacks on them are blockages that
# global routing subtracts on its own (3 to 9% of their tracks), so they keep 10%. With 15% the three-
# column stacks left two M6 tracks over that reserve where the write path crosses the west band, while
# detailed routing filled no gcell past 78% of what it can.
set_global_routing_layer_adjustment M4-M7 0.10
