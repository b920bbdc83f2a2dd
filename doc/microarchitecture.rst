Stonington-EPP microarchitecture
================================

The RTL follows the units of the specification, one module per file, with
shared widths, configuration field offsets and GF(16) functions in
``rtl/epp_pkg.sv``. This document gives the pipeline and the signals between
units. Lane ``t`` is track ``t``. Every stage after the deskew buffer advances
in every cycle and carries a valid bit per lane.

Pipeline
--------

==================  ===================  ======  =========================================
unit                module               cycles  notes
==================  ===================  ======  =========================================
input               epp_input            1       port registers, reset gating of det_valid
deskew              epp_deskew (x2)      2       registers for D < 4, macro pairs above
formatter           epp_formatter        1       alignment taps, framing, tag, bank bit
residual            epp_residual (x2)    2       reconstruction and subtraction
window              epp_window           1       three-beat lookahead and end flush
matched filter      epp_matched_filter   3       both lanes' residuals, positions 4b..4b+8
single metrics      epp_event_metric     2       lane 0: 4 positions, lane 1: 6 positions
matrix and bins     epp_cross_matrix,    2       joint metrics, compare trees, bin rotation
                    epp_syndrome_bins
selector            epp_selector         2       bin read, zero cases, choice
corrector, output   epp_corrector        3       staging read, flips, output registers
==================  ===================  ======  =========================================

From the last beat of a codeword on the ``det_`` ports the first corrected
beat reaches the ``ldpc_`` ports 21 cycles later, within the 24 allowed. Every
bench run measures this latency.

Configuration banks
-------------------

A bank is a flat vector of ``cfg_bits(J) = 648 + 99 J^2`` bits (1,044 for
``J = 2``), each field at its exact width:

=========================  ============================  =====
field                      offset (function in epp_pkg)  bits
=========================  ============================  =====
``h_t[k]``                 cfg_h(t, k)                   6
``g_t[k]``                 cfg_g(t, k)                   6
``f_t[k]``                 cfg_f(t, k)                   6
``c_t[k]``                 cfg_c(t, k)                   6
``E_t[e]``                 cfg_energy(t, e)              10
``Eend_t[e][n]``           cfg_energy_end(t, e, n)       10
``T_single``               CFG_T_SINGLE                  12
``T_double``               CFG_T_DOUBLE                  12
``X[x]``                   cfg_cross(J, x)               11
``Xend0[y]``               cfg_cross_end0(J, y)          11
``Xend1[z]``               cfg_cross_end1(J, z)          11
=========================  ============================  =====

``epp_config_ring`` drives ``cfg_bank_a`` and ``cfg_bank_b``, and every beat
carries a ``bank`` bit (0: A, 1: B). A unit takes each field from the bank that
its beat carries. The deskew delays are separate 11-bit outputs,
``cfg_delay0`` and ``cfg_delay1``.

Tag handshake
-------------

* ``epp_config_ring`` decides a request in the cycle of ``copy_pulse``
  (``accept`` or ``reject``, the copy's cycle), writes the bank that is not
  current and the delays in the next (``copy_enable_a`` or ``copy_enable_b``,
  and ``copy_write``), and raises ``cfg_pending`` from the cycle after that,
  so the tag comes at the earliest two cycles after the copy. It holds
  ``cfg_bank_sel`` (the current bank). A copy in the cycle before the tag
  writes the bank in the tag's cycle, and that tag uses its values.
* ``epp_formatter`` pulses ``cfg_tag`` in the first eligible cycle while
  ``cfg_pending`` is 1. The slot that leaves the formatter in that cycle, and
  every later one, carries ``bank = ~cfg_bank_sel`` as sampled in the tag
  cycle. The ring unit flips ``cfg_bank_sel`` at that edge and clears
  ``cfg_pending``.
* ``busy`` is high in the 64 cycles after the tag, longer than the
  formatter-to-decision depth plus the two flush cycles. A copy in the tag's
  cycle or while ``busy`` is high is rejected, 65 cycles from the tag, the tag
  cycle included.

Formatter to residual, staging and corrector
--------------------------------------------

Per lane ``t`` (arrays ``[1:0]``): ``fmt_valid``, ``fmt_first`` (beat 0),
``fmt_last`` (beat 63), ``fmt_beat[5:0]``, ``fmt_sample[27:0]``,
``fmt_hard[3:0]``, ``fmt_rel[19:0]``, ``fmt_partner``, ``fmt_seq`` (codeword
parity of the lane, the staging half), ``fmt_bank``. The formatter also
drives ``fmt_idle`` (neither lane inside a codeword) and the sticky-flag set
pulses ``frame_error[1:0]``.

Residual to window
------------------

Per lane: ``res_valid``, ``res_last``, ``res_beat`` (beat 0 marks the start),
``res_partner``, ``res_bank``, ``res_r[31:0]`` (four 8-bit residuals) and
``res_hard[3:0]``. The residual forms its target sums from the selected bank in
its first stage, so the bank multiplexers stay off the subtraction.

In release 1.2 (ECO 1) each residual unit also takes the partner lane's
``fmt_valid``, which loads its partner history, and registers
``zero_start`` (no beat 63 of its own lane in the previous cycle), which it
sends to the other track's unit. A codeword's first beat counts the previous
decisions as 0 in the on-track sums when its own unit's ``zero_start`` is
set, and in the intertrack sums when the partner unit's is.

Window to matched filter
------------------------

The window releases beat ``b`` of a lane when beat ``b + 2`` of the same
codeword arrives, and releases beats 62 and 63 in the two cycles after beat 63
arrives, with residuals and decisions past bit 255 as zero. A new codeword's
beats 0 and 1 wait for their own lookahead, so at most one beat per lane
leaves per cycle. Per lane: ``win_valid``, ``win_beat``, ``win_last``,
``win_partner``, ``win_bank``, ``win_r[95:0]`` (residuals at positions 4b to
4b+11), ``win_hard[11:0]`` and the filter taps of the beat's bank
(``win_own_tap``, ``win_other_tap``, two copies each to halve their load). The
window also sends ``win_lead`` when a codeword's beat 1 arrives, so that the
filter can fill positions 0 to 3 of beat 0 ahead of time. The filter then
computes only positions 4b+4 and up for each beat and carries positions 4b to
4b+3 over from the beat before.

Matched filter to single metrics
--------------------------------

The filter registers each product as two halves (low and high nibble of the
residual), with the other lane's halves gated by the partner bit, sums them in
one flat adder in the second stage, and scales, saturates and applies the
sign of ``-d * m`` in the third. Per lane: ``mf_valid``, ``mf_beat``,
``mf_last``, ``mf_partner``, ``mf_bank``, ``mf_m[98:0]`` (nine 11-bit values of
``-d * m`` at positions 4b to 4b+8, 0 past bit 255) and ``mf_hard[8:0]``. Lane 0
leaves positions 7 and 8 at zero, because its metric unit reads positions 4b
to 4b+6 only. The metric unit sums these values directly and selects its
bank's energies one stage ahead of the subtraction.

Single metrics, matrix and bins
-------------------------------

``epp_event_metric`` gives per lane ``met_valid``, ``met_beat``, ``met_last``,
``met_partner``, ``met_bank``, ``met_hard[3:0]``, and for position ``j`` and type
``e`` the metric ``met_lambda[(8j + e) * 12 +: 12]`` and the candidate bit
``met_cand[8j + e]``. Lane 0 gives four positions and lane 1 six. Each lane
also gives ``met_next_hard``, the decisions of the beat in its first stage at
every position it scores, one cycle ahead of that beat's metrics.

``epp_cross_matrix`` forms every joint candidate in one cycle. Its
cross-energy selection looks ahead at lane 0's filter output
(``mf_t0_bank``, ``mf_t0_beat``), which relies on the metric unit taking
exactly two cycles. It keeps lane 1's positions ``4b - 2`` and ``4b - 1`` from
the previous beat. Candidate ``c`` is joint index times four plus ``j``.

The earlier last flipped bit of a candidate is fixed by its type pair, offset
and ``j`` once the beat is known, and it can be 254 or 255 in beat 62 or 63
only. Beats 62 and 63 are four bits apart, so a candidate reaches an end value
in one of them at most, and that value (``Xend0`` at its ``delta`` or
``Xend1``) is fixed at elaboration. Such a candidate has one select register,
set in that beat, between ``X`` and its end value. Every other candidate takes
``X`` without a select.

Every candidate also has a sign register, loaded one cycle ahead from lane 0's
``met_next_hard`` at ``j`` and lane 1's at ``j + d``, where positions ``4b - 2``
and ``4b - 1`` come from the beat before as for the metrics. When the two
decisions agree, the cross-energy enters the sum as its complement with a
carry-in of 1, and otherwise as it is. The sign thus adds one gate to the
cross-energy's path and none to the metrics', which set the stage's timing.

``epp_syndrome_bins`` accumulates the codeword syndromes, rotates the bin
registers by ``alpha^-4`` each beat so that every candidate of a beat lands in
a fixed bin, and compares into 15 single bins per lane and 225 joint bins.
Joint bin ``(u, r)`` lies at slot ``(r - 1) * 15 + u - 1``. Bin fields other than
the valid bits sit behind clock gates and have no reset. ``bin_done`` is high
in the one cycle in which a finished codeword's bins are readable, with the
codeword's syndrome in the bins' frame (``bin_syndrome``) and registered
one-hot read selects (``single_select`` and, for live rows only,
``joint_select``).

Selector to corrector
---------------------

``epp_selector`` reads the bins in the ``bin_done`` cycle through one flat
select and decides in the next, with both threshold margins formed beside the
pair compare. Per lane, in the cycle of the decision: ``dec_valid``, ``dec_apply``,
``dec_type[2:0]``, ``dec_pos[7:0]`` (lane 1 gives ``i + d`` for a joint
decision), ``dec_rel[4:0]`` and ``dec_status[1:0]``. Type, position and
reliability are 0 when nothing is applied. Decisions come in each lane's
codeword order, six cycles after the filter's beat 63. A codeword counts as
partnered when both lanes carry the partner flag, and its thresholds and
cross-energies come from lane 0's bank.

The corrector holds both staging wrappers. It picks the staging half of a
burst when the decision arrives, because in back-to-back traffic the decision
can come in the cycle that reads the previous burst's beat 63. Its output
registers hold the complement of the port values, so that the library's
inverting flip-flops drive the ports directly.

Memories
--------

``epp_sram_sp`` wraps ``fakeram_256x64`` (one port, ``ce_in``, ``we_in``,
``addr_in[7:0]``, ``wd_in[63:0]``, ``rd_out[63:0]``, read data one cycle after
the access). ``epp_sram_tp`` wraps ``fakeregfile_128x64`` (``rclk``/``wclk``,
``ren_in``/``wen_in``, ``raddr_in``/``waddr_in[6:0]``, ``wdata_in``,
``wmask_in``, ``rdata_out``). The wrappers gate the macro clock through
``epp_clock_gate`` in cycles without an access. The project's own simulation
models of both macros are in ``tb/models/``.
