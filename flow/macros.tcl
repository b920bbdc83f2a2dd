# macro placement from the data flow: deskew rows in the west band, staging macros in the east corners

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set site_width 0.054
set row_height 0.270

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return [lsort -dictionary -command {apply {{a b} { string compare -nocase [$a getName] [$b getName] }}} $found]
}

# track of a macro: the ports that its data pins reach through the logic, walked net by net
proc track_of {inst pin_pattern port_prefix backward} {
  set votes [dict create 0 0 1 0]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  set seen [dict create]
  for {set depth 0} {$depth < 24 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      set name [$net getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      foreach bterm [$net getBTerms] {
        if {[regexp "^${port_prefix}(\[01\])_" [$bterm getName] -> track]} { dict incr votes $track }
      }
      foreach iterm [$net getITerms] {
        set io [[$iterm getMTerm] getIoType]
        if {$backward ? $io ne "OUTPUT" : $io ne "INPUT"} continue
        if {[$iterm getInst] eq $inst || [[[$iterm getInst] getMaster] isBlock]} continue
        foreach other [[$iterm getInst] getITerms] {
          set other_io [[$other getMTerm] getIoType]
          if {($backward ? $other_io eq "INPUT" : $other_io eq "OUTPUT") && [$other getNet] ne "NULL" && ![$other isClocked]} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
    if {[dict get $votes 0] + [dict get $votes 1] > 0} break
  }
  set zero [dict get $votes 0]
  set one [dict get $votes 1]
  if {$zero == $one} { error "macros.tcl: [$inst getName] reaches no ${port_prefix}0_ or ${port_prefix}1_ port, or both alike" }
  return [expr {$one > $zero}]
}

proc snap_up {value grid origin} { expr {$origin + ceil(($value - $origin) / $grid - 1e-9) * $grid} }
proc snap_down {value grid origin} { expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid} }

# pins on tracks
# The SRAM pins are M4 squares no wider than a wire, which the router reaches only along an M4 track. A
# macro whose pins miss the tracks moves away from the core edge that it stands on, by less than a track
# pitch, until they lie on them.
set ::m4_tracks [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]]

proc pin_centre {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  error "macros.tcl: [$inst getName] has no signal pin"
}

proc track_shift {inst direction} {
  set centre [pin_centre $inst]
  set below [lsearch -sorted -integer -bisect $::m4_tracks $centre]
  if {[lindex $::m4_tracks $below] == $centre} { return 0 }
  if {$direction > 0} { return [expr {[lindex $::m4_tracks [expr {$below + 1}]] - $centre}] }
  return [expr {[lindex $::m4_tracks $below] - $centre}]
}

proc place {inst x y orientation direction} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set shift [expr {double([track_shift $inst $direction]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {$shift != 0} {
    set y [expr {$y + $shift}]
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  }
  if {[track_shift $inst $direction] != 0} { error "macros.tcl: the pins of [$inst getName] miss the M4 tracks" }
  $inst setPlacementStatus FIRM
  puts [format "macro %-60s %8.3f %8.3f %s" [$inst getName] $x $y $orientation]
}

# deskew pairs
# The two macros of a pair face each other across a channel, pins inward, and the backs of neighbouring
# pairs abut. Track 0 runs along the north edge and track 1 along the south edge.
set deskew_master [[ord::get_db] findMaster fakeram_256x64]
set deskew_width [expr {double([$deskew_master getWidth]) / $dbu}]
set deskew_height [expr {double([$deskew_master getHeight]) / $dbu}]
set pair_channel 19.0
set rows [dict create 0 {} 1 {}]
foreach inst [macros_of fakeram_256x64] {
  dict lappend rows [track_of $inst wd_in* det_t 1] $inst
}
foreach track {0 1} {
  set row [dict get $rows $track]
  if {[llength $row] != 4} { error "macros.tcl: track $track has [llength $row] deskew macros, not 4" }
  if {$track == 0} {
    set y [snap_down [expr {$core_top - $deskew_height}] $row_height $core_bottom]
    set facing {MY R0}
    set inward -1
  } else {
    set y $core_bottom
    set facing {R180 MX}
    set inward 1
  }
  set x $core_left
  foreach {outer inner} $row {
    place $outer $x $y [lindex $facing 0] $inward
    set x [snap_up [expr {$x + $deskew_width + $pair_channel}] $site_width $core_left]
    place $inner $x $y [lindex $facing 1] $inward
    set x [expr {$x + $deskew_width}]
  }
}
set ::west_band_right $x

# staging macros
# Flush with the east edge, pins facing west towards the selector. The power grid's M9 pitch is chosen in
# pdn.tcl so that a VDD and a VSS strap cross these narrow macros.
set staging_master [[ord::get_db] findMaster fakeregfile_128x64]
set staging_width [expr {double([$staging_master getWidth]) / $dbu}]
set staging_height [expr {double([$staging_master getHeight]) / $dbu}]
set staging [macros_of fakeregfile_128x64]
if {[llength $staging] != 2} { error "macros.tcl: [llength $staging] staging macros, not 2" }
foreach inst $staging {
  set track [track_of $inst rdata_out* ldpc_t 0]
  set x [expr {$core_right - $staging_width}]
  if {$track == 0} {
    place $inst $x [snap_down [expr {$core_top - $staging_height}] $row_height $core_bottom] R0 -1
  } else {
    place $inst $x $core_bottom MX 1
  }
}
