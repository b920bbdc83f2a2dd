# placement density by region: the west band, the matrix and bins in the middle, the selector and corrector east
# The plan holds them near 45, 50 and 60%. Those figures hold less than the scan netlist places at the 58%
# starting utilization (13,050 against 14,000 um2 in the first full-size run, whose east filled to 92%),
# so all three rise together, a point at a time, until the rows beside the macros hold the cells with 2%
# to spare for port buffers, taps and the first repairs.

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
set matrix_right [expr {$band_right + 0.6 * ($core_right - $band_right)}]
set regions [list \
  [list $core_left $core_bottom $band_right $core_top 45] \
  [list $band_right $core_bottom $matrix_right $core_top 50] \
  [list $matrix_right $core_bottom [expr {$core_right - 1.0}] $core_top 60]]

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

for {set raise 0} {$raise <= 20} {incr raise} {
  set capacity 0.0
  foreach region $regions {
    set capacity [expr {$capacity + [free_area $region $macro_boxes] * ([lindex $region 4] + $raise) / 100.0}]
  }
  if {$capacity >= 1.02 * $cell_area} break
}
puts [format "density: cells %.0f um2, caps raised %d points, rows hold %.0f um2" $cell_area $raise $capacity]

foreach region $regions {
  lassign $region x0 y0 x1 y1 target
  create_blockage -region [list $x0 $y0 $x1 $y1] -max_density [expr {$target + $raise}]
}
