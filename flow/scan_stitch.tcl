proc scan_is_buffer { master_name } {
  return [regexp {^(BUF|HB|CKBUF)[^_]*_ASAP7} $master_name]
}

proc scan_is_inverter { master_name } {
  return [regexp {^(INV|CKINV)[^_]*_ASAP7} $master_name]
}

proc scan_is_flop { master_name } {
  return [regexp {^(SDF|DFF)} $master_name]
}

# Follows a clock net back through buffers, inverters and clock gates to its
# input port, and returns the port with the inversion count's parity.
proc scan_clock_root { net } {
  set inverted 0
  for { set depth 0 } { $depth < 100 } { incr depth } {
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^ICG} $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [scan_is_buffer $master_name] } {
      set net [[$inst getFirstInput] getNet]
    } elseif { [scan_is_inverter $master_name] } {
      set net [[$inst getFirstInput] getNet]
      set inverted [expr { !$inverted }]
    } else {
      return ""
    }
  }
  return ""
}

# Returns the flops in the combinational fan-in of a net, up to a bound.
proc scan_cone_flops { net limit } {
  set flops {}
  set pending [list $net]
  set visited {}
  while { [llength $pending] > 0 && [dict size $visited] < $limit } {
    set pending [lassign $pending net]
    if { $net == "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { [dict exists $visited $inst] } {
      continue
    }
    dict set visited $inst 1
    set master [$inst getMaster]
    if { [scan_is_flop [$master getName]] } {
      lappend flops $inst
    } elseif { ![$master isBlock] } {
      foreach iterm [$inst getITerms] {
        if { [$iterm getIoType] == "INPUT" && [$iterm getNet] != "NULL" } {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  return $flops
}

# Returns every flop whose data pin a net reaches through buffers and
# inverters, and the count of other loads.
proc scan_data_loads { net } {
  set flops {}
  set others 0
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { $net == "NULL" } {
      continue
    }
    incr others [$net getBTermCount]
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [scan_is_flop $master_name] && $pin == "D" } {
        lappend flops $inst
      } elseif { [scan_is_buffer $master_name] || [scan_is_inverter $master_name] } {
        lappend pending [[$inst getFirstOutput] getNet]
      } elseif { [string match *_scan_mux [$inst getName]] && $pin == "B2" } {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        incr others
      }
    }
  }
  return [list $flops $others]
}

# Removes the tie cells and buffers that drove a net which has lost its loads.
proc scan_remove_dangling { net } {
  if { $net == "NULL" || [$net getBTermCount] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { [regexp {^TIE} $master_name] || [scan_is_buffer $master_name] \
           || [scan_is_inverter $master_name] } {
      foreach input_iterm [$inst getITerms] {
        if { [$input_iterm getIoType] == "INPUT" && [$input_iterm getNet] != "NULL" } {
          lappend inputs [$input_iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
    }
  }
  if { [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
  foreach input_net $inputs {
    scan_remove_dangling $input_net
  }
}

set block [ord::get_db_block]
set db [ord::get_db]
set max_chain_length 700
if { [info exists ::env(SCAN_MAX_CHAIN_LENGTH)] } {
  set max_chain_length $::env(SCAN_MAX_CHAIN_LENGTH)
}

# scan flops by clock domain
set flops {}
set unplaced 0
set unclocked {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if { [regexp {^SDF([HL])x} $master_name -> edge] } {
    set scan_input_of($name) [$inst findITerm SI]
  } elseif { [regexp {^DFFASR} $master_name] \
               && [set multiplexer [$block findInst ${name}_scan_mux]] != "NULL" } {
    set edge H
    set scan_input_of($name) [$multiplexer findITerm A2]
    set has_clear($name) 1
  } else {
    continue
  }
  if { ![$inst isPlaced] } {
    incr unplaced
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if { $root == "" } {
    lappend unclocked [$inst getName]
    continue
  }
  lassign $root port inverted
  if { ($edge == "L") != $inverted } {
    set domain $port/fall
  } else {
    set domain $port
  }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $inst $x $y]
  set flop_domain([$inst getName]) $domain
}
if { [llength $unclocked] > 0 } {
  error "scan_stitch: [llength $unclocked] scan flops without a clock port,\
    such as [lindex $unclocked 0]"
}
if { $unplaced > 0 } {
  error "scan_stitch: $unplaced scan flops are not placed; stitch after a global placement"
}

# scan ports
set port_indexes {}
foreach bterm [$block getBTerms] {
  if { [regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] } {
    if { [$block findBTerm "scan_out\[$index\]"] == "NULL" } {
      error "scan_stitch: scan_in\[$index\] has no scan_out\[$index\]"
    }
    set pin_y $index
    if { [$bterm getFirstPinPlacementStatus] != "NONE" } {
      set pin_y [lindex [$bterm getFirstPinLocation] 2]
    }
    lappend port_indexes [list $index $pin_y]
  }
}
set port_count [llength $port_indexes]
if { $port_count == 0 || [llength [array names flop_domain]] < $port_count } {
  error "scan_stitch: [llength [array names flop_domain]] scan flops for $port_count scan ports"
}

# chains per domain
# Each domain first gets the chains that the length limit needs, and each
# spare chain then goes to the domain whose chains are longest.
set chain_count {}
set used 0
dict for {domain members} $flops {
  set count [expr { ([llength $members] + $max_chain_length - 1) / $max_chain_length }]
  dict set chain_count $domain $count
  incr used $count
}
if { $used > $port_count } {
  error "scan_stitch: $used chains needed for $max_chain_length flops each, $port_count ports"
}
for {} { $used < $port_count } { incr used } {
  set longest ""
  set longest_length -1
  dict for {domain count} $chain_count {
    set length [expr { double([llength [dict get $flops $domain]]) / $count }]
    if { $length > $longest_length } {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chain_count $longest
}

# chains by location
# Each chain takes a horizontal band of its domain's flops, runs east along
# the band's upper half and back west along its lower half, so that both of
# its ends lie near the scan ports on the west edge.
set chains {}
dict for {domain members} $flops {
  set count [dict get $chain_count $domain]
  set members [lsort -integer -decreasing -index 2 $members]
  set total [llength $members]
  for { set chain 0 } { $chain < $count } { incr chain } {
    set first [expr { $chain * $total / $count }]
    set last [expr { ($chain + 1) * $total / $count - 1 }]
    set band [lrange $members $first $last]
    set half [expr { [llength $band] / 2 }]
    set upper [lsort -integer -increasing -index 1 [lrange $band 0 [expr { $half - 1 }]]]
    set lower [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order {}
    foreach member [concat $upper $lower] {
      lappend order [lindex $member 0]
    }
    lappend chains [list $domain $order]
  }
}

# synchronizer first stages
# A flop that feeds only one flop and takes its data from another domain, or
# has a clear, is a synchronizer's first stage. It is moved in front of its
# second stage, so that it feeds that flop alone and never ends a chain.
set moved 0
foreach chain $chains {
  foreach inst [lindex $chain 1] {
    lassign [scan_data_loads [[$inst findITerm QN] getNet]] loads others
    if { [llength $loads] != 1 || $others != 0 } {
      continue
    }
    set own_domain $flop_domain([$inst getName])
    set foreign [info exists has_clear([$inst getName])]
    foreach source [scan_cone_flops [[$inst findITerm D] getNet] 200] {
      set name [$source getName]
      if { [info exists flop_domain($name)] && $flop_domain($name) != $own_domain } {
        set foreign 1
      }
    }
    set second [lindex $loads 0]
    if { !$foreign || ![info exists flop_domain([$second getName])] } {
      continue
    }
    if { $flop_domain([$second getName]) != $own_domain } {
      continue
    }
    set first_stage_of([$second getName]) $inst
    set is_first_stage([$inst getName]) 1
  }
}
set reordered {}
foreach chain $chains {
  lassign $chain domain order
  set new_order {}
  foreach inst $order {
    if { [info exists is_first_stage([$inst getName])] } {
      continue
    }
    if { [info exists first_stage_of([$inst getName])] } {
      lappend new_order $first_stage_of([$inst getName])
      incr moved
    }
    lappend new_order $inst
  }
  lappend reordered [list $domain $new_order]
}
set chains $reordered

# chains to ports, north to south
set centered {}
foreach chain $chains {
  set sum 0
  foreach inst [lindex $chain 1] {
    incr sum [lindex [$inst getLocation] 1]
  }
  lappend centered [list [expr { $sum / max(1, [llength [lindex $chain 1]]) }] $chain]
}
set centered [lsort -integer -decreasing -index 0 $centered]
set port_indexes [lsort -real -decreasing -index 1 $port_indexes]

# chain heads
# In the domains that EPP_CHAIN_START_NEAREST names, each chain begins at its domain's flop nearest its
# scan_in pin, since the functional mode bounds that path to one chclk period less the port's input
# delay. A synchronizer's stages keep their place, so that the first stage still feeds its second alone.
if { [info exists ::env(EPP_CHAIN_START_NEAREST)] } {
  set heads {}
  foreach entry $centered port $port_indexes {
    set domain [lindex $entry 1 0]
    if { $domain ni $::env(EPP_CHAIN_START_NEAREST) } {
      continue
    }
    lassign [[$block findBTerm "scan_in\[[lindex $port 0]\]"] getFirstPinLocation] status pin_x pin_y
    set head ""
    foreach other $centered {
      lassign [lindex $other 1] other_domain order
      if { $other_domain != $domain } {
        continue
      }
      foreach inst $order {
        set name [$inst getName]
        if { [dict exists $heads $name] || [info exists is_first_stage($name)] || [info exists first_stage_of($name)] } {
          continue
        }
        lassign [$inst getLocation] x y
        set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
        if { $head == "" || $distance < $head_distance } {
          set head $inst
          set head_distance $distance
        }
      }
    }
    if { $head == "" } {
      error "scan_stitch: no flop of $domain can begin chain [lindex $port 0]"
    }
    dict set heads [$head getName] [lindex $port 0]
    puts "scan_stitch: chain [lindex $port 0] begins at [$head getName],\
      [expr { double($head_distance) / [$block getDbUnitsPerMicron] }] um from its scan_in pin"
  }
  set headed {}
  foreach entry $centered port $port_indexes {
    lassign [lindex $entry 1] domain order
    set new_order {}
    foreach inst $order {
      if { ![dict exists $heads [$inst getName]] } {
        lappend new_order $inst
      }
    }
    dict for {name index} $heads {
      if { $index == [lindex $port 0] } {
        set new_order [linsert $new_order 0 [$block findInst $name]]
      }
    }
    lappend headed [list [lindex $entry 0] [list $domain $new_order]]
  }
  set centered $headed
}

# stitch
set chain_file [file join [expr { [info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "." }] scan_chains.tsv]
if { [info exists ::env(SCAN_CHAINS_FILE)] } {
  set chain_file $::env(SCAN_CHAINS_FILE)
}
set record [open $chain_file w]
puts $record "chain\tposition\tclock\tinstance"
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lengths {}
foreach entry $centered port $port_indexes {
  lassign [lindex $entry 1] domain order
  set index [lindex $port 0]
  set length [llength $order]
  if { $length > $max_chain_length } {
    error "scan_stitch: chain $index has $length flops"
  }
  lappend lengths $length

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  set position 0
  foreach inst $order {
    set scan_input $scan_input_of([$inst getName])
    if { [$scan_input getNet] != "NULL" } {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block scan_chain${index}_$position]
      $output connect $previous
    }
    puts $record "$index\t$position\t$domain\t[$inst getName]"
    incr position
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  if { $old_net != "NULL" } {
    $scan_out disconnect
    scan_remove_dangling $old_net
  }
  set out_net [$block findNet "scan_out\[$index\]"]
  if { $out_net == "NULL" } {
    set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
  } else {
    set out_net [odb::dbNet_create $block scan_out_$index]
  }
  $scan_out connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  set last [lindex $order end]
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
}
close $record

# scan enable at flops and clock gates
set scan_enable_net [[$block findBTerm scan_en] getNet]
set clock_gates 0
set reconnected 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^SDF} $master_name] } {
    set pin [$inst findITerm SE]
  } elseif { [regexp {^ICG} $master_name] } {
    set pin [$inst findITerm SE]
    incr clock_gates
  } else {
    continue
  }
  set net [$pin getNet]
  set root ""
  for { set depth 0 } { $net != "NULL" && $depth < 100 } { incr depth } {
    if { $net == $scan_enable_net } {
      set root $net
      break
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![scan_is_buffer [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [[[$driver getInst] getFirstInput] getNet]
  }
  if { $root == "" } {
    set old_net [$pin getNet]
    if { $old_net != "NULL" } {
      $pin disconnect
      scan_remove_dangling $old_net
    }
    $pin connect $scan_enable_net
    incr reconnected
    puts "scan_stitch: warning: [$inst getName]/SE was not on scan_en; connected"
  }
}

# summary
set total 0
foreach length $lengths {
  incr total $length
}
puts "scan_stitch: domains [dict keys $chain_count]"
dict for {domain count} $chain_count {
  puts "scan_stitch: domain $domain flops [llength [dict get $flops $domain]] chains $count"
}
puts "scan_stitch: chains [llength $lengths] flops $total\
  longest [tcl::mathfunc::max {*}$lengths] shortest [tcl::mathfunc::min {*}$lengths]"
puts "scan_stitch: synchronizer first stages moved $moved"
puts "scan_stitch: clock gates $clock_gates, scan enable reconnected $reconnected"
puts "scan_stitch: scan_en fanout [llength [$scan_enable_net getITerms]]"
puts "scan_stitch: chain record $chain_file"
