pdn-lateral-straps
==================

Static drop of the power grid on the database after the clock tree (``make BUILD=build/pdn cts`` on the
working tree's RTL), measured with the flow's own analysis: SS Liberty, M8 and M9 resistance from the
extraction rules (0.336 and 0.356 ohm a square), a default activity of 0.1 on every net with
placement parasitics, 5.4 mW on each deskew macro and 9.8 mW on each staging macro, and one feed point
per bump as the sign-off power sources lay them (50 um grid for each net, VSS offset by half a pitch,
written by ``flow/bump_sources.py`` from this layout). The total is 99.5 mW. These are the flow's
own analysis figures, not sign-off's.

Cause
  Across the core the only metal that joined the M9 straps to each other was the M1 rails. With one
  feed point per 50 um square, most straps have no bump above them, so their cells drew current
  sideways through the 18 nm rails: the worst cell dropped 313 mV on VSS at the west edge, 45 um from
  the nearest VSS bump. The M8 straps over the SRAMs sat in the macro grid, where pdngen makes no via
  stack through a strap of the other net. That left 37 to 39 of the 55 M4 stripes of each supply pin
  on a deskew macro, and 32 of the 44 on a staging macro, with no via (PSM-9101, 72.7% of a pin).
  The final report's 6.3% was fed over every M9 strap and did not show either effect.

Fix
  The macro grid now holds only the M4 to M9 via stacks, so every stripe of both nets is joined under
  each M9 strap of its net. A hook after pdngen (``flow/lateral_straps.tcl``) draws an M8 strap 0.2 um
  wide along every rail, over the rail's own via stacks, which join it to the M9 straps. pdngen itself
  fails with PDN-0179 as soon as its core grid has M8 straps. The straps keep 0.07 um to the other
  net's straps and stop 0.05 um short of its stacks over the SRAMs. M1 to M7 carry nothing new, and
  M8 holds no signal wires.

Figures

  =====================  ============  =============
  worst drop, % of 0.63  before        after
  =====================  ============  =============
  VDD                    32.0          3.18
  VSS                    57.9          4.34
  VDD average            7.9           0.89
  VSS average            13.3          1.18
  =====================  ============  =============

  On the database after placement the same change read 31.5 and 55.9% before. With straps along
  the SRAM stripes as well, but cut off from the core's straps at the macro halo, the staging macros
  read 60 mV, so that variant was dropped.

Open
  The drop is still over the specification's 2.5%. After the fix, 28 VDD and 112 VSS instance pins
  exceed it. They lie at the north and south core edges, 15 to 25 um from the nearest bump row, and
  at the staging macros (20.0 mV VDD and 27.3 mV VSS at lane 0 and lane 1). Only one VSS M9 strap
  crosses a staging macro, and the nearest VSS bump is 24 um west of it. Routing, DRC and the
  sign-off ir check were not run on this grid. The activity of 0.1 stands in for the workload's.

Report lines::

  Percentage drop  : 31.96 %   (VDD, before)
  Percentage drop  : 57.90 %   (VSS, before)
  [WARNING PSM-9101] Net VDD: 10 pin(s) of blocks have metal that no wire or via joins to a source, most of all u_corrector.g_lane\[0\].u_staging.u_macro/VDD (72.7 % of its area).
  lateral straps: 832 pieces on M8
  Percentage drop  : 3.18 %    (VDD, after)
  Percentage drop  : 4.34 %    (VSS, after)

Outcome
  The whole flow with these straps reached detailed routing with 1,122 violations that the router's
  17 rounds did not clear (DRT-9910), where the grid before them routed with none. The cause was not
  found in the time left, so the change was reverted and the static drop is listed as open. The drop
  figures above stay as what the M8 straps and the SRAM via stacks would gain.

Report lines of the routed attempt::

  [INFO DRT-0199]   Number of violations = 1122.
  [WARNING DRT-9910] 1122 violations are left after 17 rounds; this call does not close the route.

No layout picture was kept of this run: its database was overwritten by the next run before one was drawn.
