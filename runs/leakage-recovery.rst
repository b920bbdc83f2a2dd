leakage-recovery
================

The leakage recovery stage on the release layout (commit df32b89, ``make signoff`` from a clean
checkout, eight threads; report ``5_5_leakage.rpt``). The stage follows the ECO stage, which found
nothing to repair on this layout (SS setup +15.80 ps, FF hold +12.61 ps on extracted parasitics).

Cause
  The Vt mix held before this stage only because timing repair had picked RVT for most cells. 70.6% of
  the cells were RVT and 29.4% LVT or SLVT, most of them on paths with slack to spare, and nothing moved
  them back.

Stage
  Every LVT and SLVT cell outside the clock network whose RVT twin has the same footprint is a
  candidate (24,953 cells; 904 clock network cells are kept, since a slower tree cell moves skew and
  the port budgets). Candidates are swapped by descending slack in batches, with setup at SS and hold
  at SS and FF in both modes timed on the extracted layout after each batch. A batch that lowers the
  worst setup or hold slack below its value before the stage is swapped back and halved. No wire moves.

Figures

  ========================  =================  =================
  item                      before             after
  ========================  =================  =================
  RVT cells                 62,180 (70.63%)    75,051 (85.25%)
  LVT cells                 14,581 (16.56%)    5,211 (5.92%)
  SLVT cells                11,276 (12.81%)    7,775 (8.83%)
  leakage at SS (timer)     2.150 mW           1.930 mW
  setup, func, SS           +15.80 ps          +15.80 ps
  hold, func, FF            +12.61 ps          +12.67 ps
  hold, func, SS            +18.94 ps          +18.24 ps
  setup, func, FF           +167.14 ps         +150.61 ps
  hold, shift, FF           +12.61 ps          +12.67 ps
  ========================  =================  =================

  12,871 cells moved to RVT in 482 s; 8 on a worst setup path and 12,074 that would have lowered a
  slack floor kept their flavor. The timer's leakage includes the SRAMs' typical-only figures, so it
  is an estimate. The sign-off power check of the recovered layout, at SS on the workload, gives
  76.27 mW in all and 2.00 mW of leakage (run release-1.0); sign-off's slack on it is +16.0 ps of
  setup and +10.7 ps of hold.

Not run
  The sign-off power check was run on the recovered layout only, so the before column's leakage is the
  timer's, not sign-off's. The stage's extraction is the router's own, which gave 12% more wire
  capacitance than sign-off's on run views-trial, so the floors that it holds are pessimistic and some
  cells that sign-off would allow stay LVT or SLVT.
