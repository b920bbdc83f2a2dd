timing-views
============

A check run on the hand-off timing views: ``make check-timing-views`` and ``make check-timing-views-bad``
(``scripts/check_timing_views.py``), on a rebuild of the release 1.1 layout.

Cause
  The release record lists the Liberty views as not read back. A timing view written with both corners
  loaded takes the slow clock-to-output into the fast view, which hides hold misses at the top. The
  views are written one corner a session (integration notes, Hand-off views), but nothing showed that
  the files bear it out, or that they read outside the session that wrote them.

What the check does
  Both views are parsed as Liberty in full (one library, one cell ``epp``, every table's value count
  against its template), each is read alone in a fresh OpenROAD session, which must report no warning or
  error, every port bit of the hand-off netlist must be a pin of each view with its direction, both views
  must time the same pins against the same clock pins with the same arc kinds, and every delay table
  (clock-to-output and clock-tree arcs, early and late) must be faster at FF than at SS at each point of
  the SS table that lies within the FF table's range. The two views have their own index points, so the
  FF value is interpolated linearly between its own points. A file that cannot be read, a timer that
  does not run or a table that cannot be compared fails the check.

Layout
  ``make views THREADS=8`` in the project's checkout at commit 5278876, from an empty build folder, in 22
  minutes. The Vt count of the netlist equals release 1.1's (71,573 RVT, 12,265 LVT, 4,199 SLVT of 88,037
  cells), and CI at the same commit gave the release's routed figures (layout checks: SS setup +15.80 ps,
  FF hold +10.65 ps). No sign-off run was made on this rebuild; the views were not compared with the
  release build's files byte for byte, since those were not kept.

Result (``build/flow/timing_view_check/report.txt``)::

  CHECK_TIMING_VIEWS PASS parse: SS view build/flow/views/epp_ss.lib: library epp_slow, 842 pins, 4936 tables
  CHECK_TIMING_VIEWS PASS parse: FF view build/flow/views/epp_ff.lib: library epp_fast, 842 pins, 4936 tables
  CHECK_TIMING_VIEWS PASS session: SS view: exit 0, 0 warnings or errors, cells 1, pins 862
  CHECK_TIMING_VIEWS PASS session: FF view: exit 0, 0 warnings or errors, cells 1, pins 862
  CHECK_TIMING_VIEWS PASS ports: SS view: 842 netlist port bits, 0 missing, 0 not in the netlist, 0 of another direction
  CHECK_TIMING_VIEWS PASS ports: FF view: 842 netlist port bits, 0 missing, 0 not in the netlist, 0 of another direction
  CHECK_TIMING_VIEWS PASS arcs: 4936 tables in each view (hold_rising 892, max_clock_tree_path 4,
    min_clock_tree_path 4, min_pulse_width 4, minimum_period 4, rising_edge 3136, setup_rising 892);
    0 only at SS, 0 only at FF
  CHECK_TIMING_VIEWS PASS delays: 1576 delay tables, 34421 points compared; 0 not faster at FF or not
    comparable; FF over SS from 0.500 to 0.811 (highest at ring_dout[6] from ring_clk, cell_fall: 814.2
    against 1004.0)
  CHECK_TIMING_VIEWS PASS

  At the first point of each table, chclk's clock-to-output runs from 285.4 ps (earliest) to 432.0 ps
  (latest) in the SS view and from 185.7 to 260.2 ps in the FF view.

Bad copies (``make check-timing-views-bad``), each of which the check failed::

  slow_as_fast  the SS view under the FF library's name
    FAIL delays: 1576 delay tables, 41302 points compared; 1576 not faster at FF or not comparable;
      FF over SS from 1.000 to 1.000
  pin_renamed   the FF view with output bit ldpc_t0_bits[3] under another name
    FAIL session: [WARNING STA-1294] ... port ldpc_t0_bits_spare[3] not found.
    FAIL ports: FF view: 842 netlist port bits, 1 missing, 1 not in the netlist
    FAIL arcs: 8 only at SS, 8 only at FF
  cut_short     the first half of the FF view
    FAIL parse: unreadable text at offset 1084642

  A timer that does not exist was also given once: both session checks failed ("the timer did not run").

Whole flow with the check in it
  ``make signoff`` from a clean checkout of commit d571518 at eight threads, in 57 minutes: every stage
  rebuilt to GDS and the views, and every project check passed (floorplan check, layout checks,
  equivalence of the routed and of the final netlist both EQUIVALENT, four-state reset run, hand-off
  constraints check in both modes, timing views check with the figures above, Vt mix, scan shift, clock
  report). Its sign-off run gave SIGNOFF PASS with 28 checks passing (lock not applicable, since that
  checkout has no lock beside it) and record 18 of 18 against ``runs/signoff.csv``: setup +19.29 ps at SS
  (func, into ``u_cross_matrix.joint_metric[427]``), hold +11.38 ps at FF and +21.17 ps at SS, func setup
  at FF +173.92 ps, power 76.27 mW at SS, the figures of release 1.1.

  The verdict of that sign-off run (its lock line, not applicable, left out)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 51 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  structure    6 of 6 items passed, 68 s
    PASS  design       14 of 14 items passed, 92 s
    PASS  macros       11 of 11 items passed, 94 s
    PASS  bench        16 of 16 items passed, 116 s
    PASS  crossings    7 of 7 items passed, 195 s
    PASS  coverage     3 of 3 items passed, 250 s
    PASS  equiv        6 of 6 items passed, 267 s
    PASS  parasitics   3 of 3 items passed, 312 s
    PASS  electrical   13 of 13 items passed, 313 s
    PASS  slack        42 of 42 items passed, 326 s
    PASS  corners      11 of 11 items passed, 330 s
    PASS  lvs          7 of 7 items passed, 401 s
    PASS  routing      6 of 6 items passed, 725 s
    PASS  gatesim      24 of 24 items passed, 744 s
    PASS  drc          3 of 3 items passed, 763 s
    PASS  rtl          7 of 7 items passed, 786 s
    PASS  power        4 of 4 items passed, 792 s
    PASS  mutants      2 of 2 items passed, 838 s
    PASS  ir           2 of 2 items passed, 884 s
    PASS  exceptions   3 of 3 items passed, 1228 s
    PASS  clocks       16 of 16 items passed, 1228 s
    PASS  constrained  19 of 19 items passed, 1229 s
    PASS  sdc          23 of 23 items passed, 1229 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS epp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Picture
  ``timing-views.png``: the routed layout of that make signoff run without its supply, at 0.5 um a
  pixel, reduced to 48 colours with ImageMagick's convert. ImageMagick's compare counts 0 pixels that
  differ from ``release-1.1.png``.

Not run
  The views' figures are not compared with a timing session of the block itself at each corner; the
  check holds the two views against each other and against the netlist. The setup and hold tables are
  parsed and counted but not compared between the corners, since hold constraints need not shrink at FF.
