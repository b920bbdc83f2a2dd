# pin regions by interface and edge, from the macros' places

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die dy]) / $dbu}]
set middle [expr {$die_height / 2}]

proc port_names {pattern} {
  set names [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  if {![llength $names]} { error "pins.tcl: no port matches $pattern" }
  return $names
}

# west band: the deskew macros' extent
set band_left 1e9
set band_right -1e9
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  set band_left [expr {min($band_left, double([$box xMin]) / $dbu)}]
  set band_right [expr {max($band_right, double([$box xMax]) / $dbu)}]
}
if {$band_right < $band_left} { error "pins.tcl: no deskew macro is placed" }

# west edge
# Ring, clock, reset and scan pins take the middle third, with the detector tracks above and below.
set west_middle_low [expr {$die_height / 3}]
set west_middle_high [expr {2 * $die_height / 3}]
set_io_pin_constraint -pin_names [port_names det_t0_*] -region left:$west_middle_high-$die_height
set_io_pin_constraint -pin_names [port_names det_t1_*] -region left:0-$west_middle_low
set_io_pin_constraint -pin_names [concat [port_names det_valid] [port_names ring_*] [port_names chclk] \
  [port_names ch_rst_n] [port_names scan_*]] -region left:$west_middle_low-$west_middle_high

# east edge
set_io_pin_constraint -pin_names [port_names ldpc_t0_*] -region right:$middle-$die_height
set_io_pin_constraint -pin_names [port_names ldpc_t1_*] -region right:0-$middle

# write path, over the deskew rows
set_io_pin_constraint -pin_names [port_names wpn_*] -region top:$band_left-$band_right
set_io_pin_constraint -pin_names [port_names wps_*] -region bottom:$band_left-$band_right
