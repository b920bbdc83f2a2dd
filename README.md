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

Three layouts of the block are released. The standard block (release 1.2) has
the outline that the specification fixes, 1.6:1 at 58% starting utilization.
The compact derivative (release 1.3) is the same function, release 1.2's RTL
with ECO 1, laid out again in a die 10.9% smaller for an SoC slot that does
not take the standard one (specification, Compact derivative). The 1.6 GHz
grade (release 1.4) is the same function closed at a chclk period of 625.0 ps
(6.4 Gb/s per track) in the standard outline with release 1.2's pins, as a
drop-in for the standard slot (specification, Speed grade). The 1.45 GHz clock
stays the block's required clock, and 1.6 GHz is the grade's own target.

![layout](runs/release-1.4.png)

The picture is the routed layout of the 1.6 GHz grade without its supply
wires: the deskew macros in two rows on the west with the write-path registers
just inside them and the write path's M5 wires crossing them, the staging
register files at the east corners, and the matrix and bins filling the east.
`runs/release-1.4-large.png` shows it at about 1,200 pixels,
`runs/release-1.2.png` the standard block and `runs/release-1.3.png` the
compact derivative.

## Released blocks

Release 1.2 is commit fe8cc1d (tag `release-1.2`), ECO 1 on release 1.1's
layout (commit 9fcc232, tag `release-1.1`), and release 1.3, the compact
derivative, is commit 31f90b1 (tag `release-1.3`). Both stay as released.
Release 1.4, the 1.6 GHz grade, is commit 229eb8d (tag `release-1.4`),
recorded from the run of record on commit 9d5b6b3, of which it changes only
the record's results and documents: `make signoff SIGNOFF_ARGS=--record` on a clean
checkout rebuilt release 1.1, ECO 1, the compact derivative and the grade
from synthesis in 146 minutes, found the final DEFs of release 1.1, ECO 1 and the compact byte for byte equal
to release 1.3's record, passed every project check on each layout, and gave
SIGNOFF PASS on `epp`, `epp_eco1`, `epp_compact` and `epp_fast`, run one at a
time. The release run of sign-off on the grade's layout (`signoff run
signoff/epp_fast.toml --release`) gave SIGNOFF PASS with 30 checks
passing, the lock and the record among them. The figures below are
sign-off's on the layouts of that run (record `runs/release-1.4.rst`, figures
in `runs/signoff.csv`); release 1.2's and 1.3's are unchanged.

| target (specification) | standard block, release 1.2 | compact derivative, release 1.3 | 1.6 GHz grade, release 1.4 | state |
|---|---|---|---|---|
| outline | 230.688 x 144.180 um (1.600:1, 33,261 um2), 57.7% starting utilization, fixed at RTL freeze | 217.728 x 136.080 um (1.600:1, 29,628 um2, 10.9% less), 64.8% starting utilization, its own target | release 1.2's die, macros, grid and pins; 58.1% starting utilization of its own netlist | met |
| chclk at SS with OCV, setup uncertainty 20 ps | 689.6 ps: worst setup slack +19.3 ps | 689.6 ps: +23.9 ps | 625.0 ps, the grade's own target: +21.5 ps | met |
| hold at FF (and SS), uncertainty 8 ps | +11.6 ps at FF, +21.2 ps at SS | +9.9 ps at FF, +34.8 ps at SS | +10.1 ps at FF, +31.1 ps at SS | met |
| throughput without stalls; latency at most 24 cycles | 5.8005 Gb/s, 21 cycles | same RTL: 5.8005 Gb/s, 21 cycles | 6.4 Gb/s at 625.0 ps (goal 6.4), 21 cycles | met |
| about 85,000 placed cells, 2 to 5 joint types | 2 joint types, 88,052 placed | 89,531 placed, 1,590 spare cells among them | 91,589 placed, 1,830 spare cells among them | met |
| signal routing M1 to M7, power on M8 and M9 | signals on M2 to M7, M8 and M9 mesh | same | same | met |
| static IR drop within 2.5% per rail | 0.82% VDD, 1.52% VSS | 0.70% VDD, 1.14% VSS | 1.10% VDD, 1.58% VSS | met |
| DRC (no class beyond a stock block's), LVS | clean | clean | clean | met |
| SLVT at most 25%, RVT at least 35% of cells | SLVT 4.80%, RVT 81.27% | SLVT 5.48%, RVT 81.01% | SLVT 5.02%, LVT 18.80%, RVT 76.18% | met |
| full scan, chains of at most 700 | 64 chains of 269 to 317 | 64 chains of 270 to 318, spare flip-flops included | 64 chains of 267 to 318, spare flip-flops included | met |
| mutants 85% and 70%, coverage 90% | 90% and 85%, 99.6% and 99.4% | same bench and RTL, same figures | 90% and 85%, 99.6% and 99.4% on its cases at 625.0 ps | met |
| final netlist against the RTL | rtl, equiv pass; proved equal to the patched RTL | same | same | met |
| ports | (the reference) | release 1.2's edges, layers and order (`make compact-check-pins`) | release 1.2's rectangles, pin for pin (`make fast-check-lef`, sign-off's frozen check) | met |
| spare cells for metal-only changes | none | 53 islands on a 20 um grid, 1.19% of the cell area, 106 spare flip-flops | 61 islands on a 20 um grid, 1.36% of the cell area, 122 spare flip-flops | met |
| power at SS on the workload | 76.24 mW, 1.912 mW leakage | 76.74 mW, 1.949 mW leakage | 82.36 mW, 2.008 mW leakage | recorded |
| sign-off | SIGNOFF PASS, release run (30 checks) | SIGNOFF PASS in make signoff (27 checks) and in the release run (29) | SIGNOFF PASS in make signoff (28 checks) and in the release run (30) | signed off |

Closed in this work: the grade's locked limits brought in; its patched copy
(ECO 1's with the ring period derived from the chclk period, the bench reading
the grade's cases, and the design description at 625.0 ps), with the generated
cases checked against ECO 1's at 689.6 ps and failing at 625.0 ps; the
functional constraints at 625.0 ps with the port budgets at their absolute
values; the grade's settings (`flow/fast.mk`) on the same scripts, with
release 1.2's pins at their released rectangles, boundary registers by their
pins, ring_clk chains beginning at the flop nearest their pins, spare islands
and a setup repair margin of 25 ps, from three trials judged at placement,
global route and routing (runs/fast-trials.rst); the LEF compared pin for pin
with release 1.2's, with a check that fails on a pin moved by one track; the
Vt plan by stage within both bounds; closure and recovery with every scene's
floors held (leakage by sign-off 2.567 mW before the recovery, 2.008 mW
after, run release-1.4); the grade's sign-off configuration and hand-off views with their
checks; `make signoff` over all four layouts; and release 1.4 recorded. No RTL
retiming was needed. `signoff/pending` is empty.

Open, and why:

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
make fast-route fast-layout-checks
signoff run signoff/epp_fast.toml --early build/fast/flow/orfs/results/asap7/epp/base/3_place.def
```

The first runs release 1.1's bench in the sign-off command. The next three
apply ECO 1's patches to a copy of the sources, regenerate its cases from the
patched model and run the model's tests and the ECO's bench, coverage and
mutants on the patched RTL. The proof holds the deskew's and formatter's read
indexes in range, and fails on two broken copies. The make targets take the
layout at full size through detailed routing, check the routed layout against
its constraints and the router's rules, prove the routed netlist equal to the
RTL, and hold the placed layout to the floorplan and scan targets. The next
judges constraints and taps on the placed layout. The last three do the same
for the compact derivative, after its lock and design checks. The rest write
the grade's patched copy, run its model tests, compare its case generator at
689.6 ps with ECO 1's cases and at 625.0 ps against them, run its lock, design
and bench at 625.0 ps, and take its layout through detailed routing with its
layout checks and early check. On this machine the whole takes about 36
minutes (CI on a clean clone of the release commit 229eb8d with an empty HOME).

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
| `make signoff` | every stage from a clean checkout to GDS (release 1.1 and ECO 1 beside the compact derivative and then the grade), the sign-off command on `epp`, `epp_eco1`, `epp_compact` and `epp_fast` one at a time, and the project's own checks on each layout |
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
