# checks of a routed layout before sign-off: constraints, macros, supplies, wiring, router markers, slack
# Each finding is printed as a LAYOUT_CHECK line; the script exits 1 when one fails that signoff/pending
# does not list.

set platform $::env(PLATFORM_DIR)
set results $::env(CHECK_RESULTS)
set design [file join $results $::env(CHECK_STAGE).odb]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# both corners
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
      lassign [split $group _] name release
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${name}_${flavor}_${tag}_nldm_$release
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
}
read_db $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a deliberate fault, for the check's own tests
if { [info exists ::env(CHECK_FAULT)] && $::env(CHECK_FAULT) != "" } {
  source $::env(CHECK_FAULT)
}

# pending rows
set pending {}
if { [file exists signoff/pending] } {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^\s*(\S+)\s+\S} $line -> key] && ![string match "#*" $key] } { lappend pending $key }
  }
  close $handle
}
# a row covers a finding when either names the other, with * on both sides
proc listed { key } {
  foreach row $::pending {
    if { [string match $row $key] || [string match $key $row] } { return 1 }
  }
  return 0
}

set failures 0
proc finding { name value passed key } {
  if { $passed } {
    set verdict pass
  } elseif { [listed $key] } {
    set verdict pending
  } else {
    set verdict FAIL
    incr ::failures
  }
  puts "LAYOUT_CHECK $name=$value $verdict"
}

# constraints
# A name that matches nothing is only a warning of the reader, so its messages are counted.
set ::clock_tree_built 1
with_output_to_variable sdc_messages { read_sdc $::env(CHECK_SDC) }
puts $sdc_messages
set unmatched [regexp -all -line {(?i)warning.*(not found|matches nothing|no match)} $sdc_messages]
finding sdc_unmatched $unmatched [expr {$unmatched == 0}] epp:sdc
set_propagated_clock [all_clocks]

with_output_to_variable open_ends { check_setup -verbose -unconstrained_endpoints }
puts $open_ends
set unconstrained 0
regexp {(\d+) unconstrained endpoint} $open_ends -> unconstrained
if { $unconstrained == 0 && [regexp -line {(?i)unconstrained} $open_ends] } { set unconstrained -1 }
finding unconstrained_endpoints $unconstrained [expr {$unconstrained == 0}] epp:constrained

# macros
set core [$block getCoreArea]
set bad_macros 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  if { !$inside || !$fixed } {
    puts "macro [$inst getName] inside $inside status [$inst getPlacementStatus]"
    incr bad_macros
  }
}
set placement_faults [catch { check_placement -verbose } placement_message]
if { $placement_faults } { puts $placement_message }
finding illegal_macros $bad_macros [expr {$bad_macros == 0}] epp:macros
finding placement $placement_faults [expr {$placement_faults == 0}] epp:placement

# supplies
set loose_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr loose_supply
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    puts $message
    incr loose_supply
  }
}
finding unconnected_supply $loose_supply [expr {$loose_supply == 0}] epp:grid

# wiring
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} } continue
  if { [$net getITermCount] + [$net getBTermCount] < 2 } continue
  if { [$net getWire] == "NULL" } {
    if { $unrouted < 10 } { puts "unrouted [$net getName]" }
    incr unrouted
  }
}
finding unrouted_nets $unrouted [expr {$unrouted == 0}] epp:routing
set wiring_faults [check_wiring]
finding wiring_faults $wiring_faults [expr {$wiring_faults == 0}] epp:routing

# router markers
set markers 0
set drc_report $::env(CHECK_DRC_REPORT)
if { ![file exists $drc_report] } { error "layout_checks: no router report $drc_report" }
set handle [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle
finding router_violations $markers [expr {$markers == 0}] epp:routing:*

# slack on extracted wires
# The extraction reaches the timer only through a SPEF file.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef [file join [file dirname $::env(CHECK_DRC_REPORT)] layout_checks.spef]
write_spef $spef
read_spef $spef
source flow/timing_summary.tcl
foreach {corner kind check key} {slow max setup epp:slack:setup/* fast min hold epp:slack:hold/*} {
  set slack [corner_slack $kind $corner]
  finding ${check}_slack_$corner $slack [expr {$slack >= 0}] $key
}
report_tns -max -digits 1
report_tns -min -digits 1

puts "LAYOUT_CHECK failures=$failures"
exit [expr {$failures > 0}]
