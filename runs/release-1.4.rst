release-1.4
===========

Release 1.4 is the 1.6 GHz grade: release 1.2's block (the frozen RTL with ECO 1's patch,
``JOINT_TYPES`` = 2) synthesized afresh for a chclk period of 625.0 ps and laid out in the standard
outline with release 1.2's die, macros, grid and pins, as a drop-in for the standard slot
(specification, Speed grade). Releases 1.2 and 1.3 stay as released. This record holds the runs that
built, checked and signed off the grade beside release 1.1, ECO 1 and the compact derivative.
Release 1.4 is commit 229eb8d (tag ``release-1.4``), which adds this record's results; it changes
only documents from commit 9d5b6b3, on which the run of record ran.

Runs
  The run of record: ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 9d5b6b3, in
  146 minutes, release 1.1 and ECO 1 at eight threads beside the compact derivative at six
  and then the grade at eight. Every project check passed on each of the four layouts (below), and the
  sign-off runs gave ``epp`` SIGNOFF PASS (27 checks passing), ``epp_eco1`` SIGNOFF PASS
  (28), ``epp_compact`` SIGNOFF PASS (27) and ``epp_fast`` SIGNOFF PASS (28), the
  lock not applicable in that checkout. ``make signoff`` ended without a failed target. The record
  they wrote to ``runs/signoff.csv`` adds the rows of ``epp_fast`` and leaves every other row as it
  was; it is the one committed.

  An earlier run of the same target on a clean checkout of commit ed1ee8c gave the same four
  verdicts. Its checkout and log were lost with the machine before the make's exit status had been read,
  so it counts here only for its final DEFs and the grade's netlist, whose hashes had been taken. The
  commits from ed1ee8c to 9d5b6b3 changed documents and the rule of ``make fast-source``, which now also
  writes the grade's functional constraints, and no stage input of any layout. Both runs' final DEFs, and
  the grade's final netlist, by SHA-256::

    equal flow/orfs/results/asap7/epp/base/6_final.def          4d64164db35eb8f6
    equal eco1/orfs/results/asap7/epp/base/6_final.def          c3a5002d5008a0f3
    equal compact/flow/orfs/results/asap7/epp/base/6_final.def  cf3bba54cf7a5a27
    equal compact/flow/orfs/results/asap7/epp/base/6_final.v    f86af2fa337ae9b6
    equal fast/flow/orfs/results/asap7/epp/base/6_final.def     fdc6e8d21a251f1b
    equal fast/flow/orfs/results/asap7/epp/base/6_final.v       f1d9bce5b1d66384

Released builds unchanged
  The scripts' changes for the grade (the pin script's released rectangles and the chain heads nearest
  their pins, both set only by ``flow/fast.mk``) leave the released builds as they were. The final DEFs
  of release 1.1, ECO 1 and the compact derivative above equal those of release 1.3's record run (commit
  54e3a15) byte for byte, and the record run rewrote their rows of ``runs/signoff.csv`` unchanged.

Trials
  Three trials were judged at placement, global route and after routing (record fast-trials, with
  pictures). Trial 1 routed at +7.68 ps at SS but its pins came out 0.070 um long where the released
  M6 pins are 0.069 um, and sign-off's frozen check refused 314 of them. Trial 2 took the released
  rectangles and began each ring_clk chain at its domain's flop nearest its pin, and routed at -0.02 ps
  at a chain head whose hold buffers took 80 ps of its crossing bound. Trial 3, with a setup margin of
  25 ps in the repairs, routed at +21.50 ps with no overflow and no router violation, and its settings
  are the grade's. No RTL retiming was needed.

Grade against release 1.2, by sign-off
  Both columns are whole sign-off runs of the run of record.

  ================================  ====================  ====================
  item                              release 1.2 (ECO 1)   1.6 GHz grade
  ================================  ====================  ====================
  chclk period                      689.6 ps              625.0 ps
  throughput, latency               5.8005 Gb/s, 21       6.4 Gb/s, 21
  die                               33,261 um2            33,261 um2
  setup, func, SS                   +19.29 ps             +21.50 ps
  hold, func, SS                    +21.16 ps             +31.11 ps
  setup, func, FF                   +173.81 ps            +152.05 ps
  hold, func, FF                    +11.60 ps             +10.12 ps
  setup, shift, SS                  +5073.51 ps           +5115.40 ps
  setup, shift, FF                  +5541.81 ps           +5554.60 ps
  clock skew, port skew             14.7, 7.5 ps          22.1, 13.6 ps
  power on the workload, SS         76.24 mW              82.36 mW
  leakage, SS                       1.912 mW              2.008 mW
  static drop, VDD and VSS          0.82%, 1.52%          1.10%, 1.58%
  synthesized cells                 77,330                79,057
  placed cells                      88,052                91,589
  cell area                         14,212 um2            14,594 um2
  utilization of the core           64.8%                 66.0%
  wire length                       621,749 um            640,732 um
  Vt mix (RVT, LVT, SLVT)           81.27, 13.93, 4.80%   76.18, 18.80, 5.02%
  scan chains                       64 of 269 to 317      64 of 267 to 318
  ================================  ====================  ====================

  Hold at FF is below release 1.2's, at ``wpn_data[59]`` into ``u_write_path.stage_data[59]/D``, a
  write-path stage-one register now under its pin, whose input path is short. Leakage is 0.10 mW above
  release 1.2's: the grade keeps more LVT and SLVT cells, and the recovery keeps every scene's worst
  setup and hold. Setup at SS is set by a ring_clk chain head, ``scan_in[33]`` into
  ``u_config_ring.shadow[36]/SI``, under the functional crossing bound of one chclk period.

Leakage and power before and after recovery
  The leakage recovery stage stepped 11,047 SLVT cells to LVT and 11,727 LVT cells to RVT, and kept
  18,535 cells for a slack floor, with every scene's worst setup and hold at SS and FF held
  (``5_5_scenes.rpt``). Sign-off's power check ran on the grade's layout before the stage as well (the
  ECO stage's DEF in place of the final one, ``signoff run signoff/epp_fast.toml --only power`` with an
  output folder of its own) and, in the run of record, on the final layout. Release 1.1's figures are
  the same checks on its layout before and after its recovery (run leakage-floors); ECO 1 then changed
  them to those of release 1.2.

  ====================  ===========  ===========  ===============  ===============  ===========
  at SS, workload       grade,       grade,       release 1.1,     release 1.1,     release 1.2
                        before       after        before           after
  ====================  ===========  ===========  ===============  ===============  ===========
  total power           84.07 mW     82.36 mW     77.34 mW         76.27 mW         76.24 mW
  leakage               2.567 mW     2.008 mW     2.259 mW         1.910 mW         1.912 mW
  ====================  ===========  ===========  ===============  ===============  ===========

  The router's timer, on sign-off's extraction, put the grade's leakage at SS at 2.400 mW before the
  stage and 1.950 mW after it. The recovery saved 0.559 mW by sign-off against 0.349 mW in release 1.1,
  and left 0.096 mW more than release 1.2 has.

  The power check on the layout before the stage, from its report (``--only power``, 9 minutes at
  four threads)::

    PASS  power        4 of 4 items passed, 549 s
    total: 84.07 mW on the run case=workload, mode func, corner SS
    leakage_power_mw 2.567, internal_power_mw 48.33, switching_power_mw 17.17, clock_power_mw 11.41
    SIGNOFF PARTIAL epp_fast (not signed off): 1 passed

  and in the run of record, on the final layout: ``total: 82.36 mW``, ``leakage_power_mw 2.008``.

Pins
  ``scripts/check_pin_places.py`` on the grade's LEF against release 1.2's (``make fast-check-lef``)::

    compared 842 signal pins and 2 supply pins (VDD, VSS) by DIRECTION, USE, SHAPE, PORT and every layer and RECT, as written, with exact decimal equality
    not compared: OBS, which belongs to the layout inside the outline, and the order of the PIN entries
    check_pin_places: PASS, 844 pins equal to the reference (842 signal, 2 supply)

  and on the copy with ``wpn_data[0]`` moved one M5 track east (``make fast-check-lef-bad``)::

    check_pin_places: FAIL, 1 signal pin differs, of 844 pins compared
    pin wpn_data[0]: moved by 0.048 0 um (M5 RECT 21.408 144.096 21.432 144.18 in the reference, M5 RECT 21.456 144.096 21.48 144.18 here)

  Sign-off's frozen check against release 1.2's final layout finds no change of ports, pins or outline.

Spare cells
  61 islands on a 20 um grid, 1,830 cells, 122 flip-flops, 185.9 um2 (1.36% of the cell area at
  placement). ``make fast-spare-list``::

    islands 61, cells 1830, flops 122
    neighbouring islands 19.9 to 20.0 um apart
    spare flops in chains 122 of 122, on a free-running chclk leaf 122 of 122
    spare flops on their nearest leaf 120 of 122, the others 0.8 um at most farther than the nearest
    SPARE_LIST PASS

  and it fails on the copy with the spares taken out of the chains and on the one with a spare's clock
  pin taken off its leaf (``make fast-spare-list-bad``). The scan shift simulation passes through all 64
  chains, and sign-off's equiv, structure and crossings pass on the final netlist.

Project checks (make signoff)
  In the run of record every project check passed on each layout. On the grade's layout
  (``make fast-checks``): floorplan check, layout checks, final-netlist equivalence with the grade's
  RTL (EQUIVALENT), four-state runs on the grade's RTL and netlist (XCHECK PASS), hand-off SDC and
  timing views checks, LEF against release 1.2's and its bad copy, the case generator at 689.6 ps
  against ECO 1's cases and at 625.0 ps failing against them, the spare listing and its two bad copies,
  Vt mix, scan shift through 64 chains and the clock report. Release 1.1's, ECO 1's and the compact's
  checks passed as in release 1.3's record.

  From the same run: the case generator at 689.6 ps equals ECO 1's 17 case folders, and at 625.0 ps
  differs from them in 85 files; ``scripts/vt_mix.py`` on the final layout gives RVT 69,770 (76.18%),
  LVT 17,217 (18.80%) and SLVT 4,602 (5.02%), VT MIX PASS; the scan shift simulation passes through
  64 chains of 267 to 318 flip-flops (20,002 in all); the final netlist is EQUIVALENT to the grade's RTL;
  the layout checks read +27.63 ps setup at SS and +9.89 ps hold at FF by the router's timer on its own
  extraction, with no router violation.

ring_clk latency in the views and in the clock report
  The grade's Liberty views give ring_clk a latency of 133 to 155 ps at SS at a 20 ps edge on the pin,
  and their session's own report 123.4 to 152.0 ps, where ``scripts/clock_report.tcl`` reads 152.9 to
  185.3 ps, a mean of 181.4 ps, at the ring_clk registers. In release 1.2 the two agree. The clock
  report times the functional constraints, whose ``set_driving_cell`` puts a BUFx4 on every input, the
  clock pins included; the views are written without it, as the SoC's driver takes its place. The same
  report on the grade's final layout and SS parasitics with that one line taken out of a copy of the
  constraints reads 123.4 to 151.9 ps, a mean of 148.0 ps, equal to the views' session; chclk's mean
  falls from 235.4 to 225.1 ps. The driving cell costs ring_clk 33 ps because the pin carries 14.3 fF in
  the grade against 1.8 fF in release 1.2 (the views' pin capacitance): the tree builder put the root
  buffer ``clkbuf_0_ring_clk`` (BUFx12f, SLVT) at (85.4, 64.3) um, 85 um east of the pin, where release
  1.2's root (BUFx6f) stands at (2.5, 58.1) um and the compact's at (2.3, 63.2) um. Nothing in the flow
  holds the ring_clk root at its pin. The views are right as written, and the SoC's ring_clk driver
  sees the 85 um of wire as the pin's load. Sign-off's clocks and slack checks pass with the driving
  cell in place; the grade keeps its layout.

  The clock report's lines for all registers at SS, with the functional constraints as they stand and
  with the ``set_driving_cell`` line taken out of a copy::

    as they stand   chclk    pins=18389 insertion_min_ps=191.1 insertion_mean_ps=235.4 insertion_max_ps=246.7 skew_ps=22.6
    as they stand   ring_clk pins=1623  insertion_min_ps=152.9 insertion_mean_ps=181.4 insertion_max_ps=185.3 skew_ps=8.1
    without driver  chclk    pins=18389 insertion_min_ps=183.4 insertion_mean_ps=225.1 insertion_max_ps=236.4 skew_ps=22.6
    without driver  ring_clk pins=1623  insertion_min_ps=123.4 insertion_mean_ps=148.0 insertion_max_ps=151.9 skew_ps=8.0

Verdict of the release run
  ``signoff run signoff/epp_fast.toml --release`` on the grade's layout of the run of record (the
  project's build folders ``fast`` and ``eco1`` linked to that checkout's), from the project's own
  checkout at commit 9d5b6b3 with this record's ``runs/signoff.csv`` (so that the lock and the record are
  compared), took 19 minutes::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    8 of 8 items passed, 172 s
            note: listed with a reason, and not verified: other/u_config_ring.*, other/u_ring_reset.reset_n
    PASS  slack        42 of 42 items passed, 241 s
    PASS  equiv        6 of 6 items passed, 255 s
    PASS  frozen       3 of 3 items passed, 281 s
    PASS  lvs          7 of 7 items passed, 435 s
    PASS  gatesim      24 of 24 items passed, 604 s
    PASS  routing      6 of 6 items passed, 677 s
    PASS  drc          3 of 3 items passed, 708 s
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 713 s
    PASS  power        4 of 4 items passed, 716 s
    PASS  rtl          7 of 7 items passed, 757 s
    PASS  ir           2 of 2 items passed, 853 s
    PASS  sdc          23 of 23 items passed, 1116 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
            note: the design's goal.claimed (6.4) is not judged; this run gives 6.4
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS epp_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

  (lines of the other passing checks left out: placement, grid, size, structure, macros, bench, design,
  parasitics, electrical, corners, coverage, exceptions, constrained, clocks). Every check that applies
  passed under the release bars: the grade's locked limits (chclk at 0.625 ns, throughput at least 6.4
  Gb/s per track), the frozen ports, pins and outline of release 1.2, and the figures of the record that
  the run of record wrote.

Pictures
  ``release-1.4.png`` (0.5 um a pixel) and ``release-1.4-large.png`` (0.19 um a pixel), the routed
  grade's layout without its supply, drawn from the run of record's final DEF and reduced to 32 and 48
  colours with ImageMagick's convert. They differ in no pixel from the pictures of trial 3's build,
  whose final DEF is the same.

  .. image:: release-1.4.png

Not run, and weak points
  - Hold at FF +10.12 ps, 1.5 ps below release 1.2's, and leakage 2.008 mW, 0.10 mW above it.
  - One ring_clk chain (``scan_out[10]``) ends on the ring reset synchronizer's output flop; its path to
    the scan output is listed under the crossings with its reason, and not verified by that check.
  - The grade's case generator checks where an update's copy lands at offsets set for 14.50 cycles a ring
    period; a probe with wider offsets passed, and the cases keep the original ones.
  - The grade's Liberty views give ring_clk a latency of 133 to 155 ps at SS, where the clock report
    reads a mean of 181 ps at the ring_clk registers (traced below).
  - The worst VSS drop, 9.97 mV, lies 0.17 mV above the 9.8 mV that the specification writes for a
    staging corner at release 1.2's power, within the 15.75 mV limit.
  - The layout placed at -39.9 ps at SS before the tree, which no repair precedes; the tree's repair
    recovered it.
  - The recovery's timer differs from sign-off's by up to about 1.4 ps on a port path; the cells behind
    endpoints within 1 ps of a scene's worst keep their flavour.
  - The drc check runs its deck on 72 of the die's 360 windows. Figures that rest on the SRAMs'
    typical-only views are estimates.

CI
  ``.ci/run`` runs the grade's patched copy, model tests, case checks, lock, design and bench at 625.0
  ps, and its layout through detailed routing with its layout checks and early sign-off run, beside the
  standard block's and the compact's steps. It passed on a clean clone of commit 9d5b6b3 with an empty
  HOME in 34 minutes, and on a clean clone of the release commit 229eb8d in 36 minutes, every step
  included.
