Stonington-EPP specification
============================

Stonington-EPP (level and top module ``epp``) is the two-track intertrack
error-event postprocessor of the read channel. Two readers straddle adjacent
tracks. Each chclk cycle the block takes one beat per track from the detector,
delays the leading track in a deskew buffer, frames 256-bit codewords on both
tracks, scores single-track and joint error events against each codeword's
4-bit parity, and sends four corrected decisions with 5-bit reliabilities per
track to the LDPC decoder. A 264-bit write-path bus crosses the block from
north to south through two register stages. The block is one flat ASAP7
level closed at 1.45 GHz (chclk period 689.6 ps).

This document fixes widths, formats and behavior. Ports and the configuration
register map are in the Stonington-EPP interface document. Where the
two meet, the interface document gives the bit positions and this document the
arithmetic. The reference model (``model/epp_model.py``) implements this
document bit for bit, and the RTL is compared with it.

Conventions
-----------

* Arithmetic is two's complement. ``sat_n(x)`` clamps ``x`` to the range of an
  ``n``-bit signed number, ``[-2^(n-1), 2^(n-1)-1]``. ``x >>> k`` is an
  arithmetic right shift (rounding toward minus infinity).
* A beat carries four bits of one track. Bit ``j`` of a beat (``j`` = 0 to 3)
  uses sample field ``[7j+6:7j]``, hard decision bit ``j`` and reliability
  field ``[5j+4:5j]``. Bit 0 is the earliest in time.
* A codeword is 64 beats, 256 bits. Codeword bit ``i = 4b + j`` is bit ``j`` of
  beat ``b``. Beat 0 carries the ``first`` flag.
* The hard decision ``a_i`` (0 or 1) maps to ``d_i = 2a_i - 1`` (+1 or -1).
* ``J`` is the parameter ``JOINT_TYPES`` (2 to 5). The block is built with
  ``J = 2``, the value that trial synthesis chose (sizing record in ``runs/``).

Data flow
---------

=====================  ==========================================================
unit                   function
=====================  ==========================================================
input                  west-edge registers for both tracks
deskew (per track)     delay line of ``D_t`` valid beats, 0 to 1,024
formatter              alignment of the tracks' codeword markers, framing,
                       beat index, configuration bank tag, staging write
residual (per track)   sample minus the on-track and intertrack reconstruction
matched filter         3-tap filter over both tracks' residuals
single metrics         eight event types at four positions per beat
cross-track matrix     joint metrics for type pairs below ``J`` at offsets -2 to +2
syndrome bins          best candidate per syndrome (single) and per syndrome pair (joint)
selector               decision at the codeword's end
corrector              staging read, bit flips and reliabilities, output registers
configuration ring     8-bit shift chain on ``ring_clk``, two configuration banks
write path             two chclk register stages, no reset
=====================  ==========================================================

All stages after the deskew buffer advance one beat per cycle and never stall.
Nothing in the block applies back-pressure to the detector.

Deskew
------

Each track ``t`` has its own delay ``D_t`` (0 to 1,024 beats; a programmed
value above 1,024 is taken as 1,024). Delays count valid beats: a beat enters
on every cycle in which ``det_valid`` is accepted, and the beat that leaves in
that cycle is the one that entered ``D_t`` accepted beats earlier. The leading
track is delayed and the other normally runs with ``D = 0``.

A fill count per track counts accepted beats since the track's delay line was
last cleared, saturating at 1,024. While the fill count is below ``D_t`` the
beat that leaves is empty (the track's lane is not valid in that slot). The
delay line is cleared by ``ch_rst_n`` and by a change of ``D_t``.

``D_t`` must not exceed the smallest reader offset that the system expects.
The deskewed track then reaches the formatter first or level with the other,
and the last codeword of a read leaves the block once the trailing track's
last beat has been accepted. A ``D_t`` that is too large leaves the leading
track's last beats in the delay line when ``det_valid`` falls. They leave at
the start of the next read, where the formatter treats them as it treats any
beat (see framing errors below).

A new delay is not switched by the configuration tag. The deskew unit loads
the delays of the most recently copied configuration in the first cycle in
which all of the following hold: ``det_valid`` has been low for at least the
four previous cycles, no beat is in flight between the input registers and the
formatter, and neither formatter lane is inside a codeword. A track whose delay
changes has its delay line cleared, and the formatter returns to its unlocked
state. A beat accepted in the cycle in which the new delay loads passes
through the new delay. In sustained traffic a new delay therefore waits for
the next gap of four or more cycles that falls between codewords on both
lanes.

The deskew unit passes each beat as 53 bits: 28 sample bits, 4 hard decisions,
20 reliability bits and the ``first`` flag. Its latency is 2 cycles for every
``D_t``.

Formatter
---------

The formatter sees one slot per accepted cycle (``det_valid`` at its input),
with one lane per track. A lane is valid in a slot when its deskew output is
not empty.

Alignment. The formatter holds each lane in a delay line of slots and reads
lane ``t`` at tap ``h_t`` (0 to ``W``, ``W`` = 4). At most one ``h_t`` is
nonzero. After ``ch_rst_n`` and after a change of delay the formatter is
unlocked and passes nothing on. Beats before the lock are not framed and set
no framing flag. When unlocked, the first valid slot in which a
lane carries ``first`` starts a window. If the other lane carries ``first`` in
the same slot, both taps are 0. If it carries ``first`` ``k`` slots later
(``k`` = 1 to 4), the earlier lane's tap becomes ``k``, so that both markers
leave in the same slot. If neither happens within 4 slots after the first
marker, the earlier lane's tap becomes 4 and the other's 0. The formatter is
then locked. The taps hold until the next reset or change of delay. In the
same slot as the lock decision, lane output starts at the taps. Slots are
counted only when ``det_valid`` is accepted, so a gap does not end the window.

Framing. After the taps each lane is framed independently. A lane that is
outside a codeword starts one at a valid beat with ``first`` set. The codeword
then takes the lane's next 63 valid beats, whatever their ``first`` flag.
Beats of a lane outside a codeword without ``first`` are dropped. Two events
set the lane's sticky framing flag: a dropped beat, and a ``first`` flag on
beats 1 to 63 of a codeword (the flag is then ignored).

Partners. Two codewords are partners when they start in the same slot. A
codeword with no partner is corrected as a single-track codeword. Partners
stay in step: every later beat of one comes in the same slot as the same beat
of the other, because after the deskew fill both lanes are valid in the same
slots.

Each beat leaving the formatter carries its lane valid, beat index (0 to 63),
partner flag, codeword sequence bit (toggles per codeword per lane) and the
configuration bank bit (below).

Residual
--------

For codeword bit ``i`` of track ``t`` with other track ``o``::

    r_t[i] = sat_8( y_t[i] - sum_{k=0..2} ( h_t[k] * d_t[i-k] + g_t[k] * d_o[i-k] ) )

``y`` is the 7-bit signed sample, ``h_t`` and ``g_t`` the programmed 6-bit
signed on-track and intertrack targets. Every ``d_o`` counts as 0 when the
codeword has no partner.

Bits 0 and 1 reach back to decisions with index -1 and -2, which belong to
the previous codeword on the lane. For ``i - k`` below 0, ``d_t[i-k]`` is the
hard decision of bit ``256 + i - k`` of the previous codeword on lane ``t``
(bits 3 and 2 of its beat 63) when that beat left the formatter in the chclk
cycle just before this codeword's beat 0, and counts as 0 otherwise. In a
partnered codeword ``d_o[i-k]`` is taken in the same way from lane ``o``, and
only when lane ``o``'s beat 63 left the formatter in that same cycle. The two
lanes are judged separately, so a partnered codeword can take the previous
bits of one lane and count those of the other as 0. These are the detector's
hard decisions, not the previous codeword's corrected ones, and the targets
are those of this codeword's bank even when the previous codeword used the
other bank.

The block has no marker for the start of a read, and the deskew delay line can
still hold beats of the previous read when the next one starts, so no decision
is taken across a cycle without a framed beat. A lane's decisions before bit 0
count as 0 in the first codeword after a ``det_valid`` gap, after dropped
beats on that lane, after ``ch_rst_n`` and after a change of delay. A gap
inside a read does the same at the one codeword start behind it. A read that
follows the previous one with ``det_valid`` high throughout cannot be told
from the next codeword of the same read, so its first codeword takes the
previous read's last decisions wherever the rule above allows them.

This is the rule of release 1.2 (ECO 1). Release 1.1 counted every decision
with index below 0 as 0, whatever preceded the codeword.

Matched filter
--------------

::

    m_t[i] = sat_10( ( sum_{k=0..2} ( f_t[k] * r_t[i+k] + c_t[k] * r_o[i+k] ) ) >>> 4 )

``f_t`` and ``c_t`` are programmed 6-bit signed taps. Residuals with index
above 255 count as 0 (the window is truncated at the codeword's end), and so
does every ``r_o`` when the codeword has no partner.

Events and single metrics
-------------------------

An event of type ``e`` at position ``i`` flips codeword bits ``i + j`` for each
``j`` in its mask. The first flipped bit is always ``j = 0``.

====  ============  ===========  ============================
type  mask (j)      last ``j``   E(x)
====  ============  ===========  ============================
0     0             0            1
1     0 1           1            1 + x
2     0 1 2         2            1 + x + x^2
3     0 1 2 3       3            1 + x + x^2 + x^3
4     0 2           2            1 + x^2
5     0 3           3            1 + x^3
6     0 1 3         3            1 + x + x^3
7     0 2 3         3            1 + x^2 + x^3
====  ============  ===========  ============================

A candidate ``(t, e, i)`` is valid when its last flipped bit ``i + last_e`` is
at most 255, and for every ``j`` with both ``j`` and ``j+1`` in the mask the
hard decisions ``a_t[i+j]`` and ``a_t[i+j+1]`` differ (the polarity check). Its
metric is::

    lambda_t(e, i) = sat_12( sum_{j in mask_e} ( -d_t[i+j] * m_t[i+j] ) - E )

where ``E`` is the programmed 10-bit unsigned energy: ``Eend_t[e][1]`` when the
last flipped bit is 255, ``Eend_t[e][0]`` when it is 254, and ``E_t[e]``
otherwise. The two end energies are the energies of the response truncated by
the matched filter's window, which the host computes from the same targets.

Parity and syndromes
--------------------

The parity polynomial is ``p(x) = x^4 + x + 1``, and ``alpha`` is a root of it.
GF(16) elements are 4-bit vectors in the polynomial basis (bit ``k`` is the
coefficient of ``alpha^k``). A codeword's syndrome on track ``t`` is::

    s_t = sum over i of a_t[i] * alpha^i         (i = 0 to 255)

A valid codeword has ``s_t = 0``. The syndrome of event ``(e, i)`` is
``E_e(alpha) * alpha^i``, never 0.

Cross-track matrix
------------------

A joint candidate pairs type ``p`` at position ``i`` on track 0 with type ``q``
at position ``i + d`` on track 1, for ``p`` and ``q`` below ``J`` and offset
``d`` from -2 to +2, in a partnered codeword. Both partners start at bit 0 or
later. It is valid when both single candidates are valid. Its metric is::

    mu(p, q, d, i) = sat_12( lambda_0(p, i) + lambda_1(q, i+d) - d_0[i] * d_1[i+d] * X )

where ``X`` is a programmed 11-bit signed cross-energy and ``d_0[i]`` and
``d_1[i+d]`` are the decisions (+1 or -1) at the two partners' first flipped
bits. Its joint index is ``(p * J + q) * 5 + (d + 2)``, and its position is
``i`` (track 0).

The cross-energy of the two error responses follows the product of the two
partners' decisions, because each flip changes its bit by ``-2 d``. The host
therefore computes every ``X`` for partners whose first decisions agree, and
the metric subtracts it when they agree and adds it when they differ.

The host computes every energy and cross-energy for flipped bits whose
decisions alternate from the first, so that the decision at bit ``i + j`` is
``(-1)^j d[i]``. The polarity checks enforce this for types 0 to 3. Types 4
and 7 leave bits ``i`` and ``i + 2`` free, and type 6 bits ``i + 1`` and
``i + 3``. The host's values hold only when that pair carries equal
decisions. When it does not, the energies of types 4, 6 and 7 are wrong, and
so are the cross-energies of type 4 when ``J`` is 5 (design review, P6).
Type 5 leaves bits ``i`` and ``i + 3`` free as well, but with three-tap
targets their responses do not overlap, so its energy holds for either
polarity.

``X`` is chosen by the earlier of the two partners' last flipped bits,
``e = min(i + last_p, i + d + last_q)``. The difference of the last flipped
bits, ``delta = d + last_q - last_p`` (track 1 minus track 0), is fixed by the
type pair and offset.

===========  ========================
``e``        ``X``
===========  ========================
at most 253  ``X[p][q][d]``
254          ``Xend0[p][q][delta]``
255          ``Xend1[p][q]``
===========  ========================

When ``e`` is 254 both partners are valid only for ``delta`` from -1 to +1,
and when ``e`` is 255 both end at bit 255, so ``delta`` is 0.

The three values are the cross-energies of the two partners' responses on
both readers, summed over residual indices up to 255, which the host computes
from the same targets as the end energies. The responses overlap only up to
two bits past ``e``, so the matched filter's window cuts the cross-energy only
when ``e`` is 254 or 255, and by an amount that depends only on the type pair,
``delta`` and ``e``. The cross-energy charged at the codeword's end is then
the part that the window leaves, as it is for the single end energies.

Syndrome bins
-------------

Single bins. Per track, 15 bins by nonzero syndrome. Each keeps the best valid
single candidate of the codeword whose syndrome equals the bin's: highest
metric, then lowest type, then lowest position.

Joint bins. 225 bins indexed by ``(s0', s1'/s0')``, where ``s0'`` and ``s1'``
are the syndromes of the joint candidate's two events. Each keeps the best
valid joint candidate: highest metric, then lowest joint index, then lowest
position. Joint bins are filled only in partnered codewords.

Bins are empty at a codeword's start. Every valid candidate takes part,
whatever the sign of its metric.

Selector
--------

At the end of a codeword (after its beat 63 and the two flushed windows) the
selector reads the syndromes and bins and decides. ``T_single`` and
``T_double`` are programmed 12-bit signed thresholds. A candidate is applied
when its score is at least its threshold.

Partnered codewords, with syndromes ``s0`` and ``s1``:

1. Both zero: no correction. Both tracks are clean.
2. One zero: the other track's single bin for its syndrome is applied if it is
   not empty and its metric is at least ``T_single``. The track with zero
   syndrome is clean.
3. Both nonzero:

   * The pair of singles is bin ``s0`` of track 0 with bin ``s1`` of track 1,
     scored ``sat_12(lambda_0 + lambda_1)``. It is excluded when either bin is
     empty, or when both types are below ``J`` and the track-1 position minus
     the track-0 position is between -2 and +2. The joint bin already holds
     such a combination with its cross-energy subtracted.
   * The joint candidate is joint bin ``(s0, s1/s0)``, excluded when empty.
   * The higher score is taken. On equal scores the pair of singles is taken.
   * The chosen candidate is applied on both tracks if its score is at least
     ``T_double``.

Codewords without a partner follow rule 2 with their own syndrome (zero: no
correction, clean).

Each track's codeword gets a status: 0 clean (syndrome zero), 1 corrected,
2 not corrected (syndrome nonzero and nothing applied on this track).

Corrector and output
--------------------

The corrector reads the codeword's beats from the staging buffer and sends
them to the LDPC port, one per cycle, starting in a fixed cycle after the
decision. Each lane is sent on its own ``ldpc_tK_valid``, and beat 0 carries
``ldpc_tK_first``. The output bit is the hard decision XOR the flip. A flipped
bit's reliability is ``min(31, (score - T) >>> 3)`` with the score and
threshold of the applied candidate. Every other bit keeps its detector
reliability. ``ldpc_tK_status`` carries the codeword's status on all 64
beats.

The corrector takes the decision into its own register when the codeword's
beat 0 enters the flip stage, so that in back-to-back traffic the next
codeword's decision does not disturb the last beats of this one.

Latency
-------

Latency is counted from the chclk edge that samples the input beat that
completes the codeword on both tracks (after deskew), that is the input beat
whose slot carries beat 63 out of the formatter, to the edge at which the
decoder samples the codeword's first beat on the ``ldpc_`` ports, which gives
21 cycles for this block. The programmed delay is the only part excluded. It is at most
24 cycles. The bench reports it as ``FIGURE latency_cycles``.

Throughput is one beat per track per cycle (4 bits at 1.45 GHz, 5.8 Gb/s per
track), independent of ``J``. The bench reports it as ``FIGURE
gbps_per_track``.

Configuration
-------------

Values are loaded through the ring (interface document, register map). The
ring's shadow chain is in the ``ring_clk`` domain. A ``ring_update`` pulse is
carried into chclk, where the shadow is copied into the free configuration
bank. The block has two banks, A and B, and a current-bank pointer.

* Copy. The block decides in one cycle whether an update is accepted, and
  that cycle is the copy's. In the next cycle the shadow is written into the
  bank that is not current, and the update is pending. A later update copied
  before the tag, in the cycle before it at the latest, replaces the pending
  values, and that tag uses them. Every accepted copy, a replacing one
  included, clears the sticky bits, except that a framing error in the
  formatter's slot of the cycle just before the copy leaves its flag set. A
  rejected copy changes neither a bank nor a delay.
* Tag. The formatter issues the tag in the first cycle, two or more cycles
  after the copy, in which each lane is either outside a codeword or at its
  codeword's beat 0. This can be a cycle without a valid beat. The
  current-bank pointer flips there. Every beat carries the bank bit of the
  pointer at the slot in which it left the formatter, and every unit uses the
  bank that the beat carries, so each codeword sees one set of values.
* Busy. The old bank may be in use until the last codeword that started
  before the tag has been decided, which takes fewer cycles than the
  formatter-to-decision depth plus the two flush cycles. Busy therefore lasts
  exactly 65 chclk cycles from the tag, the tag cycle included. An update
  copied while busy is rejected: no bank changes, and the sticky ``rejected``
  bit is set in the status byte. The host reloads after busy clears.

Delays ``D_t`` are taken from the most recent copy, as the deskew section
says, not by the tag.

Resets
------

``ch_rst_n`` and ``ring_rst_n`` are asynchronous, active low, and each is
synchronized in its own domain by two flip-flops (asserted at once, released
on the second rising edge). All other registers reset synchronously. A port
accepts a transfer at a rising edge of its clock only when its reset was high
at the two previous rising edges.

``ch_rst_n`` alone. Every chclk register with a reset returns to its reset
value: deskew fill counts and delays (0), formatter (unlocked), bins, staging
pointers, both configuration banks (all zero), current bank (A), pending,
busy, rejected and framing flags. Beats in flight are lost. A burst in
progress on the LDPC port stops at the reset, and no later beat of it is sent.
The shadow chain keeps its contents, and the host reloads by pulsing
``ring_update``. The write path is not reset.

``ring_rst_n`` alone. The shadow chain and the ring side of the update
crossing clear. The reset causes no copy on the chclk side, which keeps both
banks, the pointer and traffic running. ``ring_dout`` keeps its value until
the first rising ``ring_clk`` edge of the reset, and is 0 after each edge from
then to the second edge after ``ring_rst_n`` is released.

A ``ring_update`` request that reaches the chclk side while ``ch_rst_n`` is
asserted, or whose copy has not been made when either reset is asserted, is
either copied whole with its own values or dropped. The host repeats it after
the reset.

Write path
----------

``wps_data`` and ``wps_side`` equal ``wpn_data`` and ``wpn_side`` two chclk
cycles earlier, in every cycle, with no reset and no dependence on any other
input.

Scan
----

In the ``shift`` mode (``scan_en`` = 1) every flip-flop lies on one of the
scan chains from ``scan_in`` to ``scan_out``. Chains hold flip-flops of one
clock, at most 700 each. Clock gates are transparent while ``scan_en`` is 1.
In the RTL the scan outputs are tied low. Chains are stitched after placement.

Floorplan
---------

The outline is fixed at RTL freeze: a die of 230.688 x 144.180 um (1.6:1,
33,261 um2) with a core of 226.368 x 139.860 um (518 rows of 4,192 sites) 2.16 um
inside it. The frozen netlist's 11,980 um2 of cells, 6,180 um2 of macros and
167 um2 of taps fill 57.9% of that core. The data flow sets the rest.

* West band. Track 0's four deskew macros lie along the north edge and track
  1's along the south edge. The two macros of a pair face each other across a
  channel of at least 19 um, so that the rows in it keep their taps. Between
  the rows lie the input registers, deskew control, formatter, configuration
  ring, reset synchronizers, and each track's residual and matched filter
  beside its own macro row.
* Centre. The single metrics, cross-track matrix and syndrome bins fill the
  middle, where both tracks' metric streams meet.
* East. The selector lies beside the bins, the staging register files sit at
  the north-east and south-east corners, and the output registers run along
  the east edge.
* Pins. ``det_t0_`` on the upper third of the west edge and ``det_t1_`` on the
  lower third, with clock, resets, ring and scan between them. ``ldpc_t0_`` on
  the upper half of the east edge and ``ldpc_t1_`` on the lower half. ``wpn_``
  and ``wps_`` on the north and south edges over the deskew band, so that the
  write-path bus stays off the matrix.

Placement is capped at 52% of the free area in the west band, 57% over the
matrix and bins and 67% in the east. These are the plan's 45, 50 and 60%
raised together by 7 points: under the plan's figures the rows hold about
12,100 um2, less than the 13,460 um2 that the scan netlist places with its port
buffers and taps. The matrix stays the least dense region east of the band.
The caps bind global placement only. They are taken off before detailed
placement, so that the clock tree, hold buffers and timing repair can use the
whole of the rows.

Power grid
----------

The grid is budgeted at the slow corner, where the block takes 75.7 mW (run
j2-signoff-full), about 120 mA on each rail. The drop allowed is 2.5% of
0.63 V, 15.75 mV on each rail. The SoC feeds each net from bumps on a 50 um
grid (VDD from 15 bumps, VSS from 12), so a bump serves up to 10 mA. The
layers' sheet resistances are the kit's: 1.268 ohm on M1, 0.832 on M2, 0.401
on M7, M8 and M9.

=====================  =========================================================
layer                  use
=====================  =========================================================
M1, M2                 rails along every row boundary, joined by V1 along their
                       length
M5                     over a deskew macro only, 0.216 um straps, north to
                       south, one of each net every 3.6 um, joined to every M4
                       supply stripe of the macro and climbing to M8 where they
                       cross its straps
M7                     0.288 um straps, north to south, one of each net every
                       3.6 um, with a three-column via stack to every rail of its
                       net; over a staging macro one of each net every 1.35 um,
                       with a stack to every M4 supply stripe; none over a
                       deskew macro
M8                     1.6 um straps, east to west, one of each net every 5.4 um,
                       joined to each M7 strap of the net that they cross
M9                     1.6 um straps, north to south, one of each net every 5.4 um,
                       joined to M8 at every crossing of one net; the bumps land
                       on them
=====================  =========================================================

The M8 and M9 straps form a mesh of about 1.35 ohm a square in each direction
(0.401 x 5.4 / 1.6), and neighbouring straps keep the 1 um that the wide-metal
spacing rule asks. A bump's 10 mA spreads through it with a drop of
I R / 2 pi x ln(r / a), about 3.2 mV from a 16 um pad (a = 8 um) to the 35 um
that separate the east corners from the nearest VSS bump. The rails cannot
reach M8 through the other net's M8 straps, which lie along them, so they
climb to M7 straps that pass under those straps. With M1 and M2 in parallel
(28 ohm per um of rail) and a stack every 3.6 um, the drop along a rail is
under 0.1 mV at the average current and a few millivolts under a cluster of
strong buffers.

Sign-off charges each SRAM its Liberty power at SS and the requirement's 1.5
or 2 mW on top: 1.63 mW for a deskew macro and 6.45 mW (10.2 mA) for a staging
macro. A staging macro draws that current through an outline of 8.36 x 33.6 um
in an east corner, 35 um from the nearest VSS bump, which adds
I R / pi x ln(35 / 8), about 6.5 mV, where its current meets the bump's own
spreading. So the staging macros carry six M7 straps of each net across their
width (1.35 um, 2.7 times the core's density). The deskew macros take their
straps on M5 at the core's 3.6 um, which climb to M8 only at its straps, so
that M6 over them keeps free tracks and M7 is left to the write path that
crosses them. The
written budget at a staging corner is then 3.2 + 6.5 + 0.1 = 9.8 mV of 15.75.
The flow's estimate on the placed and clock-tree database, at a flat activity
of 0.1 (77.4 mW), reads 7.2 mV on VDD and 10.6 mV on VSS, both at the staging
macros and the strong clock buffers beside them (run pdn-mesh).

Clocking
--------

``chclk`` enters on the west edge. A root buffer at the pin drives a trunk
to a tap buffer at the core centre, and one balanced tree of SLVT buffers
spreads from the tap with a skew bound of 30 ps, the port registers' budget.
A leaf drives at most 30 sinks within 20 um. The SRAM clock pins hang on the
register tree behind their own clock gates, which stop the macro clock in
cycles without an access, and are balanced to the registers' mean arrival.
``ring_clk`` clocks only the shadow chain, the status synchronizers and the
ring side of the update crossing, and is asynchronous to ``chclk``. It may
stop between ring transfers. In the shift mode both clocks run at 10 ns.

Compact derivative
------------------

The compact derivative is release 1.2's block laid out again in a smaller
outline, for an SoC floorplan that has only the smaller slot. It implements
the RTL with ECO 1's and ECO 2's patches: ECO 1's patched copy
(``JOINT_TYPES`` = 2) is synthesized afresh, and ECO 2 is applied in metal
only to its released layout. Every target of this specification holds for it
except the outline. The
outline of section Floorplan stays the block's required outline and release
1.2's, and the compact outline is the derivative's own target.

Outline
^^^^^^^

The die is 217.728 x 136.080 um (1.600:1, 29,628 um2, 10.9% less than the
standard die), with a core of 213.408 x 131.760 um (488 rows of 3,952 sites)
2.16 um inside it. The patched netlist's 11,898 um2 of cells, 6,180 um2 of
macros and 150 um2 of taps fill 64.8% of that core, against 57.7% in the
standard outline. The locked goals of the derivative's sign-off configuration
hold the die area between 29,450 and 29,700 um2 and the aspect between 1.59
and 1.61.

Deskew band
^^^^^^^^^^^

The band keeps the standard arrangement: four deskew macros of each track
along its edge, the two macros of a pair facing each other across a 19 um
channel, and the backs of neighbouring pairs abutting. Its width is then the
macros' own, 104.96 um, and a narrower channel would leave its rows without
taps (design review R10). The band therefore takes its share of the shrink
in two ways. It loses 8.1 um of height with the core, which takes 850 um2 from
the rows between the macro rows, and its density cap rises from 52% to 64%,
so that more of the residual, matched filter and deskew logic stays in it.
Its cells fill 57.1% of its free area after placement, where release 1.2's
filled 46.3%.

Densities and route reserve
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The caps were derived from two trial placements with global routing (run
compact-floorplans). Global placement runs at a target density of 0.72 with
the caps below. The route reserve stays the standard one, 10% on M4 to M7.

==============  ==============  ===============  ==============================
region          cap             placed, 1.3      release 1.2, placed
==============  ==============  ===============  ==============================
west band       64%             57.1%            46.3%
matrix, bins    68%             66.6%            56.0%
east            74%             71.7%            65.4%
==============  ==============  ===============  ==============================

The matrix takes 60% of the width east of the band, as in the standard
layout, and stays the least dense region east of the band. In the second
trial global routing ended with no overflow and its tightest cell at 93% of
the detailed router's capacity, over the south deskew row where the write
path crosses it. Placed timing at SS, with scan flops, clock gates, OCV and
uncertainty and ideal clocks, was -16.5 ps, within 5% of the period (34 ps).
The released layout, on the same floorplan with the spare cells kept only
after placement repair, placed at -61.9 ps, since no timing repair runs before
the clock tree, and reached +17.4 ps after the tree's repair and +23.9 ps at
sign-off (run release-1.3).

Pins and boundary registers
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every port keeps release 1.2's edge, layer and order along the edge
(``flow/pin_order.tsv``, generated from release 1.2's final layout). Each
group is spread evenly over its span, the pins snapped to the layer's tracks.

==============  =====  =====  =====  ================  ==============
group           edge   layer  pins   span (um)         smallest pitch
==============  =====  =====  =====  ================  ==============
``det_t1_``     west   M6     53     0 to 45.36        0.832 um
clock, resets,  west   M6     152    45.36 to 90.72    0.256 um
ring, scan,
``det_valid``
``det_t0_``     west   M6     53     90.72 to 136.08   0.832 um
``ldpc_t1_``    east   M6     28     0 to 68.04        2.368 um
``ldpc_t0_``    east   M6     28     68.04 to 136.08   2.432 um
``wpn_``        north  M5     264    2.16 to 107.12    0.384 um
``wps_``        south  M5     264    2.16 to 107.12    0.384 um
==============  =====  =====  =====  ================  ==============

The floorplan script places the boundary registers before the second global
placement and holds them there until placement ends. Each ``det_`` input
register and each ``ldpc_`` output register takes the free site nearest the
core edge beside its pin. The write path's stage one takes the first rows
inside the north deskew row and stage two the first rows inside the south
row, each register under its pin, so that every bit runs straight over a
macro on its pin's layer. The first trial put them in the free sites nearest
the edge, which are the channels' mouths, and the channels then overflowed
next to the deskew macros' pins.

Bump plan
^^^^^^^^^

The SoC's 50 um bump grid is laid on the compact outline as on the standard
one. VDD keeps 15 bumps, since the fifth column still lands on two straps
near the east edge, and VSS keeps 12, so a bump serves up to 8 mA of VDD and
10 mA of VSS. The written budget at the farthest corner of each macro adds
the bump's spreading, the macro's own spreading and 0.1 mV along the rails,
each spreading term taken from the mesh's 1.35 ohm a square from a 16 um pad
to the corner's distance from the nearest bump of the net
(``flow/bump_budget.py``).

============================  =====  ============  ===========
macro                         net    distance      budget
============================  =====  ============  ===========
staging, north-east           VDD    20.0 um       5.7 mV
staging, north-east           VSS    31.3 um       9.1 mV
staging, south-east           VDD    22.0 um       6.3 mV
staging, south-east           VSS    32.8 um       9.4 mV
deskew, worst (south-west)    VSS    48.0 um       6.0 mV
============================  =====  ============  ===========

Every macro corner stays under 12 mV in writing, against the 15.75 mV that
2.5% of 0.63 V allows, so the staging macros keep the standard corner places
and straps.

Clock tree
^^^^^^^^^^

The clock keeps the standard structure of section Clocking: the root buffer
at the west pin, the trunk to a tap at the core centre, and one balanced tree
with a skew bound of 30 ps and leaves of at most 30 sinks within 20 um.

Spare cells
^^^^^^^^^^^

The compact layout is a new base for later metal-only changes, so it carries
islands of spare cells on a 20 um square grid over the standard-cell area,
clear of the macros. Each island holds one ``TIELOx1``, one ``TIEHIx1``, two
``SDFHx1``, six ``NAND2x1``, six ``NOR2x1``, eight ``INVx1``, three
``AOI22x1`` and three ``AO22x1``, all RVT. The kit's RVT library has no
multiplexer, so an AOI22 or AO22 with an inverter serves as one. The islands
are placed in free sites beside each grid point after the first global
placement and before the chains are stitched. A spare flip-flop's clock pin
is a chclk sink, and once the tree stands it moves to the nearest leaf buffer
of the free-running chclk tree, never one behind a clock gate. Its scan pins
join the nearest chclk chain and only its data input is tied low, so that
every flip-flop stays on a chain. Every input of the gates is tied low and
every output is left open. The islands are fixed, and once placement repair
has buffered the scan enable they are kept from repair and leakage
recovery.

Speed grade
-----------

The speed grade is release 1.2's block closed at a faster clock, for a drive
whose read channel runs at 6.4 Gb/s per track. It implements the RTL with ECO
1's and ECO 2's patches: ECO 1's patched copy (``JOINT_TYPES`` = 2) is
synthesized afresh for a chclk period of 625.0 ps (1.6 GHz), and ECO 2 is
applied in metal only to its released layout. It still takes one beat of four
bits per track per cycle. It is laid out in the standard outline with release 1.2's pins, so
that it drops into the standard slot in place of release 1.2. The 1.45 GHz
clock of this specification stays the block's required clock and release
1.2's, and 1.6 GHz is the grade's own target. The grade as released is part
of release 1.5. Its sign-off configuration, ``epp_fast_eco2``, takes
``epp_fast``'s limits: the block's limits with chclk and the crossing bounds
at 625.0 ps and a throughput goal of 6.4 Gb/s per track.

Function and bench
^^^^^^^^^^^^^^^^^^

The grade's sources are ECO 1's patched copy with three patches of the grade
applied after ECO 1's (``make fast-source``), and ECO 2's patches applied
after those (``make fast-eco2-source``). The grade's own patches leave the
RTL unchanged, and no retiming patch was needed.

==========================  ====================================================
patch                       change in the grade's copy
==========================  ====================================================
``fast/bench.patch``        the testbench reads its cases from the grade's copy
                            (path only)
``fast/design.patch``       the design description gives chclk 0.625 ns, the
                            grade's sources, flow settings (``flow/fast.mk``)
                            and functional constraints, and a claimed
                            throughput of 6.4 Gb/s per track
``fast/ring_period.patch``  the ring's period in chclk cycles is derived from
                            the chclk period in the model, the stimulus
                            assembly, the case generator and the model's tests
==========================  ====================================================

The model and the cases time the configuration ring in chclk cycles. A ring
period is 10 ns / 0.6896 ns = 14.50 cycles at 689.6 ps and 16.0 cycles at
625.0 ps. With the period fixed at 14.50 cycles, a configuration update
would land before its shift ends (design review, row F1). The case generator
takes the chclk period as an option (``--chclk-period-ns``, 0.6896 by
default). Its prologue now leaves 3.5 ring periods before the next ring shift,
which is release 1.2's 50 cycles at 689.6 ps and 56 cycles at 625.0 ps. The
update's three ring edges and two cycles need 50 cycles at 16 cycles a
period, and with a fixed gap of 50 the generator's own check of the ring
timeline stopped five cases.

``make fast-check-cases`` runs the patched generator at 0.6896 ns and finds
its 17 case folders equal to ECO 1's byte for byte. ``make
fast-check-cases-bad`` runs it at 0.625 ns and must find differences, which it
does in 85 files. The model's 177 tests pass in the grade's copy at 16.0
cycles a ring period and in ECO 1's copy with the patch at 14.50.

Note that the generator checks where the update's copy lands at input-cycle
offsets of -7, 7 and 22, which were set for 14.50 cycles a ring period. At
625.0 ps the copy can land one or two cycles later than those offsets assume.
A probe with the offsets widened to -7, 7, 22, 24 and 26 at 0.625 ns passed
all 17 cases, but the generator keeps the original offsets, so this stays a
known weakness of the grade's cases.

Sign-off's checks on ``epp_fast`` give the figures below (run release-1.4).
Latency is counted in cycles as in section Latency.

========================  =====================  ============
figure                    grade                  bound
========================  =====================  ============
bench items               16 of 16 pass
throughput                6.4 Gb/s per track     at least 6.4
latency                   21 cycles              at most 24
line coverage             99.57%                 at least 90%
branch coverage           99.40%                 at least 90%
mutants                   90% (27 of 30)         at least 85%
control mutants           85% (17 of 20)         at least 70%
gate-level runs           24 of 24 pass
========================  =====================  ============

The throughput is exactly the goal, since it is four bits a cycle at 1.6 GHz
with no stall.

Clock and port budgets
^^^^^^^^^^^^^^^^^^^^^^

The port budgets keep their absolute values, because the detector, the
decoder and the write path's neighbours keep their delays. Setup uncertainty
stays 20 ps, hold uncertainty 8 ps and on-chip variation 5%. What a budget
leaves inside the block is the period less the budget and the setup
uncertainty.

=========================  ======================  ===============  ===============
ports                      budget                  left, 625.0 ps   left, 689.6 ps
=========================  ======================  ===============  ===============
``det_`` inputs            275 ps                  330 ps           394.6 ps
``ldpc_`` outputs          310 ps                  295 ps           359.6 ps
``wpn_`` inputs            345 ps                  260 ps           324.6 ps
``wps_`` outputs           345 ps                  260 ps           324.6 ps
``ch_rst_n``, ``scan_``    40% of the period,      355 ps           393.8 ps
                           250 ps (275.8 ps)
ring ports                 4 ns of 10 ns           5,980 ps         5,980 ps
=========================  ======================  ===============  ===============

Every crossing between chclk and ring_clk is bounded to one chclk period,
625.0 ps, in each direction. The grade's functional constraints are the
standard ones with 689.6 replaced by 625.0 at its four places (the chclk
period, the two crossing bounds and the 40% share), and the rule that writes
them fails unless it finds exactly four. The configuration ring and the scan
shift stay at 100 MHz, and the shift mode's constraints are unchanged.

Threshold voltage plan
^^^^^^^^^^^^^^^^^^^^^^

The Vt mix is bounded to at most 25% SLVT cells and at most 65% LVT and SLVT
cells together (RVT at least 35%), and the clock network's SLVT cells count
toward it. Synthesis maps to the RVT, LVT and SLVT libraries at SS and mixes
them by timing. The later stages may use the flavours below, and leakage
recovery then only steps cells down. The counts are standard cells without
fill, taps and macros (``scripts/vt_mix.py``, run release-1.4).

==================  ==============================  ======  ======  ======  ======  ========
stage               flavours allowed                cells   RVT     LVT     SLVT    LVT+SLVT
==================  ==============================  ======  ======  ======  ======  ========
synthesis           RVT, LVT and SLVT libraries at  79,057  65.95%  17.24%  16.80%  34.04%
                    SS, by timing
placement           any, for scan flops, port       88,001  65.93%  15.41%  18.67%  34.08%
                    buffers and design repair, and
                    RVT spare islands
clock tree          SLVT tree buffers (``BUFx4``    91,102  63.37%  20.53%  16.10%  36.63%
                    to ``BUFx16f``), and any
                    flavour for the repair after
                    the tree
global route        any, for its repair             91,589  63.37%  19.54%  17.09%  36.63%
leakage recovery    SLVT to LVT and LVT to RVT      91,589  76.18%  18.80%  5.02%   23.82%
release 1.2         final netlist                   88,052  81.27%  13.93%  4.80%   18.73%
==================  ==============================  ======  ======  ======  ======  ========

Every stage stays within both bounds. The nearest are 18.67% SLVT after
placement and 36.63% LVT and SLVT after the clock tree. The ECO stage after
routing found nothing to repair, with the router's timer at +21.22 ps setup at
SS and +9.99 ps hold at FF on the extracted layout. Leakage recovery holds
each mode's worst setup and hold at SS and FF, and keeps the clock network
(902 cells) and the cells behind every endpoint within 1 ps of a scene's worst.
It stepped 11,047 SLVT cells to LVT and 11,727 LVT cells to RVT, and kept
18,535 cells for a slack floor. The router's timer put the leakage at SS at
2.400 mW before recovery and 1.950 mW after it.

Densities and route reserve
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The grade keeps release 1.2's densities: the caps of section Floorplan, a
global placement density of 0.60 and the route reserve of 10% on M4 to M7.
The floorplan check reads the placed densities of the free area below (run
release-1.4).

==============  ======  ======
region          cap     placed
==============  ======  ======
west band       52%     48.1%
matrix, bins    57%     57.0%
east            67%     66.2%
==============  ======  ======

The repairs work to a setup margin of 25 ps, against 10 ps in release 1.2,
and to a hold margin of 15 ps. In the first two trials setup at SS fell by 9
to 14 ps from the tree's repair to the extracted routed layout. The second
trial also ended at -0.02 ps with the 10 ps margin, because a ring_clk chain
head next to its pin takes hold buffers out of its crossing bound (section
Pins, boundary registers and scan chain heads). With 25 ps the third trial
placed at -39.9 ps at SS (the matrix's ``joint_metric``, with no timing repair
before the tree), reached +25.7 ps after the tree's repair and +27.5 ps at
global routing, and held +14.6 ps of hold at FF there. Global routing had no
overflow, its tightest cell at 84% at (163.0, 62.7) um and 816,873 um of
wire, and detailed routing left no violation (run fast-trials). The grade's
settings are those of the third trial.

Pins, boundary registers and scan chain heads
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every pin takes release 1.2's place and rectangles. The pin script reads
release 1.2's order and places (``flow/pin_order.tsv``, with
``EPP_PIN_PLACES`` = ``released``) and writes each released shape as it
stands. Shapes centred by the pin placer came out 0.070 um long where the
released M6 pins are 0.069 um, and sign-off's frozen check refused 314 pins
of the first trial for it (run fast-trials). ``make fast-check-lef`` compares
the grade's abstract with release 1.2's rectangle for rectangle and passes on
all 844 pins (842 signal, 2 supply). ``make fast-check-lef-bad`` moves
``wpn_data[0]`` one M5 track (0.048 um) east in a copy and must fail on it.
Sign-off's frozen check against release 1.2's final layout finds no change of
ports, pins or outline (run release-1.4).

The boundary registers stand by their pins as in the compact derivative. Each
``det_`` input register and ``ldpc_`` output register takes the free site
nearest the core edge beside its pin. Write-path stage one takes the first
rows inside the north deskew row and stage two those inside the south row,
each register under its pin. The table gives the farthest register of each
group from that target (run release-1.4).

==============  =========  ========
group           registers  farthest
==============  =========  ========
``det_t0_``     53         20.4 um
``det_t1_``     53         20.5 um
``ldpc_t0_``    28         3.1 um
``ldpc_t1_``    28         12.1 um
``wpn_``        264        5.8 um
``wps_``        264        6.1 um
==============  =========  ========

In the functional mode a ring_clk chain's ``scan_in`` port carries the chclk
ports' 250 ps input delay under a crossing bound of 625.0 ps, which leaves
375 ps to the chain's first flip-flop (design review, row F3). Each ring_clk
chain therefore begins at its domain's flip-flop nearest its ``scan_in`` pin,
2.4 to 18.2 um from it. The flow also times the scan inputs against ring_clk
with no input delay, so that hold holds at the first flip-flops in the shift
mode, and a head beside its pin takes hold buffers for it. In the second
trial those buffers took about 80 ps at SS out of the 375 ps (run
fast-trials). The worst setup path of the grade is such a head, ``scan_in[33]``
into ``u_config_ring.shadow[36]/SI``, at +21.50 ps at SS (run release-1.4).

One ring_clk chain (``scan_out[10]``) ends on the output flip-flop of the ring
reset synchronizer, ``u_ring_reset.reset_n``. Its scan output carries data
only in the shift mode, and the grade's sign-off configuration lists that path
with its reason, which the crossings check does not verify.

Power and static drop
^^^^^^^^^^^^^^^^^^^^^

The grade keeps release 1.2's supply grid (section Power grid) and the SoC's
bump plan. Dynamic power grows with the clock and leakage with the faster
flavours, so sign-off's power and ir checks were run again at the grade's own
power, at SS on the workload with the specification's macro power added (run
release-1.4). Both rest on the SRAMs' typical-only views and are estimates.

==========================  ===============  ============
figure                      grade            release 1.2
==========================  ===============  ============
power, workload, SS         82.36 mW         76.24 mW
leakage, workload, SS       2.008 mW         1.912 mW
static drop, VDD            1.10% (6.96 mV)  0.82%
static drop, VSS            1.58% (9.97 mV)  1.52%
==========================  ===============  ============

Sign-off's figure holds 47.24 mW of internal, 17.11 mW of switching and
2.008 mW of leakage power from the libraries, and the specification's 16.0 mW
of macro power on top. The clock network takes 11.41 mW of it and the macros
26.62 mW. The worst VDD point is the clock buffer ``clkbuf_0__020226_`` at
(217.566, 140.13) um, behind a clock gate of the north-east staging SRAM. The
worst VSS point is the south-east staging SRAM
(``u_corrector.g_lane[1].u_staging.u_macro``) at (224.348, 19.224) um. Both
are within the 2.5% (15.75 mV) limit. The VSS figure lies 0.17 mV above the
9.8 mV that section Power grid writes for a staging corner at 75.7 mW.

Clock tree and clock-gate enables
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The clock keeps the structure of section Clocking: the root buffer at the west
pin, the trunk to a tap at the core centre, and one balanced tree of SLVT
buffers with a skew bound of 30 ps and leaves of at most 30 sinks within
20 um. Sign-off reads a skew of 22.1 ps and a worst clock slew of 28.6 ps
(run release-1.4).

A clock gate is clocked ahead of the registers behind it, so its enable must
meet setup at the gate. Every enable is a registered valid. The project's own
timing of each mode at each corner (``flow/scene_timing.tcl``) turns the
timer's clock-gating checks on, and its worst setup at SS, +21.50 ps at the
ring_clk chain head named above, equals sign-off's (run release-1.4), so no
enable is worse.

Spare cells
^^^^^^^^^^^

The grade's layout is also a new base for later metal-only changes, so it
carries the compact derivative's islands of spare cells (section Compact
derivative, Spare cells), with the same mix, placement, clocking and chains.
``make fast-spare-list`` reads them from the final layout (run release-1.4).

=====================  ===================================================
item                   grade
=====================  ===================================================
islands                61, on a 20 um square grid clear of the macros
mix of each island     ``TIELOx1`` 1, ``TIEHIx1`` 1, ``SDFHx1`` 2,
                       ``NAND2x1`` 6, ``NOR2x1`` 6, ``INVx1`` 8,
                       ``AOI22x1`` 3, ``AO22x1`` 3, all RVT
cells                  1,830, of which 122 ``SDFHx1``
area                   185.9 um2, 1.36% of the cell area at placement
spare flip-flops       on a chclk chain and on a leaf of the free-running
                       chclk tree, 120 on the nearest leaf and 2 on one at
                       most 0.8 um farther
=====================  ===================================================
