# spare flops on their nearest leaf
# The tree builder clusters sinks by location and balance, so a spare flop can land on a leaf a few
# microns farther than the nearest one. Each moves to the nearest leaf buffer of the chclk tree, so that
# a later change finds its clock beside it. The root and tap drive no register and are no leaf.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  foreach iterm [[$output getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [list $inst [$output getNet] {*}[[$inst getBBox] xMin] [[$inst getBBox] yMin]]
      break
    }
  }
}
if {![llength $leaves]} { error "spare_clock: no leaf buffer drives a register" }

set moved 0
set spares 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![regexp {^SDF} [[$inst getMaster] getName]]} continue
  incr spares
  set clock_pin [$inst findITerm CLK]
  set box [$inst getBBox]
  set best {}
  set best_distance {}
  foreach leaf $leaves {
    lassign $leaf buffer net x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {[$clock_pin getNet] ne $best} {
    $inst setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect $best
    $inst setDoNotTouch 1
    incr moved
  }
}
puts "spare_clock: $moved of $spares spare flops moved to their nearest leaf"

source $::env(PROJECT_DIR)/flow/clock_repair.tcl
