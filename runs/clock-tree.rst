clock-tree
==========

The designed chclk tree on commit 9333aea, against the tree builder's default on commit 5b5b219
(run clock-tree-stock). Both were laid out at four threads from the same placement, which came out
identical in both, and judged by sign-off with ``--only slack,clocks,electrical``. The default tree at
four threads gave the same sign-off slack as run j2-pdn-stacks at twelve.

Cause
  The default tree started at a buffer beside the west pin, whose one load stood at x = 134 um, past the
  core centre at 115 um, and the branches ran back west from there. Its 876 buffers mixed every size
  from ``BUFx2`` to ``BUFx24`` in all three threshold voltages. On the routed layout the SRAM clock pins
  were 13 ps later than the registers' mean at SS, and the layout needed 2,647 hold buffers.

Design
  A ``BUFx16f`` root at the pin drives a 120 um trunk with a rule of double width and double spacing to
  a ``BUFx16f`` tap at the core centre, and the tree builder balances everything below the tap with
  SLVT buffers from ``BUFx4`` to ``BUFx16f``, at most 30 sinks within 20 um a leaf and a skew bound of
  30 ps. The SRAM clock gates and the bins' clock gates stay sinks of the register tree, balanced with
  what lies behind them. ``ring_clk`` gets the same cells and clustering from its own pin. The
  derivation of each choice is in the integration notes (Clock tree).

Trials at the tree stage
  Each trial is one tree built on the same placement, with timing repaired after it. The hold buffers
  are those of that repair, before global routing.

  ==================================================  ===================  ========  =============  ============
  tree                                                insertion at SS      skew      clock buffers  hold buffers
  ==================================================  ===================  ========  =============  ============
  default                                             212.2 to 232.5 ps    20.3 ps   876            2,177
  trunk, LVT cells, 30 sinks within 20 um             257.0 to 272.4 ps    15.4 ps   919            1,960
  trunk, SLVT cells, 30 sinks within 20 um (kept)     222.5 to 233.6 ps    11.1 ps   1,130          1,735
  trunk, SLVT cells, 40 sinks within 30 um            218.3 to 237.2 ps    18.9 ps   699            1,991
  trunk, SLVT cells, 20 sinks within 15 um            213.8 to 232.1 ps    18.3 ps   1,290          1,863
  kept tree, SRAM pins hung on their gates after it   221.2 to 232.4 ps    11.2 ps   1,147          3,202
  kept tree, SRAM gates moved one level up after it   222.5 to 233.6 ps    11.1 ps   1,130          1,819
  ==================================================  ===================  ========  =============  ============

  Taking the SRAM clock pins off their gates during the tree and connecting them again after it, with a
  buffer behind each gate, clocked the deskew macros about 70 ps after the registers (placement
  estimates), and every SRAM input then needed more hold padding. Moving each SRAM gate up to the net
  that feeds its own clock buffer, to clock the macros earlier, took more hold buffers too. Both were
  dropped.

Figures
  Slack, skew and slew are sign-off's, the group figures are from ``scripts/clock_report.tcl`` on the
  routed database with its parasitics, and the hold buffers are counted in the flow's logs. The
  routed netlist of clock-tree is proved equal to the RTL (``make equivalence``), and the placed
  layout passes ``make check-floorplan``.

  ================================================  ===================  ===================
  item                                              clock-tree-stock     clock-tree
  ================================================  ===================  ===================
  worst setup slack, SS                             +20.0 ps             +20.8 ps
  worst hold slack, FF                              +9.2 ps              +12.4 ps
  worst hold slack, SS                              +26.8 ps             +31.2 ps
  mean register clock arrival, SS                   219.9 ps             223.4 ps
  clock skew (sign-off)                             16.9 ps              17.0 ps
  port register skew (sign-off)                     8.9 ps               9.1 ps
  clock pin slew at TT                              27.0 ps              29.8 ps
  all chclk sinks, SS mean and skew                 237.3 and 24.3 ps    239.4 and 14.2 ps
  all chclk sinks, FF mean and skew                 154.9 and 19.7 ps    155.8 and 21.2 ps
  SRAM pins against the sinks' mean, SS             +12.7 ps             -3.8 ps
  ``ring_clk`` skew, SS and FF                      5.2 and 9.1 ps       12.9 and 16.2 ps
  clock buffers, chclk and ring_clk                 790 and 86           1,035 and 95
  hold buffers, tree and global route               2,177 and 470        1,735 and 569
  layout checks, SS setup and FF hold               +14.9 and +5.0 ps    +15.2 and +12.7 ps
  cells, and their area without taps and fill       87,993, 14,294 um2   87,706, 14,226 um2
  SLVT share of cells                               11.9%                13.3%
  global route overflow, router markers             7 tracks, 0          9 tracks, 0
  ================================================  ===================  ===================

Report lines (the tree builder's own lines of both runs are among the tools' Log excerpts)::

  CLOCK_REPORT corner=SS clock=chclk group=deskew_macros pins=8 insertion_min_ps=202.5 insertion_mean_ps=236.3 insertion_max_ps=237.7 skew_ps=3.1
  CLOCK_REPORT corner=FF clock=chclk group=write_path pins=528 insertion_min_ps=129.6 insertion_mean_ps=159.8 insertion_max_ps=166.0 skew_ps=16.4
  PASS  electrical   13 of 13 items passed, 561 s
  PASS  slack        42 of 42 items passed, 565 s
  PASS  clocks       16 of 16 items passed, 1997 s
  port_skew/func/FF/chclk 0.0091167 ns (at most 0.03448), u_write_path.stage_data[120]$_DFF_P_/CLK at 0.1559, mean 0.1468

Not checked, and weaker
  Sign-off ran only slack, clocks and electrical on this layout. Routing, antennas, DRC, LVS and the
  drop were not run, so the trunk's wide wire is checked only by the router, which left no marker.
  The skew over all chclk sinks at FF rose from 19.7 to 21.2 ps, and the ``ring_clk`` tree's skew more
  than doubled, both well inside their bounds. The tree has 254 more buffers than the default and
  raises the SLVT share by 1.5 points. Each trial is a single tree, and the tree builder's skew moved
  by several picoseconds between settings that differ little, so the kept clustering is the best of
  those tried and not shown to be the best there is. The clock report reads a placed layout without
  parasitics with the platform's clock wire estimate, so the 70 ps of the hung SRAM pins is an
  estimate.
