leakage-floors
==============

The leakage recovery stage of release 1.1 on the routed layout, which is release 1.0's (the RTL, the
flow up to routing and the ECO stage's verdict are unchanged; the ECO stage found nothing to repair).
The stage ran with ``make leakage`` at eight threads on a copy of the release-1.0 build, and its report
(``5_5_leakage.rpt``, ``5_5_scenes.rpt``) is quoted below. Sign-off's power, slack and corners checks
then ran on the layout before the stage and on the recovered one, each with its own output folder
(``signoff run signoff/epp.toml --only power,slack,corners``).

Cause
  Release 1.0's recovery held only the worst setup and the worst hold slack over all scenes, so setup
  at FF fell from +167.14 to +150.61 ps and hold at SS from +18.94 to +18.24 ps, and it timed on the
  router's extraction, 11% heavier than sign-off's (run signoff-extraction), so its floors were not
  sign-off's.

Stage
  The layout is extracted as sign-off extracts it, and each mode is timed at each corner in a session of
  its own before the stage and after it; the stage fails if any of the eight worst slacks, or any
  electrical count, is worse after. Inside the stage the router's timer times the four scenes on that
  extraction. Endpoints within 0.5 ps of a scene's worst slack keep the cells behind them, with every
  load on those nets, and every other endpoint may come down to that worst slack plus 0.5 ps. The output
  paths keep their cells, since the router's timer budgets outputs differently from sign-off's. Clock
  network cells and cells with a clock pin keep their flavour. SLVT cells first step to LVT, in batches
  by descending slack, and then every LVT cell is tried at RVT.

  ::

    candidates: 23067 LVT and SLVT cells; left out: 91 output path, 212 worst path, 1583 clock pin, 904 clock network
    endpoints within 0.5 ps of a scene's worst slack, left out with the cells behind them: 17
    SLVT to LVT: 7077; to RVT: 9393; kept for a slack floor: 13674, for the electrical count: 0
    checks: 24361, 569 s

Figures
  Leakage and power are sign-off's power check at SS on the workload. The slacks are sign-off's slack
  items, each the least of the setup, output setup and recovery items, or of the hold, output hold and
  removal items, of that mode and corner. The stage's own per-scene sessions gave the same eight
  figures. Release 1.0's recovered layout is given for comparison (run release-1.0).

  ==========================  ===============  ===============  ===============
  item                        before recovery  after recovery   release 1.0
  ==========================  ===============  ===============  ===============
  leakage at SS               2.259 mW         1.910 mW         2.003 mW
  total power at SS           77.34 mW         76.27 mW         76.27 mW
  func, SS, setup             +19.29 ps        +19.29 ps        +16.05 ps
  func, SS, hold              +21.16 ps        +21.16 ps        +20.47 ps
  func, FF, setup             +173.92 ps       +173.92 ps       +157.48 ps
  func, FF, hold              +11.38 ps        +11.38 ps        +10.65 ps
  shift, SS, setup            +5046.5 ps       +5046.5 ps       +5046.5 ps
  shift, SS, hold             +21.16 ps        +21.16 ps        +20.47 ps
  shift, FF, setup            +5533.1 ps       +5533.1 ps       +5533.1 ps
  shift, FF, hold             +11.38 ps        +11.38 ps        +10.65 ps
  RVT cells                   62,180 (70.63%)  71,573 (81.30%)  75,051 (85.25%)
  LVT cells                   14,581 (16.56%)  12,265 (13.93%)  5,211 (5.92%)
  SLVT cells                  11,276 (12.81%)  4,199 (4.77%)    7,775 (8.83%)
  ==========================  ===============  ===============  ===============

  Every floor holds and leakage is 0.093 mW under release 1.0's, 0.349 mW under the layout before the
  stage. Of the 1.910 mW, 1.289 mW is the SRAMs' typical-only figure, so the leakage is an estimate.
  Fewer cells reach RVT than in release 1.0, but far fewer stay SLVT, and an SLVT cell leaks about six
  times an LVT one, which leaks about seven times an RVT one.

What holds the rest
  The remaining LVT and SLVT cells by reason, and by the unit of the register that they drive
  (``5_5_leakage.rpt``; the slack is the worst setup slack through the cell in the stage's timer)::

    clock network                            LVT      0  SLVT    904
    clock pin                                LVT   1020  SLVT    563
    output path                              LVT     54  SLVT     37
    slack floor                              LVT   6119  SLVT   2586
    slack floor, stepped from SLVT           LVT   4969  SLVT      0
    worst path                               LVT    103  SLVT    109

    u_syndrome_bins                          LVT   4041  SLVT   1105
    u_cross_matrix                           LVT   3146  SLVT   1253
    g_track[].u_matched_filter               LVT   2815  SLVT    600
    g_track[].u_residual                     LVT    938  SLVT    132
    u_config_ring                            LVT    449  SLVT    371
    u_selector                               LVT    376  SLVT    129
    u_write_path                             LVT      0  SLVT    288

    under 25 ps                              LVT   8777  SLVT   3143
    25 to 50 ps                              LVT   3167  SLVT    346
    50 to 100 ps                             LVT    267  SLVT    152
    100 ps and over                          LVT     32  SLVT    546

  Most cells kept for a slack floor lie in u_syndrome_bins and u_cross_matrix, whose paths set func's
  worst setup at SS (+19.29 ps at ``u_cross_matrix.joint_metric[427]``), and most have under 25 ps of
  setup slack through them. The clock network's 904 SLVT
  buffers and the 563 SLVT registers leak 0.146 and 0.093 mW by the router's timer, the largest share
  left.

Clock network
  One run moved the 904 SLVT clock network cells to LVT on the layout before the stage and timed the
  four scenes as sign-off does: func setup at SS became -3.82 ps (``scan_in[51]`` to
  ``u_config_ring.shadow[47]/SI``, a port budget that follows the slower tree), hold at FF fell from
  +11.38 to +7.20 ps and hold at SS from +21.16 to +17.76 ps. The clock network therefore keeps its
  cells. Registers were not tried, since their clock pins load the leaf buffers and move the port
  budgets' reference latency.

Not run
  The whole sign-off run of this layout is the release run (run release-1.1). The layout was not
  re-placed or resized for leakage; only Vt swaps of equal footprint were made.
