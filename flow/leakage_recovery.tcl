# LVT and SLVT cells to RVT, or SLVT to LVT, where every scene's slack floors hold
source $::env(PROJECT_DIR)/flow/routed_scenes.tcl

# the margin that a swap must leave above a scene's worst slack, in ps
set margin $::env(LEAKAGE_MARGIN)

proc flavor_of { master } {
  if { [regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> tag] } {
    return [dict get {R RVT L LVT SL SLVT} $tag]
  }
  return {}
}

proc flavor_counts { } {
  set counts [dict create RVT 0 LVT 0 SLVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock] } continue
    set flavor [flavor_of $master]
    if { $flavor ne {} } { dict incr counts $flavor }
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

proc worst_by_scene { } {
  set table {}
  foreach scene $::scenes {
    set handle [sta::find_scene $scene]
    dict set table $scene setup [sta::time_sta_ui [sta::worst_slack_scene $handle max]]
    dict set table $scene hold [sta::time_sta_ui [sta::worst_slack_scene $handle min]]
  }
  return $table
}

proc timing_floors_hold { } {
  dict for {scene slacks} [worst_by_scene] {
    foreach kind {setup hold} {
      if { [dict get $slacks $kind] < [dict get $::floors $scene $kind] } { return 0 }
    }
  }
  return 1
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

# cells behind a set of pins, back to registers, macros and ports, with every cell that loads a net
# on the way
proc cone_cells { iterms } {
  set block [ord::get_db_block]
  set cells {}
  set seen_nets {}
  set waiting $iterms
  while { [llength $waiting] } {
    set iterm [lindex $waiting end]
    set waiting [lrange $waiting 0 end-1]
    set net [$iterm getNet]
    if { $net eq "NULL" || [dict exists $seen_nets [$net getName]] } continue
    dict set seen_nets [$net getName] 1
    foreach other [$net getITerms] {
      set inst [$other getInst]
      dict set cells [$inst getName] 1
      if { ![$other isOutputSignal] || [dict exists $::sequential [$inst getName]] || [[$inst getMaster] isBlock] } continue
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } { lappend waiting $input }
      }
    }
  }
  return [dict keys $cells]
}

proc endpoint_iterm { name } {
  set block [ord::get_db_block]
  set at [string last / $name]
  if { $at < 0 } { return {} }
  set inst [$block findInst [string range $name 0 [expr {$at - 1}]]]
  if { $inst eq "NULL" } { error "leakage_recovery: no instance for endpoint $name" }
  return [$inst findITerm [string range $name [expr {$at + 1}] end]]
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
      dict set ::refused [[lindex $group 0 1] getName] electrical
    } else {
      set half [expr {[llength $group] / 2}]
      lappend groups [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
    }
  }
  set ::unchecked {}
}

# Candidates are swapped in batches by descending slack. A batch that lowers a floor is swapped back
# and halved, and the size doubles again after two batches in a row have held. A single cell that
# lowers a floor keeps its flavor and is not tried again, since later swaps only take slack away.
proc recover { ranked } {
  set batch_size 256
  set held_in_row 0
  set position 0
  set ::unchecked {}
  while { $position < [llength $ranked] } {
    set batch [lrange $ranked $position [expr {$position + $batch_size - 1}]]
    swap_entries $batch twin
    incr ::checks
    if { [timing_floors_hold] } {
      incr ::swapped [llength $batch]
      incr position [llength $batch]
      lappend ::unchecked {*}$batch
      if { [llength $::unchecked] >= 512 } { check_electrical }
      if { [incr held_in_row] >= 2 } {
        set batch_size [expr {min(2 * $batch_size, 4096)}]
        set held_in_row 0
      }
      continue
    }
    swap_entries $batch master
    set held_in_row 0
    if { [llength $batch] == 1 } {
      dict set ::refused [[lindex $batch 0 1] getName] floor
      incr position
    } else {
      set batch_size [expr {max(1, [llength $batch] / 2)}]
    }
  }
  check_electrical
}

set start [clock seconds]
read_routed_parasitics $::env(LEAKAGE_SPEF)
read_modes
set before [scene_slacks]
set flavors_before [flavor_counts]
set leakage_before [leakage_mw]
set electrical_floor [electrical_violations]
set db [ord::get_db]
set block [ord::get_db_block]

# registers, clock gates and clock network cells
# Cells on the clock network, and cells with a clock pin, keep their flavor, because their pin loads
# and delays move the tree's latencies, and with them the skew and the port budgets.
set sequential {}
set clocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } continue
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if { ![sta::is_clock $pin] } continue
    if { [get_property $pin direction] eq "output" } {
      dict set clocked [$inst getName] {clock network}
    } elseif { ![dict exists $clocked [$inst getName]] } {
      dict set clocked [$inst getName] {clock pin}
      dict set sequential [$inst getName] 1
    }
  }
}

# ports
# The timer gives an output's budget against its reference register differently from sign-off's
# (25 ps apart at SS on the same parasitics), so the output paths and every load on their nets keep
# their cells and are left out of the floors.
set frozen {}
set output_iterms {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL" } continue
  foreach iterm [[$bterm getNet] getITerms] {
    if { [$iterm isOutputSignal] } { lappend output_iterms $iterm }
  }
}
foreach name [cone_cells $output_iterms] { dict set frozen $name {output path} }
dict for {mode sdc} $modes {
  set_mode $mode
  set_false_path -to [all_outputs]
}

# floors
# Endpoints within the margin of a scene's worst slack keep the cells behind them and are left out,
# and every other endpoint may come down to the worst slack plus the margin. The worst paths then
# keep their slack, and the timer's small differences from sign-off's stay inside the margin.
set scene_worst [worst_by_scene]
set floors {}
set near_floor 0
foreach scene $scenes {
  set mode [lindex [split $scene _] 0]
  foreach {kind side} {max setup min hold} {
    set worst [dict get $scene_worst $scene $side]
    dict set floors $scene $side [expr {$worst + $margin}]
    with_output_to_variable text {
      report_checks -path_delay $kind -scenes $scene -format end -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$worst + $margin}]
    }
    set iterms {}
    foreach {line endpoint} [regexp -all -line -inline {^(\S+) .*\s-?[0-9.]+ \((?:VIOLATED|MET)\)$} $text] {
      set iterm [endpoint_iterm $endpoint]
      if { $iterm eq {} } continue
      lappend iterms $iterm
      incr near_floor
      set pin [sta::find_pin $endpoint]
      if { $pin eq "NULL" } { error "leakage_recovery: no pin $endpoint" }
      set_mode $mode
      set_false_path -$side -to $pin
    }
    foreach name [cone_cells $iterms] {
      if { ![dict exists $frozen $name] } { dict set frozen $name {worst path} }
    }
  }
}
set floor_start [worst_by_scene]
dict for {scene slacks} $floor_start {
  foreach kind {setup hold} {
    if { [dict get $slacks $kind] < [dict get $floors $scene $kind] } {
      error "leakage_recovery: $scene $kind starts at [dict get $slacks $kind] ps, under its floor"
    }
  }
}

# candidates
# An SLVT cell leaks about six times an LVT one, and an LVT one about six times an RVT one, while the
# step from SLVT to LVT costs less delay than the one from LVT to RVT. SLVT cells therefore step to LVT
# first, and then every LVT cell, stepped or not, is tried at RVT. An SLVT cell that cannot step to
# LVT cannot take RVT either.
proc twin_of { master tag } {
  set twin [$::db findMaster [regsub {_(L|SL)$} [$master getName] _$tag]]
  if { $twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight] } {
    return {}
  }
  return $twin
}

set candidates {}
set twinless 0
set left_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock] } continue
  if { [flavor_of $master] ni {LVT SLVT} } continue
  set name [$inst getName]
  if { [dict exists $clocked $name] } {
    dict incr left_out [dict get $clocked $name]
    continue
  }
  if { [dict exists $frozen $name] } {
    dict incr left_out [dict get $frozen $name]
    continue
  }
  if { [twin_of $master R] eq {} } {
    incr twinless
    continue
  }
  lappend candidates [list [cell_slack [get_pins -of_objects [sta::find_instance $name]]] $inst]
}
set candidates [lsort -real -decreasing -index 0 $candidates]

set checks 0
set electrical_kept 0
set refused {}
set stepped {}
set first {}
foreach entry $candidates {
  lassign $entry slack inst
  set master [$inst getMaster]
  if { [flavor_of $master] ne "SLVT" } continue
  set step [twin_of $master L]
  if { $step ne {} } { lappend first [list $slack $inst $master $step] }
}
set swapped 0
recover $first
set to_lvt $swapped
foreach entry $first {
  set inst [lindex $entry 1]
  if { [flavor_of [$inst getMaster]] eq "LVT" } { dict set stepped [$inst getName] 1 }
}

set second {}
foreach entry $candidates {
  lassign $entry slack inst
  set master [$inst getMaster]
  if { [flavor_of $master] ne "LVT" } continue
  dict unset refused [$inst getName]
  lappend second [list $slack $inst $master [twin_of $master R]]
}
set swapped 0
recover $second
set to_rvt $swapped

if { ![timing_floors_hold] || [electrical_violations] > $electrical_floor } {
  error "leakage_recovery: the swapped database breaks a floor"
}

# the unit of a cell, by its own name or by the first named register that it drives
proc unit_name { name } {
  if { [regexp {^(.*?u_[a-z_]+)\.} $name -> prefix] } {
    return [string map {\\ {}} [regsub -all {\[[0-9]+\]} $prefix {[]}]]
  }
  return {}
}

proc unit_of { inst } {
  set unit [unit_name [$inst getName]]
  if { $unit ne {} } { return $unit }
  set waiting [list $inst]
  set seen [dict create [$inst getName] 1]
  while { [llength $waiting] && [dict size $seen] < 400 } {
    set next {}
    foreach cell $waiting {
      foreach iterm [$cell getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } continue
        foreach load [[$iterm getNet] getITerms] {
          set other [$load getInst]
          if { [dict exists $seen [$other getName]] } continue
          dict set seen [$other getName] 1
          set unit [unit_name [$other getName]]
          if { $unit ne {} } { return $unit }
          lappend next $other
        }
      }
    }
    set waiting $next
  }
  return {ports}
}

# cells that keep LVT or SLVT, by reason, unit and setup slack at SS
set remaining {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set flavor [flavor_of $master]
  if { $flavor ni {LVT SLVT} || [$master getType] in {CORE_SPACER CORE_WELLTAP} } continue
  set name [$inst getName]
  if { [dict exists $clocked $name] } {
    set reason [dict get $clocked $name]
  } elseif { [dict exists $frozen $name] } {
    set reason [dict get $frozen $name]
  } elseif { [dict exists $refused $name] } {
    set reason [dict get {floor {slack floor} electrical {electrical count}} [dict get $refused $name]]
    if { [dict exists $stepped $name] } { append reason {, stepped from SLVT} }
  } else {
    set reason {no twin}
  }
  set unit [unit_of $inst]
  set slack [cell_slack [get_pins -of_objects [sta::find_instance $name]]]
  set bin [expr {$slack < 25 ? "under 25" : $slack < 50 ? "25 to 50" : $slack < 100 ? "50 to 100" : $slack < 1e6 ? "100 and over" : "unconstrained"}]
  lappend remaining [list $flavor $reason $unit $bin]
}

set flavors_after [flavor_counts]
set leakage_after [leakage_mw]

set report [open $::env(LEAKAGE_REPORT) w]
puts $report "candidates: [llength $candidates] LVT and SLVT cells; left out: [join [lmap {key count} $left_out {format "%d %s" $count $key}] {, }],\
  $twinless without an RVT twin of the same size"
puts $report "endpoints within $margin ps of a scene's worst slack, left out with the cells behind them: $near_floor"
puts $report "SLVT to LVT: $to_lvt; to RVT: $to_rvt; kept for a slack floor:\
  [llength [lmap {name why} $refused {if {$why ne "floor"} continue; set name}]],\
  for the electrical count: $electrical_kept"
puts $report "checks: $checks, [expr {[clock seconds] - $start}] s"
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
write_slack_table $report "before, every endpoint" $before
puts $report "floors, endpoints near the worst left out"
puts $report [format "  %-12s %10s %10s" scene setup_ps hold_ps]
set final [worst_by_scene]
dict for {scene slacks} $floors {
  puts $report [format "  %-12s %10.2f %10.2f   after %.2f %.2f" $scene [dict get $slacks setup] [dict get $slacks hold] \
    [dict get $final $scene setup] [dict get $final $scene hold]]
}
foreach {title index} {"remaining LVT and SLVT by reason" 1 "remaining LVT and SLVT by unit" 2 "remaining LVT and SLVT by setup slack at SS, ps" 3} {
  puts $report $title
  set counts {}
  foreach entry $remaining { dict incr counts [list [lindex $entry $index] [lindex $entry 0]] }
  set keys [lsort -unique [lmap key [dict keys $counts] {lindex $key 0}]]
  foreach key $keys {
    set lvt [expr {[dict exists $counts [list $key LVT]] ? [dict get $counts [list $key LVT]] : 0}]
    set slvt [expr {[dict exists $counts [list $key SLVT]] ? [dict get $counts [list $key SLVT]] : 0}]
    puts $report [format "  %-40s LVT %6d  SLVT %6d" $key $lvt $slvt]
  }
}
close $report

write_db $::env(LEAKAGE_OUTPUT)
write_def [file rootname $::env(LEAKAGE_OUTPUT)].def
