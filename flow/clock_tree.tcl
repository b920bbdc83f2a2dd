# clock wires on M5
# The platform estimates clock wires at the lower layers' resistance, about 51 ohm/um against M5's 19,
# which overstates insertion delay and the tree's buffering.
set_wire_rc -clock -layer M5

# the tool's own wire estimates, where the make include names them
if { [info exists ::env(LAYOUT_ESTIMATES_TCL)] } {
  source $::env(LAYOUT_ESTIMATES_TCL)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# chclk trunk
# The root buffer sits at the west pin and drives one wide wire to the tap buffer at the core centre,
# where the tree starts. Both are kept as placed, so that the tree builder balances all below the tap
# and the trunk is common to every launch and capture path.
set pin_box [[lindex [[$block findBTerm chclk] getBPins] 0] getBBox]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu }]
set centre_x [expr { ([$core xMin] + [$core xMax]) / 2.0 / $dbu }]
set centre_y [expr { ([$core yMin] + [$core yMax]) / 2.0 / $dbu }]
set root_x [expr { [$core xMin] / double($dbu) + 1.0 }]

# the tap goes in first and takes every sink, then the root drives the tap alone
set tap [insert_buffer -buffer_cell $::env(EPP_CLOCK_TAP_CELL) -net chclk -location [list $centre_x $centre_y] \
  -buffer_name chclk_tap -net_name chclk_tree]
set root [insert_buffer -buffer_cell $::env(EPP_CLOCK_ROOT_CELL) -net chclk -location [list $root_x $pin_y] \
  -buffer_name chclk_root -net_name chclk_trunk]
set_dont_touch [list $root $tap]

# trunk routing rule
# Double width halves the trunk's resistance and double spacing keeps coupling off it.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
set trunk_net [get_nets -of_objects [get_pins -of_objects $root -filter "direction == output"]]
assign_ndr -ndr clock_trunk -net [get_full_name $trunk_net]

detailed_placement

