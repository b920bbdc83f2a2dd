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

![layout](runs/j2-signoff-full.png)

The picture is the routed layout of run j2-signoff-full, without its supply
straps: the deskew macros in two rows on the west, the staging register files
at the east corners, and the write-path pins on the north and south edges above
the deskew band.

## Targets and results

The block is **not signed off**. The figures below come from the whole
sign-off run j2-signoff-full on commit 8c36c7d, and from run j2-pdn-stacks on
commit 6660aaf, which changed only the power grid and the sign-off
configuration after it (records in `runs/`).

| target (specification) | measured | run | state |
|---|---|---|---|
| chclk 689.6 ps at SS with OCV, setup uncertainty 20 ps | worst setup slack +6.9 ps over both modes and all corners | j2-signoff-full | met |
| hold met at FF (and SS), uncertainty 8 ps | worst hold slack +11.6 ps | j2-signoff-full | met |
| 5.8 Gb/s per track, no stalls | 5.8005 Gb/s per track | bench, workload | met |
| latency at most 24 cycles | 21 cycles | bench, every run | met |
| outline 1.6:1 at 58% starting utilization | core 224.9 x 140.7 um at 57.9%, die 229.2 x 145.0 um | j2-signoff-full | met |
| about 85,000 placed cells, 2 to 5 joint types | 2 joint types; 78,138 cells synthesized, 87,322 placed | runs/sizing.rst | met |
| signal routing M1 to M7, power on M8 and M9 | signals on M2 to M7, supply straps on M9 | j2-signoff-full | met |
| static IR drop within 2.5% per rail | 10.3% VDD, 39.7% VSS | j2-pdn-stacks | open |
| DRC clean | 8,715 M5.W.3 and 152 V1.S.3 markers on the grid's via stacks | j2-pdn-stacks | open |
| LVS clean | clean | j2-signoff-full | met |
| SLVT at most 25%, RVT at least 35% of cells | SLVT 12.8%, RVT 71.1% | scripts/vt_mix.py on j2-signoff-full | met |
| full scan, chains of at most 700 | 64 chains of 279 to 317 flip-flops, shift simulation passes | scripts/scan_shift_check.py | met |
| mutants 26 of 30 and 14 of 20 | 27 of 30 and 16 of 20 | j2-signoff-full | met |
| coverage 90% of lines and branches | passes | j2-signoff-full | met |
| final netlist against the RTL (rtl check) | passes, with the formatter's registers listed as retimed | j2-pdn-stacks | met |

Run j2-pdn-stacks repeated the layout checks of sign-off on the grid fix:
slack, clocks, routing, grid, placement, macros, power and rtl pass there, with
a worst setup slack of +20.0 ps and a worst hold slack of +9.2 ps. The
recorded figures in `runs/signoff.csv` are those of j2-signoff-full; the grid
fix moved the wire length by 8%, so the next whole run must record again.

What is closed: function (bench, gate-level simulation, coverage and
mutants), equivalence of the routed netlist with the RTL, crossings,
structure, setup and hold in both modes at every corner, clocks, electrical
limits, placement, macros, routing, LVS, power and the goals. What is open,
with its figure and reason, is listed in `signoff/pending`: the static drop at
the SRAMs far from a bump of their net, DRC on the power grid's via stacks, and
the plan's placement densities by region. The rtl check pairs the formatter's
registers only through the `[[retimed]]` entry, whose proof is the project's
equivalence run. A joint event's cross-energy is chosen by the earlier last
flipped bit of its partners (design review, case S5). The RTL of that change
has been taken through detailed routing, the bench and equivalence (run
j2-cross-end), but not yet through a whole sign-off run, so the figures in the
table above are those of the RTL before it.

The limits give the planned size as 170,000 cells with a size ratio of 1.0,
so synthesis may give at most 170,000 cells, twice the 85,000 that the
specification plans. The block synthesizes to 75,987 cells (run j2-cross-end).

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
On this machine the whole takes about 25 minutes.

| command | result |
|---|---|
| `make synth`, `make place`, `make route`, `make final` | layout stages under `build/flow/` |
| `make views` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC |
| `make signoff` | every stage from a clean checkout to GDS, the sign-off command and the project's own checks |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` |

The sign-off command `signoff` (version 1.6d) is needed for the bench and for
sign-off. Synthesis, the router, the simulator and the equivalence checker are
described in `tools/README.rst`, with their versions and the step each runs.
The open tools used are OpenROAD-flow-scripts with OpenROAD, Verilator,
KLayout and Python 3 with pytest.

## Documents

| document | contents |
|---|---|
| `doc/specification.rst` | behavior, widths, arithmetic, configuration, resets, floorplan and clocking |
| `doc/interface.rst` | ports, configuration ring and register map |
| `doc/microarchitecture.rst` | pipeline and signals between units |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/integration.rst` | floorplan, pins, clocks, power and hand-off views |
| `runs/` | the run table and a record of each run that decided something |
