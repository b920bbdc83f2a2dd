j2-first-tree
=============

The first layout of the RTL at two joint types: synthesis, floorplan, scan swap and stitching,
placement and the clock tree, with timing repaired after the tree under the reread constraints.

Cause
  The flow stopped at global routing with DRT-0073: 724 macro pins had no access point. The SRAM pins
  are 24 nm squares on M4 that only an M4 track reaches, and the south deskew row and both staging
  macros, which are flipped or stand on a row that is not a multiple of the track pitch, had their pins
  half a track off.

Fix
  ``flow/macros.tcl`` moves each macro away from its core edge by less than a track pitch (24 or 18 nm)
  until its pins lie on the M4 tracks.

Figures
  81,741 cells from synthesis, 17,441 of them registers; core 226.1 x 141.5 um at 57.9% starting
  utilization. Placement with the don't-use list now set before the floorplan's repair inserted no
  ``*xp*`` cells (11,632 in the earlier placement at four joint types). At SS the placed WNS was
  -101.2 ps (TNS -89.4 ns); after the tree and repair -82.8 ps (TNS -55.3 ns) with hold at 6.2 ps.

Report lines::

  [ERROR DRT-0073] No access point for u_corrector.g_lane\[0\].u_staging.u_macro/rdata_out[0] (fakeregfile_128x64). 724 pins have none
  [INFO CTS-0901]  Latency 212.5 - 225.1 ps, skew 12.6 ps, largest slew at a register 33.4 ps, wire 19196 um

No layout picture was kept of this run: its database was overwritten by the next run before one was drawn.
