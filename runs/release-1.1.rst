release-1.1
===========

Release 1.1 of the block is commit 9fcc232 (tag ``release-1.1``): the hand-off views and the whole sign-off
runs of its layout. It keeps release 1.0's RTL, placement, wiring and clock tree, and differs in the
threshold voltage of 14,362 cells (7,285 from LVT to RVT, 4,969 from SLVT to LVT and 2,108
from SLVT through LVT to RVT), in how the stages after routing extract and time the layout, and in
the hand-off constraints.

Runs
  ``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit 456786f at eight threads:
  every stage from synthesis to GDS, the ECO stage (nothing to repair), the leakage recovery stage, the
  hand-off views, the project's own checks and one whole sign-off run, in 96 minutes. Every step passed
  and the sign-off run ended SIGNOFF PASS with 27 checks passing (lock not applicable, since that checkout
  has no lock beside it). Commit 9fcc232 adds its record (``runs/signoff.csv``) and documents only, and
  ``signoff run signoff/epp.toml -D build=... --release`` then ran from the project's own checkout at
  that commit on the same layout.

Leakage recovery (``5_5_leakage.rpt`` and ``5_5_scenes.rpt`` of the make signoff run, equal to those of
run leakage-floors)::

  SLVT to LVT: 7077; to RVT: 9393; kept for a slack floor: 13674, for the electrical count: 0
  mode   corner check            before      after
  func   SS     setup             19.29      19.29
  func   SS     hold              21.17      21.17
  func   FF     setup            173.92     173.92
  func   FF     hold              11.38      11.38
  shift  SS     setup           5046.51    5046.51
  shift  SS     hold              21.17      21.17
  shift  FF     setup           5533.15    5533.15
  shift  FF     hold              11.38      11.38
  losses: none

Figures of the make signoff run (runs/signoff.csv holds them)

  ================================  ============================================
  item                              result
  ================================  ============================================
  setup slack, SS, both modes       +19.3 ps (func, into u_cross_matrix)
  hold slack, FF and SS             +11.4 ps (FF), +21.2 ps (SS)
  static drop, VDD and VSS          0.82% and 1.52% (at most 2.5%)
  DRC, LVS, routing                 no marker beyond a stock block's, clean, 0
  power on the workload, SS         76.27 mW, 1.91 mW of it leakage
  cells                             77,848 synthesized, 88,037 placed
  Vt mix                            RVT 81.30%, LVT 13.93%, SLVT 4.77%
  bench, coverage, mutants          16 of 16, 99.6% lines, 27 of 30 and 17 of 20
  die                               230.688 x 144.180 um, 1.60:1
  ================================  ============================================

Project checks of the same run: floorplan check 38 of 38, layout checks pass (SS setup +15.80 ps and FF
hold +10.65 ps on the routed layout before the later stages, on the router's extraction), equivalence
of the routed netlist and of the final netlist both EQUIVALENT, four-state reset run PASS on the RTL and
the netlist, hand-off constraints check PASS in both modes (slacks equal to the modes' own constraints,
every port constrained), Vt mix PASS, scan shift through 64 chains of 269 to 316 flip-flops PASS, clock
report by sink group (chclk skew 15.9 ps at SS over all registers). Sign-off's port skew is at most
7.5 ps (chclk at FF) against 34.5 ps.

Before and after the recovery, by sign-off
  The same layout before the recovery stage and after it, sign-off's power, slack and corners checks in
  runs of their own (run leakage-floors): leakage at SS 2.259 mW before and 1.910 mW after, total power
  77.34 and 76.27 mW, and each mode's worst setup and hold at SS and FF unchanged. Release 1.0's
  recovered layout leaked 2.003 mW.

Verdict of the release run
  ``signoff run signoff/epp.toml -D build=... --release`` on the layout of the make signoff run, from the
  project's own checkout at commit 9fcc232 (so that the lock is compared), took 37 minutes::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 102 s
    PASS  size         2 of 2 items passed, 107 s
    PASS  grid         7 of 7 items passed, 118 s
    PASS  structure    6 of 6 items passed, 124 s
    PASS  design       14 of 14 items passed, 142 s
    PASS  macros       11 of 11 items passed, 176 s
    PASS  bench        16 of 16 items passed, 197 s
    PASS  crossings    7 of 7 items passed, 346 s
    PASS  coverage     3 of 3 items passed, 381 s
    PASS  equiv        6 of 6 items passed, 386 s
    PASS  parasitics   3 of 3 items passed, 554 s
    PASS  electrical   13 of 13 items passed, 554 s
    PASS  slack        42 of 42 items passed, 589 s
    PASS  corners      11 of 11 items passed, 595 s
    PASS  lvs          7 of 7 items passed, 778 s
    PASS  gatesim      24 of 24 items passed, 1061 s
    PASS  mutants      2 of 2 items passed, 1194 s
    PASS  power        4 of 4 items passed, 1212 s
    PASS  routing      6 of 6 items passed, 1342 s
    PASS  drc          3 of 3 items passed, 1352 s
    PASS  rtl          7 of 7 items passed, 1373 s
    PASS  ir           2 of 2 items passed, 1479 s
    PASS  exceptions   3 of 3 items passed, 2217 s
    PASS  constrained  19 of 19 items passed, 2218 s
    PASS  clocks       16 of 16 items passed, 2218 s
    PASS  sdc          23 of 23 items passed, 2219 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS epp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  Every check that applies passed under the release bars, and the figures equal the record that the make
  signoff run wrote (record, 18 of 18).

  The recovery stage's own per-scene figures on this layout against the release run's slack items (the
  least of the setup, output setup and recovery items, or of the hold, output hold and removal items):

  ============  =====================  =====================
  mode, corner  stage setup, hold      sign-off setup, hold
  ============  =====================  =====================
  func, SS      +19.29, +21.17 ps      +19.29, +21.17 ps
  func, FF      +173.92, +11.38 ps     +173.92, +11.38 ps
  shift, SS     +5046.51, +21.17 ps    +5046.5, +21.17 ps
  shift, FF     +5533.15, +11.38 ps    +5533.1, +11.38 ps
  ============  =====================  =====================

Pictures
  ``release-1.1.png`` (0.5 um a pixel) and ``release-1.1-large.png`` (0.19 um a pixel), the routed layout
  without its supply, reduced to 48 colours with ImageMagick's convert. They look as release 1.0's, since
  the wiring is the same.

Not run
  The drc check runs its deck on 72 of the die's 360 windows, as it draws them. The views are not judged
  by sign-off at this level. The hand-off constraints are judged by the project's own check, the SPEF
  view is read back by that check and by the clock report, and the Liberty views are not read back
  (they are since, on a rebuild of this layout: run timing-views).
