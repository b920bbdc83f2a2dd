# port buffers stay
# Timing repair may rebuffer the wire between an input port and its buffer and leave the port driving
# logic (ring_shift in the first full-size layout), which the electrical rules forbid. The wires
# between ports and their buffers are therefore kept as placement made them; clock ports are left to
# the tree.
set clock_ports [get_ports {chclk ring_clk}]
foreach port [get_ports *] {
  if { [lsearch -exact $clock_ports $port] >= 0 } continue
  set_dont_touch [get_nets -of_objects $port]
}
