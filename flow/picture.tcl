# layout picture of a placed or routed DEF

foreach lef [concat [glob $::env(PLATFORM_DIR)/lef/asap7_tech_1x_*.lef] [glob $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_*.lef] \
    $::env(PLATFORM_DIR)/lef/fakeram_256x64.lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
# supply straps hide the cells, so they are taken out of the loaded copy; 0.5 um a pixel keeps a routed picture under 300 KB
foreach net {VDD VSS} {
  set supply [[ord::get_db_block] findNet $net]
  foreach wire [$supply getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach bterm [$supply getBTerms] {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
set resolution 0.5
if { [info exists ::env(PICTURE_RESOLUTION)] } { set resolution $::env(PICTURE_RESOLUTION) }
save_image -resolution $resolution $::env(PICTURE)
