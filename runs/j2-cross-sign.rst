j2-cross-sign
=============

The cross-track matrix charging each joint candidate's cross-energy with the sign of its partners'
first decisions, as the specification's cross-track matrix section asks (design review, P6). It was
synthesized and taken through detailed routing, the routed layout checks and the equivalence run, and
compared with commit 2f58042 (the same RTL without the sign) through the same flow. Both layouts ran
with 4 threads, so their figures do not repeat those of the recorded runs, which used 12.

Cause
  The matrix subtracted ``X`` whatever the decisions, so partners with opposite first decisions were
  charged ``X`` where ``-X`` was due.

Trial
  The first form took both lanes' decisions with the metrics (lane 1 widened to six positions, with
  the two-position history of its lambdas) and formed the sign in the adder's cycle. Synthesis placed
  the matrix's worst ideal-clock slack at -90.1 ps, from -57.9 ps. Each decision fans out to every
  type pair and offset of its position, and the sign reached the adder at 340 ps, where the lambdas
  arrive at about 200 ps. It was not kept.

Fix
  Each candidate has its own sign register, loaded a cycle ahead from the decisions in both metric
  units' first stage, with lane 1's positions ``4b - 2`` and ``4b - 1`` from the beat before. When
  the decisions agree, the cross-energy enters the sum as its complement with a carry-in of 1. Its
  path gains one gate, and the worst matrix paths run from ``met_lambda`` again. Latency stays at 21
  cycles.

Figures
  Synthesis figures are its own report, with ideal clocks and wires by fan-out, and its estimate of the
  layout. Layout figures are the flow's stage reports, and the routed ones come from ``make
  layout-checks`` (SS setup and FF hold on the extracted routed layout).

  ====================================  ================  ================
  figure                                2f58042           j2-cross-sign
  ====================================  ================  ================
  synthesized cells                     75,987            77,833
  registers                             19,794            19,878
  synthesized area                      17,761 um2        18,002 um2
  synthesis estimate of the layout      +1.2 ps           +0.8 ps
  matrix worst slack, ideal clocks      -57.9 ps          -51.3 ps
  matrix failing endpoints, ideal       284               425
  matrix TNS, ideal clocks              -6.00 ns          -5.45 ns
  placed SS setup WNS                   -51.9 ps          -20.4 ps
  placed SS setup TNS                   -10.5 ns          -0.13 ns
  after the tree, SS setup WNS          +17.1 ps          +17.2 ps
  global route, SS setup WNS            +13.9 ps          +14.3 ps
  routed SS setup WNS                   +10.3 ps          +13.2 ps
  routed FF hold WNS                    +12.5 ps          +10.0 ps
  router violations                     0                 0
  routed instances (taps, macros)       90,081            91,966
  design area after routing             20,317 um2        20,551 um2
  ====================================  ================  ================

  The sign costs 84 registers (80 sign registers at two joint types, two of lane 1's history and two
  of lane 1's first-stage decisions) and 1,846 cells. Of the 425 failing matrix endpoints at ideal
  clocks, 305 start at a sign register, whose worst is -39.1 ps. The layout checks pass, and the
  routed netlist is proved equal to the RTL. After merging the model and cases of the same change, the
  sign-off command's lock, design, bench, coverage and mutant checks pass (lines 99.6%, branches 99.4%,
  mutants 26 of 30 and 16 of 20, 21 cycles, 5.8005 Gb/s per track), and the model's tests pass.

  Not run: the whole sign-off, the gate-level bench, the extracted multi-corner timing of sign-off, the
  electrical, DRC, LVS and IR drop checks. The figures recorded in ``runs/signoff.csv`` are unchanged.

Report lines::

  first form, matrix worst at ideal clocks
  u_metric0.met_hard[2]$_DFF_P_/CLK -> QN51.7              fan-out 1
  _124374_/A -> Y (BUFx4_ASAP7_75t_R)   266.8             fan-out 17
  _131524_/B -> Y (XNOR2x2_ASAP7_75t_R)     340.4
  u_cross_matrix.joint_metric[897]          slack -90.1

  kept form, routed
  LAYOUT_CHECK router_violations=0 pass
  LAYOUT_CHECK setup_slack_slow=13.24 pass
  LAYOUT_CHECK hold_slack_fast=9.95 pass
