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
