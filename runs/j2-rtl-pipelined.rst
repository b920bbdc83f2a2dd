j2-rtl-pipelined
================

The RTL with the residual, filter and matrix paths pipelined (working tree of the RTL at commit
a87c356 with an edit of the write path in progress, and the real configuration ring), with the
density caps derived from the placed cell area and M9 straps every 5.4 um.

Cause
  The caps of 50, 54 and 64% that the earlier netlist fitted left this one 43 um2 short (GPL-0301),
  so ``flow/density.tcl`` now raises the plan's three figures together until the rows hold the
  cells; it chose 8 points here, and a margin of 2% in place of 3% would have chosen 7. The final
  report's drop of 20.8% in j2-final-flow came from M1 rails 10.8 um between straps of a net.

Figures
  75,324 cells from synthesis, 18,914 registers, 11,516 um2; core 222.0 x 138.8 um at 58.0%. Placed
  density 46.4% west, 56.1% matrix, 65.2% east. SS WNS -59.4 ps placed, +4.1 ps after the tree, +13.0
  ps at global route (TNS 0), FF hold 15.0 ps. Global routing over the adjusted capacity by 648
  tracks on 618 gcell edges (151 at the lower caps of j2-final-flow); no router marker. 85,686 cells,
  13,806 um2 without taps and fill. On extracted wires: SS setup -3.8 ps, FF hold +12.1 ps. The routed
  netlist is proved equal to the RTL. Drop in the final report (all M9 straps fed): 7.6% on VDD and
  6.0% on VSS at the worst node.

Report lines::

  density: cells 12910 um2, caps raised 8 points, rows hold 13453 um2
  [INFO GRT-9010] 618 gcell edges exceed the adjusted capacity by 648 tracks; all have free tracks.
  LAYOUT_CHECK setup_slack_slow=-3.81 FAIL
  LAYOUT_CHECK hold_slack_fast=12.07 pass
  Percentage drop  : 7.57 %
