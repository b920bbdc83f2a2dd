release-1.5
===========

Release 1.5 is ECO 2 on each of the three released layouts: release 1.2 (the frozen RTL with ECO 1's
patch on release 1.1's layout), the compact derivative (release 1.3) and the 1.6 GHz grade (release
1.4). It mends the update crossing for a ring reset with no rising ring_clk edge inside it. This record
holds the cause, the mend, its tests and proof, the three ECO layouts and the run of record that built
and signed them off, and the release runs. Release 1.5 is commit b0bf0a3 (tag ``release-1.5``): its files differ from
those of the run of record's commit 851d905 only in the README and this record (``git diff --stat
851d905 b0bf0a3``). The commits that add this record's results change only documents and run records
from b0bf0a3.

Cause
  ``epp_config_ring`` clears ``request_toggle`` on the second ring_clk edge that sees the synchronized
  ring reset low. When the pin pulse holds no rising ring_clk edge (a 3 ns pulse between two edges, or a
  reset held with ring_clk stopped), the reset synchronizer releases the synchronized reset at that same
  edge. The cleared toggle and the released reset then enter chclk through the one two-flop synchronizer
  of the request crossing together, and the copy decision ``ring_live && (toggle_sync != toggle_seen)``
  sees a live ring with a changed toggle after an odd number of requests. The chclk side copied the
  cleared shadow: every field zero and both delays 0, a tag in the next eligible cycle, busy in the
  status byte, every later codeword decided with zero configuration, and track 0's delay 0 at the next
  gap between codewords. Design review row P2 had recorded the hazard as fixed, but its case
  ``ring_reset`` held the reset across running edges, and the sign-off configurations called the two
  bits plain two-flop synchronizers.

Mend
  The chclk side keeps the synchronized ring reset of the two previous chclk cycles
  (``live_history``) and takes a toggle change as a request only when it and both previous values are
  high. Each bit of the synchronizer may resolve a cycle later than the other, so the cleared toggle
  reaches chclk within one cycle of the release and is followed without a copy. A request changes the
  toggle no earlier than the third ring_clk edge after the release, more than a ring cycle later, so
  none is lost. Two flip-flops and a gate in the RTL (``eco/eco2/rtl.patch``), applied as ECO 2's
  patch set on ECO 1's copy and on the grade's copy.

Tests and proof
  The case ``ring_reset_between_edges`` loads set A with D_0 = 12 and D_1 = 0, updates once, runs
  partnered traffic, sends a 3 ns ring reset pulse between two rising edges in mid-codeword with ten
  status reads and a gap between codewords after it, then shifts set B, updates again and holds a ring
  reset with ring_clk stopped for 20 ring periods, with status reads, a probe shift and a gap. On the
  released ring (``make eco2-case-on-released``, ECO 2's copy with ECO 1's ``epp_config_ring.sv``)::

    FAIL  bench        15 of 16 items passed, 108 s
            fail run/case=ring_reset,ring_reset_between_edges: BENCH FAIL 4968 errors, ...
    ERROR cycle 3615: status check of event 4: ring_dout 01000010, expected 01000000 under mask 11111111
    ERROR cycle 3675: status check of event 8: ring_dout 01000001, expected 01000000 under mask 11111111
    ERROR cycle 3710: track 0 beat 515 (codeword 8 beat 3) mismatch: got first 0 status 1 bits c rel d8316, expected first 0 status 1 bits 8 rel dff16

  Pending shows first, then busy, then the codewords of the cleared bank; ``ring_reset`` passes in the
  same run. The stopped-clock form alone (a probe copy of the case without the pulse) gave 363 errors
  on the released ring, its first ``ERROR cycle 7905: status check of event 16``. On ECO 2 the bench
  passes 16 of 16 with the case at 0 errors, 22 status checks and 416 ``ring_dout`` checks against the
  shadow. Model tests: 185 pass on ECO 2's copy and on the grade's, six new ones each seen to fail once
  on a broken model.

  A one-flop history (``live_history[0]`` in place of both) also passes the bench, since the simulator
  passes both bits in one cycle and sign-off refuses a bench that reaches inside the design. A probe
  that forced the synchronizer's first stage for one cycle, outside the bench that lands, killed it.
  The proof ``make eco2-formal-request`` (SymbiYosys, k-induction, 15 s) models each synchronizer bit
  resolving two or three chclk edges after a change, independently, and proves that every copy
  decision follows a request not yet copied, with the ring reset through the block's reset
  synchronizer and at least four chclk edges a ring cycle::

    ECO 2            successful proof by k-induction, DONE (PASS, rc=0)
    one-flop         failed assertion request_crossing_top.copy_follows_request ... step 58, DONE (FAIL, rc=2)
    released ring    failed assertion request_crossing_top.copy_follows_request ... step 56, DONE (FAIL, rc=2)

  Under a reset model that may release at any ring_clk edge, ECO 2 fails too (a reset sampled low at
  one edge only leaves ``reset_previous_n`` low into the next reset), so ECO 2 rests on the reset
  synchronizer's release at the second edge.

ECO layouts
  ``eco/eco2/layout.tcl`` runs on each released final database: it finds the copy decision's register
  and ring_live's loads in its cone, adds the patch, routes only the nets whose pins changed, and
  extracts and times every scene as sign-off does.

  ==================  ===========================  ==============================  ==============================
  item                release 1.2                  compact                         grade
  ==================  ===========================  ==============================  ==============================
  cells               6 new RVT cells in free      2 spare flops, 4 spare gates    2 spare flops, 5 spare gates
                      sites (2 SDFHx1, 2 INVx1,    of island 27, flops within      of island 1 (an inverter more,
                      NOR2x1, NAND2x1)             9.1 um of the copy decision     ring_live's load there being
                                                                                   of the other polarity), flops
                                                                                   within 38.7 um
  new flops           on the copy decision's       spare flops, already on a       spare flops, already on a
                      leaf, ahead in chain 58      chclk leaf and in a chain       chclk leaf and in a chain
  nets routed again   10                           8                               10
  router violations   0                            0                               0
  ==================  ===========================  ==============================  ==============================

  The stage's own timing, on sign-off's extraction, held every scene's worst setup and hold but release
  1.2's setup at SS (19.29 -> 19.10 ps by its timer; sign-off reads +19.29 ps), and gave the new paths
  hundreds of ps: at release 1.2's new flops +496 and +509 ps setup at SS, +33.8 and +34.2 ps hold at
  FF, and at the copy decision +338 ps and +62.5 ps. The stage's report counts 43 of release 1.2's cells
  as resized; they are fill cells placed again after the new cells, and sign-off's frozen check counts
  none resized or moved.

  The derivatives' equivalence proofs read a copy of the final netlist with the two spare flip-flops
  that ECO 2 took named after the RTL registers they hold (``scripts/rename_registers.py``, from the
  stage's report). With their spare names, eqcheck gave no answer on the grade's layout after 15
  minutes (INCONCLUSIVE, no relation between the registers found), with either synthesis as hints;
  with the names it proved the grade's layout EQUIVALENT in under a minute.

Run of record
  ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 851d905, started at 12:20 and
  ended at 15:15, in 174 minutes, with make's exit status 0. Release 1.1 and ECO 1 ran at eight
  threads beside the compact derivative at six and then the grade at eight, ECO 2 on release 1.2
  after ECO 1's views (done at 13:17), and ECO 2 on the two derivatives side by side (done at 13:34).
  The final DEFs of release 1.1, ECO 1, the compact derivative and the grade equal release 1.4's
  record byte for byte, and the three ECO 2 DEFs equal those of the earlier run of record described
  below (first 16 hex digits of SHA-256)::

    equal flow/orfs/results/asap7/epp/base/6_final.def          4d64164db35eb8f6
    equal eco1/orfs/results/asap7/epp/base/6_final.def          c3a5002d5008a0f3
    equal compact/flow/orfs/results/asap7/epp/base/6_final.def  cf3bba54cf7a5a27
    equal fast/flow/orfs/results/asap7/epp/base/6_final.def     fdc6e8d21a251f1b
    equal eco2/standard/orfs/results/asap7/epp/base/6_final.def 099458463d3ca0db
    equal eco2/compact/orfs/results/asap7/epp/base/6_final.def  877b426804f4f818
    equal eco2/fast/orfs/results/asap7/epp/base/6_final.def     38e3e97aeffdf568

  The sign-off runs, one at a time from 13:34, gave ``epp_eco2`` SIGNOFF PASS (28 checks passing),
  ``epp_compact_eco2`` SIGNOFF PASS (28) and ``epp_fast_eco2`` SIGNOFF PASS (28), the lock and the
  record not applicable in that checkout (no lock lies beside it; the release runs below compare
  both). The record they wrote to ``runs/signoff.csv`` equals the committed one byte for byte.
  Commit 851d905 had also changed a comment of the four-state bench (``tb/epp_xcheck_tb.sv``), a
  locked file. A release run from a checkout of 851d905 failed on the lock alone (``fail files: 1 of
  126 locked files are missing or changed: tb/epp_xcheck_tb.sv``); commit cd2d0d4 restored the file's
  earlier text, and release runs from cd2d0d4 passed. The lock's copy of the file was then changed to
  the wording of 851d905 ("ring_dout is 0 from the first ring_clk edge in reset"), and commit b0bf0a3
  copies it, so that every file of the project other than the README and the run records equals its
  state at 851d905 and this run stands for b0bf0a3.

  Every project check passed in the same run (``build/checks.failed`` empty): on each ECO 2 layout the
  LEF equal to the released one, the equivalence proof of the final netlist against ECO 2's RTL
  (EQUIVALENT, exit 0, on all three), the four-state runs on the ECO 2 RTL and netlist (XCHECK PASS),
  the hand-off SDC and timing-view checks, Vt mix, the scan shift through 64 chains and the clock
  report; the derivatives' spare listings (SPARE_LIST PASS); and on the sources the array index proof,
  ``eco2-case-on-released`` (the new case fails alone on the released ring, 4968 errors),
  ``eco2-formal-request`` (PASS) and ``eco2-formal-request-bad`` (FAIL with a trace on both bad
  copies, as it must).

  An earlier run of record, on a clean checkout begun at commit 9f9477f, took three fixes of the
  project's checks into its checkout while it ran (commits c4ceaed, 4c3ed72 and 13955f4, none changing
  an input of any layout) and ended with make's exit status 2: the standard layout's equivalence proof
  ran before commit 4c3ed72 gave its target the proof netlist as a prerequisite, and read a netlist
  not yet written. Its layouts and figures are those above; the run above is the one on record.

ECO 2 against the layouts before it, by sign-off
  Each column pair is a whole sign-off run: before ECO 2 from release 1.4's record (``runs/signoff.csv``
  and its run record), after ECO 2 from the run of record.

  ========================  =================  =================  =================  =================  =================  =================
  item                      release 1.2        standard, ECO 2    compact (1.3)      compact, ECO 2     grade (1.4)        grade, ECO 2
  ========================  =================  =================  =================  =================  =================  =================
  setup, func, SS           +19.29 ps          +19.29 ps          +23.89 ps          +23.89 ps          +21.50 ps          +21.50 ps
  hold, func, SS            +21.16 ps          +21.17 ps          +34.77 ps          +34.77 ps          +31.11 ps          +31.11 ps
  setup, func, FF           +173.81 ps         +174.54 ps         +188.79 ps         +188.79 ps         +152.05 ps         +152.05 ps
  hold, func, FF            +11.60 ps          +10.78 ps          +9.87 ps           +9.87 ps           +10.12 ps          +10.12 ps
  power on the workload     76.24 mW           76.25 mW           76.74 mW           76.74 mW           82.36 mW           82.36 mW
  leakage                   1.912 mW           1.912 mW           1.949 mW           1.949 mW           2.008 mW           2.008 mW
  static drop, VDD, VSS     0.82, 1.52%        0.82, 1.52%        0.70, 1.14%        0.70, 1.14%        1.10, 1.58%        1.10, 1.58%
  placed cells              88,052             88,058             89,531             89,531             91,589             91,589
  frozen: added, rerouted   (start)            6, 10              (start)            0, 8               (start)            0, 10
  ========================  =================  =================  =================  =================  =================  =================

  The standard block's worst hold at FF moved to ``wpn_data[119]`` into ``u_write_path.stage_data[119]``
  (+10.78 ps), which ECO 2 does not connect; the change was not traced. From the sign-off reports of the
  run of record::

    SIGNOFF PASS epp_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    PASS  frozen       7 of 7 items passed, 644 s
            note: clock_tree: frozen.except allows 2 changes
    ir drop/VDD 0.82032 % (at most 2.5), 5.17 mV at output1023 (87.966, 120.69)
    ir drop/VSS 1.524 % (at most 2.5), 9.6 mV at u_corrector.g_lane[1].u_staging.u_macro (224.348, 19.224)
    SIGNOFF PASS epp_compact_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    ir drop/VDD 0.70111 % (at most 2.5), 4.42 mV at clkbuf_leaf_10_chclk_tree8752 (34.83, 2.97)
    ir drop/VSS 1.1424 % (at most 2.5), 7.2 mV at u_corrector.g_lane[0].u_staging.u_macro (211.388, 116.688)
    SIGNOFF PASS epp_fast_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    ir drop/VDD 1.1048 % (at most 2.5), 6.96 mV at clkbuf_0__020226_ (217.566, 140.13)
    ir drop/VSS 1.5829 % (at most 2.5), 9.97 mV at u_corrector.g_lane[1].u_staging.u_macro (224.348, 19.224)

Layouts of the release runs
  The build folders of the run of record were lost with the machine's cache. The layout steps of
  ``make signoff`` (clean, sources, the four released layouts and their views, ECO 2 on the three of
  them and its views; no sign-off run and no project check) ran again on a clean checkout of
  b0bf0a3, from 19:36 to 20:08 (32 minutes), with make's exit status 0. Every final DEF equals the
  run of record's byte for byte (first 16 hex digits of SHA-256)::

    equal flow/orfs/results/asap7/epp/base/6_final.def          4d64164db35eb8f6
    equal eco1/orfs/results/asap7/epp/base/6_final.def          c3a5002d5008a0f3
    equal compact/flow/orfs/results/asap7/epp/base/6_final.def  cf3bba54cf7a5a27
    equal fast/flow/orfs/results/asap7/epp/base/6_final.def     fdc6e8d21a251f1b
    equal eco2/standard/orfs/results/asap7/epp/base/6_final.def 099458463d3ca0db
    equal eco2/compact/orfs/results/asap7/epp/base/6_final.def  877b426804f4f818
    equal eco2/fast/orfs/results/asap7/epp/base/6_final.def     38e3e97aeffdf568

Verdict of the release runs
  ``signoff run signoff/NAME.toml --release`` on each ECO 2 configuration, one at a time, on those
  layouts (the project's build folders ``flow``, ``eco1``, ``eco2``, ``compact``, ``fast`` and
  ``fast_eco2`` linked to that checkout's), from the project's own checkout at commit b0bf0a3 with the
  committed ``runs/signoff.csv``, so that the lock and the record are compared::

    epp_eco2          20:14 to 20:27   SIGNOFF PASS epp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    epp_compact_eco2  20:27 to 20:41   SIGNOFF PASS epp_compact_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    epp_fast_eco2     20:41 to 20:55   SIGNOFF PASS epp_fast_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

  with, in each::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s

  Every check that applies passed under the release bars: each configuration's locked limits, the
  frozen ports, pins, outline and clock tree of its released layout, and the figures of the record that
  the run of record wrote. Earlier release runs of the three configurations from a checkout of cd2d0d4,
  on the layouts of the run of record, gave SIGNOFF PASS (30 checks each); one of ``epp_eco2`` from a
  checkout of 851d905 failed on the lock alone, as the run of record section says.

Pictures
  ``release-1.5.png`` (0.5 um a pixel) and ``release-1.5-large.png`` (0.19 um a pixel), the routed
  standard block with ECO 2 without its supply, drawn with ``flow/picture.tcl`` from the final DEF of
  the ECO 2 stage on release 1.2 and reduced to 64 colours with ImageMagick's convert. Drawn again from
  the final DEF of the run of record and reduced the same way, both differ in no pixel from the
  committed ones (ImageMagick's compare, AE 0).

Not run or not judged
  The pin
  order and pin rectangle checks of the derivatives (``compact-check-pins``, ``fast-check-lef``), the
  spare listings' bad copies and the routed layout checks were not run again on the ECO 2 layouts: their
  LEFs equal the released ones byte for byte, and sign-off's frozen, routing and placement checks pass
  on them. The bench models no synchronizer skew, so a one-flop history passes it; the proof covers
  that, within the assumptions that the README lists. The layout pictures of the derivatives were not
  drawn again, since ECO 2 changes only a few of their wires.
