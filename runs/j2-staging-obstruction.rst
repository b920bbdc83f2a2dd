j2-staging-obstruction
======================

The staging macro's abstract with its M4 obstruction over the whole outline, as the deskew macro's
abstract has it; pins, supply stripes and size as the kit draws them.

Cause
  The 502 markers at the staging macros in j2-density. A first trial that moved the stripe ends 0.1 um
  in from the west edge also routed clean; it changes the macro's supply pins, so the obstruction was
  kept instead, which only takes room from the router.

Figures
  Router markers 510 to 0, and detailed routing took 28 s. SS WNS -59.1 ps after the tree, -50.9 ps at
  global route (TNS -26.0 ns), FF hold 9.0 ps; global routing still over the adjusted capacity by 121
  tracks on 114 gcell edges, all with free tracks. 93,217 cells, 14,433 um2 without taps and fill.

  The layout checks of the first trial read the slack on wires without parasitics, because the
  extraction reaches the timer only through a SPEF file; their hold miss of -25 ps into the staging
  macros was that fault. Read through a SPEF, the same kind of layout in j2-final-flow meets hold.

Report lines::

  [INFO GRT-9010] 114 gcell edges exceed the adjusted capacity by 121 tracks; all have free tracks.
  Took 28 seconds: detailed_route ... -droute_end_iter 64
  LAYOUT_CHECK router_violations=0 pass
