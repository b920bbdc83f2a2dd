# both sign-off modes at both corners on a routed database, with parasitics extracted as sign-off
# extracts them

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(ROUTED_THREADS)

foreach {corner tag} {slow SS fast FF} {
  set corner_libs($corner) {}
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz} {
      lassign [split $group _] name release
      lappend corner_libs($corner) $platform/lib/NLDM/asap7sc7p5t_${name}_${flavor}_${tag}_nldm_$release
    }
    lappend corner_libs($corner) $::env(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
  }
  lappend corner_libs($corner) $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib
}
foreach file [lsort -unique [concat $corner_libs(slow) $corner_libs(fast)]] {
  read_liberty $file
}
read_db $::env(ROUTED_DB)

set modes [dict create func $::env(MODE_FUNC_SDC) shift $::env(MODE_SHIFT_SDC)]
set scenes {}
dict for {mode sdc} $modes {
  set_mode $mode
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
    lappend scenes ${mode}_$corner
  }
}

# The router's own extractor gives about 11% more wire capacitance than sign-off's, so the layout
# goes to OpenROAD as DEF and is extracted there (flow/extract.tcl).
proc extract_routed { spef } {
  set def [file rootname $spef].def
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef $::env(TIMER_EXE) -no_splash -no_init -exit \
    $::env(PROJECT_DIR)/flow/extract.tcl > [file rootname $spef]_extract.log 2>@1
}

proc read_routed_parasitics { spef } {
  foreach scene $::scenes {
    read_spef -corner $scene $spef
  }
}

# Port budgets follow the mean register clock arrival, so the constraints are read behind the tree and
# after the parasitics.
proc read_modes { } {
  set ::clock_tree_built 1
  dict for {mode sdc} $::modes {
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

proc scene_slack { kind scene } {
  with_output_to_variable text { report_checks -path_delay $kind -scenes $scene -format end -group_path_count 1 }
  set worst {}
  foreach {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text] {
    if { $worst eq {} || $slack < $worst } { set worst $slack }
  }
  if { $worst eq {} } { error "routed_scenes: no $kind slack in scene $scene" }
  return $worst
}

# worst setup and hold slack of every scene, in ps
proc scene_slacks { } {
  set table {}
  foreach scene $::scenes {
    dict set table $scene setup [scene_slack max $scene]
    dict set table $scene hold [scene_slack min $scene]
  }
  return $table
}

proc write_slack_table { handle title table } {
  puts $handle $title
  puts $handle [format "  %-12s %10s %10s" scene setup_ps hold_ps]
  dict for {scene slacks} $table {
    puts $handle [format "  %-12s %10.2f %10.2f" $scene [dict get $slacks setup] [dict get $slacks hold]]
  }
}

# a miss is setup at the slow corner, or hold at either, below zero in some mode
proc timing_misses { table } {
  set misses {}
  dict for {scene slacks} $table {
    if { [string match *_slow $scene] && [dict get $slacks setup] < 0 } { lappend misses "$scene setup" }
    if { [dict get $slacks hold] < 0 } { lappend misses "$scene hold" }
  }
  return $misses
}
