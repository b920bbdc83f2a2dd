# Stonington-EPP

Stonington-EPP is the two-track intertrack error-event postprocessor of a
shingled-recording read channel, hardened as one flat ASAP7 block (`epp`) at
1.45 GHz. Each cycle it takes four equalized samples, hard decisions and
reliabilities per track from the detector, delays the leading track in a
deskew buffer of eight 256x64 SRAMs, scores single-track and joint error
events against each 256-bit codeword's 4-bit parity, and sends four corrected
decisions with reliabilities per track to the LDPC decoder. A 264-bit
write-path bus crosses the block from north to south through two register
stages. The block is built with two joint event types per track.

Three layouts of the block are released, each with ECO 2 (release 1.5).
The standard block has the outline that the specification fixes, 1.6:1 at
58% starting utilization. The compact derivative is the same function laid
out again in a die 10.9% smaller for an SoC slot that does not take the
standard one (specification, Compact derivative). The 1.6 GHz grade is the
same function closed at a chclk period of 625.0 ps (6.4 Gb/s per track) in
the standard outline with the standard block's pins, as a drop-in for the
standard slot (specification, Speed grade). The 1.45 GHz clock stays the
block's required clock, and 1.6 GHz is the grade's own target.

ECO 2 mends the update crossing: a ring reset with no rising `ring_clk` edge
inside it (a short pulse between two edges, or a reset held while `ring_clk`
is stopped) made the chclk side copy the cleared shadow in releases 1.2 to
1.4 after an odd number of updates. With ECO 2 no ring reset makes a copy
(specification, Resets; integration notes, Changes in release 1.5). It adds
two flip-flops and four or five gates to each layout, as new cells in release
1.2's layout and from spare cells, in metal only, in the two derivatives.

![layout](runs/release-1.5.png)

The picture is the routed layout of the standard block with ECO 2, without
its supply wires: the deskew macros in two rows on the west with the
write-path registers just inside them and the write path's M5 wires crossing
them, the staging register files at the east corners, and the matrix and bins
filling the east. `runs/release-1.5-large.png` shows it at about 1,200
pixels, and `runs/release-1.3.png` and `runs/release-1.4.png` the compact
derivative and the grade, which ECO 2 changes only in metal.

## Released blocks

Release 1.5 is commit b0bf0a3 (tag `release-1.5`, a local tag). Its files
differ from those of commit 851d905 only in this README and the run record
`runs/release-1.5.rst` (`git diff --stat 851d905 b0bf0a3`). On a clean
checkout of commit 851d905, `make signoff SIGNOFF_ARGS=--record` ran from
start to end in 174 minutes with make's exit status 0: it rebuilt release
1.1, ECO 1, the compact derivative and the grade from synthesis, with final
DEFs byte for byte equal to release 1.4's record, applied ECO 2 to release
1.2, the compact and the grade, gave SIGNOFF PASS on `epp_eco2`,
`epp_compact_eco2` and `epp_fast_eco2`, run one at a time, and passed every
project check on the three ECO 2 layouts and on the sources in the same run.
The lock and the record are compared in the release runs: from a checkout
of b0bf0a3, `signoff run ... --release` gave SIGNOFF PASS on each of the
three configurations, on the layouts as make rebuilt them from a clean
checkout of b0bf0a3, whose seven final DEFs equal that run's byte for byte.
The figures below are sign-off's in that `make signoff` run on commit
851d905 (record `runs/release-1.5.rst`, figures in `runs/signoff.csv`); the
release runs on b0bf0a3 read the same layouts and passed sign-off's record
check against them (18 of 18 items). Releases 1.2 (commit fe8cc1d), 1.3 (commit 31f90b1) and
1.4 (commit 229eb8d) carry the fault that ECO 2 mends. Their scripts and
configurations stay in the tree, since ECO 2 starts from their final
databases, and `make signoff-before-eco2` signs them off as they were.

| target (specification) | standard block | compact derivative | 1.6 GHz grade | state |
|---|---|---|---|---|
| outline | 230.688 x 144.180 um (1.600:1, 33,261 um2), 57.7% starting utilization, fixed at RTL freeze | 217.728 x 136.080 um (1.600:1, 29,628 um2, 10.9% less), 64.8% starting utilization, its own target | the standard die, macros, grid and pins; 58.1% starting utilization of its own netlist | met |
| chclk at SS with OCV, setup uncertainty 20 ps | 689.6 ps: worst setup slack +19.3 ps | 689.6 ps: +23.9 ps | 625.0 ps, the grade's own target: +21.5 ps | met |
| hold at FF (and SS), uncertainty 8 ps | +10.8 ps at FF, +21.2 ps at SS | +9.9 ps at FF, +34.8 ps at SS | +10.1 ps at FF, +31.1 ps at SS | met |
| throughput without stalls; latency at most 24 cycles | 5.8005 Gb/s, 21 cycles | same RTL: 5.8005 Gb/s, 21 cycles | 6.4 Gb/s at 625.0 ps (goal 6.4), 21 cycles | met |
| about 85,000 placed cells, 2 to 5 joint types | 2 joint types, 88,058 placed | 89,531 placed, 1,590 spare cells among them, 6 of them used by ECO 2 | 91,589 placed, 1,830 spare cells among them, 7 of them used by ECO 2 | met |
| signal routing M1 to M7, power on M8 and M9 | signals on M2 to M7, M8 and M9 mesh | same | same | met |
| static IR drop within 2.5% per rail | 0.82% VDD, 1.52% VSS | 0.70% VDD, 1.14% VSS | 1.10% VDD, 1.58% VSS | met |
| DRC (no class beyond a stock block's), LVS | clean | clean | clean | met |
| SLVT at most 25%, RVT at least 35% of cells | SLVT 4.80%, RVT 81.27% | SLVT 5.48%, RVT 81.01% | SLVT 5.02%, LVT 18.80%, RVT 76.18% | met |
| full scan, chains of at most 700 | 64 chains of 269 to 317 | 64 chains of 270 to 318, spare flip-flops included | 64 chains of 267 to 318, spare flip-flops included | met |
| mutants 85% and 70%, coverage 90% | 90% and 85%, 99.6% and 99.4% | same bench and RTL, same figures | 90% and 85%, 99.6% and 99.4% on its cases at 625.0 ps | met |
| final netlist against the RTL | rtl, equiv pass; proved equal to ECO 2's RTL | same | same | met |
| ECO 2 against the released layout (sign-off's frozen check) | 6 cells added, none removed, resized or moved, 10 nets routed again; ports, pins, outline, placement and clock tree kept | metal only: no cell added, removed, resized or moved, 8 nets routed again; base layers and clock tree kept | metal only: 0 cells added, 0 removed, 0 resized, 0 moved, 10 nets routed again; base layers and clock tree kept | met |
| ports | (the reference) | the standard block's edges, layers and order; LEF equal to release 1.3's | the standard block's rectangles, pin for pin; LEF equal to release 1.4's | met |
| spare cells for metal-only changes | none | 53 islands on a 20 um grid, 1.19% of the cell area, 106 spare flip-flops | 61 islands on a 20 um grid, 1.36% of the cell area, 122 spare flip-flops | met |
| power at SS on the workload | 76.25 mW, 1.912 mW leakage | 76.74 mW, 1.949 mW leakage | 82.36 mW, 2.008 mW leakage | recorded |
| sign-off | SIGNOFF PASS in make signoff (28 checks) | SIGNOFF PASS in make signoff (28 checks) | SIGNOFF PASS in make signoff (28 checks) | signed off |

Closed in this work: ECO 2's patch of the configuration ring, in a patch set
of its own on ECO 1's copy of the sources and on the grade's (`make
eco2-source`, `make fast-eco2-source`); the bench's two ring reset forms and
the case `ring_reset_between_edges`, which fails on the released ring (`make
eco2-case-on-released`, 4,968 errors) and passes on ECO 2; a proof by
k-induction of the request crossing on ECO 2's ring with a synchronizer
model in which each bit may resolve one chclk edge late, which fails on the
released ring and on a one-flop history (`make eco2-formal-request`,
`eco2-formal-request-bad`); the ECO stage on each released database
(`eco/eco2/layout.tcl`), with new cells in release 1.2's layout and spare
cells in metal only in the derivatives, each layout's frozen check, views and
project checks; the locked limits of `epp_eco2`, `epp_compact_eco2` and
`epp_fast_eco2` brought in with their configurations; every configuration's
crossing entries for the request toggle, the ring reset and the status bits
written with the reason that holds for its layout; the documents'
corrections of the copy and tag timing, the busy window (65 cycles), sticky
framing flags, pending in the status byte, latency counted between sampling
edges, pending under `ch_rst_n`, the beat in a delay-load cycle, a request
met by a reset, a stopped `ring_clk` and a new delay in sustained traffic;
the specification's `ring_dout` in a ring reset, as the block drives it, and
its derivative sections with ECO 2; `make signoff` from start to end on one
clean checkout with every check passing, and the release runs of the three
ECO 2 configurations.
`signoff/pending` is empty.

Open, and why:

- The main bench's assertion on `ring_dout` in a ring reset checks it from
  the first `ring_clk` edge in reset, as the specification says, but its
  failure message still reads "ring_dout not 0 while the ring is in reset".
  The bench is a locked file of the specification, so the message was not
  changed.
- The bench cannot show the synchronizer's resolution skew, since the
  simulator passes both bits of the request crossing in one cycle and
  sign-off refuses a bench that reaches inside the design. A one-flop history
  in place of ECO 2's two passes the bench; the proof above fails on it. The
  proof assumes at least four chclk edges a ring cycle (the clocks give about
  14.5), the ring reset through the block's own reset synchronizer with
  `scan_en` at 0, and `ch_rst_n` asserted only at power-up, and it proves copy
  decisions, not the copied data. ECO 2's safety rests on the reset
  synchronizer's release at the second `ring_clk` edge: a synchronized reset
  that could be sampled low at one edge only would defeat it.
- The bench runs each reset form at one phase: the pulse starts 1 ns after a
  rising `ring_clk` edge, and the stopped clock restarts half a period after
  the release.
- The standard block's hold at FF with ECO 2 is +10.78 ps, at `wpn_data[119]`
  into the write path's first stage, 0.82 ps below release 1.2's; ECO 2 does
  not connect that path, and the change was not traced.
- In the grade, the spare island that ECO 2 takes, the one whose farther
  spare flip-flop stands nearest the copy decision's register, lies 38.7 um
  from it; the new paths have hundreds of ps to spare.
- The ECO stage's own report counts 43 cells of release 1.2's layout as
  resized: they are fill cells placed again after the new cells, and
  sign-off's frozen check counts none resized or moved.
- The equivalence proof of a derivative's ECO 2 layout reads a copy of the
  final netlist in which the two spare flip-flops that ECO 2 took are named
  after the RTL registers they hold; with their spare names the proof on the
  grade's layout had no answer after 15 minutes.

- The grade's hold at FF is +10.1 ps, 1.5 ps below release 1.2's, at a
  write-path stage-one register, and its leakage 2.008 mW, 0.10 mW above
  release 1.2's, since the recovery keeps every scene's worst setup and hold.
  Both are recorded, and meet their targets.
- A ring_clk chain of the grade ends on the ring reset synchronizer's output
  flop, as one of the compact's does. Its path to the scan output is listed
  under the crossings with its reason, and not verified by the check.
- The grade's case generator still checks where an update's copy lands at
  offsets set for 14.50 cycles a ring period; at 625.0 ps the copy can land
  one or two cycles later. A probe with wider offsets passed, but the cases
  keep the original ones (specification, Speed grade).
- The grade's ring_clk root buffer stands 85 um east of the ring_clk pin
  (release 1.2's stands beside it), so the pin carries 14.3 fF against
  1.8 fF. The Liberty views, written with an ideal edge at the pin, give
  ring_clk a latency of 133 to 155 ps at SS; the clock report, which times
  the functional constraints' BUFx4 driving cell into that load, reads a
  mean of 181 ps, 33 ps of it from the driving cell. The SoC's own driver
  sees the pin's load in the views. The flow does not hold the ring_clk
  root at its pin, and the grade keeps it as laid out.
- The grade's worst VSS drop, 9.97 mV at the south-east staging SRAM, lies
  0.17 mV above the 9.8 mV that the specification writes for a staging corner
  at release 1.2's power, and within the 15.75 mV limit.
- The grade placed at -39.9 ps and the compact at -61.9 ps at SS before the
  clock tree, since no timing repair runs before the tree, which recovers
  both. The compact's hold at FF is +9.9 ps, 1.7 ps below release 1.2's.
- Ten ring pins and eleven scan pins of the compact have their first cell 55
  to 118 um away, and seven `wps_` pins 50.0 to 52.7 um (integration notes).
- The energies of event types 4, 6 and 7 hold for one polarity of the pair
  of flipped bits that the polarity check leaves free (design review P6 and
  C2). A codeword after a `det_valid` gap, dropped beats, a reset or a change
  of delay still counts the decisions before it as 0, and a read that follows
  the previous one with no gap takes that read's last decisions (C3, E1). One
  energy per type serves partnered and unpartnered codewords (C7).
- Six surviving mutants change no port under the specification; their verdict
  rests on reasoning and bench runs on hand-applied copies, not on a proof.
  The draw takes no mutant from ECO 1's lines (11 applied by hand, 10 caught).
- In release 1.2, ECO 1's first-beat path needed faster flavours (7 of 15 new
  cells SLVT, 42 cells moved), and the write-path output `wps_data[20]` at FF
  reads 0.10 ps less setup slack than in release 1.1, because the port
  budgets' reference register moved.
- The recovery's batches are timed by the router's timer on sign-off's
  parasitics, which differs from sign-off's timer by up to about 1.4 ps on a
  port path, so the cells behind endpoints near each scene's worst keep their
  flavour (1 ps in the compact and the grade). The clock network and the
  registers keep their flavour.
- The drc check runs the deck on a sample of the die's windows (72 of 360 on
  the standard die, 62 of 308 on the compact die). Figures that rest on the
  SRAMs' typical-only views are estimates, as the integration notes mark
  them.

The limits give the planned size as 170,000 cells with a size ratio of 1.0,
so synthesis may give at most 170,000 cells, twice the 85,000 that the
specification plans.

## Using the repository

`.ci/run` installs what it needs and runs the tests, each of which must pass:

```
signoff run signoff/epp.toml --only lock,design,bench,coverage,mutants
python3 -m pytest -q tests/model
make eco1-source
python3 -m pytest -q build/eco1/src/tests/model
signoff run signoff/epp_eco1.toml --only lock,design,bench,coverage,mutants
make eco2-source
python3 -m pytest -q build/eco2/src/tests/model
signoff run signoff/epp_eco2.toml --only lock,design,bench,coverage,mutants
make eco2-case-on-released eco2-formal-request eco2-formal-request-bad
signoff run signoff/epp_compact_eco2.toml --only lock,design
make formal-array-index formal-array-index-bad
make route layout-checks equivalence check-floorplan
signoff run signoff/epp.toml --early build/flow/orfs/results/asap7/epp/base/3_place.def
signoff run signoff/epp_compact.toml --only lock,design
make compact-route compact-layout-checks compact-equivalence compact-check-floorplan
signoff run signoff/epp_compact.toml --early build/compact/flow/orfs/results/asap7/epp/base/3_place.def
make fast-source
python3 -m pytest -q build/fast/src/tests/model
make fast-check-cases fast-check-cases-bad
signoff run signoff/epp_fast.toml --only lock,design,bench
make fast-eco2-source
python3 -m pytest -q build/fast_eco2/src/tests/model
signoff run signoff/epp_fast_eco2.toml --only lock,design,bench
make fast-route fast-layout-checks
signoff run signoff/epp_fast.toml --early build/fast/flow/orfs/results/asap7/epp/base/3_place.def
```

The first runs release 1.1's bench in the sign-off command. The next three
apply ECO 1's patches to a copy of the sources, regenerate its cases from the
patched model and run the model's tests and the ECO's bench, coverage and
mutants on the patched RTL. The next five do the same for ECO 2's copy,
check that the new case fails on the released configuration ring alone,
prove the request crossing on ECO 2's ring and see the proof fail on two
broken copies, and check the compact's ECO 2 configuration. The proof holds the deskew's and formatter's read
indexes in range, and fails on two broken copies. The make targets take the
layout at full size through detailed routing, check the routed layout against
its constraints and the router's rules, prove the routed netlist equal to the
RTL, and hold the placed layout to the floorplan and scan targets. The next
judges constraints and taps on the placed layout. The last three do the same
for the compact derivative, after its lock and design checks. The rest write
the grade's patched copy, run its model tests, compare its case generator at
689.6 ps with ECO 1's cases and at 625.0 ps against them, run its lock, design
and bench at 625.0 ps, write its ECO 2 copy and run that copy's model tests,
lock, design and bench, and take its layout through detailed routing with its
layout checks and early check. On this machine the whole took 54 minutes on a
clean clone of commit b0bf0a3 with an empty HOME, at the lowest priority
beside sign-off's release runs for its first 39 minutes, every step passing.

| command | result |
|---|---|
| `make synth`, `make place`, `make route`, `make final` | layout stages under `build/flow/` |
| `make eco`, `make leakage` | the ECO and leakage recovery stages on the routed layout |
| `make views` | GDS, LEF, Liberty and SPEF at SS and FF, netlist, plain SDC of each mode and the Vt count |
| `make check-handoff-sdc`, `make check-handoff-sdc-bad` | each mode's hand-off SDC read alone against the mode's constraints, and the same check failing on three broken copies |
| `make check-timing-views`, `make check-timing-views-bad` | the SS and FF timing views read back, against the netlist's ports and each other, and the same check failing on three broken copies |
| `make equivalence-final` | the final netlist, after the ECO and leakage stages, proved equal to the RTL |
| `make ir-estimate`, `make pictures`, `make mesh-picture` | the grid's drop estimate and the layout pictures |
| `make eco1-source`, `make eco1-synth` | ECO 1's patched copy of the sources under `build/eco1/src`, and its synthesis |
| `make eco1`, `make eco1-views` | ECO 1 on release 1.1's final database, and its hand-off views |
| `make eco1-scenes`, `make eco1-check-lef` | each mode's worst setup and hold at SS and FF against release 1.1's, and the LEF against release 1.1's |
| `make eco1-equivalence`, `make eco1-xcheck` | the ECO netlist proved equal to the patched RTL, and the four-state runs on the patched RTL and the ECO netlist |
| `make compact`, `make compact-STAGE` | the compact derivative from the patched copy to its hand-off views under `build/compact/flow/`, or any stage or check of the base flow on it (`compact-route`, `compact-views`, `compact-equivalence-final`) |
| `make compact-checks` | the project's own checks on the compact layout: floorplan, layout, final-netlist equivalence, four-state runs, view checks, pin order against release 1.2, spare list, Vt mix, scan shift and clock report |
| `make compact-check-pins`, `make compact-check-pins-bad` | the compact LEF's pin edges, layers and order against release 1.2's, and the same check failing on a copy with two pins swapped |
| `make compact-spare-list`, `make compact-spare-list-bad`, `make compact-pin-report` | the spare islands read from the final layout (failing on two broken copies), and the pin spans, pitches and distances to the first cell |
| `make fast-source`, `make fast`, `make fast-STAGE` | the 1.6 GHz grade's patched copy under `build/fast/src` and its functional constraints at 625.0 ps, and its layout to the hand-off views under `build/fast/flow/`, or any stage or check of the base flow on it |
| `make fast-checks` | the project's own checks on the grade's layout: floorplan, layout, final-netlist equivalence, four-state runs, view checks, LEF against release 1.2's, cases, spare list, Vt mix, scan shift and clock report |
| `make fast-check-lef`, `make fast-check-lef-bad` | the grade's LEF against release 1.2's, outline and every pin rectangle for rectangle, and the same check failing on a copy with one pin moved by one track |
| `make fast-check-cases`, `make fast-check-cases-bad` | the grade's case generator at 689.6 ps against ECO 1's cases byte for byte, and the same comparison failing at 625.0 ps |
| `make fast-spare-list`, `make fast-spare-list-bad` | the grade's spare islands read from the final layout, and the listing failing on two broken copies |
| `make eco2-source`, `make fast-eco2-source`, `make eco2-synth` | ECO 2's patched copies of ECO 1's and the grade's sources under `build/eco2/src` and `build/fast_eco2/src`, and the synthesis of ECO 2's RTL, which gives the new flip-flops' names and the equivalence proofs' hints |
| `make eco2-case-on-released` | ECO 2's bench on ECO 2's copy with the released configuration ring, where the new case alone must fail |
| `make eco2-formal-request`, `make eco2-formal-request-bad` | the request crossing proved on ECO 2's ring with a synchronizer model of one edge's skew, and the proof failing on a one-flop history and on the released ring |
| `make eco2`, `make compact-eco2`, `make fast-eco2` | ECO 2 on release 1.2's, the compact's and the grade's final databases, with their hand-off views, under `build/eco2/standard`, `compact` and `fast` |
| `make eco2-standard-TARGET`, `eco2-compact-TARGET`, `eco2-fast-TARGET` | an ECO 2 target on one layout, such as `eco2-compact-eco2-layout-checks` (LEF against the released one, equivalence with the ECO 2 RTL, four-state runs, view checks, Vt mix, scan shift and clock report) or `eco2-fast-eco2-pictures` |
| `make signoff` | every stage from a clean checkout to GDS (release 1.1, ECO 1 and ECO 2 on release 1.2 beside the compact derivative and then the grade, then ECO 2 on both derivatives), the sign-off command on `epp_eco2`, `epp_compact_eco2` and `epp_fast_eco2` one at a time, and the project's own checks on each ECO 2 layout and on the sources |
| `make signoff-before-eco2` | the same for the four layouts before ECO 2, with sign-off on `epp`, `epp_eco1`, `epp_compact` and `epp_fast` |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` |

The sign-off command `signoff` (version 1.6d) is needed for the bench and for
sign-off. Synthesis, the router, the simulator and the equivalence checker are
described in `tools/README.rst`, with their versions and the step each runs.
The open tools used are OpenROAD-flow-scripts with OpenROAD (which also
extracts and times the layout after routing as sign-off does, and writes the
hand-off constraints), Verilator, KLayout and Python 3 with pytest.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | behavior, widths, arithmetic, configuration, resets, floorplan, power grid and clocking |
| `doc/interface.rst` | ports, configuration ring and register map |
| `doc/microarchitecture.rst` | pipeline and signals between units |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | floorplan, pins, clocks, power and hand-off views |
| `runs/` | the run table and a record of each run that decided something |
