signoff-extraction
==================

A development run on the layout of release 1.0 (``6_final.odb`` and ``6_final.def`` of the release
build) that compares the router's extraction and timer with sign-off's, and then the stages' new
extraction and per-scene timing with sign-off's slack items of run release-1.0.

Cause
  The ECO and leakage recovery stages extracted the layout with the router's own engine and timed both
  modes at both corners in one session. Summed over the nets, that extraction gave 104.9 pF against
  sign-off's 94.8 pF with the same rules file, and the median net came out 19% heavier. Sign-off's
  extraction log shows what differs::

    [INFO RCX-0436] RC segment generation epp (max_merge_res 50.0) ...
    [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.
    [INFO RCX-0045] Extract 93122 nets, 859612 rsegs, 859612 caps, 1091313 ccs

  It is OpenROAD's own extractor, run on the layout read from DEF with the kit's LEFs, with the via
  resistances of the platform's RC settings on every cut layer and model 0 of ``rcx_patterns.rules``.
  The router's engine splits the same capacitance differently (80.2 pF to ground and 24.7 pF of
  coupling, against 51.5 and 43.3 pF) and no option of it closed the gap: the closest, a context depth
  of one layer, still gave 2.5% more in total and 0.93 to 1.58 times sign-off's figure per net between the
  1st and 99th percentiles (the
  trials are in the tools' log excerpts). The setting that makes the difference is therefore the
  extractor itself.

  The router's timer, given sign-off's own SPEF, agreed with sign-off on register paths to 0.1 ps and on
  hold to 0.4 ps, but budgeted the output ports against their reference register 25.4 ps tighter at SS
  and 16.5 ps at FF, so that its worst setup at SS (3.82 ps at ``wps_data[20]``) was not sign-off's
  (16.05 ps at ``u_cross_matrix.joint_metric[170]``).

Fix
  ``flow/extract.tcl`` reads the DEF into OpenROAD with the kit's LEFs, sets the via resistances from the
  platform's RC settings, and extracts with model 0 of the kit's rules. ``flow/scene_timing.tcl`` times
  one mode at one corner in a session of its own, as sign-off does: the corner's libraries, the clock
  gates' arcs without their enable conditions (``flow/seq_timing_view.py``, whose copies equal the ones
  that sign-off writes), the parasitics before and after the constraints, propagated clocks, on-chip
  variation, recovery and removal checks and clock gating checks. The ECO and recovery stages and the
  views' SPEF use the first, and the recovery stage is judged before and after by the second.

Figures
  The new extraction of ``6_final.def`` equals sign-off's ``SS.spef`` of run release-1.0 line for line,
  its date aside. The per-scene timing on it gives sign-off's slack items exactly (worst setup is the
  least of the setup, output setup and recovery items, worst hold the least of hold, output hold and
  removal).

  ============  ==========  ==========  ==================  ==================
  mode, corner  setup (ps)  hold (ps)   sign-off setup      sign-off hold
  ============  ==========  ==========  ==================  ==================
  func, SS      16.05       20.47       16.05               20.47
  func, FF      157.48      10.65       157.48              10.65
  shift, SS     5046.51     20.47       5046.5              20.47
  shift, FF     5533.15     10.65       5533.1              10.65
  ============  ==========  ==========  ==================  ==================

  The four sessions take about five minutes each on one thread, side by side.

Not run
  The router's timer still drives the recovery's batches (it times the four scenes incrementally in one
  session). Its output budgets are not sign-off's, so the recovery leaves the output paths' cells as
  they are and keeps those endpoints out of its floors, and the per-scene sessions judge the result.
