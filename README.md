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

![layout](runs/release-1.2.png)

The picture is the routed layout of release 1.2 without its supply wires: the
deskew macros in two rows on the west, the staging register files at the east
corners, and the write-path pins on the north and south edges above the
deskew band. `runs/release-1.2-large.png` shows it at about 1,200 pixels, and
`runs/pdn-mesh.png` the supply mesh. Release 1.2 is release 1.1 with ECO 1,
which lets the residuals of a codeword's first two bits take the previous
codeword's last decisions when it ended on the lane in the cycle before
(specification, Residual). ECO 1 is a scripted stage on release 1.1's final
database: 15 cells added, none moved or removed, 42 nets routed again, pins,
outline and clock tree kept.

## Targets and results

Release 1.2 is commit fe8cc1d (tag `release-1.2`), and ECO 1 is the released
block; release 1.1 (commit 9fcc232, tag `release-1.1`) is its frozen base,
which `make` still rebuilds. The layout was built by `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit 8e4d9a4 (the later
commits add only run records, documents and a make target for pictures), which
rebuilt release 1.1 to GDS, applied ECO 1, wrote both sets of views and ran
sign-off on `epp` and on `epp_eco1`. The figures below come from the release
run of sign-off on the ECO layout (record `runs/release-1.2.rst`; figures in
`runs/signoff.csv`). The block is signed off: the release run gave SIGNOFF
PASS on `epp_eco1`, with 30 checks passing (lock, frozen and record among
them) and antenna, rebuilt, levels and faults not applicable, and `make
signoff` gave SIGNOFF PASS on `epp` (27 checks) as well, with every project
check passing on both layouts.

| target (specification) | measured on release 1.2 | release 1.1 | state |
|---|---|---|---|
| chclk 689.6 ps at SS with OCV, setup uncertainty 20 ps | worst setup slack +19.3 ps over both modes and all corners | +19.3 ps | met |
| hold met at FF (and SS), uncertainty 8 ps | worst hold slack +11.6 ps at FF, +21.2 ps at SS | +11.4 ps, +21.2 ps | met |
| each mode's setup and hold at SS and FF at or above release 1.1's | seven of eight equal or higher; setup at FF in the functional mode 173.81 ps against 173.92 ps, at an output whose budget's reference register moved (runs/release-1.2.rst) | | one figure 0.10 ps lower |
| 5.8 Gb/s per track, no stalls | 5.8005 Gb/s per track (bench, workload) | 5.8005 | met |
| latency at most 24 cycles | 21 cycles | 21 | met |
| outline 1.6:1 at 58% starting utilization, fixed at RTL freeze | die 230.688 x 144.180 um (1.600:1, 33,261 um2), kept by ECO 1 | same | met |
| about 85,000 placed cells, 2 to 5 joint types | 2 joint types; 88,052 placed (77,330 synthesized from the patched RTL) | 88,037 | met |
| signal routing M1 to M7, power on M8 and M9 | signals on M2 to M7; an M8 and M9 mesh, with rails and rail straps below | same | met |
| static IR drop within 2.5% per rail | 0.82% VDD, 1.52% VSS | same | met |
| DRC (no class beyond a stock block's), LVS | no marker beyond a stock block's; LVS clean | same | met |
| SLVT at most 25%, RVT at least 35% of cells | SLVT 4.80%, RVT 81.27% | 4.77%, 81.30% | met |
| full scan, chains of at most 700 | 64 chains of 269 to 317 flip-flops, shift simulation passes | 269 to 316 | met |
| mutants 85% and 70% | 27 of 30 (90%) and 17 of 20 (85%) on the patched RTL | same | met |
| coverage 90% of lines and branches | 99.6% and 99.4% on the patched RTL | same | met |
| final netlist against the RTL | rtl and equiv pass against the patched RTL; the ECO netlist proved equal to it | | met |
| ECO: ports, pins, pin order, outline, placement and clock tree kept | frozen check passes: 15 cells added, 0 removed, 42 resized (flavour), 0 moved, 42 nets rerouted; clock tree changed only by the two new flops | | met |
| hand-off LEF equal to release 1.1's | equal (``make eco1-check-lef``) | | met |
| power at SS on the workload | 76.24 mW, 1.912 mW of it leakage | 76.27 mW, 1.910 mW | recorded |

Closed in this release: ECO 1 on release 1.1's layout, as a scripted stage
that takes the patched RTL's synthesis, finds the changed logic by query,
places the new cells in free sites beside their loads with no placed cell
moved, puts the two new flops on their unit's clock leaves and into the
nearest scan chains, reroutes only the touched nets and gives the first-beat
paths their slack back by flavour; the patched model, cases, bench and model
tests, with `back_to_back` failing on release 1.1's RTL (147 errors) and
passing on ECO 1; design review E1, E2 and G1 (the equivalence setting that
took the reference's unknowns as don't-care is gone, with a proof that no
array read passes its end); the ECO's own sign-off configuration with its
frozen table; and the views of the ECO layout with their checks.
`signoff/pending` is empty.

Open, and why:

- The energies of event types 4, 6 and 7 hold for one polarity of the pair
  of flipped bits that the polarity check leaves free (design review P6 and
  C2). Splitting those types would add three event types per track.
- A codeword after a `det_valid` gap, dropped beats, a reset or a change of
  delay still counts the decisions before it as 0, since the block cannot
  tell a gap inside a read from the start of the next read, and a read that
  follows the previous one with no gap takes that read's last decisions
  (design review C3, E1). One energy per type serves partnered and
  unpartnered codewords (C7). Both are known limits.
- Six surviving mutants change no port under the specification (design
  review, surviving mutants); their verdict rests on reasoning and bench runs
  on hand-applied copies, not on a proof. The draw takes no mutant from
  ECO 1's lines; 11 mutants applied by hand to them were run on the bench, and
  10 were caught (the eleventh, the last flag left out of the lane's end, is
  equivalent, since a framed beat just before a codeword's first beat is
  always its lane's beat 63). Three of them are caught only by one pair of
  codewords in `start_rules`.
- ECO 1's first-beat path needed faster flavours to hold release 1.1's
  slack: 7 of the 15 new cells are SLVT and one older buffer moved to LVT,
  and the flavour repair moved 42 cells of the residual units' logic.
- The port budgets count from the register nearest the mean clock arrival,
  which another register took once the ECO's two flops joined the tree. The
  write-path output `wps_data[20]` at FF therefore reads 0.10 ps less setup
  slack (173.81 against 173.92 ps); the path itself is unchanged.
- The recovery's batches are timed by the router's timer on sign-off's
  parasitics. It budgets the outputs differently from sign-off's timer, so the
  output paths keep their cells, and the stage is judged before and after by
  per-scene sessions that match sign-off's slack items.
- The clock network (904 SLVT cells) and the registers keep their flavour.
  Moving the clock network to LVT broke setup at SS and cost 4.2 ps of hold at
  FF (run leakage-floors); registers were not tried.
- The drc check runs the deck on 72 of the die's 360 windows in a run.
- Figures that rest on the SRAMs' typical-only timing and power views are
  estimates, as the integration notes mark them.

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
```

The first runs release 1.1's bench in the sign-off command. The next three
apply ECO 1's patches to a copy of the sources, regenerate its cases from the
patched model and run the model's tests and the ECO's bench, coverage and
mutants on the patched RTL. The proof holds the deskew's and formatter's read
indexes in range, and fails on two broken copies. The make targets take the
layout at full size through detailed routing, check the routed layout against
its constraints and the router's rules, prove the routed netlist equal to the
RTL, and hold the placed layout to the floorplan and scan targets. The last
judges constraints and taps on the placed layout. On this machine the whole
takes about 18 minutes (CI on a clean clone of commit a74e2f6 with an
empty HOME).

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
| `make signoff` | every stage from a clean checkout to GDS, ECO 1 included, the sign-off command on `epp` and `epp_eco1`, and the project's own checks |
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
