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

![layout](runs/release-1.1.png)

The picture is the routed layout of release 1.1 without its supply wires: the
deskew macros in two rows on the west, the staging register files at the east
corners, and the write-path pins on the north and south edges above the
deskew band. `runs/release-1.1-large.png` shows it at about 1,200 pixels, and
`runs/pdn-mesh.png` the supply mesh. Release 1.1 has release 1.0's placement
and wiring, and differs from it only in the threshold voltage of cells.

## Targets and results

Release 1.1 is commit 9fcc232 (tag `release-1.1`). Its layout was built by `make
signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 456786f (the
later commits add only the run records and documents), and the figures below
come from the whole sign-off runs on that layout (record
`runs/release-1.1.rst`; figures in `runs/signoff.csv`). The block is signed
off: the release run gave SIGNOFF PASS, with 29 checks passing and frozen,
antenna, rebuilt, levels and faults not applicable.

| target (specification) | measured | state |
|---|---|---|
| chclk 689.6 ps at SS with OCV, setup uncertainty 20 ps | worst setup slack +19.3 ps over both modes and all corners | met |
| hold met at FF (and SS), uncertainty 8 ps | worst hold slack +11.4 ps at FF, +21.2 ps at SS | met |
| 5.8 Gb/s per track, no stalls | 5.8005 Gb/s per track (bench, workload) | met |
| latency at most 24 cycles | 21 cycles | met |
| outline 1.6:1 at 58% starting utilization, fixed at RTL freeze | die 230.688 x 144.180 um (1.600:1, 33,261 um2), core at 57.9% for the frozen netlist, 57.7% for the released one | met |
| about 85,000 placed cells, 2 to 5 joint types | 2 joint types; 77,848 cells synthesized, 88,037 placed | met |
| signal routing M1 to M7, power on M8 and M9 | signals on M2 to M7; an M8 and M9 mesh, with rails and rail straps below | met |
| static IR drop within 2.5% per rail | 0.82% VDD, 1.52% VSS | met |
| DRC (no class beyond a stock block's), LVS | no marker beyond a stock block's; LVS clean | met |
| SLVT at most 25%, RVT at least 35% of cells | SLVT 4.8%, RVT 81.3% after leakage recovery | met |
| cells to RVT with no loss of setup or hold at either corner | each mode's worst setup and hold at SS and FF unchanged by the recovery, by sign-off | met |
| full scan, chains of at most 700 | 64 chains of 269 to 316 flip-flops, shift simulation passes | met |
| mutants 85% and 70% | 27 of 30 (90%) and 17 of 20 (85%) | met |
| coverage 90% of lines and branches | 99.6% and 99.4% | met |
| final netlist against the RTL | rtl and equiv pass, no retimed entry; the routed and the final netlist proved equal | met |
| power at SS on the workload | 76.27 mW, 1.91 mW of it leakage (release 1.0: 2.00 mW) | recorded |

Closed in this release: leakage recovery that holds the worst setup and hold
of each mode at SS and FF as sign-off times them, with SLVT stepping to LVT
where RVT would break a floor (leakage 2.26 mW before the stage, 1.91 mW
after, against release 1.0's 2.00 mW); extraction of the stages after routing
and of the views' parasitics as sign-off extracts, whose SPEF equals
sign-off's (run signoff-extraction); hand-off constraints in plain SDC that
read alone in a new timer session, checked by `make check-handoff-sdc`; and
the proof of the final netlist in `make signoff`. `signoff/pending` is empty.
Since the release commit, `make check-timing-views` reads the Liberty views
back in a fresh timer session and holds them to the netlist's ports and to
each other (FF faster than SS on every delay arc); it passed on a rebuild of
the release layout at commit 5278876 and failed on three broken copies, and
`make signoff` from a clean checkout of commit d571518, which runs it, passed
every project check and gave SIGNOFF PASS with release 1.1's figures (record
18 of 18; run timing-views).

Open, and why:

- The energies of event types 4, 6 and 7 hold for one polarity of the pair
  of flipped bits that the polarity check leaves free (design review P6 and
  C2). Splitting those types would add three event types per track.
- Decisions before a codeword count as 0 in its first two residuals, and one
  energy per type serves partnered and unpartnered codewords (design review
  C3 and C7). Both are listed as known limits.
- Six surviving mutants change no port under the specification (design
  review, surviving mutants); their verdict rests on reasoning and bench runs
  on hand-applied copies, not on a proof.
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
make route layout-checks equivalence check-floorplan
signoff run signoff/epp.toml --early build/flow/orfs/results/asap7/epp/base/3_place.def
```

The first runs the specification's bench in the sign-off command. The make
targets take the layout at full size through detailed routing, check the
routed layout against its constraints and the router's rules, prove the
routed netlist equal to the RTL, and hold the placed layout to the floorplan
and scan targets. The last judges constraints and taps on the placed layout.
On this machine the whole takes about 20 minutes.

| command | result |
|---|---|
| `make synth`, `make place`, `make route`, `make final` | layout stages under `build/flow/` |
| `make eco`, `make leakage` | the ECO and leakage recovery stages on the routed layout |
| `make views` | GDS, LEF, Liberty and SPEF at SS and FF, netlist, plain SDC of each mode and the Vt count |
| `make check-handoff-sdc`, `make check-handoff-sdc-bad` | each mode's hand-off SDC read alone against the mode's constraints, and the same check failing on three broken copies |
| `make check-timing-views`, `make check-timing-views-bad` | the SS and FF timing views read back, against the netlist's ports and each other, and the same check failing on three broken copies |
| `make equivalence-final` | the final netlist, after the ECO and leakage stages, proved equal to the RTL |
| `make ir-estimate`, `make pictures`, `make mesh-picture` | the grid's drop estimate and the layout pictures |
| `make signoff` | every stage from a clean checkout to GDS, the sign-off command and the project's own checks |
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
