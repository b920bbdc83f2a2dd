Stonington-EPP integration notes
================================

The block is one flat ASAP7 hard macro, ``epp``. It sits in the read channel
between the detector on its west side and the LDPC decoder on its east side,
and the write path from the buffer manager to the precoder crosses it from
north to south. Behavior is given in the Stonington-EPP specification and the
ports in the Stonington-EPP interface document. This document gives what chip
integration needs to place, connect, time, test and power the block.

The block is not signed off. The figures below come from the development run
views-trial (run record views-trial), a layout of the current flow built with
``make final`` and ``make views``. They are provisional and will be refreshed
from the final run. ``python3 scripts/integration_figures.py --signoff OUT``
prints the rows of every table below from the hand-off views of ``make views``
and from the folder ``OUT`` of a sign-off run that includes the ir check. The
SRAMs have typical-only timing and power views, so every figure that rests on
them is marked as an estimate.

Outline and pins
----------------

The die is 229.176 x 144.990 um (the abstract's SIZE, equal to the die area of
the layout). The outline was fixed from the first synthesis at 58% starting
utilization and an aspect of 1.6:1 (Stonington-EPP specification, section
Floorplan). Every signal pin lies on an edge of the die. The spans below are
the pin centres along the edge, counted from the south-west corner.

==============  =====  =====  =====  ==================
pins            edge   layer  count  span (um)
==============  =====  =====  =====  ==================
``det_t0_``     west   M6     53     111.2 to 143.6
``det_t1_``     west   M6     53     2.2 to 36.2
``det_valid``   west   M6     1      66.1
``chclk``       west   M6     1      64.3
``ch_rst_n``    west   M6     1      48.4
``ring_``       west   M6     20     64.1 to 96.7
``scan_``       west   M6     129    48.5 to 95.1
``ldpc_t0_``    east   M6     28     72.6 to 106.8
``ldpc_t1_``    east   M6     28     22.9 to 42.3
``wpn_``        north  M5     264    4.5 to 107.1
``wps_``        south  M5     264    6.9 to 107.1
==============  =====  =====  =====  ==================

Signals inside the block are routed on M2 to M7. M8 holds the pads of the
power grid's via stacks under every M9 strap, and M9 holds the supply straps,
so the abstract obstructs every layer from M1 to M9 over the whole outline.
Nothing of the SoC may be routed over the block. The SoC reaches the block
only at its edge pins and through bumps on the M9 straps.

Clocks and resets
-----------------

=============  ==========  ==================================================
clock          period      notes
=============  ==========  ==================================================
``chclk``      689.6 ps    datapath, SRAMs and write path, enters on the west edge
``ring_clk``   10 ns       configuration ring only, asynchronous to chclk
both           10 ns       in the shift mode (``scan_en`` = 1)
=============  ==========  ==================================================

Setup uncertainty is 20 ps and hold uncertainty 8 ps on both clocks. The
Liberty views carry the block's own clock tree as the latency from the clock
pin to the registers. The SoC balances its clock tree to this latency. The
figures are at a transition of 20 ps on the clock pin (run views-trial).

==============  ==========  ==========  ==========  ==========
clock           SS min      SS max      FF min      FF max
==============  ==========  ==========  ==========  ==========
``chclk``       201.5 ps    244.7 ps    132.4 ps    168.2 ps
``ring_clk``    150.9 ps    174.8 ps    103.5 ps    124.5 ps
==============  ==========  ==========  ==========  ==========

The latest chclk arrival in the view sessions is at the clock pin of a deskew
SRAM, whose load comes from the SRAM's typical-only view, so the chclk maxima
are estimates.

Clock tree
^^^^^^^^^^

``chclk`` is distributed by a trunk and one balanced tree below it. A root
buffer at the west pin drives one wire to a tap buffer at the core centre,
and the tree builder balances every sink below the tap. Both buffers are
``BUFx16f_ASAP7_75t_SL`` and are kept as placed. The trunk is common to every
launch and capture path, so its delay carries no on-chip variation into the
skew between registers.

The pin lies in the middle third of the west edge, so the trunk runs about
112 um east and 8 um north. At single width on M5 (19.3 ohm and 0.17 fF per
um) its 120 um of wire give 2.3 kohm and 21 fF, about 29 ps of wire delay
into the tap. The trunk net is routed with a rule of double width and double
spacing on M4 to M7, which halves its resistance and keeps neighbours from
coupling onto it, so one segment needs no repeater. The routed trunk of run
clock-tree takes 13 ps, with a slew of 42 ps at the tap at SS. The upper half
of the tree's own levels get the tree builder's rule of double spacing.

The tree uses SLVT buffers from ``BUFx4`` to ``BUFx16f``. Once built, the
tree had an insertion delay of 223 to 234 ps at SS, against 257 to 272 ps
for the same tree in LVT cells, and the repair after it took 1,735 hold
buffers against 1,960 (run clock-tree). The tree's 1,130 buffers are 1.3% of
the cells and count toward the SLVT share of the specification.

A leaf buffer drives at most 30 sinks within a diameter of 20 um. A scan
flip-flop's clock pin takes 0.45 fF and a leaf net has about 20 um of wire at
0.17 fF per um, so a full leaf carries about 17 fF. A ``BUFx4`` drives that
with a slew of 37 to 44 ps at SS, under the 60 ps that sign-off allows at the
typical corner. The tree builder is bounded to a skew of 30 ps, its own
reserve for routing included, which is the specification's budget for the
port registers (Stonington-EPP specification, Clocking).

Each SRAM clock pin is driven by its own clock gate and one buffer after it,
which drives the macro's 25 fF pin. The gate is a sink of the register tree,
and the tree builder balances the gate, the buffer and the macro pin against
the registers, so that the macros are clocked within 7 ps of the registers'
mean arrival at both corners. The gate itself is clocked about 70 ps ahead of
that mean at SS. The 15 clock gates of the syndrome bins are balanced the
same way and are clocked 95 to 115 ps ahead of the mean, so their enables are
timed against that earlier edge. Note that the SRAM pins are not taken off
their gates while the tree is built. A macro's inputs need 50 ps of hold,
and a macro pin hung on the gate's output after the tree is clocked late by
the gate and its buffer, which costs hold buffers on every SRAM input.

``ring_clk`` gets a tree of the same cells and clustering from its own pin,
without a trunk or a routing rule, because its 10 ns period and 4 ns port
budgets leave room. It spans the whole core, since the shadow chain is
placed beside the configuration registers that it loads.

The insertion delay and skew of each sink group are written by
``scripts/clock_report.tcl`` on the routed database with its parasitics, one
corner a session (``make signoff`` runs it). The figures below are from run
clock-tree.

=================  =====  ===============  =============  ===============  =============
group              sinks  SS mean (ps)     SS skew (ps)   FF mean (ps)     FF skew (ps)
=================  =====  ===============  =============  ===============  =============
all chclk sinks    18378  239.4            14.2           155.8            21.2
deskew macros      8      236.3            3.1            149.7            12.4
matched filters    1404   237.9            7.3            152.7            15.7
matrix and bins    8499   239.9            13.7           155.9            15.0
selector           157    239.2            6.0            160.1            8.4
staging macros     4      234.1            1.3            154.4            1.4
output registers   56     237.5            4.0            158.6            5.3
write path         528    239.6            8.4            159.8            16.4
``ring_clk``       1687   165.2            12.9           112.6            16.2
=================  =====  ===============  =============  ===============  =============

Resets
^^^^^^

``ch_rst_n`` and ``ring_rst_n`` are asynchronous and active low at the pins,
and each is synchronized by two flip-flops in its own domain, so that it is
asserted at once and released on the second rising edge of its clock. The
constraints time each reset pin against its own clock with the budget given
under port timing. A port accepts a transfer only when its reset was high at
the two previous rising edges of its clock. The effect of each reset alone is
given in the Stonington-EPP specification, section Resets. The write path has
no reset, so write data keep their two-cycle path through any reset of this
block.

Port timing
-----------

The port budgets are the specification's. They count from the mean clock
arrival at the block's registers. The Liberty figures are the worst pin of
each group at SS and FF, at a transition of 20 ps on the clock and the inputs
and a load of 10 fF on every output (run views-trial). Setup and hold are
given against the edge at the block's clock pin and include the block's clock
tree, so a negative setup allows the data to arrive after that edge. The
clock-to-output is given as the earliest to the latest output change. The pin
capacitance includes the wire from the pin to the block's port buffer.

================  ==========================  ========  ======  ===============  =======  ===============  =======
ports             budget                      clock     pin fF  SS setup or out  SS hold  FF setup or out  FF hold
================  ==========================  ========  ======  ===============  =======  ===============  =======
``det_``          input 275 ps                chclk     5.7     -32.8            135.0    -54.5            110.5
``ldpc_``         output 310 ps               chclk     12.8    314.6 to 339.4            193.8 to 210.4
``wpn_``          input 345 ps                chclk     20.0    35.4             174.5    -17.6            122.6
``wps_``          output 345 ps               chclk     9.0     312.3 to 374.5            191.6 to 223.8
``ring_`` inputs  input 4 ns                  ring_clk  6.1     625.8            79.6     267.1            74.4
``ring_dout``     output 4 ns                 ring_clk  29.0    297.2 to 366.8            167.3 to 200.6
``ch_rst_n``      input 40% of the period     chclk     3.9     64.8             114.9    0.4              103.7
``ring_rst_n``    input 4 ns                  ring_clk  0.8     -24.5            74.0     -35.4            68.9
``scan_in``       input 40% of the period     both      6.8     -1.7             137.4    -30.4            111.7
``scan_out``      output 40% of the period    both      2.3     302.0 to 485.1            177.9 to 272.0
``scan_en``       held by case analysis       none      0.8
================  ==========================  ========  ======  ===============  =======  ===============  =======

The sign-off constraints drive every input with a ``BUFx4_ASAP7_75t_R`` and
load every output with 10 fF. The timing views are written with the load and
without the driver. No port path passes through an SRAM, so none of the
figures above rests on the SRAMs' views.

The Liberty views model the functional mode. They leave out the bounds between
chclk and ring_clk, which the constraints set as maximum delays, so a port
path that crosses between the clocks (a scan port of a ring_clk chain) is
modelled tighter than the constraints time it. The ``ring_dout`` port buffers
are placed 73 to 189 um east of their pins, so these pins carry up to 29 fF of
wire inside the block.

Configuration ring and scan
---------------------------

The ring protocol, the chain length and the register map are specified in the
Stonington-EPP interface document, section Configuration ring.

In the shift mode ``scan_en`` is held at 1, which selects the scan input of
every flip-flop and opens every clock gate. The tester drives ``chclk`` and
``ring_clk`` in phase at 10 ns, and each scan port has a budget of 40% of that
period on each side. ``scan_en`` is held by case analysis in both modes, so no
mode times it, and it must change only between shift cycles, a whole period
ahead of the next clock edge. Every flip-flop lies on one of 64 chains between
``scan_in[k]`` and ``scan_out[k]``, and a chain holds flip-flops of one clock
only (Stonington-EPP specification, section Scan). The ASAP7 scan flip-flops
have an inverting output, so a chain of odd length returns its input inverted.
The hand-off chain file (``epp_scan_chains.tsv``) gives each chain's clock,
length and order, from scan input to scan output.

========  ======  ===============  ==========
clock     chains  flip-flops each  flip-flops
========  ======  ===============  ==========
chclk     58      316 to 317       18,368
ring_clk  6       279 to 283       1,687
========  ======  ===============  ==========

Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V at SS. Cells take M1
rails. M9 carries alternating VDD and VSS straps, 1.6 um wide, one of each net
every 5.4 um across the whole core. Each rail is joined to every M9 strap of
its net by a stacked via from M1 to M9, and each M4 supply stripe of an SRAM
has a stacked via to every M9 strap of its net above it. No supply metal is
added on M2 to M8 beyond the via stacks.

Bump plan
^^^^^^^^^

The SoC connects its bumps to the block's M9 straps. The grid is judged with
bumps on a 50 um grid for each net, the VSS grid shifted by 25 um across the
straps and 12.5 um along them, each bump's 16 um pad feeding every strap of
its net under it at three points 6 um apart. Sign-off's ir check runs at SS on
the workload's activity, with the specification's 1.5 mW added per 256x64
macro and 2 mW per 128x64 macro. The currents below are what each bump feeds
in that check (run views-trial). They rest partly on the SRAMs' typical-only
power views and are estimates.

=====  =====  ===========  ==========  ==========  ==========
net    bumps  feed points  total       least bump  most bump
=====  =====  ===========  ==========  ==========  ==========
VDD    15     135          119.7 mA    4.4 mA      14.7 mA
VSS    12     108          119.9 mA    4.1 mA      19.1 mA
=====  =====  ===========  ==========  ==========  ==========

=====  =======  =======  =======
net    x (um)   y (um)   current
=====  =======  =======  =======
VDD    15.5     14.7     4.4 mA
VDD    69.5     14.7     7.7 mA
VDD    118.1    14.7     4.5 mA
VDD    166.7    14.7     5.7 mA
VDD    215.3    14.7     12.9 mA
VDD    15.5     64.7     7.7 mA
VDD    69.5     64.7     8.2 mA
VDD    118.1    64.7     10.2 mA
VDD    166.7    64.7     7.2 mA
VDD    215.3    64.7     6.6 mA
VDD    15.5     114.7    6.3 mA
VDD    69.5     114.7    9.1 mA
VDD    118.1    114.7    7.2 mA
VDD    166.7    114.7    7.3 mA
VDD    215.3    114.7    14.7 mA
VSS    45.2     27.1     6.3 mA
VSS    93.8     27.1     9.4 mA
VSS    142.4    27.1     8.4 mA
VSS    196.4    27.1     15.0 mA
VSS    45.2     77.1     19.1 mA
VSS    93.8     77.1     7.3 mA
VSS    142.4    77.1     8.6 mA
VSS    196.4    77.1     16.4 mA
VSS    45.2     127.1    4.1 mA
VSS    93.8     127.1    6.9 mA
VSS    142.4    127.1    6.8 mA
VSS    196.4    127.1    11.8 mA
=====  =======  =======  =======

The positions are pad centres in the block's coordinates. The grid does not
meet the specification's 2.5% per rail with this plan. The same check gives
10.3% (64.7 mV) on VDD at a deskew SRAM in the south-west and 39.7% (250 mV)
on VSS at the staging SRAM in the south-east corner, as in run j2-pdn-stacks,
and both stay open items of sign-off. The 2.5% is the block's own share, so
drop in the SoC's package, bumps and any level above must be budgeted on top
of it.

Power by mode
^^^^^^^^^^^^^

=============================  =========  ===========================================
mode                           power      source
=============================  =========  ===========================================
functional, workload, SS       75.4 mW    power of sign-off's ir check, run views-trial
shift                          not run
leakage, SS                    2.09 mW    view session at SS, run views-trial
leakage, FF                    1.36 mW    view session at FF, run views-trial
=============================  =========  ===========================================

The functional figure is the bench's sustained workload at the specification's
throughput. It holds 16.0 mW of the specification's per-macro figures and 9.9
mW from the SRAMs' own views, so it is an estimate. Of the leakage, 1.29 mW at
each corner is the SRAMs' typical-only figure, and the cells leak 0.80 mW at
SS and 0.07 mW at FF. No power was computed for the shift mode.

Threshold voltages
------------------

The hand-off netlist contains 87,993 standard cells, SRAMs and physical cells
aside (run views-trial). The specification allows at most 25% SLVT and asks
for at least 35% RVT.

=======  ======  ======
flavour  cells   share
=======  ======  ======
RVT      63,301  71.94%
LVT      14,261  16.21%
SLVT     10,431  11.85%
=======  ======  ======

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views`` from the final
database. None is committed.

========================  ==========================================================
file                      contents
========================  ==========================================================
``epp.gds``               layout, with the two SRAM cells left empty for the SoC's own
``epp.lef``               abstract with the die as SIZE, pins, straps and obstructions
``epp.v``                 final netlist, without physical cells
``epp_ss.spef``           parasitics for the SS view
``epp_ff.spef``           parasitics for the FF view
``epp_func.sdc``          constraints of the functional mode
``epp_shift.sdc``         constraints of the shift mode
``epp_ss.lib``            timing view of the functional mode at SS
``epp_ff.lib``            timing view of the functional mode at FF
``epp_vt.txt``            standard cells by threshold voltage
``epp_scan_chains.tsv``   scan chains, each from scan input to scan output
========================  ==========================================================

Each corner's parasitics and timing view are written in a session that loads
only that corner's libraries, so the FF view carries FF clock-to-output. The
kit's extraction rules hold one RC model, so both corners are extracted from
it and no minimum or maximum RC set exists. The extraction is the router's
own, and over the whole layout it gives 12% more capacitance than sign-off's
extraction with the same rules (102.2 against 91.4 pF, run views-trial), so
the wire delays in the parasitics and the Liberty views are longer than
those that sign-off timed. The SDC views are the mode
constraints without their ``set_driving_cell`` lines, which the timing model
would otherwise count into every arc. They read the sign-off command's SDC
helper for the mean clock arrival. The SRAMs' timing views are typical-only,
so every figure on a path through a macro is an estimate with a 10% derate.
