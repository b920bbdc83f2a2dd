# spare flops on their nearest leaf
# The tree builder clusters sinks by location and balance, so a spare flop can land on a leaf a few
# microns farther than the nearest one. Each moves to the nearest leaf buffer of the free-running chclk
# tree, so that a later change finds its clock beside it. Leaves behind a clock gate are passed over: a
# spare flop there would be clocked only when that gate's unit is. The root and tap drive no register
# and are no leaf.
set block [ord::get_db_block]
set clock_net [[$block findBTerm chclk] getNet]

proc free_running {inst clock_net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst getFirstInput] getNet]
    if {$net eq "NULL"} { return 0 }
    if {$net eq $clock_net} { return 1 }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return 0 }
  }
  return 0
}

set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  if {![free_running $inst $clock_net]} continue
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
