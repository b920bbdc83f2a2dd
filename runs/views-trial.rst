views-trial
===========

A development run of the hand-off views. The layout of commit 5b5b219, whose flow has not changed since
j2-pdn-stacks, was built with ``make final THREADS=4`` and then ``make views THREADS=4``. Sign-off's ir
check then ran alone on it (``--only ir``) for the bump currents. The integration notes take their
figures from this run, and they are provisional until the final run.

Layout
  Routed with no router marker. On extracted wires SS setup +14.9 ps and FF hold +5.0 ps
  (``make layout-checks``). The ir check gave 10.268% on VDD and 39.656% on VSS at 75.4 mW, the same
  figures as j2-pdn-stacks at 12 threads. A second ``make views`` after an edit of the Makefile rebuilt
  the whole layout and gave the same abstract, Liberty views, netlist and SDC files byte for byte.

Views
  Each corner's parasitics and timing view were written in a session that loaded that corner alone.
  The FF view carries FF clock-to-output, well under the SS one, and its header gives 0.77 V.

  ==========================================  ===============  ===============
  item (ps)                                   SS view          FF view
  ==========================================  ===============  ===============
  ``ldpc_`` clock-to-output (20 ps, 10 fF)    314.6 to 339.4   193.8 to 210.4
  chclk latency, min to max                   201.5 to 244.7   132.4 to 168.2
  ``det_`` hold at the clock pin              135.0            110.5
  ==========================================  ===============  ===============

  The abstract's SIZE is 229.176 by 144.990 um, the die area of the layout. The west and east pins are on
  M6 and the north and south pins on M5, each group inside the region that the pin script gives it. The
  GDS has the top cell ``epp`` with the die as its bounding box, and the two SRAM cells in it are empty.
  The netlist holds 87,993 standard cells: 71.94% RVT, 16.21% LVT and 11.85% SLVT.

Weaknesses found
  * The parasitics of the views come from the router's extraction, whose total capacitance over the
    layout is 102.2 pF, against 91.4 pF from sign-off's extraction of the same layout with the same
    rules, 12% more. The Liberty views rest on it.
  * The timing model leaves out exceptions with a ``-to`` list, so the bounds between chclk and
    ring_clk are missing from it and a port path across the clocks is modelled too tight.
  * The ``ring_dout`` port buffers are placed 73 to 189 um from their west pins, which gives those
    pins up to 29 fF of wire inside the block.
  * Editing the Makefile rebuilds the layout from the floorplan, since the flow's constraint file
    depends on the Makefile's date.

Not run
  Whole sign-off, the shift mode's power, and any check of the views by sign-off, which judges a
  block's views only at a level above it. The drop stays open, as in j2-pdn-stacks.

Report lines::

  OPEN  ir           0 of 2 items passed, 1074 s
          fail drop/VDD: 10.268 % (at most 2.5), 64.7 mV at g_deskew[1].u_deskew.g_macro[1].u_sram.u_macro (46.268, 23.016)
          fail drop/VSS: 39.656 % (at most 2.5), 250 mV at u_corrector.g_lane[1].u_staging.u_macro (222.836, 19.224)
  LAYOUT_CHECK setup_slack_slow=14.89 pass
  LAYOUT_CHECK hold_slack_fast=4.95 pass
