# M8 straps across the core
# pdngen leaves the rails with no via stack once the grid that holds them has M8 straps as well
# (PDN-0179), so these straps are drawn after it. Each lies along a rail of its own net, where the
# rail's via stacks already join it to the M9 straps above, and stops short of the other net's
# stacks. Without them the M9 straps met only through the M1 rails, and a strap with no bump above it
# fed its cells and macros through tens of microns of rail.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m8 [[ord::get_db_tech] findLayer M8]
set bucket [expr {round(0.270 * $dbu)}]
set clearance [expr {round(0.050 * $dbu)}]

# M8 metal already on each net, by height
set m8_shapes {}
proc add_m8_shape {net_name contact x1 y1 x2 y2} {
  for {set row [expr {$y1 / $::bucket}]} {$row <= $y2 / $::bucket} {incr row} {
    dict lappend ::m8_shapes $row [list $net_name $contact $x1 $y1 $x2 $y2]
  }
}

set rails {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set bottom [[$via getBottomLayer] getName]
        if {$bottom eq "M8" || [[$via getTopLayer] getName] eq "M8"} {
          add_m8_shape $net_name [expr {$bottom eq "M8"}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      } elseif {[[$box getTechLayer] getName] eq "M8"} {
        add_m8_shape $net_name 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      } elseif {[[$box getTechLayer] getName] eq "M1"} {
        lappend rails [list $net_name [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
}

# A strap is split around the other net's M8 and kept where an M8-M9 via of its net lies under it.
proc draw_strap {net_name y width left right} {
  set low [expr {$y - $width / 2}]
  set high [expr {$y + $width / 2}]
  set blocked {}
  set contacts {}
  for {set row [expr {($low - $::clearance) / $::bucket}]} {$row <= ($high + $::clearance) / $::bucket} {incr row} {
    if {![dict exists $::m8_shapes $row]} continue
    foreach shape [dict get $::m8_shapes $row] {
      lassign $shape owner contact x1 y1 x2 y2
      if {$owner ne $net_name} {
        if {$y1 < $high + $::clearance && $y2 > $low - $::clearance} {
          lappend blocked [list [expr {$x1 - $::clearance}] [expr {$x2 + $::clearance}]]
        }
      } elseif {$contact && $y1 <= $y && $y2 >= $y} {
        lappend contacts [list $x1 $x2]
      }
    }
  }
  set pieces {}
  set start $left
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span x1 x2
    if {$x1 > $start} { lappend pieces [list $start $x1] }
    set start [expr {max($start, $x2)}]
  }
  if {$start < $right} { lappend pieces [list $start $right] }
  set swire [lindex [[[ord::get_db_block] findNet $net_name] getSWires] 0]
  set drawn 0
  foreach piece $pieces {
    lassign $piece x1 x2
    foreach contact $contacts {
      if {[lindex $contact 0] >= $x1 && [lindex $contact 1] <= $x2} {
        odb::dbSBox_create $swire $::m8 $x1 $low $x2 $high STRIPE
        add_m8_shape $net_name 0 $x1 $low $x2 $high
        incr drawn
        break
      }
    }
  }
  return $drawn
}

# one strap a rail, over the whole core width
# Rails of the two nets lie 0.27 um apart, so straps of 0.2 um keep 0.07 um between them. Over the
# SRAMs a strap runs on between the stacks of the other net's M4 pins and joins the M9 straps there.
set core [$block getCoreArea]
set straps 0
foreach rail [lsort -unique $rails] {
  lassign $rail net_name y
  incr straps [draw_strap $net_name $y [expr {round(0.200 * $dbu)}] [$core xMin] [$core xMax]]
}
puts "lateral straps: $straps pieces on M8"
