# deliberate test fault: one signal net loses its wires
foreach net [$block getNets] {
  if { [$net getSigType] eq "SIGNAL" && [$net getITermCount] >= 2 && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    break
  }
}
