# parasitics and timing view of one corner, and the abstract, from the final database

set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $::env(STAGING_LEF)

# this corner's libraries only
foreach flavor {RVT LVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SEQ_220123.lib SIMPLE_211120.lib.gz} {
    lassign [split $group _] name release
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${name}_${flavor}_${corner_tag}_nldm_$release
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_db $::env(VIEW_DB)

# parasitics as sign-off extracts them (flow/extract.tcl)
read_spef $::env(VIEW_SPEF)

# constraints
# The SDC's loads are only timed right once the parasitics are read again after it.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# timing view
# The model carries the tree's own latency, and the source latency is the top's.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name epp_$corner $::env(VIEW_LIB)

# figures for the integration notes
report_clock_latency > $::env(VIEW_REPORTS)/clock_latency_$corner.rpt
report_power > $::env(VIEW_REPORTS)/power_$corner.rpt

if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
