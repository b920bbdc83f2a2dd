j2-rtl-matrix
=============

A trial of a second matrix stage on top of j2-rtl-paths, taken through placement and the clock tree
and compared with j2-rtl-paths through the same flow. It was not kept.

Cause
  After j2-rtl-paths, 100 of the 120 placed endpoints that failed were ``joint_metric`` (-28.8 ps).
  Each of them runs from a ``met_lambda`` register through its ten-way fan-out across the matrix into
  the three-operand sum and its saturation.

Trial
  The matrix registered the pair sum ``lambda0 + lambda1`` and subtracted the cross-energy and
  saturated in a second stage, with the cross-energies of the beat's bank selected from the metric
  output. The joint bins ran a cycle behind the single bins. The selector held the single side for
  that cycle and formed the single margins, the pair score and its margin in it. Latency was 22
  cycles, and the bench passed all its cases. A variant also split the filter's second stage into
  one sum per track, added in the third stage.

Figures
  Timing is read on the DEF at SS and FF with the functional constraints (scan_en held at 0) and
  placement parasitics, with ideal clocks after placement and propagated clocks after the tree.

  ============================  ===============  ===============
  figure                        j2-rtl-paths     second stage
  ============================  ===============  ===============
  registers                     20,055           21,410
  placed SS WNS                 -28.8 ps         -61.8 ps
  placed SS TNS                 -1.26 ns         -3.72 ns
  after the tree, SS WNS        -40.9 ps         -57.5 ps
  after the tree, SS TNS        -0.34 ns         -0.68 ns
  datapath worst after tree     -10.7 ps         -17.1 ps
  cells after the tree          86,982           90,191
  ============================  ===============  ===============

  The three-operand path was gone in every netlist of the trial (the matrix's worst placed endpoint
  -5.3 to -23.7 ps), but synthesis met its own estimate with 0 to 4 ps to spare and recovered area
  and leakage elsewhere, so the filter sums, the metric sums and the selector took the worst placed
  slack instead (-42 to -71 ps over three netlists). After the tree and the flow's repair the trial was behind j2-rtl-paths in every figure,
  and the matrix was not the worst path of j2-rtl-paths any more (-0.7 ps). The worst paths after the
  tree run from ``scan_in`` ports into the scan inputs of the ring clock's shadow chain, under the
  chclk to ring_clk crossing bound (-40.9 and -57.5 ps). They are scan paths of the flow, which no RTL
  change here touches.

  Placed slack of one netlist moves by 30 ps and more with small changes of the text. The same RTL of
  j2-rtl-paths, synthesized with the 5% late derate of the constraints counted in the synthesis
  estimate, placed at -127.8 ps (all 54 failing endpoints in ``joint_metric``), and the trial's RTL at
  -44.7 ps. Placement alone does not rank such changes, and the figures after the tree decided.

Report lines::

  j2-rtl-paths after the tree
  u_config_ring.shadow[*]                       5     -199.0    -40.5
  u_metric1.s1_sum[*]                          14      -50.1     -7.9
  g_track[*].u_matched_filter.total_q[*][*]     8      -28.8    -10.7
  second stage after the tree
  u_metric0.met_lambda[*]                      32     -201.2    -17.1
  u_config_ring.shadow[*]                       3     -171.6    -57.5
  u_cross_matrix.g_p[*].g_q[*]                 27      -98.7     -9.5

No layout picture was kept of this run: its database was overwritten by the next run before one was drawn.
