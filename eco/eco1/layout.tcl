# ECO 1 on release 1.1's final database: the netlist edits of eco/eco1/plan.py, new cells in free sites
# beside their loads, the new flops on the residual units' clock leaves and in the nearest chains, and
# only the touched nets routed again
source $::env(PROJECT_DIR)/flow/routed_scenes.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO1_REPORT) w]

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# state before the edits
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  set status_before([$inst getName]) [$inst getPlacementStatus]
}
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} } {
    set pins_before([$net getName]) [net_pins $net]
  }
}
# release 1.1's slack in every scene, timed as below after the edits
extract_routed [file rootname $::env(ECO1_SPEF)]_start.spef
read_routed_parasitics [file rootname $::env(ECO1_SPEF)]_start.spef
read_modes
set floors [scene_slacks]
write_slack_table $report "release 1.1, extracted" $floors

set fill_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}
remove_fillers
global_route -start_incremental

# netlist edits
set new_cells {}
set new_registers {}
set removed_cells {}
proc eco_net { name } {
  if { [$::block findNet $name] ne "NULL" } { error "eco1: net $name exists" }
  odb::dbNet_create $::block $name
}
proc eco_cell { name master track role } {
  set cell_master [$::db findMaster $master]
  if { $cell_master eq "NULL" } { error "eco1: no master $master" }
  if { [$::block findInst $name] ne "NULL" } { error "eco1: cell $name exists" }
  odb::dbInst_create $::block $cell_master $name
  lappend ::new_cells [list $name $track $role]
}
proc eco_connect { name pin net_name } {
  set inst [$::block findInst $name]
  set net [$::block findNet $net_name]
  if { $inst eq "NULL" || $net eq "NULL" } { error "eco1: $name/$pin or $net_name not found" }
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] ne "NULL" } { $iterm disconnect }
  $iterm connect $net
}
proc eco_remove { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } { error "eco1: no cell $name to remove" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {SIGNAL} } continue
    $iterm disconnect
    if { ![llength [$net getITerms]] && ![llength [$net getBTerms]] } { odb::dbNet_destroy $net }
  }
  odb::dbInst_destroy $inst
  lappend ::removed_cells $name
}
set repairable {}
proc eco_repairable { name } {
  dict set ::repairable $name 1
}
proc eco_register { name track } {
  lappend ::new_registers [list $name $track]
}
source $::env(ECO1_EDITS)

# new cells start at the mean place of the placed cells on their nets, or on the given pins' nets,
# and are legalized into free sites
proc mean_place { inst { pins {} } { drivers 0 } } {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {SIGNAL} } continue
    if { [llength $pins] && [[$iterm getMTerm] getName] ni $pins } continue
    if { $drivers && [$iterm isOutputSignal] } continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE" } continue
      if { $drivers && ![$other isOutputSignal] } continue
      lassign [$other_inst getLocation] other_x other_y
      set x [expr { $x + $other_x }]
      set y [expr { $y + $other_y }]
      incr count
    }
  }
  if { !$count } { error "eco1: [$inst getName] has no placed neighbour" }
  list [expr { round($x / $count) }] [expr { round($y / $count) }]
}

# The masked flags go beside their loads first, then each new flop beside the masked flags that it
# feeds, since that path joins the first-beat path a gate ahead of the adders, and last the flop's
# data gates beside the drivers of their inputs, so that the long wire is the new flop's own data
# net, which has the whole cycle, and no far load joins a busy net.
foreach role {mask register cone} {
  foreach entry $new_cells {
    lassign $entry name track cell_role
    if { $cell_role ne $role } continue
    set inst [$block findInst $name]
    lassign [mean_place $inst [expr { $role eq "register" ? {QN} : {} }] [expr { $role eq "cone" }]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}

# clock and scan of the new flops
# Each takes the clock leaf of its unit's nearest register and goes into the chain of the nearest
# chclk flop, ahead of it.
set chains {}
set handle [open $::env(ECO1_CHAINS_IN)]
gets $handle header
while { [gets $handle line] >= 0 } {
  lassign [split $line "\t"] chain position clock instance
  dict lappend chains $chain [list $instance $clock]
}
close $handle

proc distance { inst other } {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  expr { abs($x - $other_x) + abs($y - $other_y) }
}

foreach entry $new_registers {
  lassign $entry name track
  set flop [$block findInst $name]

  set nearest ""
  foreach inst [$block getInsts] {
    set plain [string map {"\\" ""} [$inst getName]]
    if { $inst eq $flop || [string first "g_track\[$track\].u_residual." $plain] != 0 } continue
    if { ![regexp {^SDF} [[$inst getMaster] getName]] } continue
    if { $nearest eq "" || [distance $flop $inst] < [distance $flop $nearest] } { set nearest $inst }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  [$flop findITerm CLK] connect $leaf
  puts $report "$name: clock leaf [$leaf getName], as [$nearest getName]"

  set next ""
  dict for {chain members} $chains {
    foreach member $members {
      lassign $member instance clock
      if { $clock ne "chclk" } continue
      set inst [$block findInst $instance]
      if { $next eq "" || [distance $flop $inst] < [distance $flop $next] } {
        set next $inst
        set next_chain $chain
      }
    }
  }
  set scan_in [[$next findITerm SI] getNet]
  [$flop findITerm SI] connect $scan_in
  [$flop findITerm SE] connect [[$next findITerm SE] getNet]
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  set members {}
  foreach member [dict get $chains $next_chain] {
    if { [lindex $member 0] eq [$next getName] } { lappend members [list $name chclk] }
    lappend members $member
  }
  dict set chains $next_chain $members
  puts $report "$name: chain $next_chain, ahead of [$next getName], [llength $members] flops"
}

set handle [open $::env(ECO1_CHAINS_OUT) w]
puts $handle "chain\tposition\tclock\tinstance"
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    puts $handle "$chain\t$position\t[lindex $member 1]\t[lindex $member 0]"
    incr position
  }
}
close $handle

# Only new cells may move, so the legalizer leaves every placed cell where it stands.
foreach inst [$block getInsts] {
  if { [info exists status_before([$inst getName])] && $status_before([$inst getName]) eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists status_before($name)] && [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus $status_before($name)
  }
}
check_placement

foreach entry $new_cells {
  set inst [$block findInst [lindex $entry 0]]
  puts $report "placed [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}

# wires of every net whose pins changed
set rerouted 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} } continue
  set name [$net getName]
  if { [info exists pins_before($name)] && $pins_before($name) eq [net_pins $net] } continue
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(ECO1_DRC_REPORT) -verbose 1
filler_placement [dict keys $fill_masters]
global_connect
check_placement

set handle [open $::env(ECO1_DRC_REPORT)]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists cell_before($name)] && [lindex $cell_before($name) 1] ne [$inst getLocation] } { incr moved }
}
puts $report "cells added: [llength $new_cells], removed: [llength $removed_cells] ([join $removed_cells {, }]), old cells moved: $moved, nets routed again: $rerouted, router violations: $markers"

# timing of the patched layout, on sign-off's extraction
extract_routed $::env(ECO1_SPEF)
read_routed_parasitics $::env(ECO1_SPEF)
read_modes
write_slack_table $report "after the edits, extracted" [scene_slacks]

# every scene's worst setup and hold at or above release 1.1's
proc floors_held { slacks } {
  dict for {scene figures} $::floors {
    foreach check {setup hold} {
      if { [dict get $slacks $scene $check] < [dict get $figures $check] } { return 0 }
    }
  }
  return 1
}

# The first-beat paths get their slack back by flavour alone, in the new cells and in the cones
# between the flag's register and the sums: a flavour keeps a cell's footprint, so nothing moves and
# no wire changes.
foreach entry $new_cells {
  dict set repairable [lindex $entry 0] 1
}
foreach inst [$block getInsts] {
  if { ![dict exists $repairable [$inst getName]] } { $inst setDoNotTouch 1 }
}
set margin [expr { [dict get $floors func_slow setup] + $::env(ECO1_SETUP_MARGIN) }]
repair_timing -setup -setup_margin $margin -sequence {vt_swap} -skip_cell_moves
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set slacks [scene_slacks]
write_slack_table $report "after the flavour repair of the first-beat paths" $slacks

# new cells back to RVT where every floor still holds
set threshold_table [dict create L R SL L]
foreach entry $new_cells {
  set inst [$block findInst [lindex $entry 0]]
  while { [regexp {^(.*_ASAP7_75t_)(L|SL)$} [[$inst getMaster] getName] -> stem flavor] } {
    set before [$inst getMaster]
    set slower [$db findMaster $stem[dict get $threshold_table $flavor]]
    $inst swapMaster $slower
    if { [floors_held [scene_slacks]] } continue
    $inst swapMaster $before
    break
  }
}
set slacks [scene_slacks]
write_slack_table $report "after new cells step back to RVT where the floors allow" $slacks

# A scene whose worst setup stays under its floor, through wires that the router moved beside the
# rerouted nets, gets its worst path's slowest cells a faster flavour, one at a time, until it holds.
proc path_cells { scene } {
  with_output_to_variable text { report_checks -path_delay max -scenes $scene -format full -group_path_count 1 }
  set worst {}
  foreach block [lrange [split [string map {"Startpoint: " "\x01"} $text] "\x01"] 1 end] {
    if { ![regexp {(-?[0-9.]+)\s+slack} $block -> slack] } { error "eco1: a path of $scene has no slack" }
    set cells {}
    set in_data 0
    foreach line [split $block "\n"] {
      if { [regexp {(input external delay|/CLK \()} $line] } { set in_data 1; set cells {}; continue }
      if { [regexp {data arrival time} $line] } break
      if { $in_data && [regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[\^v]\s+(\S+)/\S+\s+\((\S+)\)} $line -> delay name master] } {
        lappend cells [list $delay $name $master]
      }
    }
    if { $worst eq {} || $slack < [lindex $worst 0] } { set worst [list $slack $cells] }
  }
  lsort -real -decreasing -index 0 [lindex $worst 1]
}

set faster [dict create R L L SL]
set swaps {}
dict for {scene figures} $floors {
  set tries 0
  while { [dict get $slacks $scene setup] < [dict get $figures setup] && $tries < 8 } {
    set swapped 0
    foreach entry [path_cells $scene] {
      lassign $entry delay name master
      if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem flavor] } continue
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
      if { $inst eq "NULL" } continue
      $inst swapMaster [$db findMaster $stem[dict get $faster $flavor]]
      lappend swaps "$name $master -> [[$inst getMaster] getName]"
      set swapped 1
      break
    }
    if { !$swapped } break
    incr tries
    set slacks [scene_slacks]
  }
}
if { [llength $swaps] } {
  write_slack_table $report "after faster flavours on the worst paths of scenes under their floor" $slacks
  foreach swap $swaps { puts $report "flavour: $swap" }
}
foreach entry $new_cells {
  set inst [$block findInst [lindex $entry 0]]
  puts $report "new cell [$inst getName] [[$inst getMaster] getName]"
}
puts $report "floors held: [expr { [floors_held $slacks] ? {yes} : {no} }]"
close $report

write_db $::env(ECO1_OUTPUT)
write_def [file rootname [file rootname $::env(ECO1_OUTPUT)]]_final.def
