Stonington-EPP integration notes
================================

The block is one flat ASAP7 hard macro, ``epp``. It sits in the read channel
between the detector on its west side and the LDPC decoder on its east side,
and the write path from the buffer manager to the precoder crosses it from
north to south. Behavior is given in the Stonington-EPP specification and the
ports in the Stonington-EPP interface document. This document gives what chip
integration needs to place, connect, time, test and power the block.

Release 1.5 changes the figures of each layout only as the section Changes
in release 1.5 gives. The figures below come from release 1.2 (run record
release-1.2), in which
``make signoff SIGNOFF_ARGS=--record`` rebuilt release 1.1 from a clean
checkout of commit 8e4d9a4 to GDS, applied ECO 1 to its final database, wrote
the hand-off views of both, ran the project's checks and ran sign-off on each.
The release run of sign-off on the ECO layout (``signoff run
signoff/epp_eco1.toml --release``) is the signed-off result. Release 1.2 keeps
release 1.1's pins, outline, placement and clock tree, adds 15 cells and
changes the flavour of 42 (section Changes in release 1.2).

``python3 scripts/integration_figures.py --views VIEWS --signoff OUT`` prints
the rows of most tables below from those views and from the sign-off output
folder ``OUT``. The SRAMs have typical-only timing and power views, so every
figure that rests on them is marked as an estimate. Sign-off's DRC deck runs
on 72 of the die's 360 windows in a run.

Outline and pins
----------------

The die is 230.688 x 144.180 um (the abstract's SIZE, equal to the die area of
the layout). The outline was fixed at RTL freeze, at 58% starting utilization
and an aspect of 1.6:1 (Stonington-EPP specification, section Floorplan).
Every signal pin lies on an edge of the die. The spans below are the pin
centres along the edge, counted from the south-west corner.

==============  =====  =====  =====  ==================
pins            edge   layer  count  span (um)
==============  =====  =====  =====  ==================
``det_t0_``     west   M6     53     97.4 to 140.8
``det_t1_``     west   M6     53     1.6 to 10.9
``det_valid``   west   M6     1      48.1
``chclk``       west   M6     1      77.8
``ch_rst_n``    west   M6     1      82.8
``ring_``       west   M6     20     60.3 to 96.0
``scan_``       west   M6     129    48.3 to 94.5
``ldpc_t0_``    east   M6     28     72.2 to 106.0
``ldpc_t1_``    east   M6     28     1.8 to 5.9
``wpn_``        north  M5     264    7.7 to 107.1
``wps_``        south  M5     264    17.8 to 107.1
==============  =====  =====  =====  ==================

Signals inside the block are routed on M2 to M7. The power grid has straps on
M5 over the deskew macros, on M7 across the core and on M8 and M9 over the
whole core, so the abstract obstructs every layer from M1 to M9 over the whole
outline. Nothing of the SoC may be routed over the block. The SoC reaches the
block only at its edge pins and through bumps on the M9 straps, which are the
abstract's only supply pins.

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
figures are at a transition of 20 ps on the clock pin (run release-1.1).

==============  ==========  ==========  ==========  ==========
clock           SS min      SS max      FF min      FF max
==============  ==========  ==========  ==========  ==========
``chclk``       209.8 ps    243.2 ps    138.8 ps    170.6 ps
``ring_clk``    158.5 ps    181.9 ps    106.3 ps    128.7 ps
==============  ==========  ==========  ==========  ==========

The latest chclk arrival in the view sessions is at a register of the
syndrome bins at SS and at an input register at FF, so the latencies do not
rest on the SRAMs' views.

Clock tree
^^^^^^^^^^

``chclk`` is distributed by a trunk and one balanced tree below it. A root
buffer at the west pin drives one wire to a tap buffer at the core centre,
and the tree builder balances every sink below the tap. Both buffers are
``BUFx16f_ASAP7_75t_SL`` and are kept as placed. The trunk is common to every
launch and capture path, so its delay carries no on-chip variation into the
skew between registers.

The pin lies in the middle third of the west edge, so the trunk runs about
112 um east and 6 um south. At single width on M5 (19.3 ohm and 0.17 fF per
um) its 118 um of wire give 2.3 kohm and 20 fF, about 28 ps of wire delay
into the tap. The trunk net is routed with a rule of double width and double
spacing on M4 to M7, which halves its resistance and keeps neighbours from
coupling onto it, so one segment needs no repeater. The routed trunk of run
clock-tree takes 13 ps, with a slew of 42 ps at the tap at SS. The upper half
of the tree's own levels get the tree builder's rule of double spacing.

The tree uses SLVT buffers from ``BUFx4`` to ``BUFx16f``. Once built, the
tree had an insertion delay of 223 to 234 ps at SS, against 257 to 272 ps
for the same tree in LVT cells, and the repair after it took 1,735 hold
buffers against 1,960 (run clock-tree). The two clock trees of run
release-1.1 hold 904 buffers, root and tap included. They are 1.0% of the
cells and count toward the SLVT share of the specification.

A leaf buffer drives at most 30 sinks within a diameter of 20 um. A scan
flip-flop's clock pin takes 0.45 fF and a leaf net has about 20 um of wire at
0.17 fF per um, so a full leaf carries about 17 fF. A ``BUFx4`` drives that
with a slew of 37 to 44 ps at SS, under the 60 ps that sign-off allows at the
typical corner. The worst clock pin slew at that corner is 30.6 ps in run
release-1.1. The tree builder is bounded to a skew of 30 ps, its own
reserve for routing included, which is the specification's budget for the
port registers (Stonington-EPP specification, Clocking).

Each SRAM clock pin is driven by its own clock gate and one buffer after it,
which drives the macro's 25 fF pin. The gate is a sink of the register tree,
and the tree builder balances the gate, the buffer and the macro pin against
the registers, so that the macros are clocked within 8 ps of the registers'
mean arrival at both corners (run release-1.1). In run clock-tree the gate
itself was clocked about 70 ps ahead of that mean at SS, and the 15 clock
gates of the syndrome bins, which are balanced the same way, 95 to 115 ps
ahead of it, so their enables are timed against that earlier edge. Note that
the SRAM pins are not taken off their gates while the tree is built. A
macro's inputs need 50 ps of hold, and a macro pin hung on the gate's output
after the tree is clocked late by the gate and its buffer, which costs hold
buffers on every SRAM input.

``ring_clk`` gets a tree of the same cells and clustering from its own pin,
without a trunk or a routing rule, because its 10 ns period and 4 ns port
budgets leave room. It spans the whole core, since the shadow chain is
placed beside the configuration registers that it loads.

The insertion delay and skew of each sink group are written by
``scripts/clock_report.tcl`` on the routed database with the parasitics of
the hand-off views, one corner a session (``make signoff`` runs it). The mean
is that of the late arrivals at the group's clock pins, and the skew is their
spread. The figures below are from run release-1.1.

=======================  ==========  ============  ============  ============  ============
group                    clock pins  SS mean (ps)  SS skew (ps)  FF mean (ps)  FF skew (ps)
=======================  ==========  ============  ============  ============  ============
chclk registers          18265       243.1         15.9          161.1         16.4
chclk port registers     691         240.3         10.2          160.7         12.5
SRAM clock pins          12          244.3         10.6          159.3         11.7
deskew macros            8           244.0         9.0           158.5         11.7
matched filters          1404        242.2         7.7           162.3         8.1
matrix and bins          8472        244.7         15.9          159.8         15.3
selector                 157         243.0         9.9           162.6         12.2
staging macros           4           245.1         8.8           161.0         4.2
output registers         56          243.7         4.5           166.0         5.9
write path               528         239.8         8.7           160.0         10.9
ring_clk registers       1623        181.6         10.3          121.1         10.4
ring_clk port registers  1610        181.6         10.3          121.2         10.4
=======================  ==========  ============  ============  ============  ============

Each staging macro has two clock pins. Sign-off measures the skew at the port
registers against their mean arrival, and its worst figure is 7.5 ps for
chclk at FF, against the specification's 30 ps.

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
and a load of 10 fF on every output (run release-1.2). Setup and hold are
given against the edge at the block's clock pin and include the block's clock
tree, so a negative setup allows the data to arrive after that edge. The
clock-to-output is given as the earliest to the latest output change. The pin
capacitance includes the wire from the pin to the block's port buffer.

================  ==========================  ========  ======  ===============  =======  ===============  =======
ports             budget                      clock     pin fF  SS setup or out  SS hold  FF setup or out  FF hold
================  ==========================  ========  ======  ===============  =======  ===============  =======
``det_``          input 275 ps                chclk     17.2    -21.8            159.4    -51.9            118.2
``ldpc_``         output 310 ps               chclk     13.6    315.5 to 348.0            200.3 to 218.7
``wpn_``          input 345 ps                chclk     18.7    21.3             157.8    -33.9            121.6
``wps_``          output 345 ps               chclk     28.8    301.0 to 464.9            183.1 to 293.3
``ring_`` inputs  input 4 ns                  ring_clk  12.2    723.8            100.7    318.7            76.2
``ring_dout``     output 4 ns                 ring_clk  34.6    296.3 to 365.8            158.6 to 196.6
``ch_rst_n``      input 40% of the period     chclk     3.9     -51.1            128.4    -61.4            106.5
``ring_rst_n``    input 4 ns                  ring_clk  3.8     6.5              48.9     -23.1            58.7
``scan_in``       input 40% of the period     both      7.1     -18.1            141.3    -37.1            113.1
``scan_out``      output 40% of the period    both      6.7     301.0 to 463.4            174.8 to 263.0
``scan_en``       held by case analysis       none      0.8
================  ==========================  ========  ======  ===============  =======  ===============  =======

The sign-off constraints drive every input with a ``BUFx4_ASAP7_75t_R`` and
load every output with 10 fF. The timing views are written with the load and
without the driver. No port path passes through an SRAM, so none of the
figures above rests on the SRAMs' views.

The Liberty views model the functional mode. They leave out the bounds between
chclk and ring_clk, which the constraints set as maximum delays, so a port
path that crosses between the clocks (a scan port of a ring_clk chain) is
modelled tighter than the constraints time it.

Many port buffers are placed far from their pins, so that the pins carry up to
35 fF of wire inside the block. In the final layout of run release-1.1, 358 of
the 842 signal pins have their port buffer more than 50 um away and 150 more
than 100 um. Of the 264 ``wps_`` outputs, 139 have their buffer in the
northern third of the block, although the pins lie on the south edge. The
farthest is the buffer of ``ring_dout[6]``, 205 um east and 43 um north of its
pin.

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
chclk     58      314 to 317       18,257
ring_clk  6       269 to 271       1,623
========  ======  ===============  ==========

Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V at SS. The grid is
given in the Stonington-EPP specification, section Power grid. Cells take
rails on M1 and M2 along every row boundary. Straps on M7 run north to south
across the core and reach every rail of their net through via stacks. Over
the staging macros they lie closer together and also reach the macros' M4
supply stripes. Over the deskew macros the straps run on M5 instead, joined to
the macros' M4 supply stripes, and climb to M8. M8 (east to west) and M9
(north to south) form a mesh of 1.6 um straps, one of each net every 5.4 um.
The abstract gives the 42 M9 straps of each net as its supply pins, from 1.86
to 142.03 um on the y axis.

Bump plan
^^^^^^^^^

The SoC connects its bumps to the block's M9 straps. The grid is judged with
bumps on a 50 um grid for each net, the VSS grid shifted by 25 um across the
straps and 12.5 um along them, each bump's 16 um pad feeding every strap of
its net under it at three points 6 um apart. Sign-off's ir check runs at SS on
the workload's activity, with the specification's 1.5 mW added per 256x64
macro and 2 mW per 128x64 macro. The currents below are what each bump feeds
in that check (run release-1.1). They rest partly on the SRAMs' typical-only
power views and are estimates.

=====  =====  ===========  ==========  ==========  ==========
net    bumps  feed points  total       least bump  most bump
=====  =====  ===========  ==========  ==========  ==========
VDD    15     135          128.7 mA    5.8 mA      15.3 mA
VSS    12     108          130.3 mA    6.4 mA      17.6 mA
=====  =====  ===========  ==========  ==========  ==========

=====  =======  =======  =======
net    x (um)   y (um)   current
=====  =======  =======  =======
VDD    13.5     14.4     5.8 mA
VDD    67.5     14.4     7.6 mA
VDD    116.1    14.4     6.5 mA
VDD    164.7    14.4     6.5 mA
VDD    213.3    14.4     14.1 mA
VDD    13.5     64.4     5.8 mA
VDD    67.5     64.4     8.0 mA
VDD    116.1    64.4     8.7 mA
VDD    164.7    64.4     8.7 mA
VDD    213.3    64.4     8.4 mA
VDD    13.5     114.4    7.0 mA
VDD    67.5     114.4    9.6 mA
VDD    116.1    114.4    8.6 mA
VDD    164.7    114.4    7.9 mA
VDD    213.3    114.4    15.3 mA
VSS    43.2     27.2     10.4 mA
VSS    91.8     27.2     7.8 mA
VSS    140.4    27.2     8.4 mA
VSS    194.4    27.2     17.6 mA
VSS    43.2     77.2     11.8 mA
VSS    91.8     77.2     9.5 mA
VSS    140.4    77.2     10.7 mA
VSS    194.4    77.2     16.5 mA
VSS    43.2     127.2    10.0 mA
VSS    91.8     127.2    7.9 mA
VSS    140.4    127.2    6.4 mA
VSS    194.4    127.2    13.3 mA
=====  =======  =======  =======

The positions are pad centres in the block's coordinates. The grid meets the
specification's 2.5% per rail with this plan. The same check gives 0.82%
(5.17 mV) on VDD at the port buffer of ``wps_data[165]`` at (88.0, 120.7) um
and 1.52% (9.60 mV) on VSS at the staging SRAM in the south-east corner.
Both rest on the SRAMs' typical-only power views and are estimates. The 2.5% is
the block's own share, so drop in the SoC's package, bumps and any level above
must be budgeted on top of it.

Power by mode
^^^^^^^^^^^^^

=============================  =========  ==============================================
mode                           power      source
=============================  =========  ==============================================
functional, workload, SS       76.2 mW    sign-off's power check, run release-1.2
shift                          not run
leakage, workload, SS          1.91 mW    sign-off's power check, run release-1.2
leakage, SS                    1.87 mW    view session at SS, run release-1.2
leakage, FF                    1.34 mW    view session at FF, run release-1.2
=============================  =========  ==============================================

The functional figure is the bench's sustained workload at the specification's
throughput. It holds 16.0 mW of the specification's per-macro figures and 10.1
mW from the SRAMs' own views, so it is an estimate. Of the leakage, 1.29 mW at
each corner is the SRAMs' typical-only figure, and the cells leak 0.58 mW at
SS and 0.05 mW at FF in the view sessions. The view sessions use the timer's
default activity and sign-off's check the workload's, so their leakage
figures differ slightly. No power was computed for the shift mode.

Threshold voltages
------------------

The hand-off netlist contains 88,052 standard cells, SRAMs and physical cells
aside (run release-1.2). The specification allows at most 25% SLVT and asks
for at least 35% RVT. The flow's leakage recovery runs once timing is closed
and holds the worst setup and the worst hold slack of each mode at SS and at
FF, as sign-off times them, at their values before the stage. SLVT cells first
step to LVT, and LVT cells then move to RVT, wherever those eight figures and
the electrical counts hold (run record leakage-floors). The clock network (904
cells), the registers and clock gates, the output paths and the cells behind
the 17 endpoints nearest a worst slack keep their flavour. No cell of the
kit's SRAM flavour is used.

=======  ===============  ===============  ===============
flavour  before recovery  release 1.1      hand-off (1.2)
=======  ===============  ===============  ===============
RVT      62,180 (70.63%)  71,573 (81.30%)  71,561 (81.27%)
LVT      14,581 (16.56%)  12,265 (13.93%)  12,265 (13.93%)
SLVT     11,276 (12.81%)  4,199 (4.77%)    4,226 (4.80%)
=======  ===============  ===============  ===============

ECO 1 adds 15 cells (6 RVT, 2 LVT, 7 SLVT) and moves 42 to other flavours
(21 LVT to SLVT, 19 RVT to LVT, one SLVT to LVT, one LVT to RVT) to hold
release 1.1's slack on the first-beat paths of the residual units, which
raises the leakage by 0.002 mW (run release-1.2).

By sign-off's power check at SS on the workload, the leakage fell from 2.259
to 1.910 mW and the total from 77.34 to 76.27 mW, with every mode's worst
setup and hold at SS and FF unchanged (func at SS +19.29 and +21.16 ps, func
at FF +173.92 and +11.38 ps). Release 1.0's recovery left 2.003 mW.

Hand-off views
--------------

``make views`` writes the views into ``build/flow/views`` from the final
database. None is committed.

========================  ==========================================================
file                      contents
========================  ==========================================================
``epp.gds``               layout, with the two SRAM cells left empty for the SoC's own
``epp.lef``               abstract with the die as SIZE, pins, straps and obstructions
``epp.v``                 final netlist, without physical cells, proved equal to the RTL
``epp_ss.spef``           parasitics, extracted as sign-off extracts them
``epp_ff.spef``           the same parasitics for the FF view
``epp_func.sdc``          constraints of the functional mode, plain SDC
``epp_shift.sdc``         constraints of the shift mode, plain SDC
``epp_ss.lib``            timing view of the functional mode at SS
``epp_ff.lib``            timing view of the functional mode at FF
``epp_vt.txt``            standard cells by threshold voltage
``epp_scan_chains.tsv``   scan chains, each from scan input to scan output
========================  ==========================================================

Each corner's timing view is written in a session that loads only that
corner's libraries, so the FF view carries FF clock-to-output.
``make check-timing-views`` (run by ``make signoff``) reads both views back:
each parses in full and reads alone in a fresh OpenROAD session without a
warning, carries every port bit of the hand-off netlist with its direction,
times the same arcs as the other, and is faster at FF than at SS on every
delay table, from 0.50 to 0.81 times (run timing-views). The parasitics
are extracted as sign-off extracts them: the final DEF is read into OpenROAD
with the kit's LEFs, every cut layer takes the via resistance of the
platform's RC settings (``setRC.tcl``), and OpenROAD's extractor runs on model
0 of the kit's rules (``rcx_patterns.rules``). The extractor itself is the
setting that matters. The router's own extraction of the same layout gave
10.7% more wire capacitance (104.9 against 94.8 pF on release 1.0), and no
option of it closed the gap. The kit's rules hold one RC model, so the SS and
FF parasitics are the same file and no minimum or maximum RC set exists.

The SDC views are plain SDC and need no other file. They are written by
OpenROAD from the final DEF and parasitics with the SS and FF libraries
loaded, so that each port delay's clock reference is resolved to the register
clock pin nearest the mean clock arrival at both corners. The references name
cells of the hand-off netlist, so a file must be read with that netlist or
the final DEF. Times are in ps and loads in fF, as ``set_units`` on the first
line states. ``make check-handoff-sdc`` reads each file alone in a new timer
session, fails on any command that is not SDC, any warning while reading and
any input or output without minimum and maximum delay, and compares the worst
setup and hold slack at SS and FF with the mode's own constraints. Sign-off
chooses the reference at each corner separately, so its port slacks can
differ from those timed with these files by a fraction of a picosecond. The
timing views are written from the functional file without its
``set_driving_cell`` lines, which the timing model would otherwise count into
every arc. The SRAMs' timing views are typical-only, so every figure on a path
through a macro is an estimate with a 10% derate.

Changes in release 1.2
----------------------

Release 1.2 is release 1.1 with ECO 1, which changes the residuals of a
codeword's first two bits (Stonington-EPP specification, section Residual). A
codeword whose beat 0 leaves the formatter in the cycle after its lane's
previous beat 63 takes that codeword's last two hard decisions into them, and
a partnered codeword takes the partner lane's on the same condition.
Release 1.1 counted them as 0. In back-to-back traffic a candidate at bit 0 or
1 is now scored as it would be in mid-codeword, rather than raised or lowered
by decisions counted as 0 (design review, row C3).

Only the ``ldpc_`` outputs of such codewords can differ from release 1.1: the
corrected decisions and reliabilities at any bit that either release flips,
and the status on all 64 beats (Stonington-EPP interface document, section
LDPC port). A codeword leaves exactly as in release 1.1 when neither its own
lane nor, in a partnered codeword, the partner lane ended a codeword in the
cycle before its beat 0 left the formatter. That includes the first codeword
after a ``det_valid`` gap, after ``ch_rst_n`` and after a change of delay.
ECO 1 adds no pipeline stage, so the latency, the throughput and the cycles in
which beats leave are those of release 1.1, and so are the output format, the
register map and the effect of each reset.

The block cannot tell a new read from the next codeword of the same read. A
read that starts with ``det_valid`` high straight after the previous one can
take that read's last decisions into its first codeword, so the detector
should leave ``det_valid`` low for at least one cycle between reads.

ECO 1 adds no port. Its sign-off configuration holds the ports, pins, pin
order, outline, placement and clock tree to release 1.1's final layout, so the
abstract (``epp.lef``) and the pins of the timing views and netlist are those
of release 1.1, and the SoC connects the block as before.

Changes in release 1.5
----------------------

Release 1.5 is ECO 2 on each of the three released layouts: release 1.2, the
compact derivative (release 1.3) and the 1.6 GHz grade (release 1.4). It
mends the update crossing for a ring reset with no rising ``ring_clk`` edge
inside it, such as a short pulse between two edges or a reset held while
``ring_clk`` is stopped. In the earlier releases such a reset, after an odd
number of updates since the previous ring reset, made the chclk side copy the
cleared shadow, so every later codeword was decided with zero configuration
and track 0's delay became 0 at the next gap. With ECO 2 no ring reset makes a
copy (Stonington-EPP specification, section Resets). A host that pulses
``ring_rst_n`` only while ``ring_clk`` runs sees no change.

The chclk side takes a change of the request toggle as a request only once the
synchronized ring reset has been high in the two previous chclk cycles as well
as the current one. A request changes the toggle no earlier than the third
rising ``ring_clk`` edge after ``ring_rst_n`` is released, more than a ring
cycle after the chclk side sees the release, so no request is lost or
delayed, and the copy, tag and status timing of an update are those of the
earlier releases.

ECO 2 adds no port and no pipeline stage. Each layout keeps its ports, pins,
pin order, outline, placement and clock tree, so its abstract (``epp.lef``)
equals the one released before it byte for byte, and the pins of the timing
views and netlist are unchanged.

=================  =========================================================
layout             change
=================  =========================================================
release 1.2        6 new RVT cells in free sites beside the configuration
                   ring (2 scan flip-flops on the copy decision's clock leaf,
                   in scan chain 58, and 4 gates), no cell moved or resized,
                   10 nets routed again
compact            2 spare flip-flops and 4 spare gates of spare island 27,
                   connected in metal only, 8 nets routed again
1.6 GHz grade      2 spare flip-flops and 5 spare gates of spare island 1,
                   connected in metal only, 10 nets routed again
=================  =========================================================

The spare flip-flops stay on their chains and clock leaves, so the scan chains
of the derivatives are as released. Release 1.2's chain 58 has two flip-flops
more, and the chain record in the views lists them.

Sign-off's figures change little (run release-1.5). Every other figure in
these notes holds for release 1.5 as it stands.

=========================  ===================  ===================  ===================
at SS unless marked        standard block       compact derivative   1.6 GHz grade
=========================  ===================  ===================  ===================
setup, func                +19.29 ps (+19.29)   +23.89 ps (+23.89)   +21.50 ps (+21.50)
hold, func, FF             +10.78 ps (+11.60)   +9.87 ps (+9.87)     +10.12 ps (+10.12)
hold, func                 +21.17 ps (+21.16)   +34.77 ps (+34.77)   +31.11 ps (+31.11)
power on the workload      76.25 mW (76.24)     76.74 mW (76.74)     82.36 mW (82.36)
leakage                    1.912 mW (1.912)     1.949 mW (1.949)     2.008 mW (2.008)
static drop, VDD and VSS   0.82%, 1.52%         0.70%, 1.14%         1.10%, 1.58%
placed cells               88,058 (88,052)      89,531 (89,531)      91,589 (91,589)
=========================  ===================  ===================  ===================

The figures in parentheses are those of the layout before ECO 2. The standard
block's worst hold at FF, at ``wpn_data[119]`` into
``u_write_path.stage_data[119]``, lies 0.82 ps below release 1.2's worst. ECO 2
connects neither that port nor that register, and the change was not traced.

Compact derivative (release 1.3)
--------------------------------

The compact derivative is release 1.2's block in a die about 11% smaller, for
an SoC slot that does not take the standard outline (Stonington-EPP
specification, section Compact derivative). Its function, ports, register map,
clocks, resets, port budgets and effect of each reset are release 1.2's, and
everything above applies to it except the figures of this section, which
replace those above for the compact layout. It is synthesized afresh from the
same patched RTL and laid out anew, so its netlist, placement, clock tree and
timing views are its own and must not be mixed with release 1.2's.

The figures come from the run of record release-1.3, in which ``make signoff
SIGNOFF_ARGS=--record`` rebuilt all three layouts from a clean checkout of
commit 54e3a15, passed every project check on each and signed off the compact
layout (``epp_compact``, SIGNOFF PASS, and SIGNOFF PASS in the release run).
The compact layout of that run is byte for byte the one of the earlier run on
commit a7291fd, so the figures are unchanged.
``python3 scripts/integration_figures.py --views build/compact/flow/views
--power signoff/epp_compact.power.toml --signoff OUT`` prints the rows of the
tables below.

Outline and pins
^^^^^^^^^^^^^^^^

The die is 217.728 x 136.080 um (29,628 um2, 1.600:1), against 230.688 x
144.180 um (33,261 um2) for release 1.2. Every port keeps release 1.2's edge,
layer and order along the edge, so the SoC's connection keeps its topology,
but the pins move: each group is spread evenly over its span. ``make
compact-check-pins`` holds the compact abstract's pin edges, layers and order
to release 1.2's, and fails on a copy with two neighbouring pins swapped
(``make compact-check-pins-bad``).

The table gives each group's span along its edge, the smallest pitch between
neighbouring pins and the largest distance from a pin to its first cell (the
port buffer), Manhattan from the pin to the cell's centre, with release 1.2's
beside it (``scripts/pin_report.py``). The middle group of the west edge holds
``det_valid``, the clock and reset pins, the ring and the scan ports.

============  =====  ====  =============  ========  ========  ================  ========  ========
group         edge   pins  span (um)      pitch     farthest  release 1.2 span  pitch     farthest
============  =====  ====  =============  ========  ========  ================  ========  ========
``det_t0_``   west   53    91.1 to 135.6  0.832 um  24.7 um   97.4 to 140.8     0.128 um  89.8 um
``det_t1_``   west   53    0.4 to 44.9    0.832 um  23.4 um   1.6 to 10.9       0.128 um  82.7 um
west middle   west   152   45.5 to 90.5   0.256 um  118.2 um  48.1 to 96.0      0.128 um  247.9 um
``ldpc_t0_``  east   28    69.2 to 134.9  2.432 um  16.0 um   72.2 to 106.0     0.128 um  109.3 um
``ldpc_t1_``  east   28    1.2 to 66.8    2.368 um  14.4 um   1.8 to 5.9        0.128 um  51.3 um
``wpn_``      north  264   2.3 to 106.9   0.384 um  48.2 um   7.7 to 107.1      0.096 um  108.2 um
``wps_``      south  264   2.3 to 106.9   0.384 um  52.7 um   17.8 to 107.1     0.096 um  140.1 um
============  =====  ====  =============  ========  ========  ================  ========  ========

Of the 842 signal pins, 28 have their first cell more than 50 um away, against
358 in release 1.2.

* ``ring_din[7]``, ``ring_update`` and the eight ``ring_dout`` outputs, 100 to
  111 um. The shadow chain lies beside the configuration registers that it
  loads, across the core, and its first and last stages and the update
  synchronizer's first stage are about 100 um east of the pins. The ring ports
  have budgets of 4 ns.
* ``scan_in[0]``, ``[11]``, ``[12]``, ``[38]``, ``[44]`` to ``[47]`` and
  ``[49]``, 55 to 64 um, and ``scan_out[10]`` and ``[48]``, 73 and 118 um. A
  chain runs east along a band of the core and back, so its ends lie where its
  flip-flops are. The scan ports have 40% of the 10 ns shift period.
* ``wps_data[0]``, ``[82]``, ``[116]``, ``[209]``, ``[217]``, ``[246]`` and
  ``wps_side[6]``, 50.0 to 52.7 um. Stage two lies in the first rows inside the
  south deskew row, 44 um from the edge, so a pin over a macro reaches its
  buffer beside the register across the macro.

Clocks
^^^^^^

The clock tree has the structure given above for release 1.2. The latency in
the Liberty views, from the clock pin to the registers, at a transition of
20 ps on the clock pin:

==============  ==========  ==========  ==========  ==========
clock           SS min      SS max      FF min      FF max
==============  ==========  ==========  ==========  ==========
``chclk``       214.3 ps    252.5 ps    140.8 ps    176.6 ps
``ring_clk``    149.1 ps    170.3 ps    97.6 ps     116.3 ps
==============  ==========  ==========  ==========  ==========

The insertion delay and skew of each sink group, by ``scripts/clock_report.tcl``
on the compact layout:

=======================  ==========  ============  ============  ============  ============
group                    clock pins  SS mean (ps)  SS skew (ps)  FF mean (ps)  FF skew (ps)
=======================  ==========  ============  ============  ============  ============
chclk registers          18373       250.8         12.8          164.2         19.5
chclk port registers     691         250.7         10.3          165.7         10.3
SRAM clock pins          12          253.1         11.7          164.1         8.3
deskew macros            8           252.0         9.1           164.0         7.9
matched filters          1404        250.6         7.3           164.5         11.1
matrix and bins          8472        251.1         12.4          162.4         18.3
selector                 157         250.9         6.5           167.3         8.9
staging macros           4           255.3         3.4           164.3         6.3
output registers         56          250.8         10.3          165.1         10.1
write path               528         250.7         6.7           165.4         9.1
ring_clk registers       1623        171.9         8.8           111.3         9.3
ring_clk port registers  1610        171.9         8.8           111.3         9.3
=======================  ==========  ============  ============  ============  ============

The chclk registers include the 106 spare flip-flops.

Port timing
^^^^^^^^^^^

The worst pin of each group in the compact timing views, at the conditions
given above for release 1.2:

================  ==========================  ========  ======  ===============  =======  ===============  =======
ports             budget                      clock     pin fF  SS setup or out  SS hold  FF setup or out  FF hold
================  ==========================  ========  ======  ===============  =======  ===============  =======
``det_``          input 275 ps                chclk     3.6     -20.9            142.6    -53.5            116.3
``ldpc_``         output 310 ps               chclk     1.6     321.7 to 359.4            198.9 to 221.2
``wpn_``          input 345 ps                chclk     8.2     -30.0            159.7    -52.5            122.5
``wps_``          output 345 ps               chclk     7.9     327.9 to 417.1            205.0 to 250.1
``ring_`` inputs  input 4 ns                  ring_clk  17.3    863.8            112.0    403.5            73.2
``ring_dout``     output 4 ns                 ring_clk  17.6    316.7 to 358.8            179.2 to 195.3
``ch_rst_n``      input 40% of the period     chclk     1.1     21.7             113.2    -30.4            102.9
``ring_rst_n``    input 4 ns                  ring_clk  1.1     -40.2            86.4     -36.8            67.2
``scan_in``       input 40% of the period     both      8.8     -0.3             153.7    -29.4            121.0
``scan_out``      output 40% of the period    both      17.4    286.8 to 502.5            163.1 to 283.7
``scan_en``       held by case analysis       none      0.9
================  ==========================  ========  ======  ===============  =======  ===============  =======

The boundary registers beside their pins take most of the wire off the pins:
the ``det_`` pins carry 3.6 fF at most against 17.2 fF in release 1.2, and the
``wps_`` pins 7.9 fF against 28.8 fF.

Scan
^^^^

Every flip-flop lies on one of 64 chains, the spare flip-flops among them.
The chain file of the compact views gives their order.

========  ======  ===============  ==========
clock     chains  flip-flops each  flip-flops
========  ======  ===============  ==========
chclk     58      315 to 318       18,363
ring_clk  6       270 to 271       1,623
========  ======  ===============  ==========

One ring_clk chain ends on the output flip-flop of the ring reset
synchronizer, whose scan output carries data only in the shift mode. The
compact sign-off configuration lists that path with its reason.

Power and bump plan
^^^^^^^^^^^^^^^^^^^

The grid keeps release 1.2's structure on the smaller core, and the SoC's 50 um
bump grid is laid on it as on the standard outline. The feed points are in
``signoff/epp_compact.power.toml``, generated by ``flow/bump_sources.py`` from
the placed layout.

The currents below are what each bump feeds in sign-off's ir check at SS on
the workload's activity, with the specification's macro power added (run
release-1.3). They rest partly on the SRAMs' typical-only power views and are
estimates. VDD keeps 15 bumps, since the fifth column still lands on two
straps near the east edge, and VSS keeps 12.

=====  =====  ===========  ==========  ==========  ==========
net    bumps  feed points  total       least bump  most bump
=====  =====  ===========  ==========  ==========  ==========
VDD    15     126          132.7 mA    6.8 mA      14.7 mA
VSS    12     108          130.8 mA    5.3 mA      16.8 mA
=====  =====  ===========  ==========  ==========  ==========

=====  =======  =======  =======
net    x (um)   y (um)   current
=====  =======  =======  =======
VDD    13.5     14.4     6.8 mA
VDD    67.5     14.4     8.4 mA
VDD    116.1    14.4     7.6 mA
VDD    164.7    14.4     7.0 mA
VDD    210.6    14.4     13.8 mA
VDD    13.5     64.4     7.4 mA
VDD    67.5     64.4     9.5 mA
VDD    116.1    64.4     9.1 mA
VDD    164.7    64.4     9.6 mA
VDD    210.6    64.4     7.1 mA
VDD    13.5     114.4    6.8 mA
VDD    67.5     114.4    8.5 mA
VDD    116.1    114.4    7.9 mA
VDD    164.7    114.4    8.4 mA
VDD    210.6    114.4    14.7 mA
VSS    43.2     27.2     12.4 mA
VSS    91.8     27.2     8.7 mA
VSS    140.4    27.2     9.4 mA
VSS    194.4    27.2     16.8 mA
VSS    43.2     77.2     15.4 mA
VSS    91.8     77.2     10.9 mA
VSS    140.4    77.2     12.0 mA
VSS    194.4    77.2     14.5 mA
VSS    43.2     127.2    8.0 mA
VSS    91.8     127.2    5.3 mA
VSS    140.4    127.2    5.8 mA
VSS    194.4    127.2    11.5 mA
=====  =======  =======  =======

The same check gives 0.70% (4.42 mV) on VDD at a chclk leaf buffer at
(34.8, 3.0) um and 1.14% (7.20 mV) on VSS at the north-east staging SRAM,
against 0.82% and 1.52% in release 1.2. Both are estimates. The written budget
of the specification (section Compact derivative, Bump plan) is 9.4 mV at the
worst macro corner.

=============================  =========  ==============================================
mode                           power      source
=============================  =========  ==============================================
functional, workload, SS       76.7 mW    sign-off's power check, run release-1.3
shift                          not run
leakage, workload, SS          1.95 mW    sign-off's power check, run release-1.3
leakage, SS                    1.91 mW    view session at SS, run release-1.3
leakage, FF                    1.34 mW    view session at FF, run release-1.3
=============================  =========  ==============================================

Against release 1.2 (76.2 mW, 1.91 mW of leakage) the compact layout takes
0.5 mW more on the workload and 0.04 mW more leakage. Its 1,590 spare cells and
1,479 more placed cells leak, and 682 more cells stay SLVT, most of them
behind endpoints near a scene's worst, whose cells the recovery keeps (574
cells on worst paths against 212 in release 1.1). Of the leakage, 1.29 mW is the SRAMs'
typical-only figure, an estimate.

Threshold voltages
^^^^^^^^^^^^^^^^^^

The hand-off netlist contains 89,531 standard cells, SRAMs and physical cells
aside, the 1,590 spare cells included. Leakage recovery ran as in release 1.1,
with each mode's worst setup and hold at SS and FF held, and the cells behind
every endpoint within 1 ps of a scene's worst kept (0.5 ps in release 1.1; see
the run record).

=======  ===============  ===============
flavour  compact (1.3)    release 1.2
=======  ===============  ===============
RVT      72,528 (81.01%)  71,561 (81.27%)
LVT      12,095 (13.51%)  12,265 (13.93%)
SLVT     4,908 (5.48%)    4,226 (4.80%)
=======  ===============  ===============

Spare cells
^^^^^^^^^^^

The compact layout carries islands of RVT spare cells for later metal-only
changes. ``make compact-spare-list`` reads them from the final layout and
fails unless every spare flip-flop lies on a chain and on the nearest leaf of
the free-running chclk tree.

=============================  ==========================================
item                           compact layout
=============================  ==========================================
islands                        53, on a 20 um square grid clear of the
                               macros, 19.7 to 20.0 um between neighbours
mix of each island             ``TIELOx1`` 1, ``TIEHIx1`` 1, ``SDFHx1`` 2,
                               ``NAND2x1`` 6, ``NOR2x1`` 6, ``INVx1`` 8,
                               ``AOI22x1`` 3, ``AO22x1`` 3, all RVT
cells                          1,590, of which 106 flip-flops
area                           161.5 um2, 1.19% of the cell area at
                               placement
names                          ``spare_N_CELL_K`` (island N, K-th of its
                               kind), tie nets ``spare_N_low``
spare flip-flops               on a chain, and on a leaf of the
                               free-running chclk tree, 104 on the nearest
                               and 2 on one 2.9 um farther
=============================  ==========================================

A spare gate is used by connecting its inputs and output in metal and leaving
its tie cell on whatever inputs stay unused. A spare flip-flop is used by
connecting its data input and its output. Its clock and scan pins are already
in place, so it stays on its chain and its clock leaf.

Hand-off views
^^^^^^^^^^^^^^

``make compact`` writes the compact views into ``build/compact/flow/views``,
with the same files and checks as release 1.2's (``make compact-checks`` runs
the view checks, the final netlist's equivalence with the patched RTL and the
four-state runs on it).

1.6 GHz grade (release 1.4)
---------------------------

The 1.6 GHz grade is release 1.2's block closed at a chclk period of 625.0 ps,
for a read channel that runs at 6.4 Gb/s per track (Stonington-EPP
specification, section Speed grade). It takes release 1.2's place in the
standard slot. Its function, ports, pins, outline, register map, resets,
effect of each reset and port budgets in absolute terms are release 1.2's,
and everything above applies to it except the figures of this section, which
replace those above for the grade. It is synthesized afresh from the same
patched RTL for 625.0 ps and laid out anew, so its netlist, placement, clock
tree and timing views are its own and must not be mixed with release 1.2's.

The figures come from the run of record, run release-1.4, which signs off the
grade with its own configuration (``epp_fast``). ``python3
scripts/integration_figures.py --views build/fast/flow/views --power
signoff/epp.power.toml --signoff OUT`` prints the rows of most tables below,
and ``scripts/clock_report.tcl`` the insertion delays. Release 1.2's figures
beside them are those given above.

Outline and pins
^^^^^^^^^^^^^^^^

The die (230.688 x 144.180 um), the ten macros, the supply grid and the bump
grid are release 1.2's. Every pin keeps release 1.2's name, direction, layer
and rectangles, so the pin table of section Outline and pins holds for the
grade and the SoC's connection is release 1.2's. ``make fast-check-lef``
compares the grade's abstract with release 1.2's rectangle for rectangle and
passes on all 844 pins (842 signal, 2 supply). It fails on a copy with
``wpn_data[0]`` moved one M5 track east (``make fast-check-lef-bad``).
Sign-off's frozen check finds no change of ports, pins or outline against
release 1.2's final layout.

The boundary registers stand beside their pins as in the compact layout, so
the pins carry far less wire than release 1.2's. The farthest ``det_`` input
register lies 20.5 um from the core edge beside its pin, and no write-path
register lies more than 6.1 um from its place under its pin.

Clocks
^^^^^^

=============  ==========  ==================================================
clock          period      notes
=============  ==========  ==================================================
``chclk``      625.0 ps    1.6 GHz, against 689.6 ps in release 1.2
``ring_clk``   10 ns       configuration ring only, asynchronous to chclk
both           10 ns       in the shift mode (``scan_en`` = 1)
=============  ==========  ==================================================

The clock tree has the structure given above for release 1.2. The latency in
the Liberty views, from the clock pin to the registers, at a transition of
20 ps on the clock pin:

==============  ===========  ==========  ==========  ==========  ==========
clock           release      SS min      SS max      FF min      FF max
==============  ===========  ==========  ==========  ==========  ==========
``chclk``       1.6 GHz      197.8 ps    242.1 ps    132.5 ps    173.8 ps
``chclk``       1.2          209.8 ps    243.2 ps    138.8 ps    170.6 ps
``ring_clk``    1.6 GHz      133.0 ps    155.2 ps    89.0 ps     110.9 ps
``ring_clk``    1.2          158.5 ps    181.9 ps    106.3 ps    128.7 ps
==============  ===========  ==========  ==========  ==========  ==========

The grade's ring_clk pin carries 14.3 fF against 1.8 fF in release 1.2,
because its root buffer ``clkbuf_0_ring_clk`` stands at (85.4, 64.3) um,
85 um east of the pin, so the SoC's ring_clk driver sees that wire. The
latencies above start from an ideal edge at the pin. The report below times
the functional constraints, whose BUFx4 driving cell on that load adds 33 ps
to ring_clk and 10 ps to chclk at SS (run release-1.4).

The insertion delay and skew of each sink group, by ``scripts/clock_report.tcl``
on the grade's layout, with release 1.2's from section Clock tree, all in ps:

=======================  ======  =======  =======  =======  =======  =======  =======  =======  =======
group                    clock   SS mean  SS skew  FF mean  FF skew  1.2 SS   1.2 SS   1.2 FF   1.2 FF
                         pins    (ps)     (ps)     (ps)     (ps)     mean     skew     mean     skew
=======================  ======  =======  =======  =======  =======  =======  =======  =======  =======
chclk registers          18389   235.4    22.6     155.8    24.9     243.1    15.9     161.1    16.4
chclk port registers     691     233.5    17.6     155.1    21.1     240.3    10.2     160.7    12.5
SRAM clock pins          12      237.4    12.1     153.6    15.6     244.3    10.6     159.3    11.7
deskew macros            8       236.0    11.2     150.6    10.1     244.0    9.0      158.5    11.7
matched filters          1404    233.7    18.9     154.3    14.8     242.2    7.7      162.3    8.1
matrix and bins          8472    237.4    20.5     155.8    23.2     244.7    15.9     159.8    15.3
selector                 157     233.4    15.5     156.3    15.3     243.0    9.9      162.6    12.2
staging macros           4       240.2    4.5      159.4    5.0      245.1    8.8      161.0    4.2
output registers         56      238.6    13.8     164.1    12.9     243.7    4.5      166.0    5.9
write path               528     232.8    15.0     153.6    14.7     239.8    8.7      160.0    10.9
ring_clk registers       1623    181.4    8.1      113.6    10.1     181.6    10.3     121.1    10.4
ring_clk port registers  1610    181.4    8.1      113.6    10.0     181.6    10.3     121.2    10.4
=======================  ======  =======  =======  =======  =======  =======  =======  =======  =======

The chclk registers include the 122 spare flip-flops. Sign-off reads a clock
skew of 22.1 ps against the specification's 30 ps, a port-register skew of
13.6 ps at worst (chclk at FF) and a worst clock pin slew of 28.6 ps at the
typical corner.

Port timing
^^^^^^^^^^^

The worst pin of each group in the grade's timing views, at the conditions
given above for release 1.2. The 40% share of the chclk ports is 250 ps at
625.0 ps.

================  ==========================  ========  ======  ===============  =======  ===============  =======
ports             budget                      clock     pin fF  SS setup or out  SS hold  FF setup or out  FF hold
================  ==========================  ========  ======  ===============  =======  ===============  =======
``det_``          input 275 ps                chclk     6.6     -11.2            133.3    -47.0            109.0
``ldpc_``         output 310 ps               chclk     3.3     308.2 to 346.7            195.9 to 221.6
``wpn_``          input 345 ps                chclk     9.0     -14.8            156.4    -45.2            116.9
``wps_``          output 345 ps               chclk     7.9     299.0 to 384.4            188.5 to 235.3
``ring_`` inputs  input 4 ns                  ring_clk  15.3    693.9            78.9     317.7            64.9
``ring_dout``     output 4 ns                 ring_clk  35.6    295.0 to 431.6            169.6 to 219.9
``ch_rst_n``      input 40% of the period     chclk     5.1     52.6             118.3    -11.2            100.2
``ring_rst_n``    input 4 ns                  ring_clk  0.8     -18.6            67.6     -27.7            56.7
``scan_in``       input 40% of the period     both      6.7     -10.9            135.0    -25.7            109.0
``scan_out``      output 40% of the period    both      3.4     262.2 to 444.0            151.8 to 260.8
``scan_en``       held by case analysis       none      0.8
================  ==========================  ========  ======  ===============  =======  ===============  =======

The ``det_`` pins carry 6.6 fF at most against 17.2 fF in release 1.2, and
the ``wps_`` pins 7.9 fF against 28.8 fF, since the boundary registers stand
beside their pins.

Scan
^^^^

Every flip-flop lies on one of 64 chains, the spare flip-flops among them.
The chain file of the grade's views gives their order.

========  ======  ===============  ==========  =================  ============
clock     chains  flip-flops each  flip-flops  release 1.2 each   release 1.2
========  ======  ===============  ==========  =================  ============
chclk     58      316 to 318       18,379      314 to 317         18,257
ring_clk  6       267 to 273       1,623       269 to 271         1,623
========  ======  ===============  ==========  =================  ============

Each ring_clk chain begins at its domain's flip-flop nearest its ``scan_in``
pin, 2.4 to 18.2 um from it, because in the functional mode that input has
only the crossing bound of one chclk period less its 250 ps input delay. One
ring_clk chain (``scan_out[10]``) ends on the output flip-flop of the ring
reset synchronizer, whose scan output carries data only in the shift mode.
The grade's sign-off configuration lists that path with its reason.

Power and bump plan
^^^^^^^^^^^^^^^^^^^

The grid and the bump plan are release 1.2's, with the feed points of
``signoff/epp.power.toml``. The currents below are what each bump feeds in
sign-off's ir check at SS on the workload's activity at 625.0 ps, with the
specification's macro power added. They rest partly on the SRAMs'
typical-only power views and are estimates.

=====  =======  =====  ===========  ==========  ==========  ==========
net    release  bumps  feed points  total       least bump  most bump
=====  =======  =====  ===========  ==========  ==========  ==========
VDD    1.6 GHz  15     135          139.0 mA    6.4 mA      16.7 mA
VDD    1.2      15     135          128.7 mA    5.8 mA      15.3 mA
VSS    1.6 GHz  12     108          140.6 mA    7.3 mA      17.9 mA
VSS    1.2      12     108          130.3 mA    6.4 mA      17.6 mA
=====  =======  =====  ===========  ==========  ==========  ==========

=====  =======  =======  ==========  ===========
net    x (um)   y (um)   1.6 GHz     release 1.2
=====  =======  =======  ==========  ===========
VDD    13.5     14.4     6.4 mA      5.8 mA
VDD    67.5     14.4     8.3 mA      7.6 mA
VDD    116.1    14.4     7.5 mA      6.5 mA
VDD    164.7    14.4     6.6 mA      6.5 mA
VDD    213.3    14.4     14.4 mA     14.1 mA
VDD    13.5     64.4     6.7 mA      5.8 mA
VDD    67.5     64.4     9.2 mA      8.0 mA
VDD    116.1    64.4     9.4 mA      8.7 mA
VDD    164.7    64.4     9.5 mA      8.7 mA
VDD    213.3    64.4     9.1 mA      8.4 mA
VDD    13.5     114.4    7.3 mA      7.0 mA
VDD    67.5     114.4    9.4 mA      9.6 mA
VDD    116.1    114.4    9.2 mA      8.6 mA
VDD    164.7    114.4    9.3 mA      7.9 mA
VDD    213.3    114.4    16.7 mA     15.3 mA
VSS    43.2     27.2     11.4 mA     10.4 mA
VSS    91.8     27.2     9.0 mA      7.8 mA
VSS    140.4    27.2     9.3 mA      8.4 mA
VSS    194.4    27.2     17.9 mA     17.6 mA
VSS    43.2     77.2     13.2 mA     11.8 mA
VSS    91.8     77.2     10.5 mA     9.5 mA
VSS    140.4    77.2     11.6 mA     10.7 mA
VSS    194.4    77.2     17.8 mA     16.5 mA
VSS    43.2     127.2    10.2 mA     10.0 mA
VSS    91.8     127.2    7.3 mA      7.9 mA
VSS    140.4    127.2    7.3 mA      6.4 mA
VSS    194.4    127.2    15.0 mA     13.3 mA
=====  =======  =======  ==========  ===========

The same check gives 1.10% (6.96 mV) on VDD at a chclk buffer behind a clock
gate of the north-east staging SRAM, at (217.566, 140.13) um, and 1.58%
(9.97 mV) on VSS at the south-east staging SRAM, against 0.82% and 1.52% in
release 1.2. Both are estimates, within the specification's 2.5% (15.75 mV),
which is the block's own share of the drop.

=============================  =========  ===========  ==============================================
mode                           1.6 GHz    release 1.2  source
=============================  =========  ===========  ==============================================
functional, workload, SS       82.36 mW   76.2 mW      sign-off's power check
shift                          not run    not run
leakage, workload, SS          2.01 mW    1.91 mW      sign-off's power check
leakage, SS                    1.95 mW    1.87 mW      view session at SS
leakage, FF                    1.34 mW    1.34 mW      view session at FF
=============================  =========  ===========  ==============================================

The grade's figures are from run release-1.4 and release 1.2's from run
release-1.2. The grade takes 6.1 mW more than release 1.2 on the workload,
since its dynamic power grows with the clock. Of the functional figure,
11.41 mW is the clock network's and 26.62 mW the macros', and of the leakage
at each corner 1.29 mW is the SRAMs' typical-only figure, so every figure of
the table is an estimate. The cells leak 0.66 mW at SS and 0.05 mW at FF in
the view sessions.

Threshold voltages
^^^^^^^^^^^^^^^^^^

The hand-off netlist contains 91,589 standard cells, SRAMs and physical cells
aside, the 1,830 spare cells included. Leakage recovery ran as in the compact
layout, with each mode's worst setup and hold at SS and FF held, and the clock
network (902 cells) and the cells behind every endpoint within 1 ps of a
scene's worst kept. The specification gives the counts after each stage
(section Speed grade, Threshold voltage plan).

=======  ===============  ===============
flavour  grade (1.4)      release 1.2
=======  ===============  ===============
RVT      69,770 (76.18%)  71,561 (81.27%)
LVT      17,217 (18.80%)  12,265 (13.93%)
SLVT     4,602 (5.02%)    4,226 (4.80%)
=======  ===============  ===============

The faster clock keeps more cells at LVT, and sign-off's power check puts the
leakage at 2.008 mW on the workload against 1.912 mW in release 1.2.

Spare cells
^^^^^^^^^^^

The grade carries islands of RVT spare cells for later metal-only changes, as
the compact layout does. ``make fast-spare-list`` reads them from the final
layout and fails unless every spare flip-flop lies on a chain and on the
nearest leaf of the free-running chclk tree, and ``make fast-spare-list-bad``
must fail on a copy with the spares unchained and on one with a spare
unclocked.

=============================  ==========================================
item                           grade
=============================  ==========================================
islands                        61, on a 20 um square grid clear of the
                               macros, 19.9 to 20.0 um between neighbours
mix of each island             ``TIELOx1`` 1, ``TIEHIx1`` 1, ``SDFHx1`` 2,
                               ``NAND2x1`` 6, ``NOR2x1`` 6, ``INVx1`` 8,
                               ``AOI22x1`` 3, ``AO22x1`` 3, all RVT
cells                          1,830, of which 122 flip-flops
area                           185.9 um2, 1.36% of the cell area at
                               placement
names                          ``spare_N_CELL_K`` (island N, K-th of its
                               kind), tie nets ``spare_N_low``
spare flip-flops               on a chain, and on a leaf of the
                               free-running chclk tree, 120 on the nearest
                               and 2 on one at most 0.8 um farther
=============================  ==========================================

A spare cell is used as in the compact layout.

Hand-off views
^^^^^^^^^^^^^^

``make fast`` writes the grade's views into ``build/fast/flow/views``, with
the same files and checks as release 1.2's. ``make fast-checks`` runs the
view checks, the final netlist's equivalence with the patched RTL, the
four-state runs on it, the abstract and case comparisons, the spare list, the
Vt count, the scan shift simulation and the clock report.
