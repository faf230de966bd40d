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

![Top level after routing, the layout of top-signoff-4 (second routed ECO pass), with the four lanes](runs/pictures/jinjar_ppp_route.png)

The design is **not signed off** as a whole. The lane `ppp_lane` is signed
off: lane-signoff-7 (commit 1b9dc51) is SIGNOFF PASS with 28 checks passed,
setup +0.039 ns and hold +0.017 ns, after its clock tree was balanced on
routed parasitics and routed before the routed ECO (run record "Lane clock
balance"). The top `jinjar_ppp` was rebuilt from its floorplan with the
current flow and signed off on that layout with the signed-off lane merged
(run record "Top rebuild with the CORDIC reset, the wide grid and the
lane's outer band", section Second rebuild). After a second routed ECO pass,
top-signoff-4 (commit fe43608) is SIGNOFF FAIL with 26 checks passed: DRC
and LVS clean, IR drop, clocks, levels and the rest pass; setup misses by
0.784 ns at slow on two input-stage endpoints whose nets still go round a
lane, with one slew miss on the same net, and drc and levels fail only on
pending rows left with nothing to cover, which were removed (6e08bd8). The
figures of the top below are from top-signoff-4 unless another run is
named.

RTL freeze: the RTL was frozen at commit a4a21ab. One change has been made
since, with its reason from a report: the reset of the CORDIC `z_out`
registers (commit 8075ef3), asked for by the `rtl` check's random
differences at the top (top-signoff-1 and top-signoff-2), where 15 bits of
the first stages' `z_out` had no reset and the kept stage hierarchy left them
as flops that start at their power-up value. A later RTL change needs a
reason from a report, a review or a failing test.

## Targets and results

Figures are from the runs named in `runs/README.rst`, at the commit given.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns setup
uncertainty, hold at the fast corner, both on extracted parasitics unless a
stage is named.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, lane | 8.333 ns, setup and hold | setup +0.039 ns at slow, hold +0.017 ns, every mode and corner met | lane-signoff-7, 1b9dc51 |
| Flat timing, both levels (own check) | no negative slack | setup -0.869 ns at slow (`func` and `bist`, the top's input-stage paths of top-signoff-4; -1.286 ns on top-signoff-3), -0.404 ns at slow in `shift` (recovery of lane registers from the top's reset synchroniser under the shift-mode bound, through the lane's reset buffers); hold met at slow (+0.071 ns) and fast (+0.017 ns) | own checks at fe43608 on lane-signoff-7 and top-signoff-4 |
| Core clock, top (lanes by their views) | 8.333 ns, setup and hold | setup -0.784 ns at slow on 2 input-stage endpoints (not met; -1.200 ns after one ECO pass in top-signoff-3), hold +0.035 ns, every other mode and corner met | top-signoff-4, fe43608 |
| Full dump of 4 lanes x 256 bins x 2 trips | at most 48,000 cycles | 6,255 cycles (`bench_dump_cycles`) | lane-signoff-7, 1b9dc51 |
| Bench runs on RTL | all pass | 10 of 10 | lane-signoff-7, 1b9dc51 |
| Line and branch coverage | 90% | lane 100% and 100%; top 96.6% and 93.5% | lane-signoff-7; top from the CI function run at 7b58589 (passed in top-signoff-2) |
| Mutants caught | 85% of 30, 70% of 20 | lane 90% and 95%; top 86.7% and 80% | lane-signoff-7; top from the CI function run at 7b58589 (passed in top-signoff-2) |
| Gate-level bench on the final netlists | all pass | lane 20 of 20; top 20 of 20 | lane-signoff-7, top-signoff-3 |
| Memory BIST of all 18 macros on the final netlists | passes | lane macros in the lane's gate-level `test=bist`; FIFO macros in the top's gate-level `test=bist` on the final netlist | lane-signoff-7, top-signoff-3 |
| Lane utilisation | 52% | 53.1% by sign-off; 53.8% with decap and spares by the own checklist (band 50 to 54%) at e0d5d17 | lane-signoff-7, 1b9dc51 |
| Outline at 52% and 1.3 : 1 | derived | 3674.42 x 2826.48 um from the measured areas; current die 3626.88 x 2789.64 um | specification, Die outline |
| Channels between lanes | at most 40 um | 39.90 um | own checklist at 699691f |
| Clock skew, lane port registers | within 0.5 ns of the mean | 0.309 ns at slow, none over at any corner (register skew 0.587 ns, mean latency 2.957 ns at slow) | lane-signoff-7, 1b9dc51 |
| Clock skew, top port registers | within 0.5 ns of the mean | 0.430 ns (register skew 0.776 ns, mean latency 4.201 ns at slow) | top-signoff-4, fe43608 |
| Flat clock insertion and skew | at most 5.1 ns, skew within 0.7 ns | flat insertion up to 4.960 ns at slow and 2.250 ns at fast (met); skew 1.137 ns at slow, from the FIFO macros' BIST clock pins to late engine registers (not met), 0.583 ns at fast; `reg_clk` met | own checks at fe43608 on lane-signoff-7 and top-signoff-4 (the same on top-signoff-3) |
| Static IR drop | 2% at 1.25 x peak power | lane 0.086% (VDD) and 0.090% (VSS) at the workload (limit 0.6%); top 0.514% (VDD) and 0.433% (VSS) (limit 1.0%); combined 0.750% (VDD) and 0.655% (VSS) at 1.25 times the workload (limit 2%, own check) | lane-signoff-7, top-signoff-4, own checks at fe43608 |
| Decap | at least 3% | lane 3.34% of logic cells, top 3.08% | own checklist at 699691f |
| Spares | 2%, every flop within 150 um | lane 2.02%, 137.7 um; top 2.55%, 130.5 um | own checklist at 699691f |
| Scan chains | at most 400 flops, shift through every chain | lane 8 chains of 273 to 276; top 12 `clk` chains of at most 383 and one `reg_clk` chain of 71; all 45 chains shift correctly on the final netlists | own checks at 699691f |
| Four-state run after reset | no control output unknown | 36 outputs known on RTL and netlist | own checks at 699691f |
| DRC, LVS, antennas (lane) | clean | DRC clean, LVS clean, 0 router markers, 0 antenna nets | lane-signoff-7, 1b9dc51 |
| DRC, LVS, antennas (top) | clean | DRC clean (front-end, back-end, well and density decks; the 24 TM1.b markers of top-snap-1 gone with the 14.5 um collector bars), LVS clean, 0 router markers, 0 antenna nets | top-signoff-4, fe43608 (drc fails there only on a pending row with nothing to cover, removed at 6e08bd8) |
| Density fill | every layer | filled at both levels; the kit's density deck passes at both levels with the second fill pattern | lane-signoff-7, top-signoff-4 |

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
| `make pictures`, `make pictures-route` | the layout pictures of the placed and of the routed levels in `runs/pictures/` |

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

- Top setup: two input-stage endpoints miss setup at slow (-1.20 ns in
  top-signoff-3), on nets that still go round a lane. The input stage sits
  in the spine, so its raw streams cross the full west channel; the plan
  puts it at the west edge with a two-beat bus and a clock branch of its own
  along the west margin. A second routed ECO pass (in the flow since commit
  fe43608) brought it from -1.200 ns (top-signoff-3) to -0.784 ns
  (top-signoff-4). The ECO times the nets it changes on Steiner estimates,
  which miss the detour, so its repair reads them as met.
- Top electrical: one slew miss at slow on the same input-stage net
  (2.681 ns against 2.507 ns, top-signoff-4); the capacitance misses of
  top-signoff-3 were repaired by the second ECO pass.
- The top's tree and routed ECO were timed against the views of the lane of
  lane-signoff-5; the signed-off lane of lane-eco-4 was merged for
  sign-off. A make run from a clean checkout builds the top against the
  signed-off lane's views, which has not been run to its end here.
- The lane's clock balance chains are placed by the legaliser up to 100 um
  apart in the dense east half; the routed ECO absorbs the difference, but
  register skew stays at 0.587 ns at slow (run record "Lane clock
  balance").
- Flat timing across both levels (own checks at fe43608 on top-signoff-4):
  setup -0.869 ns on the top's input-stage paths, and -0.404 ns in `shift` on the recovery
  of lane registers from the top's reset synchroniser, which each level's
  sign-off does not see, since the top times the lane by its Liberty view.
  Flat clock skew 1.137 ns at slow against 0.7 ns, from the FIFO macros'
  BIST clock pins to late engine registers.
- The router joins off-grid pins of the lanes, the FIFO macros and the ports
  with diagonal jogs; the lanes are not placed on the top's track grid.
- The die outline that the 52% lane utilisation gives from the measured areas
  is 3674.42 x 2826.48 um (specification, section Die outline); the limits
  do not yet hold an outline.
- Trip-2 velocity with the default filter taps is biased, as described in the
  verification plan; the trip-2 tests use taps that null the first trip.
- `CORDIC_STAGES` stays at 12: fewer stages do not reduce the engine's area
  (run record "CORDIC stages and the cell count").
