# port buffers stay
# Timing repair may rebuffer the wire between an input port and its buffer and leave the port driving
# logic (ring_shift in the first full-size layout), which the electrical rules forbid. The wires
# between signal ports and their buffers are therefore kept as placement made them; clock ports are left
# to the tree, and the supplies stay free for the cells added later.
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {chclk ring_clk} } continue
  set net [$bterm getNet]
  if { $net != "NULL" } { $net setDoNotTouch 1 }
}
