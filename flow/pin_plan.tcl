# pins spread over their groups' spans in release 1.2's order, then the boundary registers by their pins

source $::env(PROJECT_DIR)/flow/site_map.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [$die xMax]
set die_height [$die yMax]

# release order
set order_file $::env(EPP_PIN_ORDER)
set handle [open $order_file]
set released [dict create]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lassign [split $line \t] port edge layer rank position
  if {$port eq "port"} continue
  dict set released $port [list $edge $layer $rank $position]
}
close $handle

# deskew band
set band_left 1e12
set band_right -1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set band_left [expr {min($band_left, [[$inst getBBox] xMin])}]
  set band_right [expr {max($band_right, [[$inst getBBox] xMax])}]
}
if {$band_right < $band_left} { error "pin_plan: no deskew macro is placed" }

# group spans along each edge, in database units
set third [expr {$die_height / 3}]
set half [expr {$die_height / 2}]
set groups [list \
  [list det_t1 west {det_t1_*} 0 $third] \
  [list west_middle west {det_valid ring_* chclk ch_rst_n scan_*} $third [expr {2 * $third}]] \
  [list det_t0 west {det_t0_*} [expr {2 * $third}] $die_height] \
  [list ldpc_t1 east {ldpc_t1_*} 0 $half] \
  [list ldpc_t0 east {ldpc_t0_*} $half $die_height] \
  [list wpn north {wpn_*} $band_left $band_right] \
  [list wps south {wps_*} $band_left $band_right]]

proc track_positions {layer_name vertical} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  return [lsort -integer -unique [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]]
}

# In the standard outline a pin can take its released place itself (EPP_PIN_PLACES = released).
set same_places [expr {[info exists ::env(EPP_PIN_PLACES)] && $::env(EPP_PIN_PLACES) eq "released"}]

set edge_layer [dict create west M6 east M6 north M5 south M5]
set pin_size [dict create M6 {0.069 0.032} M5 {0.024 0.084}]
set placed_ports [dict create]
set report [open $::env(REPORTS_DIR)/pin_plan.txt w]

foreach group $groups {
  lassign $group name edge patterns low high
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
    set port [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        if {![dict exists $released $port]} { error "pin_plan: $port has no place in $order_file" }
        lassign [dict get $released $port] released_edge layer rank
        if {$released_edge ne $edge} { error "pin_plan: $port was on the $released_edge edge, its group on the $edge edge" }
        if {$layer ne [dict get $edge_layer $edge]} { error "pin_plan: $port was on $layer" }
        lappend ports [list $port $rank]
        break
      }
    }
  }
  if {![llength $ports]} { error "pin_plan: group $name has no port" }
  set ports [lsort -integer -index 1 $ports]
  set layer [dict get $edge_layer $edge]
  set vertical [expr {$edge in {north south}}]
  set tracks [track_positions $layer $vertical]
  set count [llength $ports]
  set previous -1
  set smallest 1e12
  set index 0
  foreach entry $ports {
    set port [lindex $entry 0]
    if {$same_places} {
      set track [expr {round([lindex [dict get $released $port] 3] * $dbu)}]
      if {[lsearch -integer -sorted $tracks $track] < 0} { error "pin_plan: $port's released place is off the $layer tracks" }
    } else {
      set wanted [expr {$low + ($index + 0.5) * ($high - $low) / $count}]
      set track [lindex $tracks [lsearch -integer -sorted -bisect $tracks [expr {int($wanted)}]]]
      if {$track <= $previous} {
        set track [lindex $tracks [expr {[lsearch -integer -sorted $tracks $previous] + 1}]]
      }
    }
    if {$previous >= 0} { set smallest [expr {min($smallest, $track - $previous)}] }
    set previous $track
    set position [expr {double($track) / $dbu}]
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list [expr {double($die_width) / $dbu}] $position] }
      north { set location [list $position [expr {double($die_height) / $dbu}]] }
      south { set location [list $position 0] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size [dict get $pin_size $layer] \
      -force_to_die_boundary
    if {$same_places} {
      # place_pin centres a shape on a whole database unit, which widens the 0.069 um M6 pins to
      # 0.070 um, so the released rectangle is drawn again
      lassign [dict get $pin_size $layer] size_x size_y
      set depth [expr {round(($vertical ? $size_y : $size_x) * $dbu)}]
      set half [expr {round(($vertical ? $size_x : $size_y) * $dbu / 2)}]
      switch $edge {
        west { set rect [list 0 [expr {$track - $half}] $depth [expr {$track + $half}]] }
        east { set rect [list [expr {$die_width - $depth}] [expr {$track - $half}] $die_width [expr {$track + $half}]] }
        north { set rect [list [expr {$track - $half}] [expr {$die_height - $depth}] [expr {$track + $half}] $die_height] }
        south { set rect [list [expr {$track - $half}] 0 [expr {$track + $half}] $depth] }
      }
      set bpins [[$block findBTerm $port] getBPins]
      if {[llength $bpins] != 1} { error "pin_plan: $port has [llength $bpins] pin shapes" }
      set bpin [lindex $bpins 0]
      set status [$bpin getPlacementStatus]
      foreach box [$bpin getBoxes] { odb::dbBox_destroy $box }
      odb::dbBox_create $bpin [$tech findLayer $layer] {*}$rect
      $bpin setPlacementStatus $status
    }
    dict set placed_ports $port [list $edge $track]
    incr index
  }
  puts $report [format "group %-12s %-5s pins %3d span %8.3f to %8.3f um smallest pitch %6.3f um" $name $edge $count \
    [expr {double($low) / $dbu}] [expr {double($high) / $dbu}] [expr {double($smallest) / $dbu}]]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
  if {![dict exists $placed_ports [$bterm getName]]} { error "pin_plan: [$bterm getName] belongs to no group" }
}

# boundary registers
# Each det_ input register and each ldpc_ output register takes the free site nearest its pin, and
# stays there through global placement, as do the write path's two stages.
proc plain_buffer {inst} {
  regexp {^(BUF|INV|HB)[^_]*_ASAP7} [[$inst getMaster] getName]
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc registers_after {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[plain_buffer $inst]} {
        set next [[$inst getFirstOutput] getNet]
        if {$next ne "NULL"} { lappend pending $next }
      }
    }
  }
  return $found
}

proc register_before {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set inst [$driver getInst]
    if {[is_flop $inst]} { return $inst }
    if {![plain_buffer $inst]} { return {} }
    set net [[$inst getFirstInput] getNet]
    if {$net eq "NULL"} { return {} }
  }
  return {}
}

site_map_build
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The write path's stages take the first rows inside the deskew rows, under their pins, so that each bit
# runs straight over a macro on its pin's layer and the channels keep their sites for the macros' pins.
set north_inside [$core yMax]
set south_inside [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  if {[$box yMax] == [$core yMax] || [$core yMax] - [$box yMax] < $row_height} {
    set north_inside [expr {min($north_inside, [$box yMin] - $row_height)}]
  } elseif {[$box yMin] - [$core yMin] < $row_height} {
    set south_inside [expr {max($south_inside, [$box yMax])}]
  }
}
set boundary_groups [list det_t1 det_t0 west_middle ldpc_t1 ldpc_t0 wpn wps]
set moved [dict create]
foreach name $boundary_groups {
  set farthest 0
  set placed 0
  set ports {}
  dict for {port place} $placed_ports {
    lassign $place edge track
    switch -glob $port {
      det_t1_* { set group det_t1 }
      det_t0_* { set group det_t0 }
      det_valid { set group west_middle }
      ldpc_t1_* { set group ldpc_t1 }
      ldpc_t0_* { set group ldpc_t0 }
      wpn_* { set group wpn }
      wps_* { set group wps }
      default { continue }
    }
    if {$group eq $name} { lappend ports [list $port $edge $track] }
  }
  foreach entry [lsort -integer -index 2 $ports] {
    lassign $entry port edge track
    set net [[$block findBTerm $port] getNet]
    if {$net eq "NULL"} continue
    if {[[$block findBTerm $port] getIoType] eq "INPUT"} {
      set registers [registers_after $net]
    } else {
      set registers [register_before $net]
    }
    foreach register $registers {
      if {[dict exists $moved [$register getName]]} continue
      set width [[$register getMaster] getWidth]
      switch $edge {
        west { set target [list [$core xMin] [expr {$track - $row_height / 2}]] }
        east { set target [list [expr {[$core xMax] - $width}] [expr {$track - $row_height / 2}]] }
        north { set target [list [expr {$track - $width / 2}] $north_inside] }
        south { set target [list [expr {$track - $width / 2}] $south_inside] }
      }
      set distance [site_map_take $register {*}$target FIRM]
      set farthest [expr {max($farthest, $distance)}]
      dict set moved [$register getName] $name
      incr placed
    }
  }
  puts $report [format "registers %-12s %4d placed, farthest %7.3f um from the core edge point beside its pin" $name $placed \
    [expr {double($farthest) / $dbu}]]
}
close $report
puts "pin_plan: [dict size $placed_ports] pins placed, [dict size $moved] boundary registers placed"

# the boundary registers' names, for the step that frees them after global placement
set handle [open $::env(RESULTS_DIR)/boundary_registers.txt w]
dict for {register group} $moved { puts $handle "$group\t$register" }
close $handle
