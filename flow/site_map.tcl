# free sites of the rows, for cells that the floorplan scripts place by hand
# Each row keeps a sorted list of taken intervals in database units. Fixed and firm cells take their
# sites, and every cell placed through site_map_take joins them.

proc site_map_build {} {
  set block [ord::get_db_block]
  set ::site_map_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend ::site_map_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [[$row getSite] getWidth]]
  }
  set ::site_map_rows [lsort -integer -index 2 $::site_map_rows]
  array unset ::site_map_taken
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} { site_map_mark $inst }
  }
}

proc site_map_mark {inst} {
  set box [$inst getBBox]
  foreach entry $::site_map_rows {
    lassign $entry row x0 y0 x1 y1
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0} continue
    lappend ::site_map_taken($row) [list [$box xMin] [$box xMax]]
    set ::site_map_taken($row) [lsort -integer -index 0 $::site_map_taken($row)]
  }
}

# first free site at or after x in a row for a cell of this width, or {} if the row has none
proc site_map_fit {entry x width direction} {
  lassign $entry row x0 y0 x1 y1 site
  set x [expr {min(max($x, $x0), $x1 - $width)}]
  set x [expr {$x0 + ($direction > 0 ? int(ceil(double($x - $x0) / $site)) : int(floor(double($x - $x0) / $site))) * $site}]
  set taken [expr {[info exists ::site_map_taken($row)] ? $::site_map_taken($row) : {}}]
  for {set step 0} {$step < 100000} {incr step} {
    if {$x < $x0 || $x + $width > $x1} { return {} }
    set clash {}
    foreach interval $taken {
      lassign $interval a b
      if {$a < $x + $width && $b > $x} { set clash $interval; break }
    }
    if {$clash eq {}} { return $x }
    if {$direction > 0} {
      set x [expr {$x0 + int(ceil(double([lindex $clash 1] - $x0) / $site)) * $site}]
    } else {
      set x [expr {$x0 + int(floor(double([lindex $clash 0] - $width - $x0) / $site)) * $site}]
    }
  }
  return {}
}

# nearest free place to a point (database units) by Manhattan distance, searched over the rows within
# reach; returns {x y row} or {}
proc site_map_nearest {px py width {reach 60000}} {
  set best {}
  set best_distance {}
  foreach entry $::site_map_rows {
    lassign $entry row x0 y0 x1 y1
    set dy [expr {abs($y0 - $py)}]
    if {$dy > $reach || ($best_distance ne {} && $dy >= $best_distance)} continue
    foreach direction {1 -1} {
      set x [site_map_fit $entry $px $width $direction]
      if {$x eq {}} continue
      set distance [expr {abs($x - $px) + $dy}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best [list $x $y0 $row]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc site_map_take {inst px py status} {
  set width [[$inst getMaster] getWidth]
  set spot [site_map_nearest $px $py $width]
  if {$spot eq {}} { error "site_map: no free site within reach of [$inst getName]" }
  lassign $spot x y row
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  site_map_mark $inst
  return [expr {abs($x - $px) + abs($y - $py)}]
}
