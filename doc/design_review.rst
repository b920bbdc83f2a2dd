Design review
=============

The architecture plan was reviewed before design work against the
requirements, by working concrete cases through it. A second reading of the
plan raised further cases (S1 to S5), writing the specification raised more
(P1 to P6), the plan changed after RTL freeze was reviewed again (C1 to C8),
release 1.0 was reviewed as handed over (H1 to H5), release 1.1's equivalence
run was reviewed (G1), the plan of ECO 1 was reviewed before its design
(E1 and E2), the plan of the compact derivative before its layout (D1 to
D3), and the plan of the speed grade before its layout (F1 to F3). The last
six have tables of their own below. Each row gives the
failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Severity is high where the plan could not meet a
requirement, medium where it failed in a stated case, and low otherwise. Bench
runs are named by their case folder under ``tests/cases``. The sign-off bench
takes at most twelve runs, so ``joint_ends`` runs after ``joint_rows`` and
``bank_ends`` after ``bins`` in the same simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A word is written to a macro pair only after its second beat, so small
       delays miss: at D = 0 an even beat leaves two cycles late, D = 1 misses
       every even beat, D = 2 misses after a one-cycle gap.
     - high
     - Delays below 4 use a four-beat register path into the same output
       register. The deskew latency is 2 cycles for every delay.
     - ``deskew_small`` (D = 0 to 3), ``deskew_large`` (D = 4 and 1,024)
       and ``deskew_track0`` (D = 5, 64 and 7 on track 0), each with
       one-cycle and long gaps, against the model
   * - R2
     - Two 52-bit beats per word left no room for the codeword marker, so the
       leading track's marker never reached the formatter, which could not
       align codewords.
     - high
     - 53-bit beats, 106 of 128 bits per word. The formatter aligns markers
       within a window of 4 slots by delaying the earlier lane. A codeword
       without a partner is corrected alone.
     - ``alignment``: offsets 0 to 4 on either lane and beyond the window
   * - R3
     - 69,000 cells east of the deskew rows at 56% density left the matrix no
       room below the block average. At 50% for the matrix the rest reached
       73% before scan and repair.
     - high
     - Residual and matched filter of each track sit in the west band beside
       their macro row. Target densities per region are stated in the plan.
     - placed density by region in the floorplan check, congestion and
       overflow at global route in ``runs/``
   * - R4
     - In back-to-back traffic the next codeword's decision arrives while beats
       62 and 63 of this one are still being corrected.
     - medium
     - The corrector takes each codeword's decision into its own register when
       beat 0 enters the flip stage.
     - ``workload``: corrections in the last beats of one codeword and the
       first beats of the next
   * - R5
     - Events truncated at bits 252 to 255 were binned by their full pattern's
       syndrome, and joint offsets paired bits of two codewords.
     - medium
     - Candidates that run past bit 255, or whose partner lies outside the
       codeword, are masked in the model and the RTL.
     - ``gaps``: events at bits 0 to 3 and 252 to 255, joint offsets 1 and 2
       at both ends
   * - R6
     - Units that switch configuration one by one let a codeword see two
       sets (an update in mid-traffic, during a gap, or before the last had
       passed).
     - medium
     - Two banks and a tag from the formatter. Every beat carries its bank.
     - ``config``: update in mid-traffic, in a long gap, two close together,
       a shift while busy
   * - R7
     - A zero syndrome on one track had no decision path, so an error on one
       track only was never corrected or an aliased bin flipped a clean track.
     - medium
     - Zero cases are decoded first. With one zero only the other track's best
       single is taken against its threshold.
     - ``selector``: one-track errors on each track, with the tie order
   * - R8
     - After a reset or a larger delay the leading track reads words that were
       never written, and one shared output valid could not mark them.
     - medium
     - A fill count per track marks beats empty until D beats were written.
       The output valid is per track.
     - ``ch_reset`` (``ch_rst_n`` alone in mid-traffic at D = 1,024),
       ``deskew_large`` (D raised from 0 to 1,024 in flight), and the
       four-state run after each reset
   * - R9
     - The SRAM views charge 1.345 pJ per clock edge, so the macros draw up to
       about 63 mW, not the 16 mW the grid was planned for.
     - medium
     - Grid and macro via arrays sized for 5.4 mW per 256x64 and 9.8 mW per
       128x64 macro. Macro clocks are gated when idle.
     - the sign-off ``ir`` check at SS with the stated macro power and
       bump-site feed points, recorded in ``runs/``
   * - R10
     - Pair channels of 15 um become 11 um rows after the row halo and get no
       taps.
     - low
     - Channels of at least 19 um, with an M9 strap pair over each.
     - tap rule of ``signoff run --early`` in CI, and the floorplan check
   * - R11
     - The plan allowed two cycles for the bin read, which throughput limits
       to one.
     - low
     - Wording corrected.
     - none needed
   * - S1
     - The pair of single winners skips the cross-energy. With metrics 30 and
       28, cross-energy 40 and threshold 40, the joint scores 18 and is
       refused, but the pair scores 58 and is applied.
     - medium
     - The pair is excluded when both types are joint types and the track-1
       position lies within -2 to +2 of the track-0 position.
     - ``selector`` and the model's unit tests (the worked case)
   * - S2
     - A new deskew delay would wait for a tag that is created downstream of
       the deskew buffer, or cut a codeword if applied at the copy.
     - medium
     - Delays leave the tag scheme. They are applied after four idle cycles
       with nothing in flight and the formatter outside a codeword.
     - ``deskew_large``: D raised in flight
   * - S3
     - With D larger than the reader offset the last codeword of a read stays
       in the deskew buffer after ``det_valid`` falls.
     - medium
     - The specification requires D not to exceed the smallest expected
       offset, so the deskewed track reaches the formatter first or level.
       Leftover beats of a wrong D are framed as any other beats.
     - ``deskew_large``: a read that ends on the trailing track's last beat
       at residual offsets 0 and 4
   * - S4
     - Polling the busy bit shifts the shadow that a held update still has to
       copy, and two updates before a read could hang the host.
     - medium
     - The shadow is copied at the request. A later update replaces a pending
       one until its tag. While busy, an update is rejected and reported.
     - ``config``: probe shifts while pending, replacement, rejection
   * - S5
     - An event ending at bit 254 or 255 gets a truncated correlation but is
       charged its full energy, so true errors at the end lose. One end
       cross-energy per type pair and offset does not mend joint events. With
       on-track targets 14, 28, 14 and intertrack targets 3, 6, 3 on both
       readers, type 0 on both tracks at offset 0 needs 52 when both end at
       bit 254 and 10 when both end at 255, and the host's value of 10 puts
       the first off by 42.
     - medium
     - End energies per type for a last flipped bit of 254 and 255. A joint
       candidate takes its cross-energy by the earlier last flipped bit of
       its partners: ``X`` up to 253, ``Xend0`` by the difference of the last
       bits at 254, and ``Xend1`` when both end at 255. This is exact at
       every position and needs 2 J^2 ring bytes fewer than before (8 for
       J = 2). The model, the RTL and the bench follow it.
     - ``gaps`` for single events ending at 254 and 255. ``joint_ends``:
       every type pair and offset placed so that the later last flipped bit
       is 253, 254 and 255, which reaches every end register and every pair
       of last bits, with one configuration per type pair whose nine
       cross-energies lie 8 apart, so that the flipped bits' reliability
       shows the value taken. Model tests compare the value taken at every
       position from bit 244 on with the joint metric's shortfall from its
       two single metrics, found by flipping the decisions of random
       codewords on random targets, with each event's flipped bits in the
       relative polarity that the host assumes (P6). They agree within the
       host's rounding of 0.5. Run j2-cross-end.
   * - P1
     - An update during a long gap would wait for traffic if the tag needed a
       valid beat.
     - low
     - The tag may be issued in a cycle without a valid beat.
     - ``config``: update in a long gap
   * - P2
     - A ring reset returns the update toggle to zero, which the chclk side
       could take as a request and copy a cleared shadow.
     - medium
     - The chclk side takes a toggle change as a request only once the
       synchronized ring reset has been high in three chclk cycles running.
       A reset pulse with no rising ring_clk edge inside it clears the toggle
       at the edge that releases the reset, and the cleared toggle then
       reaches chclk within one cycle of the release, so it is followed
       without a copy (ECO 2).
     - ``ring_reset``. ``ring_reset_between_edges``: after one update, a
       3 ns ring reset between two rising ring_clk edges and a ring reset
       with ring_clk stopped, with traffic before and after, checking that
       no copy is made and that the codewords keep the old bank and delays.
       It fails on the configuration ring without ECO 2
       (``make eco2-case-on-released``).
   * - P3
     - A busy window defined by a tag travelling to the selector cannot be
       tested from outside.
     - low
     - Busy lasts exactly 65 cycles from the tag, the tag cycle included. The
       tag comes at the earliest two cycles after the copy.
     - ``config``: rejection
   * - P4
     - Codewords without partners on lanes in different phases may never give
       an eligible tag cycle in continuous traffic.
     - low
     - None. The update waits for the next common boundary or gap. This is
       listed as a known limit.
     - ``alignment`` (observed, not fixed)
   * - P5
     - A delay above 1,024 would overrun the buffer.
     - low
     - Taken as 1,024.
     - ``deskew_large``
   * - P6
     - The host computes every cross-energy for partners whose first flipped
       bits carry the same hard decision. When they differ, the cross-energy
       of the two responses changes sign. With the targets of case S5, type 0
       on both tracks at offset 0 is charged 63 where -63 is due, so the joint
       metric is off by 126. The energies of types 4, 6 and 7 depend in the
       same way on a pair of flipped bits that the polarity check leaves free
       (51 to 52 with those targets).
     - medium
     - The metric charges the cross-energy with the sign of the product of
       the decisions at the partners' first flipped bits, so partners with
       opposite decisions gain ``X`` where they lost it. The charged value
       now agrees with the channel within the host's rounding of 0.5 for both
       polarities. The free pair is not fixed, and that part stays open. The
       host's energies hold only for equal decisions on it (the
       specification names the pair), and mending it would need a second
       energy per type or a change to the polarity check.
     - ``selector``: joint candidates at bit 60, ending at 254 and ending at
       255 that are applied with one polarity of the first decisions and
       refused with the other. ``joint_ends``: every ``X``, ``Xend0`` and
       ``Xend1`` register of every type pair, read with all four pairs of
       first decisions at the codeword's end and with both polarities at
       every lane position in mid-codeword, where the flipped bits'
       reliability shows the value and sign taken. Model tests compare the
       charged value with the channel for agreeing and opposite decisions
       from bit 0 and at every end position. The free pair has no test.

Review of the changed plan
--------------------------

The exact end cross-energy, the fixed outline and the supply mesh changed the
plan after RTL freeze, so the changed sections were reviewed in the same way,
against the requirements alone, by working cases through them. The rule for
the end cross-energy held over 2,674 candidates (all type pairs, offsets -2 to
+2, partners ending anywhere from 246 to 255), and the register map held for
J = 2 to 5. The outline's area, aspect, rows and utilization checked. These
faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - C1
     - The cross-energy's sign follows the product of the two partners' hard
       decisions, but one value is subtracted. Types 0 and 0 at offset 0 need
       +590 (before the shift by 4) when the decisions agree and -590 when
       they differ, so with opposite decisions a true joint error scores -40
       where +32 is due. Xend0 and Xend1 have the same fault. This is row P6
       worked as a metric.
     - high
     - The metric charges the cross-energy with the sign of the product of
       the partners' first decisions (row P6). Run j2-cross-sign.
     - ``selector`` (applied with one polarity, refused with the other),
       ``joint_ends`` (every register with both signs), model tests
   * - C2
     - Types 4, 6 and 7 leave a pair of flipped bits two apart free of the
       polarity check, and their energy takes two values: 2,752 or 2,064 for
       type 4 (86 or 64 after the shift), so a true error is off by about 21.
     - medium
     - None. The energies stand for equal decisions on the free pair, as row
       P6 and the specification say. Splitting each of these types into its
       two polarity patterns would add three event types per track. Open.
     - none
   * - C3
     - The residuals of bits 0 and 1 count the decisions before the codeword
       as 0, though the previous codeword's last two bits reach them when
       codewords follow each other. With no error, type 0 at bit 0 scores +6 or
       -79 where a mid-codeword bit scores -37.
     - medium
     - Closed by ECO 1 (release 1.2) for codewords that follow each other
       without a gap. A codeword takes the last two decisions of its lane's
       previous codeword, and a partnered codeword the partner lane's, when
       that codeword's beat 63 left the formatter in the cycle just before
       beat 0 (specification, Residual). A codeword after any gap, dropped
       beat, reset or delay change keeps the zero rule, since the block
       cannot tell it from the start of a read, and a read that follows the
       previous one with no ``det_valid`` gap takes that read's decisions.
       Both stay as known limits. Release 1.1 keeps the zero rule throughout.
     - ``back_to_back``: back-to-back codewords with no error and with
       single errors at bits 0 and 1 after ones in the previous codeword's
       last bits, meant to fail on release 1.1's RTL and pass on ECO 1's.
       ``read_gaps`` and ``start_rules`` for the zero rule that stays
   * - C4
     - The M7 straps stood every 1.35 um over all ten SRAMs, 43% of M7 over the
       deskew rows that the write path crosses, justified by the staging
       macro's current alone, and the text called it four times the core's
       density (2.7).
     - medium
     - The deskew macros keep the core's 3.6 um pitch. The staging macros
       keep 1.35 um, with their outline and current given in the
       specification (Power grid).
     - run pdn-mesh, sign-off ir and drc
   * - C5
     - The written drop budget (3.2 mV mesh, 0.1 mV rail) left out the staging
       macro's concentrated 10.2 mA, about 6.5 mV at 35 um from a bump, so it
       did not add up to the estimate's 9.8 mV.
     - low
     - The specification adds the term (3.2 + 6.5 + 0.1 = 9.8 mV of 15.75).
     - run pdn-mesh, sign-off ir
   * - C6
     - The validity of a joint candidate bounded only the last flipped bits,
       so a type 1 partner at offset -1 from bit 0 would start at bit -1.
     - low
     - The specification states that both partners start at bit 0 or later,
       as the model and the RTL already do.
     - ``joint_rows``, ``joint_ends``
   * - C7
     - One energy per type serves both partnered and unpartnered codewords,
       though the other reader's part of the response is absent without a
       partner: type 0 is 1,204 with a partner and 1,128 without (2.4 after
       the shift).
     - low
     - None. The host programs the partnered value, and unpartnered single
       candidates are charged up to 3 too much. Listed as a known limit.
     - none
   * - C8
     - The raised density caps hold 13,733 um2 against 13,460 um2 of cells,
       which leaves little room for the clock tree, hold buffers and repair.
     - low
     - The caps bind global placement only and are taken off before detailed
       placement (specification, Floorplan).
     - floorplan check, layout checks

Review of release 1.0
---------------------

Release 1.0's leakage recovery and hand-off views were reviewed against the
requirements and against what chip integration can read. These faults were
shown.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - H1
     - The recovery held only the worst setup and the worst hold slack over
       all scenes, so cells moved to RVT although setup at FF fell from
       +167.14 to +150.61 ps and hold at SS from +18.94 to +18.24 ps. The
       requirements ask for no loss of setup or hold at either corner.
     - high
     - The stage holds the worst setup and hold of each mode at SS and FF,
       judged as sign-off times them before and after, and fails on any loss.
       SLVT cells step to LVT where RVT would break a floor.
     - run leakage-floors (the stage's scene table, sign-off's slack, corners
       and power checks before and after)
   * - H2
     - The ECO and recovery stages timed on the router's extraction, 10.7%
       heavier than sign-off's in wire capacitance, so their floors were not
       sign-off's and cells that sign-off would allow stayed LVT or SLVT.
     - medium
     - The stages extract as sign-off extracts (OpenROAD's extractor on the
       DEF, the platform's via resistances, model 0 of the kit's rules).
     - run signoff-extraction (SPEF equal to sign-off's, per-scene slack
       equal to sign-off's items)
   * - H3
     - The SDC views sourced the sign-off command's SDC library from its
       install folder, which chip integration does not have, so they could
       not be read outside this machine.
     - high
     - The views are plain SDC written by the timer from the final layout,
       with every port reference resolved to a register clock pin.
     - ``make check-handoff-sdc`` (each file read alone, every port
       constrained, slacks equal to the mode's own constraints) and
       ``make check-handoff-sdc-bad`` (three broken copies refused)
   * - H4
     - ``make equivalence`` proved the routed netlist from before the ECO and
       recovery stages, so the handed-over netlist after the Vt swaps had no
       proof by the project's own equivalence run.
     - medium
     - ``make signoff`` also runs ``make equivalence-final`` on the final
       netlist. CI keeps proving the routed one, since it stops at routing.
     - run release-1.1 (``make equivalence-final``)
   * - H5
     - The SPEF and Liberty views rested on the router's extraction and were
       11% heavier than what sign-off timed.
     - medium
     - The views' SPEF is extracted as sign-off extracts (row H2), and the
       Liberty views are written on it.
     - run release-1.1 (views), run signoff-extraction

Review of release 1.1
---------------------

Release 1.1's equivalence run was reviewed against the RTL it proves. This
fault was shown.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - G1
     - The equivalence run let any unknown of the reference match any value,
       on the grounds that the RTL reads past the end of the deskew prefetch
       buffer (three words, read at a 2-bit head) and of the formatter's
       alignment history (four slots, read at a 3-bit tap), which would hide
       a real difference behind an unknown. Release 1.1 decodes both reads by
       ``case`` with the last entry as default, and from the first reset on,
       under any inputs, the head stays below 3 and the tap at or below 4, so
       no operating case reaches an index out of range.
     - low
     - None in the RTL. The equivalence runs take the reference's unknowns as
       they are, and release 1.1's routed and final netlists and ECO 1's
       netlists are proved equal so.
     - ``make formal-array-index`` (both indexes by induction) and
       ``make formal-array-index-bad`` (a head that wraps after a fourth word
       and a window that locks one slot late, each failing with a trace)

Review of ECO 1
---------------

ECO 1 changes the residuals of a codeword's first two bits (row C3) and ships
as release 1.2. Its plan was reviewed before its design against the
requirements, the specification and the frozen RTL, in ordinary operation, at
limits, on errors and at mode changes, and against the budgets. Back-to-back
codewords change only the level mask of the residual, since the decisions of
the previous beat already sit at positions 0 and 1. Across a bank switch the
new codeword's bank supplies the targets, and the matched filter, metrics and
energies look only forward. No stage is added, so the latency holds. Scan
chains of 269 to 316 flip-flops leave room for an added flop, the ECO's locked
limits equal the block's, and the abstract, written with every layer
obstructed over the outline, does not change when nets are rerouted. The
residual unit's cells sit at LVT and SLVT for their slack, so the added gate
lies near a critical path. These faults were shown.

The ECO's cases are generated from its patched model in the ECO's own copy of
the sources and join existing runs of the bench, which takes at most twelve.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - E1
     - The plan took bits -1 and -2 from the previous accepted slot, framed or
       dropped, so the first codeword of a read took them from the previous
       read. With track 0 leading by 8 beats, read A's last 8 beats stay in
       the delay line and are dropped in the slots before read B's first
       partnered codeword. At D = 0 on both tracks read B's beat 0 follows
       read A's beat 63 in the next accepted slot. Opposite borrowed bits
       double release 1.1's error, and a no-error type 0 candidate at bit 0
       scores about +49 where release 1.1 gives +6.
     - medium
     - Bits before bit 0 come only from the same lane's framed beat 63 in the
       chclk cycle just before beat 0, and the partner lane's only when its
       beat 63 left the formatter in that cycle. Any gap or dropped beat keeps
       the zero rule. Reads that follow each other with no ``det_valid`` gap
       cannot be told apart, since the block has no read-start marker (row C3).
     - ``read_gaps``: two reads at a leading delay of 8 beats separated by a
       ``det_valid`` gap, a one-cycle gap between codewords inside a read,
       and a codeword after dropped beats, against the patched model
   * - E2
     - An empty lane in the previous slot supplied bits. With D0 = 12 loaded
       while track 0 leads by 4, the formatter locks with lane 0 empty in
       slots 8 to 11, where the lane's hard decisions show the prefetch head
       (the codeword's own beat 0), so the codeword's own bits 3 and 2
       became its bits -1 and -2. The partner lane's history register loaded
       with the own lane's valid, so it could hold a stale partner beat.
     - medium
     - Covered by E1's rule, which needs a framed beat 63 on each lane used,
       in the previous cycle. The partner lane's history register loads when
       the partner lane has a framed beat.
     - ``start_rules``: the over-long delay case (D0 = 12 loaded while track
       0 leads by 4), a partnered codeword whose partner lane did not end a
       codeword in the previous cycle, an unpartnered codeword, and the first
       codeword after a reset and after a change of delay

Review of the compact derivative
--------------------------------

The compact derivative lays release 1.2's block out again in an outline about
11% smaller (release 1.3, specification section Compact derivative). Its plan
was reviewed before the layout against the requirements, the specification,
the integration notes and release 1.2's run records, for faults against the
area, routing, timing and static-drop budgets. The die of 488 rows of 3,952
sites with a 2.16 um margin is 217.728 x 136.080 um (29,628 um2, 1.600:1),
inside the locked ranges, and about 18,300 um2 of cells, macros and taps fill
65% of its core. Boundary registers beside their pins shorten every port path.
Two budgets were found tight but not shown to fail: the static drop at a
staging corner, and the density of the matrix and the east if the deskew band
kept release 1.2's 46%. The layout answers both (specification, sections Bump
plan and Densities and route reserve). These faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - D1
     - Spare flip-flops with every input tied, clock and scan pins included,
       would be 60 to 80 flip-flops on no chain and with no clock, against
       full scan and the rule that every flip-flop lies on a chain.
     - high
     - Spares are inserted after the first global placement and before
       stitching. Each spare flop is a chclk sink, moved after the tree to
       the nearest leaf of the free-running chclk tree, and lies in the
       nearest chclk chain, with only its data input tied.
     - the scan shift simulation through every chain of the compact layout
       (64 chains, 270 to 318 flip-flops, 106 spare flops among them);
       sign-off's equiv, structure and crossings on its final netlist;
       ``make compact-spare-list`` (every spare flop chained and on its
       nearest free-running leaf) and ``make compact-spare-list-bad``, run
       record release-1.3
   * - D2
     - The spare mix named a multiplexer, which the kit's RVT library does
       not have, so the query that builds the islands finds no such cell.
     - low
     - AOI22 and AO22 gates, which with an inverter make a two-input
       multiplexer.
     - the integration notes' spare list, read from the final layout by
       ``scripts/spare_list.py``
   * - D3
     - The compact outline (65% starting utilization) would stand in for the
       requirements' 58% outline with no statement of what changed.
     - low
     - The standard outline stays the block's required outline, with its
       goals and release 1.2 unchanged. The compact outline is the
       derivative's own target, stated in the specification, with locked
       goals of its own.
     - the README's table of targets, with a column for each outline

Review of the speed grade
-------------------------

The speed grade closes release 1.2's block at a chclk period of 625.0 ps in
the standard outline with release 1.2's pins (release 1.4, specification
section Speed grade). Its plan was reviewed before the layout against the
requirements, the specification, the integration notes, the sign-off limits
and release 1.2's and 1.3's run records, for faults against the budgets at
625.0 ps. The cases worked through it covered register classes, SRAM paths,
clock-gate enables, the write path, port paths at their absolute budgets,
crossings, hold, the Vt mix, power and static drop, congestion with release
1.2's pins, latency, the bench's run time and the cell counts.

These figures were found to hold. The port budgets leave 330, 295 and 260 ps
inside the block. At release 1.2's pins the ``det_`` inputs have about
+109 ps and the ``ldpc_`` outputs about +190 ps. The write path's stage runs
about 52 um from north to south in a cycle of 605 ps. An SRAM read leaves
about 365 ps after a derated access of 240 ps, an estimate on typical-only
views. The clock-gate enables are registered valids with about 490 ps. Setup
at FF has about +109 ps, and hold does not depend on the period. The skew is
14.7 ps against 30 ps, and the static drop about 1.7% (10.6 mV) at about
83 mW. Latency stays 21 of 24 cycles with staging at 79 of 128 entries. The
bench takes 3.7 s of its 40 s, synthesis 77,330 cells of the 170,000 allowed,
and a chain at most 318 of 700 flip-flops. Three budgets were found tight but
not shown to fail. The matrix's ``joint_metric`` class stood at about -45 ps
(7.2% of the period) with release 1.2's cells, which are already largely LVT
and SLVT, so a retiming patch looked likely. ``wps_data[20]`` stood at about
-35 ps at release 1.2's placement and about +12 to +22 ps with both
write-path stages under their pins, which the plan now asks for. The leakage
at the Vt bounds would be about 3.5 mW against 1.91 mW. These faults were
shown.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - no.
     - failing case
     - severity
     - fix
     - test or run
   * - F1
     - The model fixes the ring's period at 10 ns over 689.6 ps (14.50 chclk
       cycles), and every case places its configuration update by it. At
       J = 2 the update of the 200-byte shift comes at cycle 2,949, which at
       625.0 ps is 1,843 ns, about 160 ns before the shift ends at 2,000 to
       2,010 ns. The bench then reports the ring event overlapping the one
       before, the copy lands about 250 cycles late and the first codewords
       run on the reset bank, so every run fails.
     - high
     - The grade's copy takes one patch after ECO 1's that derives the ring's
       period in chclk cycles from the chclk period (16.0 at 625.0 ps) in the
       model, the case generator and the model's tests, and nothing else. The
       grade's cases are generated from it.
     - the grade's bench on its cases at 625.0 ps (sign-off's bench check on
       ``epp_fast``, 16 of 16, 6.4 Gb/s, run release-1.4), ``make
       fast-check-cases`` (the cases at 689.6 ps equal to ECO 1's byte for
       byte) and ``make fast-check-cases-bad`` (85 files differ at 625.0 ps)
   * - F2
     - The plan allowed up to 65% LVT and 25% SLVT, which together leave 10%
       RVT against the required 35%.
     - medium
     - SLVT at most 25% and LVT and SLVT together at most 65% of cells, the
       clock network's SLVT cells counted. The specification gives the
       counts after each stage, and they add up within both bounds.
     - the Vt count of the grade's final netlist (``scripts/vt_mix.py``, run
       by ``make fast-checks``) and the specification's Vt plan table
       (section Speed grade)
   * - F3
     - In the functional mode ``scan_in[51]`` reaches
       ``u_config_ring.shadow[47]/SI`` under a crossing bound of one chclk
       period with an input delay of 40% of it. It stood at -3.82 ps in the
       leakage trial that made the tree LVT, so about +35 ps on the released
       SLVT tree. At 625.0 ps the bound falls by 64.6 ps and the input delay
       by 25.8 ps, which leaves about -4 to -8 ps, and no lever of the plan
       acted on it.
     - medium
     - Each ring_clk chain begins at the flip-flop nearest its ``scan_in``
       pin, and the functional-mode scan ports are on the grade's closure
       list.
     - sign-off's slack and crossings checks in the functional mode at SS on
       the grade (setup +21.50 ps at a ring_clk chain head, run release-1.4),
       chain heads 2.4 to 18.2 um from their pins, and run fast-trials
       (trial 2 shows the head's hold buffers)

The layout differs from the review's expectations in two places. The
``joint_metric`` class closed without a retiming patch, by the tree's repair
with a setup margin of 25 ps, and the layout stood at +25.7 ps after that
repair (run fast-trials). F3's path
class turned out to be the grade's worst setup path, ``scan_in[33]`` into
``u_config_ring.shadow[36]/SI`` at +21.50 ps at SS. A head beside its pin
takes hold buffers for the shift mode, about 80 ps at SS, out of the bound
that the review counted on (specification, section Speed grade). Of the
figures found to hold or tight, the skew came out at 22.1 ps against the
14.7 ps expected, still within 30 ps, and the static drop at 1.58% on VSS at
82.36 mW against about 1.7% at about 83 mW. Setup at FF reads +152.0 ps, the
write path's outputs have at least +81.5 ps at SS (``wps_data[231]``), the
leakage is 2.008 mW and the latency 21 cycles (run release-1.4). F1's fix
leaves the case generator's checks of where an update lands at offsets set
for 14.50 cycles a ring period, a weakness that the specification lists
(section Speed grade, Function and bench).

Surviving mutants
-----------------

Before ``bank_ends`` the mutants check of sign-off left seven survivors on
this RTL, and an earlier draw an eighth. Each was applied by hand to a copy of
the RTL and the bench was run on it. One changes the ports and is now caught
by ``bank_ends``, which ``bins`` alone passes. The other
seven change no port under any input that the specification allows, for the
reasons below, so no test at the ports can catch them. They were applied in
two copies (bin ratio, deskew write enable and beat count in one, the other
four in the second, with the matched filter's changes on both tracks), and
every run passed on both.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - change
     - effect at the ports
     - test
   * - Bank A bit 182 (track 0, end energy of type 1 ending at bit 255,
       bit 0) set whenever ``ch_rst_n`` is high
     - The metric of that candidate drops by 1 while bank A is in use.
     - ``bank_ends``: the track 0 codeword of type 1 ending at bit 255 in
       bank A leaves with status 2 where 1 is due
   * - Bin ratio register taken through a wrong multiplication by alpha
     - None. The joint read at a partnered pair's end decodes the ratio
       computed in that cycle. The register reaches the selector only in
       later cycles, where a codeword that ends has no partner, because
       partners end in the same cycle, and the joint bin is not read.
     - none
   * - Write enable of a deskew macro held high
     - None. A read access then also writes the address being read. The
       macro returns the old word on a write as on a read, and that address
       is written again before it is next read.
     - none
   * - Track 0 single bin 7 always valid
     - None. Bin 7 holds a valid candidate from beat 0 of every codeword
       (type 4 at bit 2, which has no polarity check), and every bin that
       lacks one in beat 0 gets a type 0 or type 4 candidate in beat 1,
       before its content reaches bin 7. The same change on bin 3 fails
       ``bins``.
     - none
   * - Bit 0 of the window's flush increment held at 0 (track 0)
     - None. The first flushed window's beat is 62 either way, and the
       matched filter gives the second flushed window beat 63 itself.
     - none
   * - The matched filter's lead flag set whenever out of reset
     - None. The carried positions are then also loaded from the second
       flushed window and in cycles without a window. Each codeword's lead
       window loads them again before its beat 0, and later idle cycles
       repeat the lead window's values because the window registers hold.
     - none
   * - The matched filter's valid flag without its reset
     - None. The internal reset lasts at least two chclk edges, so the flag
       follows the cleared stage before it to 0 within the reset.
     - none
   * - The formatter's beat count without its reset
     - None. The count is read only inside a codeword, and every codeword
       loads it at its first beat. No unit reads the beat index of a slot
       without a valid beat.
     - none
