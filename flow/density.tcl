# placement density by region: west band 45%, matrix and bins in the middle 50%, the rest at the flow's 60%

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

create_blockage -region [list $core_left $core_bottom $band_right $core_top] -max_density 45
create_blockage -region [list $band_right $core_bottom $matrix_right $core_top] -max_density 50
