# power grid: M1 rails, M9 straps, stacked vias down to the rails and the SRAMs' M4 pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_width [expr {double([[$block getCoreArea] dx]) / $dbu}]

# strap geometry
# M9 runs across the M1 rails: one VDD and one VSS strap every 5.4 um, 2.7 um apart, so that every
# deskew macro and every pair channel lies under both nets. At 10.8 um the M1 rails between two straps
# of a net dropped 0.1 V near the clock's entry, in the final report's analysis.
set strap_width 1.6
set strap_pitch 5.4
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]

# The staging macros are only 8.36 um wide and sit flush with the east edge, so the M9 offset puts the
# middle of a VDD and VSS pair over their middle.
set staging_master [[ord::get_db] findMaster fakeregfile_128x64]
set staging_width [expr {double([$staging_master getWidth]) / $dbu}]
set pair_middle [expr {$core_width - $staging_width / 2}]
set m9_offset [expr {fmod($pair_middle - $strap_pitch / 4 - $strap_width / 2, $strap_pitch)}]
set m9_offset [expr {round($m9_offset * 1000) / 1000.0}]

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $m9_offset -starts_with POWER
# the cut pitches keep the stacked vias apart by the V6 and V8 spacing rules, which pdngen's defaults break
# four columns of cuts keep each stack's pad on the vertical M7 under the deck's 640 nm wrong-way width
add_pdn_connect -grid core -layers {M1 M9} -cut_pitch {0.12 0.12} -max_columns 4

# SRAM grids
# Every M4 stripe of the supply pins gets a via stack under each M9 strap of its net. M8 straps in this
# grid stopped the stacks of the other net's stripes under them, and left 37 to 39 of the 55 stripes of
# each pin on a deskew macro, and 32 of the 44 on a staging macro, with no via.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.12 0.12} -max_columns 4
