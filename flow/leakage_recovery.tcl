# LVT and SLVT cells to their RVT twins wherever the worst slacks hold
source $::env(PROJECT_DIR)/flow/routed_scenes.tcl

proc flavor_counts { } {
  set counts [dict create RVT 0 LVT 0 SLVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock] } continue
    if { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag] } {
      dict incr counts [dict get {R RVT L LVT SL SLVT} $tag]
    }
  }
  return $counts
}

proc leakage_mw { } {
  with_output_to_variable text { report_power -scene func_slow }
  if { ![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)} $text -> watts] } { error "leakage_recovery: no total in report_power" }
  expr {$watts * 1e3}
}

proc electrical_violations { } {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

proc timing_floors_hold { } {
  expr {[sta::worst_slack_cmd max] >= $::setup_floor && [sta::worst_slack_cmd min] >= $::hold_floor}
}

# worst setup slack through a cell, in ps; unconstrained pins count as 1 us
proc cell_slack { pins } {
  set worst 1e6
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] && $slack < $worst } { set worst $slack }
  }
  return $worst
}

proc swap_entries { entries side } {
  foreach entry $entries {
    [lindex $entry 1] swapMaster [lindex $entry [dict get {twin 3 master 2} $side]]
  }
}

# The electrical count takes longer than the slack, so swapped cells are checked against it in groups,
# and a group that raised it is split until the cells that did are found and swapped back.
proc check_electrical { } {
  if { [electrical_violations] <= $::electrical_floor } {
    set ::unchecked {}
    return
  }
  swap_entries $::unchecked master
  set groups [list $::unchecked]
  while { [llength $groups] } {
    set group [lindex $groups 0]
    set groups [lrange $groups 1 end]
    swap_entries $group twin
    if { [electrical_violations] <= $::electrical_floor } continue
    swap_entries $group master
    if { [llength $group] == 1 } {
      incr ::swapped -1
      incr ::electrical_kept
    } else {
      set half [expr {[llength $group] / 2}]
      lappend groups [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
    }
  }
  set ::unchecked {}
}

set start [clock seconds]
read_routed_parasitics $::env(LEAKAGE_SPEF)
read_modes
set before [scene_slacks]
set setup_floor [sta::worst_slack_cmd max]
set hold_floor [sta::worst_slack_cmd min]
set electrical_floor [electrical_violations]
set flavors_before [flavor_counts]
set leakage_before [leakage_mw]

# candidates
# The clock network keeps its cells, because a slower tree cell moves the skew and the port budgets,
# which the slack floors alone do not hold.
set db [ord::get_db]
set block [ord::get_db_block]
set candidates {}
set clock_cells 0
set twinless 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock] } continue
  if { ![regexp {^(.*)_ASAP7_75t_(L|SL)$} [$master getName] -> base] } continue
  set twin [$db findMaster ${base}_ASAP7_75t_R]
  if { $twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } {
    incr twinless
    continue
  }
  set drives_clock 0
  set data_pins {}
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if { ![sta::is_clock $pin] } {
      lappend data_pins $pin
    } elseif { [get_property $pin direction] eq "output" } {
      set drives_clock 1
    }
  }
  if { $drives_clock } {
    incr clock_cells
    continue
  }
  lappend candidates [list $inst $master $twin $data_pins]
}

set setup_floor_ps [sta::time_sta_ui $setup_floor]
set ranked {}
set worst_path_cells 0
foreach candidate $candidates {
  lassign $candidate inst master twin pins
  set slack [cell_slack $pins]
  if { $slack <= $setup_floor_ps } {
    incr worst_path_cells
    continue
  }
  lappend ranked [list $slack $inst $master $twin]
}
set ranked [lsort -real -decreasing -index 0 $ranked]

# Candidates are swapped in batches by descending slack. A batch that lowers the setup or hold floor
# is swapped back and halved, and the size doubles again after two batches in a row have held. A single
# cell that lowers a floor keeps its flavor and is not tried again, since later swaps only take slack
# away from it.
set batch_size 256
set held_in_row 0
set position 0
set swapped 0
set kept 0
set electrical_kept 0
set checks 0
set unchecked {}
while { $position < [llength $ranked] } {
  set batch [lrange $ranked $position [expr {$position + $batch_size - 1}]]
  swap_entries $batch twin
  incr checks
  if { [timing_floors_hold] } {
    incr swapped [llength $batch]
    incr position [llength $batch]
    lappend unchecked {*}$batch
    if { [llength $unchecked] >= 512 } { check_electrical }
    if { [incr held_in_row] >= 2 } {
      set batch_size [expr {min(2 * $batch_size, 4096)}]
      set held_in_row 0
    }
    continue
  }
  swap_entries $batch master
  set held_in_row 0
  if { [llength $batch] == 1 } {
    incr kept
    incr position
  } else {
    set batch_size [expr {max(1, [llength $batch] / 2)}]
  }
}
check_electrical
if { ![timing_floors_hold] || [electrical_violations] > $electrical_floor } {
  error "leakage_recovery: the swapped database breaks a floor"
}

set after [scene_slacks]
set flavors_after [flavor_counts]
set leakage_after [leakage_mw]

set report [open $::env(LEAKAGE_REPORT) w]
puts $report "candidates: [llength $candidates] LVT and SLVT cells; left out: $clock_cells clock network cells,\
  $twinless without an RVT twin of the same size"
puts $report "swapped: $swapped; kept: $worst_path_cells on a worst setup path, $kept that lowered a slack floor alone,\
  $electrical_kept that raised the electrical count"
puts $report "checks: $checks, [expr {[clock seconds] - $start}] s"
puts $report [format "floors: setup %.2f ps, hold %.2f ps, %d electrical violations" \
  $setup_floor_ps [sta::time_sta_ui $hold_floor] $electrical_floor]
puts $report "cells by flavor, without fill, decap, taps and macros"
puts $report [format "  %-6s %8s %7s %8s %7s" flavor before share after share]
set total_before [tcl::mathop::+ {*}[dict values $flavors_before]]
set total_after [tcl::mathop::+ {*}[dict values $flavors_after]]
foreach flavor {RVT LVT SLVT} {
  set count_before [dict get $flavors_before $flavor]
  set count_after [dict get $flavors_after $flavor]
  puts $report [format "  %-6s %8d %6.2f%% %8d %6.2f%%" $flavor $count_before [expr {100.0 * $count_before / $total_before}] \
    $count_after [expr {100.0 * $count_after / $total_after}]]
}
puts $report [format "timer's leakage at SS: %.3f mW before, %.3f mW after" $leakage_before $leakage_after]
write_slack_table $report "before, extracted" $before
write_slack_table $report "after, extracted" $after
close $report

write_db $::env(LEAKAGE_OUTPUT)
