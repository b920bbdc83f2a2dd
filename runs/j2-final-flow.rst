j2-final-flow
=============

The whole flow at two joint types, from synthesis to the hand-off views, with the extraction rules
behind the estimates at the tree and at global routing. The RTL is that of the working tree at the time,
with the configuration ring's stand-in, which had not landed.

Figures
  Synthesis: 81,741 cells, 17,441 registers, 12,182 um2; core 226.1 x 141.5 um at 57.9%. Placed
  density 46.4% west, 56.2% matrix (one point over the floorplan check's bound), 64.9% east. SS WNS
  -87.8 ps placed, -53.6 ps after the tree (skew 17.6 ps by the tree builder, 52.2 ps by the timer
  with derates), -47.5 ps at global route (TNS -32.9 ns), FF hold 8.0 ps. Global routing is over the
  adjusted capacity by 151 tracks on 139 gcell edges, all with free tracks; the router closed with no
  marker in 27 s. 93,966 cells and 14,490 um2 without taps and fill.

  On extracted wires (``make layout-checks``): SS setup -56.8 ps, FF hold +7.4 ps; every other
  finding passes. The routed netlist is proved equal to the RTL (mode replace, scan_en held at 0).
  The final report's drop analysis, fed over all M9 straps at 0.394 W, gives 20.8% on VDD and 21.7%
  on VSS at the worst node and 0.9% on average; the worst lies in the M1 rails between VDD straps
  10.8 um apart near the clock's entry on the west edge.

Open
  Setup at SS is the residual and matrix paths, which the RTL is pipelining. The grid drop needs a
  denser M9 pitch or more metal between M1 and M9.

Report lines::

  [INFO GRT-9010] 139 gcell edges exceed the adjusted capacity by 151 tracks; all have free tracks.
  LAYOUT_CHECK setup_slack_slow=-56.76 FAIL
  LAYOUT_CHECK hold_slack_fast=7.36 pass
  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace
  Percentage drop  : 20.78 %
