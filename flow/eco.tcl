# timing repair on the routed database, in both modes at both corners
source $::env(PROJECT_DIR)/flow/routed_scenes.tcl

set report [open $::env(ECO_REPORT) w]
extract_routed $::env(ECO_SPEF)
read_routed_parasitics $::env(ECO_SPEF)
read_modes
set slacks [scene_slacks]
set misses [timing_misses $slacks]
write_slack_table $report "routed, extracted" $slacks

if { ![llength $misses] } {
  puts $report "nothing misses, so the database is written unchanged"
  close $report
  file copy -force $::env(ROUTED_DB) $::env(ECO_OUTPUT)
  exit
}

set block [ord::get_db_block]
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

set fill_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground

# A round that leaves a miss is followed by another, since the repair sees the new wires only once
# they are routed and extracted.
set round 0
while { [llength $misses] && $round < 3 } {
  incr round
  puts $report "round $round, misses: [join $misses {, }]"

  # cells and connections before the repair
  remove_fillers
  array unset cell_before
  array unset status_before
  array unset pins_before
  foreach inst [$block getInsts] {
    set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
    set status_before([$inst getName]) [$inst getPlacementStatus]
  }
  foreach net [$block getNets] {
    if { [$net getSigType] in {SIGNAL CLOCK} } {
      set pins_before([$net getName]) [net_pins $net]
    }
  }

  global_route -start_incremental
  repair_timing -setup -hold -setup_margin 0 -hold_margin 0

  # Only new and resized cells may move, so the legalizer leaves the routed cells where they stand.
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [info exists cell_before($name)] && $cell_before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
      if { $status_before($name) eq "PLACED" } { $inst setPlacementStatus LOCKED }
    } else {
      incr changed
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

  # wires of every net whose pins changed or moved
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
  global_route -end_incremental
  detailed_route -output_drc [file rootname $::env(ECO_DRC_REPORT)]_$round.rpt -verbose 1
  filler_placement [dict keys $fill_masters]
  global_connect
  check_placement

  set handle [open [file rootname $::env(ECO_DRC_REPORT)]_$round.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle

  extract_routed [file rootname $::env(ECO_SPEF)]_$round.spef
  read_routed_parasitics [file rootname $::env(ECO_SPEF)]_$round.spef
  set slacks [scene_slacks]
  set misses [timing_misses $slacks]
  puts $report "cells added, resized or moved: $changed, nets routed again: $rerouted, router violations: $markers"
  write_slack_table $report "after round $round, extracted" $slacks
}
puts $report "misses left: [expr {[llength $misses] ? [join $misses {, }] : {none}}]"
close $report

file copy -force [file rootname $::env(ECO_SPEF)]_$round.spef $::env(ECO_SPEF)
file copy -force [file rootname $::env(ECO_SPEF)]_$round.def [file rootname $::env(ECO_SPEF)].def
file copy -force [file rootname $::env(ECO_DRC_REPORT)]_$round.rpt $::env(ECO_DRC_REPORT)
write_db $::env(ECO_OUTPUT)
