# Jinjar-PPP

Jinjar-PPP is the four-lane pulse-pair moment processor of a phased-array
weather radar ASIC, in IHP SG13G2 at 120 MHz. Each lane takes one receive beam
from the digital beamformer, coheres every range sample to the first and second
trip of a staggered-PRT, SZ-coded pulse train, strips the first trip with a
three-tap slow-time filter, and accumulates power and the lag products at both
PRTs for 256 range bins in four 512x64 SRAMs. In the re-steer gap the moment
engine turns the sums into power, dealiased velocity and spectrum width, one
64-bit record per bin and trip, through a 512-entry record FIFO. A register
port on its own 25 MHz clock configures the block and starts memory BIST.

The block has two levels: `ppp_lane`, hardened once and placed four times, and
the top `jinjar_ppp` with the spine logic, the record FIFO and the grid.

![Top level after global placement](runs/pictures/jinjar_ppp_place.png)

The design is **not signed off**. It has reached global placement at both
levels (the trial netlist); clock trees, routing, fill, GDS and the full
sign-off run are still open.

## Targets and results

Figures are from the runs named in `runs/README.rst`, at the commit given.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns setup
uncertainty, with ideal clocks before the tree.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, lane | 8.333 ns | setup met after placement, worst slack +0.57 ns | lane-place-2, 43947b8 |
| Core clock, top | 8.333 ns | -0.165 ns after placement (TNS -0.655 ns), against an earlier lane view | top-place-1, 43947b8 |
| Trial timing bar | WNS no worse than -0.42 ns | lane +0.57 ns, top -0.165 ns | as above |
| Full dump of 4 lanes x 256 bins x 2 trips | at most 48,000 cycles | 6,255 cycles (`bench_dump_cycles`) | signoff bench, b9b7071 |
| Bench runs on RTL | all pass | 10 of 10 | signoff bench, b9b7071 |
| Line and branch coverage | 90% | passes (coverage check, 3 of 3 items) | signoff coverage, bacf03f |
| Mutants caught | 26 of 30 and 14 of 20 | 24 of 30; control bar met | signoff mutants, bacf03f |
| Lane utilisation | 52% | 51.9% | lane-place-2 |
| Channels between lanes | at most 40 um | 39.9 um | top-place-1 |
| Outline | 1.3 : 1 | 3626.88 x 2789.64 um (1.300) | top-place-1 |
| Clock insertion, skew | 5.1 ns, 0.7 ns | not built yet | |
| Hold, fast corner | met | not judged before the tree | |
| Static IR drop | 2% at 1.25 x peak power | not run | |
| Decap, spares | 3%, 2% | not inserted yet | |
| Scan chains | at most 400 flops | flops replaced, chains not stitched | |
| Memory BIST from the register port | passes | passes on RTL (bench `test=bist`) | signoff bench |
| DRC, LVS, antennas, fill | clean | not run | |

## Using it

The tools are OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`), Yosys with `read_slang`, Verilator, OpenROAD,
Python 3 and the sign-off command `signoff`. Only `SIGNOFF PASS` from
`signoff` is a sign-off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's self-tests, `signoff run --only lock,design,bench`
at both levels, the lane's flow through global placement, `signoff run --early`
at both levels, and the floorplan and scan target check. Other targets:

| Target | Result |
|---|---|
| `make model` | reference model self-tests |
| `make cases` | regenerates `tests/cases/` from the model |
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | sign-off bench check at both levels |
| `make place-ppp_lane`, `make place-jinjar_ppp` | flow through global placement, under `build/flow/` |
| `make abstract-ppp_lane` | the lane's LEF and Liberty views |
| `make pictures` | the layout pictures in `runs/pictures/` |

A flow stage reruns when the content of its sources changes. `build/` is
ignored by git.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, numeric formats, lane, dump, moment engine |
| `doc/interface.rst` | ports, stream rules, records, registers, resets |
| `doc/lane.rst`, `doc/top.rst`, `doc/engine.rst` | implementation of the units |
| `doc/physical.rst` | floorplan, pins, grid and layers with their derivation |
| `doc/verification.rst` | testbench runs and what each covers |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `model/README.rst` | the reference model |
| `runs/README.rst` | the table of runs and their records |

## Open items

- Clock trees, scan stitching, decap and spares, routing, antennas, fill, GDS
  and the hand-off views of both levels, and a whole `signoff run`.
- Mutants: 24 of 30 caught over all modules against 26 required.
- The lane holds about 31,700 placed cells, twice the planned 16,000, so the
  die is larger than the plan's estimate (3.63 x 2.79 mm against 3.39 x 2.60).
- `CORDIC_STAGES` stays at 12: fewer stages do not reduce the engine's area
  (10,230 cells at 6 against 10,021 at 12), and the placed total is already
  above 77,000.
