j2-density
==========

Density caps of 50, 55 and 65% on the west band, the matrix and the east.

Cause
  The overflow fell from 477 to 134 tracks (125 gcell edges, spread over the die), but the router
  still left 510 markers and one open net, and the flow stopped. 502 markers are on M4 at the west
  edge of the two staging macros: spacing, end-of-line and corner rules between a routed pin and the
  end of a VDD or VSS stripe of the macro's own abstract. In the kit's fakeregfile_128x64 abstract, 78
  of the 210 signal pins abut a supply stripe end vertically, 24 nm apart horizontally, against the
  M4 spacing of 40 nm; the fakeram_256x64 abstract has the same pattern under an M4 obstruction that
  covers it, and showed no such marker.

Figures
  Placed density 46.2% west, 55.9% matrix, 65.6% east. SS WNS -100.9 ps placed, -55.2 ps after the
  tree (TNS -29.5 ns, hold 6.4 ps), -51.7 ps at global route (TNS -32.2 ns, hold 5.0 ps). 94,077
  cells, 14,477 um2 without taps and fill.

Report lines::

  [INFO GRT-9010] 125 gcell edges exceed the adjusted capacity by 134 tracks; all have free tracks.
  [WARNING DRT-9910] 510 violations are left after 4 rounds; this layout does not close.
  violation type: Metal Spacing / srcs: net:net241 net:VSS / bbox = (219.9230, 5.8320) - (219.9460, 5.8560) on Layer M4
