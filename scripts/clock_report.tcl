proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  if { $default == "" } {
    error "clock_report: $name is not set"
  }
  return $default
}

# one corner a session
# With both corners loaded in one session the clock latencies mix, so the
# script runs itself once for each corner when none is named.
if { ![info exists ::env(CLOCK_REPORT_CORNER)] } {
  set failed 0
  foreach corner {SS FF} {
    set ::env(CLOCK_REPORT_CORNER) $corner
    if { [catch { exec [setting OPENROAD_EXE openroad] -no_init -exit [info script] 2>@1 } output] } {
      set failed 1
    }
    foreach line [split $output "\n"] {
      if { [string match "CLOCK_REPORT *" $line] || [string match "*rror*" $line] } {
        puts $line
      }
    }
  }
  if { $failed } {
    puts "CLOCK_REPORT FAIL: a corner's session failed"
  }
  exit $failed
}
set corner $::env(CLOCK_REPORT_CORNER)

# libraries and layout
set platform [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macros [setting CLOCK_REPORT_MACROS "fakeram_256x64 fakeregfile_128x64"]
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach flavor {RVT LVT SLVT} {
  foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_${corner}_nldm_2*.lib*] {
    read_liberty $library
  }
}
# the macros ship a typical view only, which serves both corners
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_def [setting CLOCK_REPORT_DEF ""]
# A written SDC names the slow library in set_driving_cell, which the fast
# session lacks, so the name is dropped and the loaded corner's cell is used.
set sdc_path [setting CLOCK_REPORT_SDC ""]
set source [open $sdc_path]
set dropped [regsub -all -- {-library \S+ } [read $source] "" constraints]
close $source
if { $dropped > 0 } {
  set sdc_copy [file tempfile sdc_path clock_report.sdc]
  puts $sdc_copy $constraints
  close $sdc_copy
  read_sdc $sdc_path
  file delete $sdc_path
} else {
  read_sdc $sdc_path
}
set_propagated_clock [all_clocks]

if { [info exists ::env(CLOCK_REPORT_SPEF_$corner)] } {
  read_spef $::env(CLOCK_REPORT_SPEF_$corner)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
report_worst_slack -max

# register clock pins by instance
set clock_pin_of {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}

# port registers
# A port register is any register that a timed input reaches or that reaches
# an output through logic, enables included. Scan, reset and clock ports are
# left out, since the port budgets concern the functional interfaces.
set skipped [setting CLOCK_REPORT_SKIP_PORTS "scan_* *rst_n"]
set inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  set skip 0
  foreach pattern $skipped {
    if { [string match $pattern $name] } {
      set skip 1
    }
  }
  if { !$skip } {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set skip 0
  foreach pattern $skipped {
    if { [string match $pattern $name] } {
      set skip 1
    }
  }
  if { !$skip } {
    lappend outputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
               [get_fanin -to $outputs -startpoints_only -flat]] {
  set cells [get_cells -quiet -of_objects $pin]
  if { [llength $cells] == 0 } {
    continue
  }
  set name [get_full_name $cells]
  if { [dict exists $clock_pin_of $name] } {
    dict set port_registers $name [dict get $clock_pin_of $name]
  }
}

# macro clock pins
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if { [get_property $pin direction] == "input" && [llength [get_property $pin clocks]] > 0 } {
      lappend macro_pins $pin
    }
  }
}

# sink groups of the data flow
# Each group is found by instance name in the flat netlist, registers by
# their clock pins and macros by every clock pin that they have.
set sink_groups {
  deskew_macros     {macro {g_deskew*.u_macro}}
  matched_filters   {registers {g_track*.u_matched_filter.*}}
  matrix_and_bins   {registers {u_cross_matrix.* u_syndrome_bins.*}}
  selector          {registers {u_selector.*}}
  staging_macros    {macro {u_corrector.g_lane*.u_staging.u_macro}}
  output_registers  {registers {u_corrector.g_lane*.valid_n* u_corrector.g_lane*.first_n*
                                u_corrector.g_lane*.bits_n* u_corrector.g_lane*.rel_n*
                                u_corrector.g_lane*.status_n*}}
  write_path        {registers {u_write_path.*}}
}

proc group_pins { kind patterns clock_pin_of } {
  set pins {}
  if { $kind eq "macro" } {
    foreach pattern $patterns {
      foreach cell [get_cells -quiet $pattern] {
        foreach pin [get_pins -of_objects $cell] {
          if { [get_property $pin direction] == "input" && [llength [get_property $pin clocks]] > 0 } {
            lappend pins $pin
          }
        }
      }
    }
    return $pins
  }
  dict for {name pin} $clock_pin_of {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend pins $pin
        break
      }
    }
  }
  return $pins
}

# figures per clock
proc report_group { corner group pins } {
  set by_clock {}
  foreach pin $pins {
    foreach clock [get_property $pin clocks] {
      dict lappend by_clock [get_full_name $clock] $pin
    }
  }
  foreach clock [lsort [dict keys $by_clock]] {
    set late {}
    set early {}
    foreach pin [dict get $by_clock $clock] {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    set late_max [tcl::mathfunc::max {*}$late]
    set late_min [tcl::mathfunc::min {*}$late]
    set early_min [tcl::mathfunc::min {*}$early]
    set late_mean [expr { [tcl::mathop::+ {*}$late] / [llength $late] }]
    puts [format "CLOCK_REPORT corner=%s clock=%s group=%s pins=%d insertion_min_ps=%.1f\
      insertion_mean_ps=%.1f insertion_max_ps=%.1f skew_ps=%.1f" $corner $clock $group [llength $late] \
      $early_min $late_mean $late_max [expr { $late_max - $late_min }]]
  }
  if { [llength $pins] == 0 } {
    puts "CLOCK_REPORT corner=$corner group=$group pins=0"
  }
}

set time_unit [sta::unit_scale time]
if { abs($time_unit - 1e-12) > 1e-15 } {
  error "clock_report: time unit $time_unit s, figures are written in ps"
}
report_group $corner port_registers [dict values $port_registers]
report_group $corner macro_clock_pins $macro_pins
report_group $corner all_registers [dict values $clock_pin_of]

# A group that matches nothing means a renamed instance, and fails the report.
set empty_groups {}
dict for {group query} $sink_groups {
  set pins [group_pins {*}$query $clock_pin_of]
  if { [llength $pins] == 0 } {
    lappend empty_groups $group
  }
  report_group $corner $group $pins
}

# utilization
# Cells, taps and macros over the core; fill and decap cells are left out.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [regexp {^(FILLER|DECAP)} [$master getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
puts [format "CLOCK_REPORT corner=%s cell_area_um2=%.1f core_area_um2=%.1f utilization_pct=%.2f" \
  $corner $cell_area $core_area [expr { 100.0 * $cell_area / $core_area }]]

if { [llength $empty_groups] > 0 } {
  error "clock_report: no clock pin in group [join $empty_groups {, }]"
}
