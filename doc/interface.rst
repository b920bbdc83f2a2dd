Stonington-EPP interface
========================

The block has one chclk datapath from the detector on the west edge to the
LDPC decoder on the east edge, a configuration ring on its own clock, and a
write-path bus that crosses from north to south. Arithmetic and behavior are
in the Stonington-EPP specification. This document gives what is
seen at the ports and in the configuration registers, fully enough to verify
the block from outside.

Ports
-----

``K`` is 0 or 1 (track). ``S`` is the number of scan chains, 64.

=====================  =====  =========  ======  ========================================
port                   dir    width      edge    function
=====================  =====  =========  ======  ========================================
chclk                  in     1          west    datapath clock, 689.6 ps
ch_rst_n               in     1          west    chclk-domain reset, asynchronous, low
det_valid              in     1          west    one beat per track in this cycle
det_tK_first           in     1          west    beat 0 of a codeword on track K
det_tK_sample          in     28         west    four 7-bit signed samples, bit j at [7j+6:7j]
det_tK_hard            in     4          west    four hard decisions, bit j at [j]
det_tK_rel             in     20         west    four 5-bit reliabilities, bit j at [5j+4:5j]
ldpc_tK_valid          out    1          east    a corrected beat of track K in this cycle
ldpc_tK_first          out    1          east    beat 0 of the codeword
ldpc_tK_bits           out    4          east    corrected decisions
ldpc_tK_rel            out    20         east    reliabilities, as det_tK_rel
ldpc_tK_status         out    2          east    0 clean, 1 corrected, 2 not corrected
wpn_data               in     256        north   write data from the buffer manager
wpn_side               in     8          north   write sideband
wps_data               out    256        south   wpn_data two cycles later
wps_side               out    8          south   wpn_side two cycles later
ring_clk               in     1          west    configuration ring clock, 10 ns
ring_rst_n             in     1          west    ring-domain reset, asynchronous, low
ring_shift             in     1          west    shift the chain by one byte
ring_update            in     1          west    copy the shadow into the block
ring_din               in     8          west    byte into the chain
ring_dout              out    8          west    byte out of the chain
scan_en                in     1          west    1 in the shift mode
scan_in                in     S          west    scan chain inputs
scan_out               out    S          west    scan chain outputs, 0 in the RTL
=====================  =====  =========  ======  ========================================

Outputs are registered. ``ldpc_`` outputs other than ``valid`` are 0 in
cycles where ``ldpc_tK_valid`` is 0.

Detector port
-------------

A beat is accepted at a chclk rising edge when ``det_valid`` is 1 and
``ch_rst_n`` was 1 at the two previous rising edges. ``det_valid`` covers both
tracks, so the two tracks always deliver the same number of beats. There is no
ready signal, and any pattern of ``det_valid`` is allowed.

LDPC port
---------

Each track's corrected codewords leave as bursts of 64 beats on consecutive
cycles, beat 0 with ``ldpc_tK_first``. Partnered codewords leave on both
tracks in the same cycles. A codeword without a partner leaves on its own
track only. Codewords leave in the order in which they were framed. The
decoder must accept a beat in every cycle.

A codeword is decided from its own beats and bank, and from the lane's
previous codeword only when that codeword ended in the cycle just before it.
Each lane's beats leave the formatter one per accepted cycle, ``D_t`` plus the
lane's alignment tap (Stonington-EPP specification, section Formatter)
accepted beats after they were delivered. When a lane's beat 63 and the next
codeword's beat 0 leave in two consecutive chclk cycles, the previous
codeword's last two hard decisions enter the residuals of bits 0 and 1
(specification, section Residual). On a lane with no delay and no tap this is
a beat 0 delivered in the cycle after beat 63. In a partnered codeword the
partner lane's last two decisions enter in the same way, only when that lane's
beat 63 left in the same cycle.

Those decisions change the metrics of candidates that flip bit 0 or 1 on
either track, and through the bins the choice for the whole codeword. The
choice can then differ from the one that the same beats give after a gap, so
``ldpc_tK_bits`` and ``ldpc_tK_rel`` can differ at any bit that either choice
flips, and ``ldpc_tK_status`` on all 64 beats. A lane's first codeword after a
gap in ``det_valid`` between the cycles in which beat 63 and beat 0 leave,
after dropped beats, after ``ch_rst_n`` or after a change of delay takes no
decision from that lane's previous codeword.

Configuration ring
------------------

The chain is ``N + 1`` bytes long: configuration bytes ``C[0]`` to ``C[N-1]``
followed by the status byte. ``N = 128 + 18 J^2`` (200 for ``J = 2``, the built value). At a
``ring_clk`` rising edge with ``ring_shift`` = 1, ``C[0]`` takes ``ring_din``,
each ``C[k]`` takes ``C[k-1]``, and the status byte takes ``C[N-1]``. At an edge
with ``ring_shift`` = 0, the status byte takes the current status.
``ring_dout`` is the status byte's register.

To load, the host shifts ``N + 1`` bytes: one byte that will be lost in the
status position, then ``C[N-1]`` down to ``C[0]``. It then raises
``ring_update`` for one cycle. An update is requested at each edge at which
``ring_update`` is 1 after being 0 at the previous edge. The host keeps
``ring_shift`` at 0 in the two cycles after the request, while the shadow is
copied.

If ``ring_shift`` and a request come at the same edge, the shift happens and
the copy takes the shifted chain. Shifting later than the two cycles above,
while an update waits for its tag, changes nothing inside the block, because
the values were copied at the request. Reading the status by shifting
therefore does not disturb a pending update.

Status byte
^^^^^^^^^^^

=====  ==========  ============================================================
bit    name        meaning
=====  ==========  ============================================================
0      busy        a tag is in flight; an update now would be rejected
1      pending     an update was copied and waits for its tag
2      rejected    an update was rejected while busy (sticky)
3      frame0      framing error on track 0 (sticky)
4      frame1      framing error on track 1 (sticky)
7:5    joint       ``J``
=====  ==========  ============================================================

Sticky bits clear at the next accepted update and at ``ch_rst_n``, except
that a framing error in the formatter's slot of the cycle just before the
update's copy leaves its flag set. Each status bit is synchronized into
``ring_clk`` by two flip-flops, so it shows two to three ring cycles after the
event. Pending is high from the cycle after the bank write until the tag, a
single chclk cycle when no codeword is in progress, so it shows reliably only
while a tag waits longer than a ring cycle. Busy holds for the 64 chclk cycles
after every tag, so it shows after every accepted update once its tag is
issued, and rejected shows after every rejected one.

Register map
^^^^^^^^^^^^

Multi-byte values are little-endian. Signed values are two's complement in
the field's low bits. Unused high bits of a byte are ignored.

===================  =====  ======  ============================================
offset (byte)        size   field   meaning
===================  =====  ======  ============================================
62t + 0 + k          1      [5:0]   ``h_t[k]``, on-track target, k = 0 to 2
62t + 3 + k          1      [5:0]   ``g_t[k]``, intertrack target
62t + 6 + k          1      [5:0]   ``f_t[k]``, matched filter tap on own residual
62t + 9 + k          1      [5:0]   ``c_t[k]``, matched filter tap on other residual
62t + 12 + 2e        2      [9:0]   ``E_t[e]``, energy of type e, e = 0 to 7
62t + 28 + 4e + 2n   2      [9:0]   ``Eend_t[e][n]``, last flipped bit 254 (n = 0) or 255 (n = 1)
62t + 60             2      [10:0]  ``D_t``, deskew delay in beats (above 1,024 taken as 1,024)
124                  2      [11:0]  ``T_single``
126                  2      [11:0]  ``T_double``
128 + 2x             2      [10:0]  ``X[p][q][d]``, x = (p J + q) 5 + d + 2
128 + 10 J^2 + 2y    2      [10:0]  ``Xend0[p][q][delta]``, earlier last flipped bit 254,
                                    y = (p J + q) 3 + delta + 1, delta = -1 to 1
128 + 16 J^2 + 2z    2      [10:0]  ``Xend1[p][q]``, both last flipped bits 255, z = p J + q
===================  =====  ======  ============================================

``delta`` is track 1's last flipped bit minus track 0's, ``d + last_q -
last_p``. An ``Xend0`` or ``Xend1`` entry whose offset ``d`` would lie outside
-2 to +2 is read by no candidate. This happens only for ``J`` of 3 or more.

After ``ch_rst_n`` both banks hold zeros in every field.

Where requests meet
-------------------

Deskew write and read on one macro pair. The deskew unit owns both ports of
each macro, and the port behavior is that of an ideal delay line of ``D_t``
beats for every pattern of ``det_valid``. An access conflict inside the unit
is never visible.

Staging write and read of one entry. A staging entry is written when its beat
leaves the formatter and read when the corrector sends it. A codeword's
entries are read before the next codeword but one can overwrite them, for
every pattern of ``det_valid``, so a conflict on one entry never happens.

A ring update against a codeword boundary. The tag decides. A codeword whose
beat 0 leaves the formatter in the tag's slot or later uses the new bank, and
one that started before uses the old bank. An update copied in the cycle in
which a codeword's beat 0 leaves the formatter, or in the one before it, with
no other update pending, tags the next eligible cycle.

Ring shifting during an update. See the ring section: the copy takes the
chain as it is two cycles after the request at the latest. Shifting after that
changes nothing inside the block.

Two codewords back to back on one lane. The LDPC port section gives when
the second takes the first's last two decisions.

A change of deskew delay in flight. The new delay waits for a gap of four or
more cycles with no codeword in progress at the formatter, then clears the
changed track's delay line and unlocks the formatter. Beats accepted before
the change and still in that track's delay line are lost.

A reset of one domain in mid-traffic. ``ch_rst_n`` loses the beats in flight,
and a burst in progress on the LDPC port stops at once. ``ring_rst_n`` leaves the datapath and both
banks untouched. The specification's section Resets gives the outcome of an
update request met by either reset.
