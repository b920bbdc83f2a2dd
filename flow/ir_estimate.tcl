# static drop estimate of the supply grid on a placed or routed database, fed at the bump sites

set platform $::env(PLATFORM_DIR)
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*.lib*] {
  if {[regexp {_(RVT|LVT|SLVT)_SS} $lib]} { read_liberty $lib }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(IR_DB)
set block [ord::get_db_block]

# candidate grid
# A grid script given here replaces the database's grid, so that grids can be judged on one placement.
if {[info exists ::env(IR_GRID)]} {
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] { odb::dbSWire_destroy $wire }
  }
  source $::env(IR_GRID)
  pdngen
}

# feed points
set work $::env(IR_WORK)
write_def $work/grid.def
exec python3 $::env(PROJECT_DIR)/flow/bump_sources.py --def $work/grid.def --output $work/sources.toml
set points {}
foreach line [split [read [open $work/sources.toml]] "\n"] {
  if {[regexp {^(VDD|VSS) = \[(.*)\]$} $line -> net body]} {
    set file [open $work/$net.vsrc w]
    foreach {layer x y} [regsub -all {[\[\]",]} $body " "] {
      puts $file "$x, $y, 1.6, [expr {$net eq "VDD" ? 0.63 : 0.0}]"
    }
    close $file
  }
}

# sheet and cut resistances in ohms, as the sign-off drop check takes them from the kit
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# power
# Cells switch at a flat activity of 0.1 on placement parasitics, above the workload's. Each SRAM takes the
# sign-off power check's figure (its Liberty power at SS and the specification's 1.5 or 2 mW on top).
read_sdc $::env(IR_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
set_power_activity -global -activity 0.1 -duty 0.5
set_power_activity -input -activity 0.1 -duty 0.5
report_power
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { set_pdnsim_inst_power -inst [$inst getName] -power 1.63e-3 }
    fakeregfile_128x64 { set_pdnsim_inst_power -inst [$inst getName] -power 6.45e-3 }
  }
}

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.63 : 0.0}]
  analyze_power_grid -net $net -vsrc $work/$net.vsrc -voltage_file $work/$net.voltage.csv \
    -error_file $work/$net.errors.txt
}
