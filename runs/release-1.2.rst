release-1.2
===========

Release 1.2 of the block is release 1.1 with ECO 1: the residuals of a codeword's first two bits take
the previous codeword's last two hard decisions when that codeword ended on the lane in the cycle just
before (specification, Residual; design review C3, E1 and E2). Release 1.1 (commit 9fcc232) is the
frozen base: its RTL, model, bench, cases and flow scripts are unchanged, and ``make`` still rebuilds its
database. The RTL, model, case generator, bench and model tests of ECO 1 are patches in ``eco/eco1``,
which ``make eco1-source`` applies to a copy under ``build/eco1/src``, and the ECO itself is a scripted
stage on release 1.1's final database (``eco/eco1/plan.py`` and ``eco/eco1/layout.tcl``).

Runs
  ``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit 8e4d9a4 at eight threads in
  120 minutes: release 1.1 from synthesis to GDS and its views, ECO 1 (patched copy, synthesis, the ECO
  stage, the base flow's ECO stage, finish and views), the project's checks on both layouts and one whole
  sign-off run on each, one at a time. Every step passed: ``epp`` SIGNOFF PASS with 27 checks passing,
  ``epp_eco1`` SIGNOFF PASS with 28 (lock not applicable in both, since that checkout has no lock beside
  it). The ECO's final DEF equals, byte for byte, the one the same stage wrote in the working build, so
  the ECO stage repeats exactly. The release commit adds the record (``runs/signoff.csv``, rows of
  ``epp_eco1``) and documents only.

The ECO
  The patched RTL is synthesized as release 1.1's RTL is (``make eco1-synth``). Its register set against
  the frozen netlist gives the difference: two registers added, ``g_track[t].u_residual.zero_start_q``
  (the lane did not end a codeword in the previous cycle), and none missing. The planner copies each new
  register's fan-in cone from the resynthesized netlist (one OR gate of the formatter's valid and last
  flags), and applies the RTL patch's two rules to the frozen netlist:

  - The first-beat flag (``u_formatter.fmt_first[t]``) feeds the on-track sums through the own lane's
    new flop and the intertrack sums through the partner lane's. Each sink of the flag's buffer tree is
    classed by the registers it reaches (``on_sum_q``, ``inter_sum_q``, or anything else, scan pins
    included, which keeps the plain flag). The tree's inverter on the flag's register becomes one NOR
    gate of the flag and the lane's end per class, buffers and gates that feed both classes are cloned
    once per class, and a buffer whose subtree feeds one class takes that class's flag at its input.
  - The partner history's enable pins move from the own lane's valid tree to the partner lane's, each to
    the net of the same polarity whose driver stands nearest.

  Per track, 16 and 15 pins take a masked flag, 3 and 4 cells are cloned, and 5 enable pins move; 15
  cells are added in all and none is removed (``plan.txt``). New cells start at the mean place of their
  neighbours (the masks beside their loads, each new flop beside the masks it feeds, its data gate
  beside the formatter's flags) and are legalized with every placed cell locked. Each new flop takes the
  clock leaf of its unit's nearest register and goes into the chain of the nearest chclk flop, ahead of
  it (chain 33, 316 and then 317 flip-flops). Only nets whose pins changed are routed again.

Timing of the ECO
  The first pass (plain RVT masks and the synthesized flops) missed setup at SS by 36.8 ps: the new flop
  started the first-beat path 40 ps after the flag's register, and a masking AND gate drove 11 loads
  where release 1.1's inverter drove 5. A second structure put the mask into the flag tree's first
  inverter (a NOR gate) and made the new flops and the NOR gates SLVT, which left -4.05 ps. The stage
  then gives the first-beat paths their slack back by flavour alone (``repair_timing -sequence
  vt_swap`` on the new cells, the flag registers and the logic in front of the residual units'
  registers, every other cell held, aiming 1 ps above release 1.1's worst setup at SS), steps each new
  cell back to RVT where every scene's floor still holds, and gives a scene whose worst setup stays under
  its floor faster flavours along its worst path. The stage's own table, in the router's session
  (``patched.rpt``)::

    release 1.1, extracted                     setup_ps    hold_ps
      func_slow                                   19.29      21.11
      func_fast                                  158.43      11.19
      shift_slow                                5047.45      21.11
      shift_fast                                5533.27      11.19
    after the edits                               -4.05 (func_slow setup)
    after the flavour repair of the first-beat paths
      func_slow 19.29, func_fast 158.43, shift_slow 5047.25, shift_fast 5533.19
    after faster flavours on the worst paths of scenes under their floor
      func_slow 19.29, func_fast 158.43, shift_slow 5074.41, shift_fast 5541.95
    flavour: rebuffer8498 BUFx3_ASAP7_75t_R -> BUFx3_ASAP7_75t_L
    floors held: yes

  The shift mode's worst setup had fallen by 0.20 ps (ring_shift into ``u_config_ring.shadow[4]``),
  because the router moved wires beside the rerouted nets and loaded the ring_shift buffer tree more
  (rebuffer4480, 8497 and 8498 slower by 0.07, 0.06 and 0.03 ps); one LVT buffer on that tree took it
  back. Of the 15 new cells 6 are RVT, 2 LVT and 7 SLVT (the two new flops, the four NOR gates and one
  inverter clone): those lie on the first-beat path, which had 20 ps of slack before the ECO. The base
  flow's ECO stage then found nothing to repair.
  The two first structures are rows eco1-and-mask and eco1-nor-mask of ``runs/runs.csv`` (the stage's
  own table after the edits, before any repair, in the router's session).

Verification of ECO 1
  The copy's cases are generated from the patched model; its bench (release 1.1's, reading the copy's
  case folder) passes on the patched RTL, so the patched model and RTL agree bit for bit on all 17 cases.
  The new cases join existing runs (``gaps,read_gaps``, ``selector,back_to_back``,
  ``ch_reset,start_rules``), so the bench keeps its twelve runs (3.7 s together). For every directed
  codeword the generator asserts that the previous decisions were taken or counted as 0 as planned, and
  that the other rule would change the outcome where the case relies on it. The patched bench and cases
  on release 1.1's RTL (a scratch configuration, ``--only design,bench``)::

    FAIL  bench        9 of 16 items passed
            fail run/case=selector,back_to_back: BENCH FAIL 147 errors (selector 0, back_to_back 147)
            fail run/case=gaps,read_gaps: BENCH FAIL 147 errors        (gaps 13, read_gaps 134)
            fail run/case=ch_reset,start_rules: BENCH FAIL 72 errors   (ch_reset 0, start_rules 72)
            fail run/case=workload: BENCH FAIL 8 errors (and config 6, deskew_large 1, ring_reset 1)
    ERROR cycle 3311: track 0 beat 128 (codeword 2 beat 0) mismatch: got first 1 status 1 bits 5 rel eb6f9,
          expected first 1 status 1 bits 5 rel eb6ea

  Release 1.1's own configuration still passes 16 of 16 on the frozen RTL, bench and cases. The model's
  tests on the copy pass (177), and the 10 new ones fail on the unpatched model. On the patched RTL the
  mutants are 27 of 30 and 17 of 20 (bars 26 and 14), the same six survivors as release 1.1's, and
  coverage is 99.6% of lines and 99.4% of branches. The draw takes no mutant from ECO 1's lines, so 11
  were applied by hand and run on the bench: 10 fail it, and the eleventh (the last flag left out of the
  lane's end) is equivalent, since a framed beat just before a codeword's first beat is always its
  lane's beat 63. Three of the ten are caught by one pair of codewords in ``start_rules`` only.

The array reads (design review G1)
  Release 1.1 decodes the deskew prefetch read and the formatter's alignment tap by ``case`` with the
  last entry as default, so no read passes an array's end. ``make formal-array-index`` proves by
  induction that from the first reset on, under any inputs, the prefetch head stays below 3 and the tap
  at or below 4 (about 1 s a unit), and ``make formal-array-index-bad`` fails with a trace on a head
  that wraps after a fourth word (step 16) and a window that locks a slot late (step 6). The equivalence
  runs now take the reference's unknowns as they are (``golden_x: free``); release 1.1's routed and final
  netlists and ECO 1's netlist are proved so, and ECO 1 needs no other setting.

Release 1.1 against ECO 1, by sign-off
  Both columns are whole sign-off runs of the make signoff run above (``epp`` on release 1.1's layout,
  ``epp_eco1`` on the ECO layout); the scene table of ``make eco1-scenes`` gives the same figures.

  ================================  ====================  ====================
  item                              release 1.1           ECO 1 (release 1.2)
  ================================  ====================  ====================
  setup, func, SS                   +19.29 ps             +19.29 ps
  hold, func, SS                    +21.17 ps             +21.17 ps
  setup, func, FF                   +173.92 ps            +173.81 ps
  hold, func, FF                    +11.38 ps             +11.60 ps
  setup, shift, SS                  +5046.51 ps           +5073.51 ps
  hold, shift, SS                   +21.17 ps             +21.17 ps
  setup, shift, FF                  +5533.15 ps           +5541.81 ps
  hold, shift, FF                   +11.38 ps             +11.60 ps
  power on the workload, SS         76.27 mW              76.24 mW
  leakage, SS                       1.910 mW              1.912 mW
  static drop, worst rail           1.52%                 1.52%
  placed cells                      88,037                88,052
  synthesized cells                 77,848                77,330 (patched RTL)
  Vt mix (RVT, LVT, SLVT)           81.30, 13.93, 4.77%   81.27, 13.93, 4.80%
  scan chains                       64 of 269 to 316      64 of 269 to 317
  ================================  ====================  ====================

  One figure fell: setup at FF in the functional mode, by 0.10 ps, at the write-path output
  ``wps_data[20]``. The path is the same cell for cell. Its output budget counts from the register
  clock pin nearest the mean clock arrival, and once the ECO's two flops joined the tree another
  register was nearest, 0.11 ps earlier (``make eco1-scenes``: reference -0.11 ps, no loss beyond it).
  It could be held only by moving the clock tree, which the frozen configuration keeps. The functional
  setup at SS is the same path into ``u_cross_matrix.joint_metric[427]`` as in release 1.1, 0.0006 ps
  apart. The shift mode's setup rose by 27 ps at SS, through the LVT buffer on the ring_shift tree.

  The frozen check (``frozen``, 7 of 7): cells added 15, removed 0, resized 42, moved 0, nets rerouted
  42; ports, pins, pin order, outline and placement unchanged, and the clock tree unchanged but for the
  two new flops, which its ``except`` names. The 42 resized cells change flavour only (21 LVT to SLVT,
  19 RVT to LVT, one SLVT to LVT and one LVT to RVT), among them ``u_formatter.fmt_first[0]`` (RVT to
  LVT) and ``rebuffer8498``; 26 of them are full adders and inverters of the residual units' sums.

Views
  ``make eco1-views`` writes the hand-off views from the ECO's final database as release 1.1's are
  written. ``make eco1-check-lef``::

    cmp build/flow/views/epp.lef build/eco1/views/epp.lef && echo "eco1-check-lef: the LEF equals release 1.1's"
    eco1-check-lef: the LEF equals release 1.1's

  ``make eco1-check-handoff-sdc`` passed in both modes (slacks equal to the modes' own constraints, every
  port constrained), and ``make eco1-check-timing-views`` passed (842 port bits in each view, 4,936
  tables at both corners, FF faster than SS on all 1,576 delay tables, 0.50 to 0.81 times).

Project checks on the ECO layout (make signoff)
  Scene table: no loss beyond the port reference's move. LEF equal to release 1.1's. Equivalence of the
  ECO netlist with the patched RTL: EQUIVALENT (the equivalence checker, patched synthesis stages as hints). Four-state
  reset run: XCHECK PASS on the patched RTL and on the ECO netlist. Vt mix: PASS. Scan shift through 64
  chains of 269 to 317 flip-flops (19,880): SCAN SHIFT PASS. Clock report by sink group at SS and FF.
  Hand-off SDC and timing views checks: PASS.

Verdict of the release run
  ``signoff run signoff/epp_eco1.toml -D build=... -D flow=... --release`` on the layout of the make
  signoff run, from the project's own checkout at commit fe8cc1d (so that the lock is compared), took 22
  minutes::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 62 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  size         2 of 2 items passed, 87 s
    PASS  structure    6 of 6 items passed, 103 s
    PASS  macros       11 of 11 items passed, 119 s
    PASS  design       14 of 14 items passed, 136 s
    PASS  bench        16 of 16 items passed, 151 s
    PASS  crossings    7 of 7 items passed, 271 s
    PASS  parasitics   3 of 3 items passed, 329 s
    PASS  electrical   13 of 13 items passed, 330 s
    PASS  slack        42 of 42 items passed, 349 s
    PASS  corners      11 of 11 items passed, 351 s
    PASS  equiv        6 of 6 items passed, 372 s
    PASS  frozen       7 of 7 items passed, 408 s
            note: clock_tree: frozen.except allows 2 changes
    PASS  coverage     3 of 3 items passed, 414 s
    PASS  lvs          7 of 7 items passed, 575 s
    PASS  mutants      2 of 2 items passed, 632 s
    PASS  routing      6 of 6 items passed, 777 s
    PASS  gatesim      24 of 24 items passed, 790 s
    PASS  drc          3 of 3 items passed, 862 s
    PASS  power        4 of 4 items passed, 881 s
    PASS  rtl          7 of 7 items passed, 953 s
    PASS  ir           2 of 2 items passed, 996 s
    PASS  exceptions   3 of 3 items passed, 1309 s
    PASS  clocks       16 of 16 items passed, 1311 s
    PASS  constrained  19 of 19 items passed, 1311 s
    PASS  sdc          23 of 23 items passed, 1312 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS epp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

  Every check that applies passed under the release bars, the frozen check included, and the figures
  equal the record that the make signoff run wrote (record, 18 of 18).

Pictures
  ``release-1.2.png`` (0.5 um a pixel) and ``release-1.2-large.png`` (0.19 um a pixel), the routed ECO
  layout without its supply, reduced to 48 colours with ImageMagick's convert (``make eco1-pictures``).
  26,040 pixels of the small picture differ from release 1.1's.

Not run, and weak points
  The drc check runs its deck on 72 of the die's 360 windows, as it draws them. The draw of mutants takes
  none from ECO 1's lines; the hand-applied mutants stand in, and three of them are caught by one pair of
  codewords only. The ECO's scene table allows a port path's figure to fall by the move of its budgets'
  reference register; it fell by 0.10 ps at one output and by nothing beyond that. Figures that rest on
  the SRAMs' typical-only views are estimates. ``signoff run --release`` refuses ``--record`` ("CI and
  releases compare figures with the record; write it in a run of your own"), so the record is the make
  signoff run's and the release run compares its figures with it.

CI
  ``.ci/run`` passed on a clean clone of commit a74e2f6 with an empty HOME in 18 minutes: release 1.1's
  lock, design, bench, coverage and mutants, the model's tests (161), ECO 1's copy with its model tests
  (177) and its lock, design, bench, coverage and mutants, the array index proof and its bad copies, the
  layout through detailed routing with its checks, the equivalence of the routed netlist and the early
  sign-off run.
