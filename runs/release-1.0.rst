release-1.0
===========

Release 1.0 of the block is commit 6c79aa8: the hand-off views and the whole sign-off runs of its layout.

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
  ``signoff run signoff/epp.toml -D build=... --release`` on the layout of the make signoff run, from the
  project's own checkout at commit 6c79aa8 (so that the lock is compared), took 38 minutes. 6c79aa8 adds
  only the record of the make signoff run and documents to 633dfac::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 64 s
    PASS  size         2 of 2 items passed, 76 s
    PASS  grid         7 of 7 items passed, 90 s
    PASS  structure    6 of 6 items passed, 91 s
    PASS  design       14 of 14 items passed, 122 s
    PASS  macros       11 of 11 items passed, 145 s
    PASS  bench        16 of 16 items passed, 169 s
    PASS  crossings    7 of 7 items passed, 280 s
    PASS  equiv        6 of 6 items passed, 342 s
    PASS  coverage     3 of 3 items passed, 361 s
    PASS  parasitics   3 of 3 items passed, 502 s
    PASS  electrical   13 of 13 items passed, 504 s
    PASS  slack        42 of 42 items passed, 534 s
    PASS  corners      11 of 11 items passed, 544 s
    PASS  lvs          7 of 7 items passed, 755 s
    PASS  gatesim      24 of 24 items passed, 1148 s
    PASS  mutants      2 of 2 items passed, 1340 s
    PASS  drc          3 of 3 items passed, 1347 s
    PASS  power        4 of 4 items passed, 1398 s
    PASS  routing      6 of 6 items passed, 1402 s
    PASS  rtl          7 of 7 items passed, 1459 s
    PASS  ir           2 of 2 items passed, 1550 s
    PASS  exceptions   3 of 3 items passed, 2263 s
    PASS  clocks       16 of 16 items passed, 2265 s
    PASS  constrained  19 of 19 items passed, 2265 s
    PASS  sdc          23 of 23 items passed, 2266 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS epp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Every check that applies passed under the release bars, and the figures equal the record that the make
  signoff run wrote (record, 18 of 18).

Pictures
  ``release-1.0.png`` (0.5 um a pixel) and ``release-1.0-large.png`` (0.19 um a pixel, 48 colours), the
  routed layout without its supply, reduced to 48 colours with ImageMagick's convert; ``pdn-mesh.png`` and ``pdn-mesh-corner.png``, the M7, M8 and M9
  supply wires over the SRAM outlines, the whole die and the south-east staging corner.

Not run
  The drc check runs its deck on 72 of the die's 360 windows, as it draws them. The views are not judged
  by sign-off at this level; they were inspected as run views-trial records.
