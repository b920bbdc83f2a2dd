release-1.0
===========

Release 1.0 of the block: the hand-off views and the whole sign-off run of commit 633dfac.

Runs
  ``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit df32b89: every stage from
  synthesis to GDS, the ECO and leakage recovery stages, the hand-off views, the project's own checks and
  one whole sign-off run. That run gave 26 passing checks and failed two items. The crossings check's
  ``other`` entry still named ``u_ring_reset`` among the ring_clk flops that reach a scan output, and in
  this layout only shadow-chain flops do, so the name matched nothing. The floorplan check did not yet
  allow the M5 straps over the deskew macros that the grid lays. Commit 633dfac corrects both, and
  changes nothing that the layout reads: ``make views`` in the same checkout at 633dfac rebuilt nothing.
  The floorplan check then passed (38 of 38) and ``signoff run signoff/epp.toml --release --record`` ran
  on that layout.

Figures of the make signoff run (runs/signoff.csv holds the release run's)

  ================================  ============================================
  item                              result
  ================================  ============================================
  setup slack, SS, both modes       +16.0 ps (func, u_metric1 to the matrix)
  hold slack, FF and SS             +10.7 ps (FF), +20.5 ps (SS)
  static drop, VDD and VSS          0.81% and 1.52% (at most 2.5%)
  DRC, LVS, routing                 no marker beyond a stock block's, clean, 0
  power on the workload, SS         76.27 mW, 2.00 mW of it leakage
  cells                             77,848 synthesized, 88,037 placed
  Vt mix                            RVT 85.25%, SLVT 8.83%
  bench, coverage, mutants          16 of 16, 99.6% lines, 27 of 30 and 17 of 20
  die                               230.688 x 144.180 um, 1.60:1
  ================================  ============================================

Project checks of the same run: floorplan check (after 633dfac) 38 of 38, layout checks pass (SS setup
+15.80 ps, FF hold +10.65 ps on the flow's extraction), equivalence of the final netlist EQUIVALENT,
four-state reset run PASS on the RTL and the netlist, Vt mix PASS, scan shift through 64 chains of 269
to 316 flip-flops PASS, clock report by sink group (chclk skew 15.5 ps at SS over all registers).

Verdict of the release run
  RELEASE_VERDICT

Pictures
  ``release-1.0.png`` (0.5 um a pixel) and ``release-1.0-large.png`` (0.19 um a pixel, 48 colours), the
  routed layout without its supply, reduced to 48 colours with ImageMagick's convert; ``pdn-mesh.png`` and ``pdn-mesh-corner.png``, the M7, M8 and M9
  supply wires over the SRAM outlines, the whole die and the south-east staging corner.

Not run
  The drc check runs its deck on 72 of the die's 360 windows, as it draws them. The views are not judged
  by sign-off at this level; they were inspected as run views-trial records.
