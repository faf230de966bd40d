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

![Top level after routing, with the four lanes](runs/pictures/jinjar_ppp_route.png)

The design is **not signed off**. Both levels have been taken from RTL to a
filled GDS, the top with the four lanes merged, and `signoff run` has been made
on both (run record "Sign-off of both levels, first full pass"). The lane's
verdict is SIGNOFF OPEN: every miss is listed with its figure in
`signoff/pending`. The top's verdict is SIGNOFF FAIL: its misses are listed in `signoff/pending` too, and its DRC had not finished when this state was committed.

RTL freeze: the RTL is frozen at commit a4a21ab, the last change of `rtl/`.
Since then only the testbench, the flow and the documents have changed. A later
RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures are from the runs named in `runs/README.rst`, at the commit given.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns setup
uncertainty, hold at the fast corner, both on extracted parasitics unless a
stage is named.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, lane | 8.333 ns, setup and hold | setup -0.739 ns (8 endpoints), hold -0.501 ns (190 endpoints) | lane-signoff-2, 07ab074 |
| Flat timing, both levels (own check) | no negative slack | setup -1.086 ns at slow, hold -0.778 ns at slow and -0.501 ns at fast | own checks, f66586f |
| Core clock, top (lanes by their views) | 8.333 ns, setup and hold | setup -0.456 ns (4 endpoints); hold -0.778 ns at slow and -0.336 ns at fast (33 endpoints) | top-signoff-1, f66586f |
| Full dump of 4 lanes x 256 bins x 2 trips | at most 48,000 cycles | 6,255 cycles (`bench_dump_cycles`) | lane-signoff-2, 07ab074 |
| Bench runs on RTL | all pass | 10 of 10 | lane-signoff-2, 07ab074 |
| Line and branch coverage | 90% | lane 100% and 100%; top 96.6% and 93.5% | lane-signoff-2, top-signoff-1 |
| Mutants caught | 85% of 30, 70% of 20 | lane 90% and 95%; top 86.7% and 80% | lane-signoff-2, top-signoff-1 |
| Gate-level bench on the final netlists | all pass | lane 20 of 20; top 20 of 20 | lane-signoff-2, top-signoff-1 |
| Memory BIST of all 18 macros on the final netlists | passes | lane macros in the lane's gate-level `test=bist`; FIFO macros in the top's gate-level `test=bist` on the final netlist | lane-signoff-2, top-signoff-1 |
| Lane utilisation | 52% | 53.6% with decap (52.9% without) after routing | lane-signoff-2 |
| Outline at 52% and 1.3 : 1 | derived | 3674.42 x 2826.48 um from the measured areas; current die 3626.88 x 2789.64 um | specification, Die outline |
| Channels between lanes | at most 40 um | 39.9 um | top-place-4 |
| Clock skew, lane port registers | within 0.5 ns of the mean | 0.936 ns (156 of 584 over) | lane-signoff-2 |
| Flat clock insertion and skew | at most 5.1 ns, skew within 0.7 ns | flat insertion up to 5.512 ns (not met), skew 2.507 ns at slow and 1.330 ns at fast (not met) | own checks |
| Static IR drop | 2% at 1.25 x peak power | lane 0.095% at the workload (limit 0.6%); top 2.22% on VDD (limit 1.0%, not met); combined check not run, since the top's DRC run that writes its report had not ended | lane-signoff-2, top-signoff-1 |
| Decap | at least 3% | lane 2.97% of logic cells (not met), top 3.10% | own checklist on lane-route-7, top-drt-1 |
| Spares | 2%, every flop within 150 um | lane 2.0%, 137.7 um; top 2.7%, 123.9 um | own checklist on lane-route-7, top-drt-1 |
| Scan chains | at most 400 flops, shift through every chain | lane 8 chains of at most 276; top 12 `clk` chains of at most 383 and one `reg_clk` chain of 71; all 45 chains shift correctly on the final netlists | own checks, f66586f |
| Four-state run after reset | no control output unknown | 36 outputs known on RTL and netlist | own checks, f66586f |
| DRC, LVS, antennas (lane) | clean | 21 NW.b markers, 1 LVS short, 2 router shorts, 0 antenna nets | lane-signoff-2 |
| DRC, LVS, antennas (top) | clean | 0 router markers, 1 antenna net (ratio 213.9 against 200), LVS 2 faults at the lanes' west edge; DRC not finished in this session | top-signoff-1 |
| Density fill | every layer | filled at both levels; the top's density deck had not finished in this session | runs/fill.rst, top-signoff-1 |

## Using it

The tools are OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`), Yosys with `read_slang`, Verilator, Icarus Verilog,
OpenROAD, KLayout, Python 3 and the sign-off command `signoff`. Only
`SIGNOFF PASS` from `signoff` is a sign-off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's self-tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the lane's flow through
global placement and scan stitching, `signoff run --early` on the placed lane
and on the top's synthesised netlist, and the floorplan and scan target check
with its own failing-input test. It takes about 10 minutes on 15 cores. Other
targets:

| Target | Result |
|---|---|
| `make model` | reference model self-tests |
| `make cases` | regenerates `tests/cases/` from the model |
| `make lint` | Verilator lint of the whole RTL |
| `make bench` | sign-off bench check at both levels |
| `make place-ppp_lane`, `make place-jinjar_ppp` | flow through global placement, under `build/flow/` |
| `make abstract-ppp_lane` | the placed lane's LEF and Liberty views, for the top's placement |
| `make final-ppp_lane`, `make views-ppp_lane` | the lane's filled GDS and its routed LEF and Liberty views |
| `make route-jinjar_ppp`, `make final-jinjar_ppp` | the top through routing and to its filled, merged GDS |
| `make own-checks` | the project's own checks: flat timing and clocks, checklist, IR budget, scan flush, four-state run |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at both levels and the project's checks |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/views/` |
| `make pictures` | the layout pictures in `runs/pictures/` |

A flow stage reruns when the content of its sources changes. `build/` is
ignored by git. Sign-off leaves the kit's extra DRC rules out on both levels,
as it does at a release for designs of over 10,000 cells (`[decks]
extra_rules = false`), to keep a run within about 20 minutes.

## Documents

| Document | Content |
|---|---|
| `doc/specification.rst` | function, numeric formats, lane, dump, moment engine, floorplan and die outline |
| `doc/interface.rst` | ports, stream rules, records, registers, resets |
| `doc/lane.rst`, `doc/top.rst`, `doc/engine.rst` | implementation of the units |
| `doc/physical.rst` | floorplan, pins, grid, layers and the flow's stages |
| `doc/verification.rst` | testbench runs and what each covers |
| `doc/design_review.rst` | review findings, fixes and the runs that cover them |
| `doc/checks.rst` | the project's own checks beside sign-off |
| `model/README.rst` | the reference model |
| `runs/README.rst` | the table of runs and their records |

## Open items

- Post-route repair does not run. The routed ECO stage's detailed route took
  guides for every net and did not converge, so hold (lane -0.501 ns, top
  -0.778 ns), the remaining setup misses and the slew and capacitance misses
  stay open on both levels (`signoff/pending`).
- The lane's clock tree is built on placement estimates, and its routes go
  round the macro column, so the registers south of the column arrive late:
  port skew 0.936 ns against 0.5 ns, register skew 1.45 ns, and flat insertion
  up to 5.51 ns against 5.1 ns. A retap of late leaf buffers after global
  routing did not help (run record "Lane routing round the macro column").
- Flat skew across both levels is 2.5 ns at slow against 0.7 ns.
- Lane decap is 2.97% of the logic cells after repair, under 3%.
- The filler gaps opened for the Activ fill leave 21 NW.b notches in the lane.
- Two Metal5 router shorts of `bist_addr[2]` in the lane, and the LVS short
  that follows from them.
- The top's `rtl` check finds 24 differences from the RTL in its random runs
  (CORDIC stage 1 `z_out`), not yet traced; every bench run passes on the
  final netlist.
- The top was routed with the placed lane's LEF, and the lanes are not placed
  on the top's track grid, so the router left diagonal jogs at off-grid pins.
- The project's flat-timing check counts 4,358 unannotated drivers as a
  failure. They are outputs without wire (spare cells, dummy clock loads,
  unread input bits), which the check does not yet tell apart.
- The die outline that the 52% lane utilisation gives from the measured areas
  is 3674.42 x 2826.48 um (specification, section Die outline); the limits
  do not yet hold an outline.
- Trip-2 velocity with the default filter taps is biased, as described in the
  verification plan; the trip-2 tests use taps that null the first trip.
- `CORDIC_STAGES` stays at 12: fewer stages do not reduce the engine's area
  (run record "CORDIC stages and the cell count").
