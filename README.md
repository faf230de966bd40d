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

![Top level after routing, the layout of top-signoff-7, with the four lanes and the input stage in the west margin](runs/pictures/jinjar_ppp_route.png)

Both levels are signed off. The lane `ppp_lane`: lane-signoff-7 (commit
1b9dc51) is SIGNOFF PASS with 28 checks passed, setup +0.039 ns and hold
+0.017 ns, after its clock tree was balanced on routed parasitics and routed
before the routed ECO (run record "Lane clock balance"). The top
`jinjar_ppp`, with the signed-off lane merged: top-signoff-7 (commit
d736b75) is SIGNOFF PASS with 30 checks passed, setup +0.370 ns and hold
+0.030 ns, DRC and LVS clean. Its layout is the third rebuild of the top,
which put the input stage in the west margin with a clock branch of its own
(run record "Top input stage at the west edge", top-signoff-5), run again
from the spare stage with the spares sized for the routed ECO's growth, an
antenna stage that gives the lane's inputs their gate and wire areas, which
the lane's abstract leaves out, and a delay cell at each lane input whose
hold by the lane's views is too thin for flat timing (run record "Top
spares and lane pin antennas"). The project's own checks that are not met
are listed under Open items. Built by `make` from a clean checkout, the lane
is SIGNOFF PASS in release-2 (2a27ed5) and release-3 (0b4bcd1, with the
channel trees of run record "Lane channel trees"); the top fails only
`record` in release-2 and only a clock fanout check in release-3, and the
rerun with its fix stops at the antenna stage (Open items, run record
"Release run from a clean checkout"). The figures of the top below are from
top-signoff-7 unless another run is named.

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
| Core clock, lane | 8.333 ns, setup and hold | setup +0.186 ns at slow, hold +0.055 ns, every mode and corner met (lane-signoff-7: +0.039 ns, +0.017 ns) | release-3 lane, 0b4bcd1 |
| Flat timing, both levels (own check) | no negative slack | met in every mode: setup +0.039 ns at slow inside lane 0, +0.370 ns in `shift`; hold +0.071 ns at slow and +0.017 ns at fast (top-signoff-6, before the lane input delays: hold -0.006 ns at slow and -0.004 ns at fast on three lane 2 input flops) | own checks at d736b75 on lane-signoff-7 and top-signoff-7 |
| Core clock, top (lanes by their views) | 8.333 ns, setup and hold | setup +0.370 ns at slow, hold +0.030 ns, every mode and corner met (top-signoff-4: setup -0.784 ns on 2 input-stage endpoints) | top-signoff-7, d736b75 |
| Full dump of 4 lanes x 256 bins x 2 trips | at most 48,000 cycles | 6,255 cycles (`bench_dump_cycles`) | lane-signoff-7, 1b9dc51 |
| Bench runs on RTL | all pass | 10 of 10 | lane-signoff-7, 1b9dc51 |
| Line and branch coverage | 90% | lane 100% and 100%; top 96.6% and 93.5% | lane-signoff-7, 1b9dc51; top-signoff-7, d736b75 |
| Mutants caught | 85% of 30, 70% of 20 | lane 90% and 95%; top 86.7% and 80% | lane-signoff-7, 1b9dc51; top-signoff-7, d736b75 |
| Gate-level bench on the final netlists | all pass | lane 20 of 20; top 20 of 20 | lane-signoff-7, top-signoff-7 |
| Memory BIST of all 18 macros on the final netlists | passes | lane macros in the lane's gate-level `test=bist`; FIFO macros in the top's gate-level `test=bist` on the final netlist | lane-signoff-7, top-signoff-7 |
| Lane utilisation | 52% | 52.9% by sign-off; 53.6% with decap and spares by the own checklist (band 50 to 54%) | release-3 lane, 0b4bcd1 |
| Outline at 52% and 1.3 : 1 | derived | 3674.42 x 2826.48 um from the measured areas; current die 3626.88 x 2789.64 um | specification, Die outline |
| Channels between lanes | at most 40 um | 39.90 um | own checklist at d736b75 |
| Clock skew, lane port registers | within 0.5 ns of the mean | 0.095 ns at slow, none over at any corner (register skew 0.143 ns, mean latency 1.699 ns at slow; lane-signoff-7: 0.309 ns, 0.587 ns, 2.957 ns) | release-3 lane, 0b4bcd1 |
| Clock skew, top port registers | within 0.5 ns of the mean | 0.320 ns at slow, none over at any corner (register skew 0.875 ns, mean latency 4.276 ns at slow) | top-signoff-7, d736b75 |
| Flat clock insertion and skew | at most 5.1 ns, skew within 0.7 ns | release-3 (lane with channel trees, top at 0ece8f5): insertion 3.934 ns at slow (met), skew 1.297 ns at slow to `u_fifo/capture[49]` (not met), 0.530 ns at fast; release-2: 5.033 ns, 1.177 ns (not met); top-signoff-7: 4.986 ns, 1.056 ns (not met); `reg_clk` met | own checks on release-3 (0b4bcd1, 0ece8f5), release-2 (2a27ed5), d736b75 |
| Static IR drop | 2% at 1.25 x peak power | lane 0.086% (VDD) and 0.090% (VSS) at the workload (limit 0.6%); top 0.603% (VDD) and 0.575% (VSS) (limit 1.0%); combined 0.861% (VDD) and 0.831% (VSS) at 1.25 times the workload (limit 2%, own check) | lane-signoff-7, top-signoff-7, own checks at d736b75 |
| Decap | at least 3% | lane 3.37% of logic cells, top 3.07% | own checklist on the release-3 lane; at d736b75 for the top |
| Spares | 2%, every flop within 150 um | lane 1.983%, 123.8 um (not met; 1.970% in release-2, 2.02% on lane-signoff-7); top 2.05% (2.10% when inserted; top-signoff-5 had 1.99%), 137.3 um | own checklist on the release-3 lane; at d736b75 for the top |
| Scan chains | at most 400 flops, shift through every chain | lane 8 chains of 273 to 276; top 12 `clk` chains of 372 to 383 and one `reg_clk` chain of 71; all 45 chains shift correctly on the final netlists | own checks at d736b75 |
| Four-state run after reset | no control output unknown | 36 outputs known on RTL and netlist | own checks at d736b75 on lane-signoff-7 and top-signoff-7 |
| DRC, LVS, antennas (lane) | clean | DRC clean, LVS clean, 0 router markers, 0 antenna nets | release-3 lane, 0b4bcd1; lane-signoff-7 |
| DRC, LVS, antennas (top) | clean | DRC clean (front-end, back-end, well and density decks), LVS clean, 0 router markers, 0 antenna nets with the lane inputs' gate and wire areas (top-signoff-5 had passed without them); the kit's antenna deck counting a diode only below the layer checked finds one gate in lane 1 at a cumulative ratio of 280 and four at 200 to 220 (809 on top-signoff-5), on top-signoff-6 and top-signoff-7 | top-signoff-7, d736b75 |
| Density fill | every layer | filled at both levels; the kit's density deck passes at both levels with the second fill pattern | lane-signoff-7, top-signoff-7 |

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

- Flat clock skew at slow: not met. 1.177 ns against 0.7 ns on release-2
  and 1.297 ns on release-3's first top (own checks), both times to
  `u_fifo/capture[49]` beside the south FIFO macro, the latest flop. The
  lane's own registers now lie within 0.143 ns (release-3, channel trees;
  0.655 ns in release-2), and the top's tree now hangs each lane on a
  buffer of its own tapped for the top registers' mean, which brought the
  flat insertion from 5.033 ns to 3.934 ns. What is left is the top's own
  tree: its branch buffer for `u_fifo/capture[49]` sits over 1 mm from the
  leaf buffer it drives (four repair buffers between them), the fault that
  the lane's tree had before its channel trees, and the lanes' pins are
  hooked within about 0.17 ns of their target. At fast the flat skew is
  0.530 ns.
- Antennas at the lane pins: sign-off's antenna check passes with the lane
  inputs' gate and wire areas, but the kit's antenna deck changed to count a
  diode only below the layer checked still finds one gate in lane 1 at a
  cumulative ratio of 280 (net `lane_cfg_coef1_1[12]`), where OpenROAD's
  check counts a diffusion at Metal3 that the deck does not find, and four
  gates at 200 to 220 (run record "Top spares and lane pin antennas"). The
  lane's figures should be given to its master before global routing at the
  next rebuild, so that the router's own antenna repair sees them.
- Stage databases are kept as secondary files, so a stage inserted between
  existing ones is not run by an incremental make until the later stage's
  database is removed; a clean build runs every stage.
- `make` from a clean checkout: release-2 (2a27ed5) gave a lane with
  SIGNOFF PASS (after `--record`, since its wire length differs from
  lane-signoff-7) and a top that failed only `record`; release-3 gave a
  lane with SIGNOFF PASS at 0b4bcd1 and a top at 0ece8f5 that failed
  sign-off's fanout check on two clock buffers of the engine's gated branch
  (10 and 9 loads against 8), from the retap of late leaf buffers. The fix
  (7c225f3) was run from the top's tree stage (release-3b): the routed ECO
  passes met setup (+0.04 ns at slow after the second), and the antenna
  stage then stopped the flow with 1 of 6 lane pin nets still over the
  antenna ratio after its 5 rounds, so release-3b has no GDS and no
  sign-off. `make` at the current commit therefore builds a signed-off lane
  (release-3) and a top that stops at the antenna stage.
- The lane's spares are 1.970% (release-2) and 1.983% (release-3) of its
  logic cells against 2.0% (own checklist): the lane sizes its spares on the
  cell area before the routed ECO, which then adds cells. The top sizes its
  spares for 5% of growth and deals the units round its groups; the lane's
  script is to do the same, which reruns the lane from its decap and spare
  stage.
- The top's placement script repeats the shared placement steps with the
  input stage's step added, because the shared script counts in the lane's
  floorplan stamp; the two are to be made one when the lane is next rebuilt.
- The top's static drop now peaks in the west margin, at the input stage
  (0.603% on VDD against the top's 1.0% in top-signoff-7; 0.514% before the input stage
  moved there).
- The router joins off-grid pins of the lanes, the FIFO macros and the ports
  with diagonal jogs; the lanes are not placed on the top's track grid.
- The die outline that the 52% lane utilisation gives from the measured areas
  is 3674.42 x 2826.48 um (specification, section Die outline); the limits
  do not yet hold an outline.
- Trip-2 velocity with the default filter taps is biased, as described in the
  verification plan; the trip-2 tests use taps that null the first trip.
- `CORDIC_STAGES` stays at 12: fewer stages do not reduce the engine's area
  (run record "CORDIC stages and the cell count").
