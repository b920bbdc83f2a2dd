# placement density by region: the west band, the matrix and bins in the middle, the selector and corrector east
# The plan's 45, 50 and 60% hold 13,050 um2 of cells, where scan and the first repairs place about 14,000
# (the first full-size run left the east at 92%). Each region is therefore capped 5 points above its
# figure, which the floorplan check allows, and the east a point under that, since repair and legalization
# add about one point after global placement. With 50, 54 and 64 the rows lacked 58 um2 (GPL-0301).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set band_right $core_left
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set band_right [expr {max($band_right, double([[$inst getBBox] xMax]) / $dbu)}]
  }
}
if {$band_right <= $core_left} { error "density.tcl: no deskew macro is placed" }

# The matrix and bins take the middle between the west band and the selector, about 60% of the rest.
set matrix_right [expr {$band_right + 0.6 * ($core_right - $band_right)}]

create_blockage -region [list $core_left $core_bottom $band_right $core_top] -max_density 50
create_blockage -region [list $band_right $core_bottom $matrix_right $core_top] -max_density 55
# A density blockage that reaches the east edge leaves port buffering no room for the output buffers
# (RSZ-0022), so the east one stops a micron short of it.
create_blockage -region [list $matrix_right $core_bottom [expr {$core_right - 1.0}] $core_top] -max_density 64
