set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

# scan enable net
set scan_enable_port [$scan_block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  error "scan_swap: the block has no port scan_en"
}
set scan_enable_net [$scan_enable_port getNet]
if { $scan_enable_net == "NULL" } {
  set scan_enable_net [odb::dbNet_create $scan_block scan_en]
  $scan_enable_port connect $scan_enable_net
}

# plain flops and their scan twins
# The twins have only QN. A Q flop gets an inverter on its old output net, so
# that the function is kept and QN stays free for the chain.
set swapped 0
set inverted 0
set asynchronous {}
set unswapped {}
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFASR\w+_ASAP7_75t_(R|L|SL)$} $master_name -> flavor] } {
    lappend asynchronous [list $inst $flavor]
    continue
  }
  if { ![regexp {^DFF([HL])(QN?)x([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name \
          -> edge output drive flavor] } {
    if { [regexp {^DFF} $master_name] } {
      lappend unswapped "[$inst getName] ($master_name)"
    }
    continue
  }

  set twin_name SDF${edge}x${drive}_ASAP7_75t_${flavor}
  set twin [$scan_db findMaster $twin_name]
  if { $twin == "NULL" } {
    error "scan_swap: no master $twin_name for [$inst getName]"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $scan_block $twin $name]
  if { $status != "NONE" } {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  foreach {pin net} $connections {
    if { $pin == "Q" } {
      set inverter_master [$scan_db findMaster INVx2_ASAP7_75t_${flavor}]
      set inverter [odb::dbInst_create $scan_block $inverter_master ${name}_q_inv]
      set true_net [odb::dbNet_create $scan_block ${name}_qn]
      [$scan_inst findITerm QN] connect $true_net
      [$inverter findITerm A] connect $true_net
      [$inverter findITerm Y] connect $net
      incr inverted
    } else {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}

# flops with an asynchronous clear
# The kit has no scan flop with a clear, so these keep their cell and get a
# scan multiplexer on D, an AO22 with scan_en and its inverse. The chain
# enters at the multiplexer's A2, which the stitching step finds by name.
foreach entry $asynchronous {
  lassign $entry inst flavor
  set name [$inst getName]
  set multiplexer [odb::dbInst_create $scan_block \
    [$scan_db findMaster AO22x1_ASAP7_75t_${flavor}] ${name}_scan_mux]
  set inverter [odb::dbInst_create $scan_block \
    [$scan_db findMaster INVx1_ASAP7_75t_${flavor}] ${name}_scan_inv]
  set enable_low [odb::dbNet_create $scan_block ${name}_scan_en_n]
  [$inverter findITerm A] connect $scan_enable_net
  [$inverter findITerm Y] connect $enable_low

  set data_pin [$inst findITerm D]
  set data_net [$data_pin getNet]
  set muxed [odb::dbNet_create $scan_block ${name}_scan_d]
  $data_pin disconnect
  $data_pin connect $muxed
  [$multiplexer findITerm Y] connect $muxed
  [$multiplexer findITerm A1] connect $scan_enable_net
  [$multiplexer findITerm B1] connect $enable_low
  if { $data_net != "NULL" } {
    [$multiplexer findITerm B2] connect $data_net
  }
}

puts "scan_swap: $swapped flops swapped to scan twins, $inverted with an output inverter"
puts "scan_swap: [llength $asynchronous] flops with a clear given a scan multiplexer"
puts "scan_swap: [llength $unswapped] flops left without scan"
foreach entry $unswapped {
  puts "scan_swap:   $entry"
}
