# parasitics of a routed layout as sign-off extracts them
# The router's own extractor gave 10.7% more wire capacitance than sign-off's on the same layout and
# rules, so the layout is read from DEF into OpenROAD and extracted there, with the platform's via
# resistances and model 0 of the kit's rules.

set platform $::env(PLATFORM_DIR)
foreach lef {asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef
             asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef} {
  read_lef $platform/lef/$lef
}
read_lef $::env(STAGING_LEF)
read_def $::env(EXTRACT_DEF)

# via resistances
# setRC.tcl gives them in the Liberty's units, so one library is read first.
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
source $platform/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
