# constraints of one mode as plain SDC, from the final layout with its parasitics

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(HANDOFF_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(STAGING_LEF)

# both corners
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

# The file is written by OpenROAD from the DEF, not by the router from its database. The router's
# write_sdc names the first corner's library in every set_driving_cell, which a session of the other
# corner alone cannot read, and the router resolves the port references to other registers than
# OpenROAD does, which moves the port slacks by up to 0.55 ps against the mode's own constraints.
read_def $::env(HANDOFF_DEF)
foreach corner {slow fast} {
  define_scene $corner -liberty $corner_libs($corner)
}
read_spef $::env(HANDOFF_SPEF)

# constraints behind the tree
# With both corners loaded, each port delay takes the register nearest the mean clock arrival at
# every corner as its reference.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]

# plain constraints
# write_sdc gives times and loads in the Liberty units and names none, so the file states them first,
# and a reader in other units converts or warns.
set body $::env(HANDOFF_SDC).body
write_sdc -no_timestamp $body
set output [open $::env(HANDOFF_SDC) w]
puts $output "set_units -time ps -capacitance fF"
set input [open $body]
fcopy $input $output
close $input
close $output
file delete $body
