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

The design is **not signed off**. Both levels are placed with setup met at the
slow corner. The lane has been taken through scan, clock tree, routing, fill
and a merged GDS, and its first whole `signoff run` fails eight checks, each
listed with its figure in `signoff/pending`. The top has reached global
routing with no overflow; its detailed routing, GDS and sign-off are open.

## Targets and results

Figures are from the runs named in `runs/README.rst`, at the commit given.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns setup
uncertainty. Placement figures have ideal clocks.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, lane, placed | 8.333 ns | setup met (worst slack +0.57 ns) | lane-place-2, 43947b8 |
| Core clock, top, placed | 8.333 ns | setup met (worst slack +0.09 ns) | top-place-2, f640317 |
| Trial timing bar at placement | WNS no worse than -0.42 ns | lane +0.57 ns, top +0.09 ns | as above |
| Core clock, lane, routed and extracted | 8.333 ns, setup and hold | setup -1.040 ns (3 endpoints), hold -0.046 ns at fast (15 endpoints) | lane-signoff-1, 58f2022 |
| Core clock, top, clock tree | 8.333 ns | func setup +0.24 ns, hold +0.04 ns | top-cts-4, 58f2022 |
| Full dump of 4 lanes x 256 bins x 2 trips | at most 48,000 cycles | 6,255 cycles (`bench_dump_cycles`) | signoff bench, f640317 |
| Bench runs on RTL | all pass | 10 of 10 | signoff bench, f640317 |
| Line and branch coverage | 90% | lane 100% and 100%; top passes | lane-signoff-1; signoff coverage, bacf03f |
| Mutants caught | 85% of 30, 70% of 20 | top 86.7% and 80%; lane 90% and 95% | signoff mutants, f640317; lane-signoff-1 |
| Gate-level bench, equivalence, crossings (lane) | pass | pass | lane-signoff-1 |
| Lane utilisation | 52% | 52.9% after routing (51.8% placed) | lane-signoff-1 |
| Channels between lanes | at most 40 um | 39.9 um | top-place-2 |
| Outline | 1.3 : 1 | 3626.88 x 2789.64 um (1.300) | top-place-2 |
| Clock insertion | at most 5.1 ns | lane registers 2.07 ns inside the lane; flat 3.30 to 4.78 ns at the top's registers | lane-signoff-1, top-cts-4 |
| Clock skew | within 0.7 ns | not met: top registers spread 1.5 ns | top-cts-4 |
| Static IR drop | 2% at 1.25 x peak power | lane 0.09% at the workload (limit 0.6%); top not run | lane-signoff-1 |
| Decap | at least 3% | lane 3.0%, top 3.03% | lane-signoff-1, top-grt-6 |
| Spares | 2%, every flop within 150 um | lane 2.1%, 138 um; top 2.41% | lane-signoff-1, top-grt-6 |
| Scan chains | at most 400 flops | lane 8 chains of at most 276; top clk chains of 655 (not met) | lane-signoff-1, top-scan |
| Memory BIST from the register port | passes | passes on RTL and on the lane's netlists (bench `test=bist`) | lane-signoff-1 |
| DRC, LVS, antennas | clean | lane: 217 DRC markers, 12 LVS shorts, 127 antenna nets | lane-signoff-1 |
| Density fill | every layer | not run | |

## Using it

The tools are OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`), Yosys with `read_slang`, Verilator, OpenROAD,
Python 3 and the sign-off command `signoff`. Only `SIGNOFF PASS` from
`signoff` is a sign-off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's self-tests, `signoff run --only
lock,design,bench,mutants` at both levels, the lane's flow through global
placement and scan stitching, `signoff run --early` on the placed lane and on
the top's synthesised netlist, and the floorplan and scan target check with
its own failing-input test. It takes about 12 minutes on 15 cores. Other targets:

| Target | Result |
|---|---|
| `make model` | reference model self-tests |
| `make cases` | regenerates `tests/cases/` from the model |
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | sign-off bench check at both levels |
| `make place-ppp_lane`, `make place-jinjar_ppp` | flow through global placement, under `build/flow/` |
| `make abstract-ppp_lane` | the lane's LEF and Liberty views |
| `make pictures` | the layout pictures in `runs/pictures/` |
| `make final-ppp_lane`, `make views-ppp_lane` | the lane's routed GDS and its LEF and Liberty views |
| `make route-jinjar_ppp`, `make final-jinjar_ppp` | the top through routing and to its merged GDS |
| `make own-checks` | the project's own checks: flat timing and clocks, checklist, IR budget, scan flush, four-state run |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at both levels, the project's checks and the hand-off views |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/views/` |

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
| `doc/checks.rst` | the project's own checks beside sign-off |
| `model/README.rst` | the reference model |
| `runs/README.rst` | the table of runs and their records |

## Open items

- Lane routing is not clean: 1,297 router markers after four detailed-route
  iterations, mostly Metal4 shorts of nets that cross `u_acc_a` and `u_acc_b`
  over their supply pins, and the DRC, LVS, antenna, slack, electrical and
  port-skew misses that follow from them (`signoff/pending`).
- The top's detailed routing, fill, GDS, views and sign-off run.
- The top's `clk` domain has 4,585 flops, but the interface gives it only chains
  32 to 38, so its chains hold 655 flops against the limit of 400. Five more
  scan ports are needed, which changes the port list.
- Flat clock skew at the top is 1.5 ns against 0.7 ns. The late tail is the
  input stage in the west margin.
- The SDC bounds paths from `test_mode` and `scan_en` into the `reg_clk`
  registers in the flow's own mode, which wastes repair buffers. Sign-off modes
  hold both inputs by case analysis.
- Density fill and the stricter antenna deck have not been run.
- The lane holds about 33,000 placed cells, twice the planned 16,000, so the
  die is larger than the plan's estimate (3.63 x 2.79 mm against 3.39 x 2.60).
- `CORDIC_STAGES` stays at 12: fewer stages do not reduce the engine's area
  (run record "CORDIC stages and the cell count").
- RTL freeze has not been declared.
