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
