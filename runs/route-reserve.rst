route-reserve
=============

Global routing overflow, on commit 1f1dac3 (build folder ``build/flow2``, eight threads).

Cause
  The last recorded global routes ended with 4,002 (j2-signoff-full) and 4,583 (j2-pdn-stacks) tracks
  over the adjusted capacity, spread over M3 (1,702), M5 (1,208), M7 (1,025) and M2 (613), all with free tracks, while
  detailed routing closed. Two things stood behind it. The old grid's stacks from every rail to M9 had
  four-column pads on every layer, which took half of the vertical tracks in their columns (M3 602,083
  tracks before the mesh, 1,110,232 after). And the platform reserves 25% of every layer for pin
  access, on top of the grid's blockage that global routing subtracts itself. M4 to M7 hold no cell
  pins.

Fix
  The mesh (run pdn-mesh) replaced the stacks. M4 to M7 keep a 10% reserve in ``flow/global_route.tcl``,
  which global routing's own blockage figures justify: the grid takes 4.6 to 6.7% of those layers'
  tracks. With 15% the three-column stacks left one or two M6 tracks over the reserve where the
  write path crosses the west band; M2 and M3 keep the platform's 25%.

Figures

  ==================================  =============  ===========  ===========
  item                                j2-pdn-stacks  pdn-mesh     this run
  ==================================  =============  ===========  ===========
  overflow after global routing       4,583 tracks   0 (15%)      0 (10%)
  tightest gcell, of what detailed    97%            84%          76%
  routing can fill
  global route wire length            900,653 um     807,269 um   770,113 um
  router markers                      0              0            0
  ==================================  =============  ===========  ===========

The release layout (run release-1.0) also ended global routing with no overflow, its tightest gcell
at 81%.

Report lines::

  [INFO LPN-0155] Adjustments of layers: M2 25%, M3 25%, M4 10%, M5 10%, M6 10%, M7 10%.
  Total          4162335       1048894           25.20%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (185.8, 67.3) (188.1, 69.5) um: 76% of what detailed routing can fill; 0.0% of the die is above 100%.
  [INFO DRT-0199]   Number of violations = 0.

Picture
  No picture was kept of this run's layout, whose build folder the next run reused. The release layout of
  the same floorplan and routing settings is drawn in release-1.0.png and release-1.0-large.png.
