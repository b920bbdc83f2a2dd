outline-density
===============

The outline fixed at RTL freeze, and the placement densities by region, on commit 1f1dac3 with the
RTL that followed the exact end cross-energy (build folder ``build/flow2``, eight threads).

Cause
  The floorplan sized the core from each synthesis, at 58% and 1.6:1 for the core, so the die came
  out at 229.176 x 144.990 um, 1.58:1, and moved with every change of the netlist. The plan's density
  caps (45% west, 50% matrix, 60% east) hold less than the scan netlist places, so the flow raised
  them by 7 points at run time, and the placed matrix and east (56.2% and 65.5%) stood over the plan's
  figures and their 5 point margin.

Fix
  The die is a fixed 230.688 x 144.180 um (1.6000:1, 33,260.6 um2) in the floorplan settings, with the
  core 2.16 um inside it (518 rows of 4,192 sites), sized at 57.9% for the frozen netlist. The flow's
  utilization script now only reports the starting utilization in that outline, and the floorplan
  check holds the die to the settings, its aspect to 1.59 to 1.61 and its area to 33,100 to
  33,360 um2. The specification corrects the densities to 52, 57 and 67%: at the plan's figures the
  rows hold 12,073 um2 against 13,456 um2 of scan netlist, port buffers and taps. The flow sets those
  caps as fixed figures and stops if they hold less than the cells and 1% to spare.

Figures

  ===========================  ======================  ======================
  item                         before (j2-pdn-stacks)  after (this run)
  ===========================  ======================  ======================
  die                          229.176 x 144.990 um    230.688 x 144.180 um
  die aspect                   1.5806                  1.6000
  die area                     33,228 um2              33,261 um2
  starting utilization         57.9%                   56.9% (57.9% frozen)
  density west band            46.5% (plan 45%)        45.8% (cap 52%)
  density matrix               56.2% (plan 50%)        55.4% (cap 57%)
  density east                 65.5% (plan 60%)        64.7% (cap 67%)
  ===========================  ======================  ======================

  The netlist of this run has 75,563 cells where the frozen one had 78,138 (the exact end
  cross-energy removed 2,161), so its starting utilization in the fixed outline is lower. The check
  allows a lower figure and fails a higher one.

Check seen to fail
  On the layout of j2-pdn-stacks: ``FAIL die aspect: 1.5806 wide to 1 tall, between 1.59 and 1.61``.
  On this layout with the old die in the settings: ``FAIL fixed outline: die [0.0, 0.0, 230.688,
  144.18] in the layout, [0.0, 0.0, 229.176, 144.99] in the settings``. On a copy of the placed DEF
  with a die of 240 x 150 um: ``FAIL die area: 36000.0 um2, between 33100 and 33360``.

Report lines::

  PASS fixed outline: die [0.0, 0.0, 230.688, 144.18] in the layout, [0.0, 0.0, 230.688, 144.18] in the settings
  PASS die aspect: 1.6000 wide to 1 tall, between 1.59 and 1.61
  PASS die area: 33260.6 um2, between 33100 and 33360
  PASS starting utilization: 56.9% from the synthesized netlist in the fixed outline, at most 58.0% and 1.0 point
  PASS density matrix: 55.4% of the free area, target 57.0%
  PASS density east: 64.7% of the free area, target 67.0%
  38 passed, 0 failed

Picture
  No picture was kept of this run's layout, whose build folder the next run reused. The release layout of
  the same floorplan and routing settings is drawn in release-1.0.png and release-1.0-large.png.
