pdn-mesh
========

The supply grid redesigned as a two-layer mesh, on the fixed outline (commits b5e49ff to bf61b90).
Grids were judged with the flow's drop estimate (``make ir-estimate``: the clock tree database, a flat
activity of 0.1, the sign-off power figures for the SRAMs, the kit's sheet resistances and one feed
point per bump as the sign-off sources lay them), then routed and checked by sign-off with ``--only
drc,ir,routing,grid,slack,clocks,electrical`` (build folder ``build/pdnx``, eight threads).

Cause
  Nothing but the 18 nm M1 rails joined one M9 strap to the next, so current reached a bump only
  north to south, and a staging macro in an east corner drew its 10 mA along one VSS strap from a bump
  24 um away. M8 straps in pdngen's core grid stopped the grid with PDN-0179 ("unable to repair all
  channels"): M8 runs along the rails, so a rail under the other net's M8 strap has no way up to M9,
  and pdngen reported every such rail as an unconnected channel. The earlier attempt's 1,122 router
  violations came from M8 straps drawn along every rail that stopped 0.05 um short of the other net's
  stacks; they also had no lateral path past those stacks.

Fix
  M8 (east to west) and M9 (north to south), 1.6 um straps at 5.4 um for each net, joined at every
  crossing. The rails climb through three-column stacks to 0.288 um M7 straps every 3.6 um, which pass
  under the other net's M8 straps to reach their own. M2 rails over the M1 rails give every stack's V1
  an end cap. The staging macros get M7 straps every 1.35 um, the deskew macros the core's pitch.
  The derivation stands in the specification (Power grid).

Figures

  ==========================================  ================  ================
  item                                        before            after
  ==========================================  ================  ================
  drop estimate, VDD                          53.0 mV (8.42%)   7.2 mV (1.15%)
  drop estimate, VSS                          237.1 mV (37.6%)  10.6 mV (1.69%)
  sign-off drop, VDD                          10.27%            0.92%
  sign-off drop, VSS                          39.66%            1.52%
  global routing overflow (tracks)            4,583             0
  router markers after detailed routing       0                 0
  V1.S.3 markers                              152               0
  M5.W.3 markers                              8,715             0
  ==========================================  ================  ================

  "Before" is the grid of j2-pdn-stacks (its sign-off figures, and the estimate on this placement).
  The sign-off drop was read with two-column stacks and M7 straps every 1.35 um over all SRAMs; the
  estimate column's "after" is the final grid. Two-column stacks gave 13,519 M5.W.3 markers (pads of
  144 nm, an even multiple of the 24 nm minimum, as four columns' 384 nm were); three columns (264 nm)
  gave none, in a drc run on the routed layout of commit 41cec87 (72 of the die's 360 windows, as
  the check draws them). A first mesh with 2.0 um straps and 0.7 um gaps left
  134 router markers, all M8 spacing (the LEF asks 1 um beside straps over 1 um wide), so the straps
  are 1.6 um. Global routing reached zero overflow once M4 to M7 kept a 15% reserve in place of 25%:
  those layers hold no cell pins, and the grid's blockage on them is subtracted by global routing
  itself. The old stacks' four-column pads had taken half of the M3, M5 and M7 tracks in their
  columns (602,083 M3 tracks before, 1,158,006 after).

Report lines::

  PASS  grid         7 of 7 items passed
  FAIL  drc          3 of 5 items passed      (two-column stacks)
          fail rule/M5.W.3: 13519 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
  FAIL  drc          3 of 4 items passed      (three-column stacks)
          fail pending/rule/M5.W.3: nothing fails under the pending row epp:drc:rule/M5.W.3: remove the row
  PASS  routing      6 of 6 items passed
  Percentage drop  : 0.92 %     (VDD)
  Percentage drop  : 1.52 %     (VSS)
  PASS  slack        42 of 42 items passed
  [INFO LPN-0155] Adjustments of layers: M2 25%, M3 25%, M4 15%, M5 15%, M6 15%, M7 15%.
  [INFO GRT-9011] Tightest area (210.9, 94.6) (213.2, 96.9) um: 84% of what detailed routing can fill

Open
  The drc check samples 72 of the die's 360 windows in one run. The drop figures rest on the SRAMs'
  typical-only power views, so they are estimates for the macros' own share.
