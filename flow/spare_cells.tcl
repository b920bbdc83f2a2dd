# spare cell islands for metal-only changes
# Islands of a fixed mix lie on a square grid over the standard-cell area, in free sites next to each
# grid point. Spare flops are chclk sinks with only D tied, so that the tree builder hangs them on the
# nearest leaf and the stitching step puts them in the nearest chain. Every other input is tied low and
# every output left open. The islands are fixed, and kept from repair once placement repair is done.

source $::env(PROJECT_DIR)/flow/site_map.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {int($::env(EPP_SPARE_PITCH) * $dbu)}]

# mix of one island, master and count
set mix {}
foreach item $::env(EPP_SPARE_MIX) {
  lassign [split $item :] cell count
  set master [$db findMaster ${cell}_ASAP7_75t_R]
  if {$master eq "NULL"} { error "spare_cells: no master ${cell}_ASAP7_75t_R" }
  lappend mix [list $cell $master $count]
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

set clock_net [[$block findBTerm chclk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable_net eq "NULL"} { error "spare_cells: chclk or scan_en has no net" }

# grid points clear of the macros and their row halos
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {int(4.0 * $dbu)}]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set clear 1
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set clear 0; break }
    }
    if {$clear} { lappend points [list $x $y] }
  }
}

site_map_build
set spares {}
set tie_nets {}
set area 0
set flops 0
set island 0
set farthest 0
foreach point $points {
  lassign $point x y
  set tie [odb::dbInst_create $block $tie_master spare_${island}_tie]
  set low [odb::dbNet_create $block spare_${island}_low]
  [$tie findITerm L] connect $low
  lappend tie_nets $low
  set members [list $tie]
  foreach entry $mix {
    lassign $entry cell master count
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master spare_${island}_${cell}_${index}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || [$iterm getIoType] ne "INPUT"} continue
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_enable_net }
          SI { }
          default { $iterm connect $low }
        }
      }
      if {[regexp {^SDF} $cell]} { incr flops }
      lappend members $inst
    }
  }
  foreach inst $members {
    set distance [site_map_take $inst $x $y FIRM]
    set farthest [expr {max($farthest, $distance)}]
    set box [$inst getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    lappend spares [$inst getName]
  }
  incr island
}

global_connect
set ::spare_cells $spares
set ::spare_tie_nets $tie_nets

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^TAPCELL} [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set handle [open $::env(REPORTS_DIR)/spare_cells.txt w]
puts $handle [format "islands %d on a %.1f um grid, %d cells, %d flops, %.1f um2, %.2f%% of %.0f um2 of cells" \
  $island [expr {double($pitch) / $dbu}] [llength $spares] $flops $area [expr {100 * $area / $cell_area}] $cell_area]
puts $handle [format "farthest cell %.2f um from its grid point" [expr {double($farthest) / $dbu}]]
puts $handle "mix per island: TIELOx1 1 [join [lmap entry $mix { format "%s %d" [lindex $entry 0] [lindex $entry 2] }] {, }]"
close $handle
puts "spare_cells: $island islands, [llength $spares] cells, $flops flops"
