# placement density by region: the west band, the matrix and bins in the middle, the selector and corrector east
# The caps are the specification's (floorplan): 52, 57 and 67%, the plan's 45, 50 and 60% raised together
# by the 7 points that the scan netlist, its port buffers and taps need at the 58% starting utilization.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set band_right $core_left
set macro_boxes {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {double([$box xMin]) / $dbu - 2}] [expr {double([$box yMin]) / $dbu - 2}] \
      [expr {double([$box xMax]) / $dbu + 2}] [expr {double([$box yMax]) / $dbu + 2}]]
    if {[$master getName] eq "fakeram_256x64"} {
      set band_right [expr {max($band_right, double([$box xMax]) / $dbu)}]
    }
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {$band_right <= $core_left} { error "density.tcl: no deskew macro is placed" }

# The matrix and bins take the middle between the west band and the selector, about 60% of the rest.
# A density blockage that reaches the east edge leaves port buffering no room for the output buffers
# (RSZ-0022), so the east one stops a micron short of it.
# A layout of other proportions sets its own caps and share (EPP_DENSITY_CAPS, EPP_MATRIX_SHARE).
set caps {52 57 67}
if {[info exists ::env(EPP_DENSITY_CAPS)]} { set caps $::env(EPP_DENSITY_CAPS) }
set matrix_share 0.6
if {[info exists ::env(EPP_MATRIX_SHARE)]} { set matrix_share $::env(EPP_MATRIX_SHARE) }
lassign $caps band_cap matrix_cap east_cap
set matrix_right [expr {$band_right + $matrix_share * ($core_right - $band_right)}]
set regions [list \
  [list $core_left $core_bottom $band_right $core_top $band_cap] \
  [list $band_right $core_bottom $matrix_right $core_top $matrix_cap] \
  [list $matrix_right $core_bottom [expr {$core_right - 1.0}] $core_top $east_cap]]

proc free_area {region macro_boxes} {
  lassign $region x0 y0 x1 y1
  set area [expr {($x1 - $x0) * ($y1 - $y0)}]
  foreach box $macro_boxes {
    lassign $box mx0 my0 mx1 my1
    set width [expr {min($x1, $mx1) - max($x0, $mx0)}]
    set height [expr {min($y1, $my1) - max($y0, $my0)}]
    if {$width > 0 && $height > 0} { set area [expr {$area - $width * $height}] }
  }
  return $area
}

# the rows must hold the cells with 1% to spare, since the caps are taken off before detailed placement
set capacity 0.0
foreach region $regions {
  set capacity [expr {$capacity + [free_area $region $macro_boxes] * [lindex $region 4] / 100.0}]
}
puts [format "density: cells %.0f um2, rows hold %.0f um2 under the caps" $cell_area $capacity]
if {$capacity < 1.01 * $cell_area} { error "density.tcl: the density caps hold less than the cells and 1% to spare" }

foreach region $regions {
  lassign $region x0 y0 x1 y1 target
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $target
}
