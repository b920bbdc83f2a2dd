# ECO 2 on a released final database: the copy decision takes the synchronized ring reset of the two
# previous chclk cycles. With ECO2_MODE=spares the cells are taken from the nearest spare island and
# only metal changes; with ECO2_MODE=cells they are new cells in free sites beside their loads.
source $::env(PROJECT_DIR)/flow/routed_scenes.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(ECO2_REPORT) w]
set mode $::env(ECO2_MODE)
if { $mode ni {cells spares} } { error "eco2: unknown mode $mode" }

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

proc find_inst { name } {
  set inst [$::block findInst $name]
  if { $inst eq "NULL" } { error "eco2: no cell $name" }
  return $inst
}

proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } { error "eco2: [$inst getName]/$pin is not connected" }
  return $net
}

proc is_register { inst } {
  regexp {^(SDF|DFF|DHL|DLL|ICG|fake)} [[$inst getMaster] getName]
}

# the first load on a net, through buffers, that is not a scan input, or nothing; a spare flop's output
# may reach the next scan input through the shift mode's hold buffers
proc scan_only { net } {
  foreach load [$net getITerms] {
    if { [$load isOutputSignal] } continue
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if { [is_register $inst] && $pin eq "SI" } continue
    if { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      set below [scan_only [pin_net $inst Y]]
      if { $below ne "" } { return $below }
      continue
    }
    return "[$inst getName]/$pin"
  }
  return ""
}

proc distance { inst other } {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] other_x other_y
  expr { abs($x - $other_x) + abs($y - $other_y) }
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
extract_routed [file rootname $::env(ECO2_SPEF)]_start.spef
read_routed_parasitics [file rootname $::env(ECO2_SPEF)]_start.spef
read_modes
set floors [scene_slacks]
write_slack_table $report "released layout, extracted" $floors

# the copy decision's register and the synchronized ring reset
set copy_register ""
set live_register ""
foreach inst [$block getInsts] {
  set plain [string map {"\\" ""} [$inst getName]]
  if { [regexp {^u_config_ring\.copy_pulse\$} $plain] } { lappend copy_register $inst }
  if { [regexp {^u_config_ring\.u_request_sync\.q\[0\]\$} $plain] } { lappend live_register $inst }
}
if { [llength $copy_register] != 1 || [llength $live_register] != 1 } {
  error "eco2: found [llength $copy_register] copy_pulse and [llength $live_register] ring_live registers"
}
set live_output [pin_net $live_register QN]
puts $report "copy decision [$copy_register getName], ring_live [$live_register getName] (QN net [$live_output getName])"

# cells between the copy decision's data pin and the registers that feed it
set cone {}
set stack [list [pin_net $copy_register D]]
set seen {}
while { [llength $stack] } {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if { [dict exists $seen [$net getName]] } continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } continue
    set inst [$iterm getInst]
    if { [is_register $inst] } continue
    dict set cone [$inst getName] 1
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] ne "NULL" } { lappend stack [$input getNet] }
    }
  }
}

# ring_live's loads, through any buffers and inverters, with their polarity against QN
# Every load but the scan chain's must lie in the copy decision's cone.
set targets {}
set stack [list [list $live_output 0]]
while { [llength $stack] } {
  lassign [lindex $stack end] net parity
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if { [is_register $inst] && $pin eq "SI" } continue
    if { ![dict exists $cone [$inst getName]] } {
      error "eco2: ring_live reaches [$inst getName]/$pin outside the copy decision's cone"
    }
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB)} $master] } {
      lappend stack [list [pin_net $inst Y] $parity]
    } elseif { [regexp {^INV} $master] } {
      lappend stack [list [pin_net $inst Y] [expr { 1 - $parity }]]
    } else {
      lappend targets [list $iterm $parity]
    }
  }
}
if { ![llength $targets] } { error "eco2: ring_live feeds no gate of the copy decision" }

# the cells of the patch
# ring_live and its two previous cycles are ANDed, and the result takes ring_live's place in the cone:
# live = !QN, live_history[0] <= live, live_history[1] <= live_history[0],
# blocked = !(live & live_history[0] & live_history[1]), which has QN's polarity.
set roles {
  history_0 SDFHx1 flop
  history_1 SDFHx1 flop
  live INVx1 gate
  history_0_true INVx1 gate
  history_both NOR2x1 gate
  blocked NAND2x1 gate
}
set need_open 0
foreach entry $targets {
  if { [lindex $entry 1] } { set need_open 1 }
}
if { $need_open } { lappend roles open INVx1 gate }

set flop_names {}
set handle [open $::env(ECO2_SYNTH)]
set synth [read $handle]
close $handle
foreach index {0 1} {
  if { ![regexp "\\\\(u_config_ring\\.live_history\\\[$index\\\]\\\$\\S+)" $synth -> name] } {
    error "eco2: live_history\[$index\] is not a register of the resynthesized netlist"
  }
  lappend flop_names $name
}

set new_cells {}
set used {}
if { $mode eq "spares" } {
  # the island whose spare flops stand nearest the copy decision; every spare is unloaded and its
  # inputs tied
  set islands {}
  foreach inst [$block getInsts] {
    if { [regexp {^spare_(\d+)_(\w+)_(\d+)$} [$inst getName] -> island kind index] } {
      dict lappend islands $island $inst
    }
  }
  set best ""
  dict for {island members} $islands {
    set flops [lsearch -all -inline -regexp [lmap inst $members { $inst getName }] {_SDFHx1_}]
    if { [llength $flops] < 2 } continue
    set far 0
    foreach name $flops {
      set far [expr { max($far, [distance [find_inst $name] $copy_register]) }]
    }
    if { $best eq "" || $far < $best_far } {
      set best $island
      set best_far $far
    }
  }
  if { $best eq "" } { error "eco2: no spare island with two flops" }
  puts $report "spare island $best, its flops within [expr { $best_far / 1000.0 }] um of the copy decision"
  foreach {role master kind} $roles {
    set chosen ""
    foreach inst [dict get $islands $best] {
      if { [dict exists $used [$inst getName]] } continue
      if { ![regexp "^spare_${best}_${master}_" [$inst getName]] } continue
      set chosen $inst
      break
    }
    if { $chosen eq "" } { error "eco2: island $best has no free $master for $role" }
    dict set used [$chosen getName] 1
    foreach iterm [$chosen getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ni {SIGNAL} } continue
      if { [$iterm isOutputSignal] } {
        set load [scan_only $net]
        if { $load ne "" } { error "eco2: spare [$chosen getName] drives $load" }
      } elseif { $pin ni {SI SE CLK} } {
        set tied 0
        foreach driver [$net getITerms] {
          if { [$driver isOutputSignal] && [regexp {^TIE} [[[$driver getInst] getMaster] getName]] } { set tied 1 }
        }
        if { !$tied } {
          error "eco2: spare input [$chosen getName]/$pin is not tied"
        }
      }
    }
    set cell($role) $chosen
    puts $report "$role: spare [$chosen getName] [[$chosen getMaster] getName] at [$chosen getLocation]"
  }
} else {
  foreach {role master kind} $roles {
    set name eco2_$role
    if { $kind eq "flop" } {
      set name [string map {[ \\[ ] \\]} [lindex $flop_names [string index $role end]]]
    }
    set cell_master [$db findMaster ${master}_ASAP7_75t_R]
    if { $cell_master eq "NULL" } { error "eco2: no master ${master}_ASAP7_75t_R" }
    if { [$block findInst $name] ne "NULL" } { error "eco2: cell $name exists" }
    set cell($role) [odb::dbInst_create $block $cell_master $name]
    lappend new_cells $role
  }
}

# netlist edits
set fill_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    dict set fill_masters [[$inst getMaster] getName] 1
  }
}
if { $mode eq "cells" } { remove_fillers }
global_route -start_incremental

proc new_net { name } {
  if { [$::block findNet $name] ne "NULL" } { error "eco2: net $name exists" }
  odb::dbNet_create $::block $name
}
# spares and their tie nets are dont_touch, which the edit lifts for the moment of the connection
proc connect { inst pin net } {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch $held
}
proc output_net { inst pin name } {
  set net [[$inst findITerm $pin] getNet]
  if { $net eq "NULL" } {
    set net [new_net $name]
    connect $inst $pin $net
  }
  return $net
}

set live [output_net $cell(live) Y eco2_ring_live]
connect $cell(live) A $live_output
set history_0_n [output_net $cell(history_0) QN eco2_live_history_0_n]
set history_1_n [output_net $cell(history_1) QN eco2_live_history_1_n]
connect $cell(history_0) D $live
set history_0 [output_net $cell(history_0_true) Y eco2_live_history_0]
connect $cell(history_0_true) A $history_0_n
connect $cell(history_1) D $history_0
set history_both [output_net $cell(history_both) Y eco2_live_history_both]
connect $cell(history_both) A $history_0_n
connect $cell(history_both) B $history_1_n
set blocked [output_net $cell(blocked) Y eco2_copy_blocked]
connect $cell(blocked) A $live
connect $cell(blocked) B $history_both
if { $need_open } {
  set open [output_net $cell(open) Y eco2_copy_open]
  connect $cell(open) A $blocked
}
foreach entry $targets {
  lassign $entry iterm parity
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  connect $inst $pin [expr { $parity ? $open : $blocked }]
  puts $report "[$inst getName]/$pin takes [expr { $parity ? {eco2_copy_open} : {eco2_copy_blocked} }] in place of ring_live"
}

# placement, clock and scan of new cells
# New flops take the copy decision's clock leaf and go into the chain of the nearest chclk flop, ahead
# of it; the gates stand at the mean place of the placed cells on their nets.
set chains {}
set handle [open $::env(ECO2_CHAINS_IN)]
gets $handle header
while { [gets $handle line] >= 0 } {
  lassign [split $line "\t"] chain position clock instance
  dict lappend chains $chain [list $instance $clock]
}
close $handle

proc mean_place { inst } {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ni {SIGNAL} } continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE" } continue
      lassign [$other_inst getLocation] other_x other_y
      set x [expr { $x + $other_x }]
      set y [expr { $y + $other_y }]
      incr count
    }
  }
  if { !$count } { error "eco2: [$inst getName] has no placed neighbour" }
  list [expr { round($x / $count) }] [expr { round($y / $count) }]
}

if { $mode eq "cells" } {
  foreach pass {1 2 3} {
    foreach role $new_cells {
      set inst $cell($role)
      if { [$inst getPlacementStatus] ne "NONE" } continue
      if { [catch { mean_place $inst } place] } {
        if { $pass == 3 } { error $place }
        continue
      }
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
  foreach role {history_0 history_1} {
    set flop $cell($role)
    [$flop findITerm CLK] connect [pin_net $copy_register CLK]
    set next ""
    dict for {chain members} $chains {
      foreach member $members {
        lassign $member instance clock
        if { $clock ne "chclk" } continue
        set inst [find_inst $instance]
        if { $next eq "" || [distance $flop $inst] < [distance $flop $next] } {
          set next $inst
          set next_chain $chain
        }
      }
    }
    [$flop findITerm SI] connect [pin_net $next SI]
    [$flop findITerm SE] connect [pin_net $next SE]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [pin_net $flop QN]
    set members {}
    foreach member [dict get $chains $next_chain] {
      if { [lindex $member 0] eq [$next getName] } { lappend members [list [$flop getName] chclk] }
      lappend members $member
    }
    dict set chains $next_chain $members
    puts $report "[$flop getName]: clock leaf [[pin_net $flop CLK] getName], chain $next_chain ahead of [$next getName]"
  }

  # only new cells may move, so the legalizer leaves every placed cell where it stands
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
  foreach role $new_cells {
    puts $report "placed $role [$cell($role) getName] [[$cell($role) getMaster] getName] at [$cell($role) getLocation]"
  }
} else {
  foreach role {history_0 history_1} {
    puts $report "[$cell($role) getName]: spare flop on clock net [[pin_net $cell($role) CLK] getName], chain unchanged"
  }
}

set handle [open $::env(ECO2_CHAINS_OUT) w]
puts $handle "chain\tposition\tclock\tinstance"
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    puts $handle "$chain\t$position\t[lindex $member 1]\t[lindex $member 0]"
    incr position
  }
}
close $handle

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
detailed_route -output_drc $::env(ECO2_DRC_REPORT) -verbose 1
if { $mode eq "cells" } {
  filler_placement [dict keys $fill_masters]
  global_connect
}
check_placement

set handle [open $::env(ECO2_DRC_REPORT)]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![info exists cell_before($name)] } continue
  if { [lindex $cell_before($name) 1] ne [$inst getLocation] } { incr moved }
  if { [lindex $cell_before($name) 0] ne [[$inst getMaster] getName] } { incr resized }
}
puts $report "mode $mode, cells added: [llength $new_cells], spares used: [dict size $used], old cells moved: $moved, resized: $resized, nets routed again: $rerouted, router violations: $markers"

# timing on sign-off's extraction, against the released layout's
extract_routed $::env(ECO2_SPEF)
read_routed_parasitics $::env(ECO2_SPEF)
read_modes
set slacks [scene_slacks]
write_slack_table $report "after ECO 2, extracted" $slacks
foreach pin [list [$cell(history_0) getName]/D [$cell(history_1) getName]/D [$copy_register getName]/D] {
  foreach scene [dict keys $slacks] {
    foreach kind {max min} {
      with_output_to_variable text { report_checks -path_delay $kind -scenes $scene -to [get_pins $pin] -format end }
      if { ![regexp {(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text -> slack] } { error "eco2: no $kind path to $pin in $scene" }
      puts $report "$scene [expr { $kind eq {max} ? {setup} : {hold} }] slack at $pin: $slack"
    }
  }
}
set misses [timing_misses $slacks]
puts $report "timing misses: [expr { [llength $misses] ? $misses : {none} }]"
close $report
if { $markers || [llength $misses] } { error "eco2: $markers router violations, timing misses: $misses" }

write_db $::env(ECO2_OUTPUT)
write_def $::env(ECO2_DEF)
