# power grid: M1 and M2 rails, M7 straps over the rails' via stacks, an M8 and M9 mesh, SRAM pins joined on M7

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# mesh
# M9 runs north to south and M8 east to west, 1.6 um wide at a 5.4 um pitch for each net, so that
# neighbouring straps keep the 1 um that the wide-metal rule asks of straps over 1 um. The two join at
# every crossing of one net. At 0.401 ohm a square the mesh spreads a bump's current at about 1.35 ohm a
# square in both directions (specification, power grid).
set mesh_width 1.6
set mesh_pitch 5.4

# rail straps
# The rails cannot reach M8 or M9 through the other net's M8 straps, which lie along them. So every rail
# has a via stack to an M7 strap of its net every 3.6 um, and the M7 straps pass under the M8 straps of
# the other net to reach their own. 0.288 um is a width that the M7 rules allow (an odd multiple of the
# 32 nm minimum). Three cut columns make the stacks' M5 pads 264 nm wide, an odd multiple of the 24 nm
# minimum, where two or four columns give the even multiples that the M5 width rule forbids.
set rail_strap_width 0.288
set rail_strap_pitch 3.6

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width $rail_strap_width -spacing [expr {$rail_strap_pitch / 2 - $rail_strap_width}] \
  -pitch $rail_strap_pitch -offset 1.0 -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch \
  -offset 0.5 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch \
  -offset 0.5 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.12 0.12}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.12 0.12} -max_columns 3
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.12 0.12}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.12 0.12}

# SRAM grids
# A deskew macro's M4 supply stripes join M5 straps every 3.6 um, which climb to M8 only where they cross
# its straps. Horizontal wires over the macro then have M6 free of via pads but at those crossings (stacks
# at every stripe had left global routing short of M6 there), and the write path that crosses the macros
# keeps M7. Four rows of cuts keep the stacks' M6 pads under the 640 nm that the M6 rules allow across a
# wire, where the M8 strap's full 1.6 um had broken it. A staging macro draws 10 mA through its 8.36 um width (its Liberty power at SS and the 2 mW
# that sign-off adds), so its stripes join M7 straps every 1.35 um, six of each net. The halo is narrower
# than the rows' keep-out, so that the core's M7 straps still reach the first rail beside a macro.
define_pdn_grid -name deskew -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1 1 1 1}
add_pdn_stripe -grid deskew -layer M5 -width 0.216 -spacing [expr {3.6 / 2 - 0.216}] -pitch 3.6 -offset 0.5 -starts_with POWER
add_pdn_connect -grid deskew -layers {M4 M5} -cut_pitch {0.12 0.12}
add_pdn_connect -grid deskew -layers {M5 M8} -cut_pitch {0.12 0.12} -max_columns 3 -max_rows 4

define_pdn_grid -name staging -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1 1 1 1}
add_pdn_stripe -grid staging -layer M7 -width $rail_strap_width -spacing [expr {1.35 / 2 - $rail_strap_width}] \
  -pitch 1.35 -offset 0.5 -starts_with POWER
add_pdn_connect -grid staging -layers {M4 M7} -cut_pitch {0.12 0.12} -max_columns 3
add_pdn_connect -grid staging -layers {M7 M8} -cut_pitch {0.12 0.12}
