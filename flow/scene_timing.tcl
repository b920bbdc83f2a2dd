# worst setup and hold of one mode at one corner, timed as sign-off times them
# One corner in a session, since the port budgets' reference register is the one nearest the mean
# clock arrival at each corner loaded.

set platform $::env(PLATFORM_DIR)
set corner $::env(SCENE_CORNER)
foreach flavor {RVT LVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz} {
    lassign [split $group _] name release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${flavor}_${corner}_nldm_$release
  }
  read_liberty $::env(SEQ_LIB_DIR)/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef} {
  read_lef $platform/lef/$lef
}
read_lef $::env(STAGING_LEF)
read_def $::env(SCENE_DEF)
read_spef $::env(SCENE_SPEF)

# constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(SCENE_SDC)
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(SCENE_SPEF)

proc worst { kind } {
  set ends [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack]
  if { ![llength $ends] } { error "scene_timing: no $kind path" }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end endpoint]]
}

set handle [open $::env(SCENE_RESULT) w]
foreach {kind name} {max setup min hold} {
  lassign [worst $kind] slack endpoint
  puts $handle "$name\t$slack\t$endpoint"
}
foreach kind {slew capacitance fanout} {
  with_output_to_variable text { report_check_types -max_$kind -violators -no_line_splits }
  puts $handle "$kind\t[regexp -all -line {\(VIOLATED\)$} $text]"
}
close $handle
report_checks -path_delay max -format full_clock_expanded -digits 2 > [file rootname $::env(SCENE_RESULT)]_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 2 > [file rootname $::env(SCENE_RESULT)]_hold.rpt
