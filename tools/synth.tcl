# synthesis of one flat level with gatesyn, driven by the variables that tools.mk exports
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "synth.tcl: $name is not set" }
  return $::env($name)
}

set libs [need SYNTH_LIB_FILES]
set lefs [need SYNTH_LEF_FILES]
set files [need SYNTH_RTL_FILES]
set netlist [need SYNTH_NETLIST]
set reports [need SYNTH_REPORT_DIR]
file mkdir $reports

# libraries
# the standard cells come first, since the first file sets the time unit, and the macros' views last
read_liberty -dont_use [need SYNTH_DONT_USE] {*}$libs
foreach lef $lefs { read_lef $lef }
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count [need SYNTH_THREADS]

# design
read_rtl -top [need SYNTH_TOP] {*}$files

# settings
# registers stay as the RTL writes them, so that the sign-off register match holds from the first build
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_layout_estimate -port_buffer BUFx2_ASAP7_75t_R

read_sdc -read_dir /opt/signoff [need SYNTH_SDC]

set stages {}
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} { set stages [list -stages $::env(SYNTH_STAGES)] }
synthesize {*}$stages

# results
report_results > $reports/results.txt
report_cell_usage > $reports/cell_usage.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 > $reports/checks.txt
report_estimate > $reports/estimate.txt
write_netlist -flat $netlist
