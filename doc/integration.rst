Stonington-EPP integration notes
================================

The block is one flat ASAP7 hard macro, ``epp``. It sits in the read channel
between the detector on its west side and the LDPC decoder on its east side,
and the write path from the buffer manager to the precoder crosses it from
north to south. This document gives what chip integration needs to place,
connect, time and power it. Behavior is in the specification and the port
list in the interface document.

Outline and pins
----------------

The outline is fixed from the synthesized area at 58% starting utilization
with an aspect of 1.6:1, wider than tall. The die and core figures of the
current layout are in the run table (``runs/runs.csv``) and the record of the
run that made them.

=================  =======  ==========================================================
interface          edge     placement
=================  =======  ==========================================================
``det_t0_``        west     upper third
``det_t1_``        west     lower third
clock, resets,     west     middle third, between the two detector groups
ring, scan,
``det_valid``
``ldpc_t0_``       east     upper half
``ldpc_t1_``       east     lower half
``wpn_``           north    over the west band of deskew macros
``wps_``           south    over the west band of deskew macros
=================  =======  ==========================================================

Pins are on M5 and M6. Signal
routing inside the block uses M2 to M7, and M8 and M9 carry power only. The
SoC may route over the block on M8 and M9 only where its own power straps
leave room, and never on M1 to M7.

Clocks and resets
-----------------

=============  ==========  ==================================================
clock          period      notes
=============  ==========  ==================================================
``chclk``      689.6 ps    datapath, SRAMs and write path, enters on the west edge
``ring_clk``   10 ns       configuration ring only, asynchronous to chclk
both           10 ns       in the shift mode (``scan_en`` = 1)
=============  ==========  ==================================================

Setup uncertainty is 20 ps and hold uncertainty 8 ps on both clocks. Port
budgets count from the mean clock arrival at the block's registers, so the
SoC balances its clock to that arrival, which the Liberty views carry.

=================  ===================  ==============
ports              budget (functional)  clock
=================  ===================  ==============
``det_``           input 275 ps         chclk
``ldpc_``          output 310 ps        chclk
``wpn_``           input 345 ps         chclk
``wps_``           output 345 ps        chclk
``ring_``          input and output 4 ns  ring_clk
``scan_``          40% of the period    the chain's clock
=================  ===================  ==============

Every input is characterized with a ``BUFx4_ASAP7_75t_R`` driver and every
output with a 10 fF load.

``ch_rst_n`` and ``ring_rst_n`` are asynchronous at the pins and synchronized
inside. The write path has no reset, so write data keep their two-cycle path
through any reset of this block.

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

Scan
----

Every flip-flop is on one of 64 chains between ``scan_in[k]`` and
``scan_out[k]``, each holding flip-flops of one clock only, at most 700 per
chain. The ASAP7 scan flip-flops have an inverting output, so a chain of odd
length returns its input inverted. The chain file written by the layout flow
(``scan_chains.tsv``) gives each chain's clock, length and order.

Power
-----

The block has one supply pair, VDD and VSS. Cells take M1 rails. M9 carries
alternating VDD and VSS straps, 1.6 um wide, one of each net every 5.4 um
across the whole core. A narrow M8 strap runs along every rail, joined to the
M9 straps of its net by the rail's via stack, so that current spreads
sideways on M8 and not in the thin M1 rails. Over the SRAMs, stacked vias
from M4 to M9 join every supply stripe of the macro to each M9 strap of its
net. No supply metal is added on M2 to M7 beyond the via stacks.

The SoC connects its bumps to the block's M9 straps. The static drop is
judged with bumps on a 50 um grid for each net, VSS offset by half a pitch,
each bump's 16 um pad feeding the straps of its net under it, at SS with
1.5 mW added per 256x64 macro and 2 mW per 128x64 macro. The specification's
2.5% per rail is the block's own share. Drop in the SoC's package, bumps and
any level above must be budgeted on top of it.

Hand-off views
--------------

``make views`` writes the GDS, the LEF abstract, Liberty timing views at SS
and FF (each written in a session with only its own corner loaded), the
signed-off netlist, the SPEF at each corner and the SDC of each mode. The
SRAMs' own timing views are typical-only, so every figure on a path through a
macro is an estimate with a 10% derate.
