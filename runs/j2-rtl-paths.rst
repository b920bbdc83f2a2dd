j2-rtl-paths
============

The RTL of the filter, metrics, residual, bins and selector reworked at their worst placed paths,
placed at two joint types with the layout flow of the working tree at the time (density caps derived
from the placed cell area). The comparison is the RTL before the change, with only the write-path
change applied, placed by the same flow.

Cause
  In a first placement of the RTL before the change (density caps two points over the flow's figures
  of the time, which left that netlist short of rows), the placed paths at SS ran from the window's
  tap registers through the whole 8 x 6 product into the filter's product registers (-52 ps), from the
  products through the sum, scaling and saturation into the carried positions (-30 ps), from the
  filter output through the conditional negation of -d*m into the metric sums (-33 ps), from the bin
  syndrome through a 225-way read into the selector (-44 ps), and through two threshold subtractions
  in series into ``dec_rel`` (-17 ps).

Fix
  The filter has three stages. The first registers each product as two halves (the residual's low
  nibble unsigned, its high nibble signed) and the other track's halves as zero without a partner. The
  second adds the twelve halves in one flat sum, and the third scales, saturates and applies the sign of
  -d*m, so that the metric unit sums four terms with no decision bits in them. The metric unit registers
  its bank's energies a stage ahead of the subtraction. The residual forms its target sums for both
  banks and picks one at the register. The bins register one-hot read selects with the syndrome and
  ratio registers, so the selector reads the joint bins through one flat select. The selector forms the
  pair and joint margins against the threshold beside the compare. The write path's south registers
  hold the complement, so the port is driven from the flip-flop's inverting output. Latency is 21
  cycles (20 before), and the bench passes all cases.

  A first trial gated the other track's halves by the partner bit inside the second stage's sum. That
  broke the sum into a chain of adders behind a 300-load select, synthesis missed the clock by 250 ps
  by its own estimate, relaxed the whole clock, and the placed WNS fell to -170 ps (TNS -135 ns). The
  gate was moved into the first stage's registers.

Figures
  Placed timing is read on the placed DEF at SS and FF with the functional constraints (scan_en held at
  0), ideal clocks and placement parasitics.

  ==========================  ==============  ==============
  figure                      before          after
  ==========================  ==============  ==============
  synthesized cells           75,324          78,148
  registers                   18,914          20,055
  placed cells (no taps)      82,805          84,506
  placed cell area            13,462 um2      13,894 um2
  SS setup WNS                -41.4 ps        -28.8 ps
  SS setup TNS                -4.78 ns        -1.26 ns
  failing endpoints           259             120
  FF hold (ideal clocks)      -3.4 ps         -4.4 ps
  ==========================  ==============  ==============

  Of the 120 endpoints that still fail, 100 are ``joint_metric`` in the matrix (-28.8 ps, from
  ``met_lambda`` through the ten-way fan-out and the three-operand sum with saturation) and 11 are
  joint bin fields (-24.2 ps). After the clock tree and the flow's repair the datapath's worst slack
  is -10.7 ps (j2-rtl-matrix). Routing and the extracted check were not run on this netlist here.

Report lines::

  tns max -1261.29
  wns max -28.81
  u_cross_matrix.joint_metric[*]              100    -1075.0    -28.8
  u_syndrome_bins.g_joint_row[*].g_live        11     -147.7    -24.2
  g_track[*].u_matched_filter.total_q[*][*]     8      -37.6    -11.8

No layout picture was kept of this run: its database was overwritten by the next run before one was drawn.
