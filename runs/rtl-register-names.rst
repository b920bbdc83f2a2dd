rtl-register-names
==================

The formatter's alignment history and beat counts as packed vectors indexed from 0, on commit
64356f6, and the sign-off configuration without its ``[[retimed]]`` entry for the formatter, the top's
``frame_error`` and the configuration ring's ``framing``. The rtl check ran with ``--only rtl`` on the
layouts of both RTL versions.

Cause
  With the exception removed, the rtl check failed on the layout of the frozen RTL. The history was
  declared with a packed range of ``[4:1]`` in an unpacked array of two. The netlist keeps bits 1 to
  4, but the check numbers the RTL's bits from 0, so ``history_valid[t][0]`` stood only in the RTL,
  ``history_valid[t][4]`` only in the netlist, and bits 1 to 3 were paired with the neighbouring
  stage of the history. The beat counts, an unpacked array of two 6-bit words, appeared under the
  same names on both sides of the report and stayed unpaired. The report alone does not tell whether
  their names or their wrongly paired inputs kept them apart. Every register downstream of the tap
  then differed: the codeword flags, partner and sequence bits, the formatter's outputs,
  ``frame_error`` and the ring's sticky ``framing`` flags.

Fix
  ``history_valid`` is now ``[1:0][3:0]``, ``history_beat`` is ``[1:0][3:0][52:0]`` and ``beat_count``
  is ``[1:0][5:0]``, all packed and indexed from 0. Tap 1 reads stage 0 and tap 4 reads stage 3, as
  before. ``history_beat`` had no point in the report, and it was packed for the same indexing. The
  names of ``frame_error`` and ``framing`` were not changed, and the check pairs them now. No change
  to the synthesis script was needed, since the netlist already kept every register name.

Figures
  The rtl check passes with no exception. 88 of 61,452 compare points rest on 20,000 random cycles,
  all of them in the matched filters' ``total_q`` registers. The routed netlist is proved equal to
  the RTL (``make equivalence``). ``signoff run --only lock,design,bench,coverage,mutants`` passed on
  the new RTL: 99.6% of lines, 99.4% of branches, 27 of 30 mutants caught (90%, at least 85) and
  17 of 20 control mutants (85%, at least 70), latency 21 cycles and 5.8005 Gb/s per track. The
  reference model's tests passed (111). The Vt mix of the final DEF is 73.1% RVT and 11.1% SLVT.

  =====================================  ===================  ===================
  item                                   frozen RTL           packed vectors
  =====================================  ===================  ===================
  cells from synthesis                   78,148               78,361
  synthesis area                         18,033.9 um2         18,070.8 um2
  registers                              20,055               20,055
  rtl check                              fail, 5 of 6 items   pass, 7 of 7 items
  registers that differ                  33                   0
  registers with no partner              16 in each design    0
  SS setup, extracted wires              +14.9 ps             +14.2 ps
  FF hold, extracted wires               +5.0 ps              +10.3 ps
  global route over adjusted capacity    7 tracks             2 tracks
  router markers                         0                    0
  cells without taps, fill and SRAMs     87,993               88,246
  their area                             14,294 um2           14,287 um2
  =====================================  ===================  ===================

  The slack figures are from ``make layout-checks``. Synthesis estimated a worst slack before repair
  of -136.5 ps into a metric unit's sums, against -115.1 ps from a window into a matched filter on
  the frozen RTL. The layout's repair closed both. Where the 213 added cells lie in the flat netlist
  was not traced.

Report lines, frozen RTL::

  FAIL  rtl          5 of 6 items passed, 1132 s
          fail registers: 33 of 20086 registers' next states differ from the RTL: u_formatter.fmt_first[0], ...
          note: 16 registers of the RTL have no partner: frame_error[0], u_formatter.history_valid[0][0], u_formatter.history_valid[1][0], u_formatter.beat_count[0][4], ...
          note: 16 registers of the final netlist have no partner: u_formatter.beat_count[0][0], u_formatter.beat_count[0][1], ...

Report lines, packed vectors::

  PASS  rtl          7 of 7 items passed, 922 s
          note: not a full proof: 88 of 61452 compare points rest on 20000 random cycles (g_track[0].u_matched_filter.total_q[0][10], ...)

Not run
  No whole sign-off run, and none of its timing, layout, IR drop or DRC checks, was run on the new
  layout. Both layouts were built with four threads, not the Makefile's default of twelve. The
  figures of the frozen RTL come from a rebuild of that RTL, whose layout checks gave the slack of
  j2-pdn-stacks. The mutant draw left six survivors, all outside the formatter (syndrome bins, the
  deskew SRAM wrapper, the window and the matched filters), within the locked bars.
