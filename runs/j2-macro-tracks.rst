j2-macro-tracks
===============

The same netlist with the macros on the M4 tracks, through detailed routing.

Cause
  Global routing overflowed by 477 tracks on 459 gcell edges (86,829 on the first routes), most of
  them east of x = 175 um. The placed density there was 91.6% of the free area against the plan's
  60%, because the west band (38.3%) and the matrix (46.9%) were held under their caps of 45 and 50%
  while scan and repair had grown the cells to about 14,000 um2, which those three figures cannot
  hold (13,050 um2).

Fix
  ``flow/density.tcl`` caps each region 5 points above the plan's figure, the east included.

Figures
  SS WNS -52.6 ps at global route (TNS -30.5 ns), hold 10.0 ps; 511 router markers left after four
  rounds, most of them at the staging macros' pins.

Report lines::

  [INFO GRT-9038] Overflow of the first routes: 86829 tracks on 44997 gcell edges, 39851 edges short of tracks.
  [INFO GRT-9010] 468 gcell edges exceed the adjusted capacity by 497 tracks; all have free tracks.
  FAIL density east: 91.6% of the free area, target 60.0%

No layout picture was kept of this run: its database was overwritten by the next run before one was drawn.
