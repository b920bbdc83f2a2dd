proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  if { $default == "" } {
    error "check_handoff_sdc: $name is not set"
  }
  return $default
}

# commands of an SDC file as {line text} pairs, comments and line continuations removed
proc sdc_commands { path } {
  set source [open $path]
  set lines [split [read $source] "\n"]
  close $source
  set commands {}
  set pending ""
  set number 0
  foreach line $lines {
    incr number
    if { $pending == "" } {
      set first $number
      if { [regexp {^\s*(#.*)?$} $line] } {
        continue
      }
    }
    if { [string index $line end] == "\\" } {
      append pending [string range $line 0 end-1] " "
      continue
    }
    append pending $line
    if { [info complete $pending] } {
      lappend commands [list $first [string trim $pending]]
      set pending ""
    } else {
      append pending "\n"
    }
  }
  if { $pending != "" } {
    lappend commands [list $first [string trim $pending]]
  }
  return $commands
}

set sdc [setting CHECK_SDC]

# one timer session for each file
# The driver runs this script again as the hand-off session and as the original session, side by side,
# and compares what they print.
if { ![info exists ::env(CHECK_SESSION)] } {
  set failures {}

  # plain SDC only
  set sdc_words {current_design create_clock create_generated_clock group_path set_case_analysis
    set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense set_clock_transition
    set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell set_false_path
    set_fanout_load set_ideal_latency set_ideal_network set_ideal_transition set_input_delay
    set_input_transition set_load set_logic_dc set_logic_one set_logic_zero set_max_area
    set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow set_max_transition
    set_min_capacitance set_min_delay set_min_pulse_width set_multicycle_path set_operating_conditions
    set_output_delay set_port_fanout_number set_propagated_clock set_resistance set_sense
    set_timing_derate set_units set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
    set_wire_load_selection_group}
  set query_words {all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells
    get_lib_pins get_libs get_nets get_pins get_ports}
  if { ![file readable $sdc] } {
    lappend failures "$sdc cannot be read"
    set commands {}
  } else {
    set commands [sdc_commands $sdc]
  }
  foreach command $commands {
    lassign $command line text
    regexp {^(\S+)} $text -> word
    if { $word ni $sdc_words } {
      lappend failures "line $line: $word is not an SDC command"
    }
    # names in braces may hold brackets and dollar signs, so they are taken out first
    regsub -all {\{[^{}]*\}} $text {{}} bare
    foreach {match query} [regexp -all -inline {\[\s*([^\s\[\]]+)} $bare] {
      if { $query ni $query_words } {
        lappend failures "line $line: \[$query is not an SDC object query"
      }
    }
    if { [string first "\$" $bare] >= 0 } {
      lappend failures "line $line: substitutes a variable"
    }
  }
  if { [file readable $sdc] && ![llength $commands] } {
    lappend failures "$sdc holds no command"
  }

  set work [setting CHECK_WORK]
  file mkdir $work
  set timer [setting CHECK_TIMER openroad]
  foreach session {handoff original} {
    set ::env(CHECK_SESSION) $session
    set pipe($session) [open |[list $timer -no_init -exit [info script] 2>@1]]
  }
  foreach session {handoff original} {
    set output($session) [read $pipe($session)]
    if { [catch { close $pipe($session) } error] } {
      lappend failures "the $session session failed: [lindex [split $error \n] end]"
    }
    set log [open $work/$session.log w]
    puts -nonewline $log $output($session)
    close $log
  }

  # hand-off session: warnings while the file is read, ports without delays, and figures
  set block ""
  foreach line [split $output(handoff) "\n"] {
    if { [regexp {^CHECK_(BEGIN|END) (\S+)} $line -> edge name] } {
      set block [expr { $edge == "BEGIN" ? $name : "" }]
    } elseif { [regexp {^CHECK_FAIL (.*)} $line -> message] } {
      lappend failures $message
    } elseif { $block == "read" && [regexp -nocase {warning|error} $line] } {
      lappend failures "reading the hand-off file: $line"
    } elseif { $block == "delays" && [string trim $line] != "" } {
      lappend failures "port delays: $line"
    }
  }
  foreach session {handoff original} {
    set figures($session) {}
    foreach line [split $output($session) "\n"] {
      if { [regexp {^CHECK_FIGURE (\S+) (\S+)$} $line -> name value] } {
        dict set figures($session) $name $value
      } elseif { [regexp {^CHECK_REFERENCE (.*)$} $line -> text] } {
        puts "CHECK_HANDOFF_SDC $session reference $text"
      }
    }
  }
  if { [dict size $figures(original)] == 0 } {
    lappend failures "the original session printed no figures"
  }

  # figures against the original constraints, within 0.01 ps
  puts [format "CHECK_HANDOFF_SDC %-28s %12s %12s" figure hand-off original]
  foreach name [lsort -unique [concat [dict keys $figures(handoff)] [dict keys $figures(original)]]] {
    set values {}
    foreach session {handoff original} {
      if { [dict exists $figures($session) $name] } {
        lappend values [dict get $figures($session) $name]
      } else {
        lappend values missing
      }
    }
    lassign $values handoff original
    puts [format "CHECK_HANDOFF_SDC %-28s %12s %12s" $name $handoff $original]
    if { ![string is double -strict $handoff] || ![string is double -strict $original] } {
      if { $handoff != $original } {
        lappend failures "$name is $handoff with the hand-off file and $original with the original"
      }
    } elseif { abs($handoff - $original) > 0.01 } {
      lappend failures "$name is $handoff with the hand-off file and $original with the original"
    }
  }

  foreach failure [lrange $failures 0 39] {
    puts "CHECK_HANDOFF_SDC FAIL $failure"
  }
  if { [llength $failures] > 40 } {
    puts "CHECK_HANDOFF_SDC FAIL and [expr { [llength $failures] - 40 }] more"
  }
  puts "CHECK_HANDOFF_SDC [expr { [llength $failures] ? "FAIL" : "PASS" }] $sdc, failures: [llength $failures]"
  exit [expr { [llength $failures] > 0 }]
}
set session $::env(CHECK_SESSION)
set_thread_count [setting CHECK_THREADS 2]

# kit and layout
# Both corners are loaded, so that the original constraints choose their reference registers as they
# did for the hand-off file, and hold is compared at FF too.
set platform [setting PLATFORM_DIR]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef [setting STAGING_LEF]

foreach {corner tag} {slow SS fast FF} {
  set corner_libs($corner) {}
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
      lassign [split $group _] name release
      lappend corner_libs($corner) $platform/lib/NLDM/asap7sc7p5t_${name}_${flavor}_${tag}_nldm_$release
    }
  }
  lappend corner_libs($corner) $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib
}
foreach file [lsort -unique [concat $corner_libs(slow) $corner_libs(fast)]] {
  read_liberty $file
}
read_def [setting CHECK_DEF]
foreach corner {slow fast} {
  define_scene $corner -liberty $corner_libs($corner)
}
read_spef [setting CHECK_SPEF]

# constraints
# The original's port budgets follow the mean clock arrival, so it is read behind the tree; the hand-off
# file is read with nothing else.
if { $session == "original" } {
  set ::clock_tree_built 1
  set sdc [setting CHECK_ORIGINAL_SDC]
}
puts "CHECK_BEGIN read"
if { [catch { read_sdc $sdc } error] } {
  puts "CHECK_FAIL read_sdc $sdc: $error"
}
puts "CHECK_END read"
if { $session == "original" } {
  set_propagated_clock [all_clocks]
  foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "CHECK_REFERENCE [lindex [split $key ,] 0] [get_full_name $pin]"
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# ports without delays
# The timing is updated first, so that the libraries' own warnings come before the check's output.
report_worst_slack -max
if { $session == "handoff" } {
  puts "CHECK_BEGIN delays"
  check_setup -verbose -no_input_delay -no_output_delay
  set covered {}
  foreach command [sdc_commands $sdc] {
    lassign $command line text
    if { ![regexp {^set_(input|output)_delay\s} $text -> direction] } {
      continue
    }
    if { ![regexp {\[\s*((?:get_ports|all_inputs|all_outputs)\M(?:\s+(?:\{[^{}]*\}|[^\s\[\]{}]+))*)\s*\]\s*$} $text -> query] } {
      puts "CHECK_FAIL line $line: no port list at the end of set_${direction}_delay"
      continue
    }
    set sides [expr { [regexp {\s-min\s} $text] ? "min" : [regexp {\s-max\s} $text] ? "max" : "min max" }]
    set edges [expr { [regexp {\s-rise\s} $text] ? "rise" : [regexp {\s-fall\s} $text] ? "fall" : "rise fall" }]
    foreach port [eval $query] {
      foreach side $sides {
        foreach edge $edges {
          dict set covered $direction [get_full_name $port] "$side $edge" 1
        }
      }
    }
  }
  foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      if { $name in $clock_ports } {
        continue
      }
      foreach key {"min rise" "min fall" "max rise" "max fall"} {
        if { ![dict exists $covered $direction $name $key] } {
          puts "$name has no $key $direction delay"
        }
      }
    }
  }
  puts "CHECK_END delays"
  foreach command [sdc_commands $sdc] {
    if { [regexp {reference_pin \[get_pins \{([^\}]*)\}\]} [lindex $command 1] -> pin] } {
      dict set references $pin 1
    }
  }
  if { [info exists references] } {
    puts "CHECK_REFERENCE [dict keys $references]"
  }
}

# figures
foreach clock [all_clocks] {
  puts "CHECK_FIGURE period.[get_full_name $clock] [format %.4f [get_property $clock period]]"
}
set data_inputs {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni $clock_ports } {
    lappend data_inputs $port
  }
}
foreach scene {slow fast} {
  foreach {kind side} {max setup min hold} {
    foreach {scope through} [list all {} from_inputs [list -from $data_inputs] to_outputs [list -to [all_outputs]]] {
      with_output_to_variable text [list report_checks -path_delay $kind -scenes $scene -format end \
        -group_path_count 1 -digits 4 {*}$through]
      set worst "none"
      foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text] {
        if { $worst == "none" || $slack < $worst } {
          set worst $slack
        }
      }
      puts "CHECK_FIGURE $scene.$side.$scope $worst"
    }
  }
}
