fast-trials
===========

Three layouts of the 1.6 GHz grade were run before the grade's settings were fixed (specification,
Speed grade). Each lays the patched netlist synthesized for 625.0 ps (79,067 cells, 18,102 um2, worst
slack -128.6 ps in synthesis with ideal clocks) out in release 1.2's die, with release 1.2's floorplan
and grid, the boundary registers beside their pins, the write path's stages inside the deskew rows and
spare islands on a 20 um grid. Each ran at eight threads, about 20 minutes from synthesis to the hand-off
views. Placed and global-route timing are at SS with scan flops, clock gates, OCV, uncertainty and the
flow's estimates; the routed figures are the flow's extraction as sign-off extracts, timed as sign-off
times each mode at each corner.

Trial 1: pins by the pin placer's own shapes
  Placed at -33.1 ps (TNS -1,659 ps), the worst class the matrix's ``joint_metric`` from the metric
  units' ``met_lambda`` through a 110 ps fan-out buffer and the saturating sum. The tree's repair
  reached +16.6 ps, global routing +13.7 ps with no overflow and its tightest cell at 92% over the south
  deskew row where the write path enters, and the routed layout -2.6 ps, which the ECO stage mended to
  +8.1 ps with 101 cells. Sign-off's slack check then read +7.68 ps at SS, at ``scan_in[14]`` into
  ``u_config_ring.shadow[660]/SI``: that chain's own nearest flop stood 112 um from its pin. Its
  ``frozen`` check failed on 314 pins: the pin placer centres a shape on a whole database unit, so the
  0.069 um M6 pins came out 0.070 um long.

  .. image:: fast-trial-1.png

Trial 2: released rectangles, chain heads from the whole domain
  The pins now take release 1.2's rectangles exactly (``make fast-check-lef`` passes, 844 pins), and
  each ring_clk chain begins at its domain's flop nearest its pin, within 2 to 12 um. Placed at -58.5
  ps, the worst class the matched filter's ``total_q``; +11.4 ps after the tree and +13.5 ps at global
  routing, with one track of overflow on M3 (one cell at (163.0, 94.6) um, usage 8 of 8), which
  detailed routing cleared with no violation. The routed layout stood at -0.02 ps at SS, at
  ``scan_in[10]`` into ``u_config_ring.shadow[541]/SI``, a head 11.5 um from its pin::

    250.00  496.28 v input external delay
     27.72  525.83 v input496/Y (BUFx3_ASAP7_75t_R)
     38.80  564.63 v hold11873/Y (BUFx4_ASAP7_75t_R)
     40.67  605.30 v hold11874/Y (BUFx4_ASAP7_75t_R)

  The flow times the scan inputs against ring_clk with no delay as well, so that the shift mode's hold
  holds at the chains' first flops. A head beside its pin therefore takes two hold buffers, and those
  80 ps at SS come out of the functional crossing's bound of one period less the 250 ps input delay.
  In trial 1 the 112 um of wire served as that delay. The router's timer read the routed layout at
  +2.8 ps, so the ECO stage found nothing to repair.

  .. image:: fast-trial-2.png

Trial 3: repair margin 25 ps
  Trial 2's settings with the setup margin of the repairs at 25 ps instead of 10, since setup fell by 9
  to 14 ps from the tree's repair to the extracted routed layout in trials 1 and 2. Placed at -39.9 ps
  (``joint_metric`` again), +25.7 ps after the tree, +27.5 ps at global routing with no overflow and the
  tightest cell at 84%, and +21.5 ps routed, the worst path ``scan_in`` into
  ``u_config_ring.shadow[36]/SI``, with hold +10.1 ps at FF. Leakage recovery then held every scene.

  .. image:: fast-trial-3.png

==========================  ==============  ==============  ==============
figure                      trial 1         trial 2         trial 3
==========================  ==============  ==============  ==============
placed setup, SS            -33.1 ps        -58.5 ps        -39.9 ps
setup after the tree        +16.6 ps        +11.4 ps        +25.7 ps
setup at global route       +13.7 ps        +13.5 ps        +27.5 ps
hold at FF, global route    +15.0 ps        +12.3 ps        +14.6 ps
overflow                    0               1 track         0
tightest cell               92%             87%             84%
wire length                 810,182 um      811,703 um      816,873 um
router markers              0               0               0
routed setup, SS            +7.68 ps        -0.02 ps        +21.50 ps
routed hold, FF             +13.59 ps       +9.11 ps        +10.12 ps
SLVT after recovery         4.49%           3.87%           5.02%
pins as released            no (314)        yes             yes
==========================  ==============  ==============  ==============

The routed figures of trials 1 and 2 are after the ECO and recovery stages, as the flow's own timing of
each scene reads them (equal to sign-off's slack check on trial 1). The placed timing moved by 25 ps
between trials whose placement inputs differ only in pin lengths of 1 nm and in the heads of six scan chains,
so no trial was judged on it alone; no repair runs before the tree.

The pictures are the routed layouts without their supply at 0.5 um a pixel, reduced to 32 colours with
ImageMagick's convert. The three differ little to the eye: the write path crosses the deskew band in
three groups of M5 wires, and the matrix and bins fill the east.

Decision
  Trial 3's settings are the grade's (``flow/fast.mk``), and ``make fast`` rebuilt it with the placed,
  tree and global-route databases equal byte for byte to the trial's. No RTL retiming was needed: the
  ``joint_metric`` class that the plan named is closed by the tree's repair at the larger margin.

Not checked
  Trials 1 and 2 were not laid out again once their build folder was reused; their figures come from
  the reports kept. Sign-off ran on trial 1 only for its slack, electrical and frozen checks.
