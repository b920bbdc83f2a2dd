# deliberate test fault: one cell's VDD pin taken off the supply
foreach inst [$block getInsts] {
  if { [string match "INV*" [[$inst getMaster] getName]] } {
    [$inst findITerm VDD] disconnect
    break
  }
}
