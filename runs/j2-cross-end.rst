j2-cross-end
============

The RTL of commit 6632198, in which a joint candidate takes ``X``, ``Xend0`` or ``Xend1`` by the
earlier last flipped bit of its partners (design review, case S5), through synthesis and the layout
to detailed routing. Run j2-cross-end-before took the RTL of commit c8420ef through the same flow
scripts in the same way, so that the two differ only by the change. Both ran with 4 threads, so
their layouts are not those of the recorded 12-thread runs.

Cause
  One end cross-energy per type pair and offset charged the wrong value wherever the two partners
  end at different bits among 254 and 255. The specification now selects by the earlier last
  flipped bit, and the register map shrinks to 128 + 18 J^2 bytes.

Change
  The banks and the ring follow the new map. In the matrix a candidate can reach bit 254 or 255 in
  one of beats 62 and 63 at most, so each such candidate keeps one select register between ``X`` and
  its own end value. With two joint types 16 of the 80 candidates can reach an end value, against 80
  that carried a select before. The pipeline and the latency of 21 cycles are unchanged.

Figures
  Synthesis figures are those of the synthesis log, with its estimate of the layout. Layout figures
  are the flow's timing reports (placement before repair, the tree and global routing with
  propagated clocks) and the layout checks on the routed design.

  ==============================  ===================  ===================
  figure                          j2-cross-end-before  j2-cross-end
  ==============================  ===================  ===================
  cells from synthesis            78,148               75,987 (-2.8%)
  registers                       20,055               19,794 (-1.3%)
  synthesis estimate of slack     +8 ps                +1 ps
  placed SS WNS                   -28.5 ps             -51.9 ps
  placed SS TNS                   -1.22 ns             -10.53 ns
  after the tree, SS WNS          +17.4 ps             +17.1 ps
  global route, SS WNS            +16.3 ps             +13.8 ps
  global route, FF hold           +15.0 ps             +15.0 ps
  routed, SS setup                +14.9 ps             +10.3 ps
  routed, FF hold                 +5.0 ps              +12.5 ps
  overflow after global routing   7 tracks             0
  router markers                  0                    0
  cells, routed                   87,993               86,297
  cell area, routed               14,294 um2           14,027 um2
  ==============================  ===================  ===================

  The latest path of the synthesis estimate moved from the matrix to the metric unit's sum
  (``u_matched_filter.filtered`` to ``u_metric1.s1_sum``), which the change does not touch. The
  worst placed endpoints of both runs are ``joint_metric`` registers fed from ``met_lambda``,
  the three-operand sum that the flow's repair after the tree closes in both. The same RTL
  synthesized with 4 threads gives 78,148 cells where the 12-thread run j2-signoff-full gave 78,138.

Checks
  The bench (``signoff run --only lock,design,bench,coverage,mutants``) passed on the model and
  cases that follow the specification, with the directed case ``joint_ends`` in the run shared with
  ``joint_rows``: 60 codewords per track, no mismatch. Mutants caught 27 of 30 and 16 of 20,
  latency 21 cycles and 5.8005 Gb/s per track. With ``Xend0`` read at the negated ``delta`` the
  bench failed in ``joint_ends`` and ``gaps``. The model tests passed (135). The routed netlist is
  proved equal to the RTL, and the layout checks found no fault.

Not run
  The whole sign-off run, the final stage, the views, static IR drop and DRC were not run on this
  layout. No layout picture was drawn.
