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

Both levels are signed off on builds that `make` made. The lane `ppp_lane`:
release-4 (commit dec6956, `make signoff` on an empty build folder) is
SIGNOFF PASS with 29 checks passed, setup +0.185 ns and hold +0.056 ns,
with the channel trees of run record "Lane channel trees" and the spares
sized for the routed ECO's growth (2.08% of the logic cells). The top
`jinjar_ppp`, with that lane merged: release-6 (commit 38d519a) is SIGNOFF
PASS with 30 checks passed, setup +0.088 ns and hold +0.035 ns, DRC and LVS
clean, register skew 0.340 ns. release-6 is release-4's top run again from
its tree stage, in a copy of release-4's build folder, after three faults of
the new top tree script had been found there and fixed, each with a check (release-4's lane
and the top's stages before the tree read no changed file; run record
"Release run from a clean checkout", sections Fourth release run to
release-6). The top's tree now gives registers on trunk nets a leaf buffer,
moves the late gated branch's clock input, hooks far late leaves to other
tree nets and taps each lane through a delay chain, and the FIFO macros'
tie cells stand beside their pins (run record, section Cause of
release-3b's stop). The project's own checks pass except the flat clock
skew at slow (0.899 ns against 0.7 ns), listed under Open items. The
earlier sign-offs lane-signoff-7 (1b9dc51) and top-signoff-7 (d736b75)
were of databases rebuilt stage by stage.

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
| Core clock, lane | 8.333 ns, setup and hold | setup +0.185 ns at slow, hold +0.056 ns, every mode and corner met (release-3: +0.186 ns, +0.055 ns; lane-signoff-7: +0.039 ns, +0.017 ns) | release-4 lane, dec6956 |
| Flat timing, both levels (own check) | no negative slack | met in every mode: setup +0.088 ns at slow in `func`, +0.771 ns in `shift`; hold +0.111 ns at slow and +0.035 ns at fast (top-signoff-7: setup +0.039 ns, hold +0.017 ns at fast) | own checks on release-4 lane and release-6 top, 38d519a |
| Core clock, top (lanes by their views) | 8.333 ns, setup and hold | setup +0.088 ns at slow, hold +0.035 ns at fast, every mode and corner met (top-signoff-7: +0.370 ns, +0.030 ns) | release-6 top, 38d519a |
| Full dump of 4 lanes x 256 bins x 2 trips | at most 48,000 cycles | 6,255 cycles (`bench_dump_cycles`) | lane-signoff-7, 1b9dc51 |
| Bench runs on RTL | all pass | 10 of 10 | lane-signoff-7, 1b9dc51 |
| Line and branch coverage | 90% | lane 100% and 100%; top 96.6% and 93.5% | release-4 lane, dec6956; release-6 top, 38d519a |
| Mutants caught | 85% of 30, 70% of 20 | lane 90% and 95%; top 86.7% and 80% | release-4 lane, dec6956; release-6 top, 38d519a |
| Gate-level bench on the final netlists | all pass | lane 20 of 20; top 20 of 20 | release-4 lane, release-6 top |
| Memory BIST of all 18 macros on the final netlists | passes | lane macros in the lane's gate-level `test=bist`; FIFO macros in the top's gate-level `test=bist` on the final netlist | release-4 lane, release-6 top |
| Lane utilisation | 52% | 52.9% by sign-off; 53.7% with decap and spares by the own checklist (band 50 to 54%) | release-4 lane, dec6956 |
| Outline at 52% and 1.3 : 1 | derived | 3674.42 x 2826.48 um from the measured areas; current die 3626.88 x 2789.64 um | specification, Die outline |
| Channels between lanes | at most 40 um | 39.90 um | own checklist on release-6 |
| Clock skew, lane port registers | within 0.5 ns of the mean | 0.097 ns at slow, none over at any corner (register skew 0.163 ns, mean latency 1.627 ns at slow; release-3: 0.095 ns, 0.143 ns, 1.699 ns; lane-signoff-7: 0.309 ns, 0.587 ns, 2.957 ns) | release-4 lane, dec6956 |
| Clock skew, top port registers | within 0.5 ns of the mean | 0.177 ns at slow, none over at any corner (register skew 0.340 ns, mean latency 3.137 ns at slow; top-signoff-7: 0.320 ns, 0.875 ns, 4.276 ns) | release-6 top, 38d519a |
| Flat clock insertion and skew | at most 5.1 ns, skew within 0.7 ns | release-6: insertion 3.518 ns at slow (met), skew 0.899 ns at slow from lane 3's `u_acc_a` clock pin to `u_distributor/g_stream[3].u_stream/lane_i[1]` (not met), 0.362 ns at fast (met); release-5: 3.602 ns, 1.056 ns; release-3: 3.934 ns, 1.297 ns; top-signoff-7: 4.986 ns, 1.056 ns; `reg_clk` met | own checks on release-4 lane and release-6 top, 38d519a |
| Static IR drop | 2% at 1.25 x peak power | lane 0.059% (VDD) and 0.057% (VSS) at the workload (limit 0.6%); top 0.617% (VDD) and 0.569% (VSS) (limit 1.0%); combined 0.844% (VDD) and 0.782% (VSS) at 1.25 times the workload (limit 2%, own check) | release-4 lane, release-6 top, own check at 38d519a |
| Decap | at least 3% | lane 3.37% of logic cells, top 3.07% | own checklist on release-4 lane and release-6 top |
| Spares | 2%, every flop within 150 um | lane 2.08%, 123.5 um (release-3: 1.983%, not met); top 2.05%, 132.6 um | own checklist on release-4 lane and release-6 top |
| Scan chains | at most 400 flops, shift through every chain | lane 8 chains of 273 to 276; top 12 `clk` chains of up to 383 and one `reg_clk` chain of 71; all 45 chains shift correctly on the final netlists (8 lane chains and the top's 45 with the lanes' chains among them) | own checks on release-4 lane and release-6 top |
| Four-state run after reset | no control output unknown | 36 outputs known on RTL and netlist | own checks on release-4 lane and release-6 top |
| DRC, LVS, antennas (lane) | clean | DRC clean, LVS clean, 0 router markers, 0 antenna nets | release-4 lane, dec6956; lane-signoff-7 |
| DRC, LVS, antennas (top) | clean | DRC clean (front-end, back-end, well and density decks), LVS clean, 0 router markers, 0 antenna nets with the lane inputs' gate and wire areas given before global routing; the kit's antenna deck counting a diode only below the layer checked finds two lane input gates at cumulative ratios of 212.1 and 216.6 on release-5's GDS (280 on top-signoff-7) | release-6 top, 38d519a; the stricter deck on release-5 |
| Density fill | every layer | filled at both levels; the top's sign-off `drc` runs the density deck and passes; the lane's limits leave density out, so its sign-off did not run it ("density was not checked"), and the lane's fill was last run through the kit's density deck on lane-signoff-4 (run record "Density fill of both levels") | release-6 top; release-4 lane; lane-signoff-4 |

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

- Flat clock skew at slow: not met. 0.899 ns against 0.7 ns on release-6
  (own checks), from lane 3's `u_acc_a` macro clock pin (2.619 ns) to
  `u_distributor/g_stream[3].u_stream/lane_i[1]` (3.518 ns); 1.056 ns on
  release-5, 1.297 ns on release-3. Insertion (3.518 ns) is met, and so is
  skew at fast (0.362 ns). The plan leaves 0.3 ns for the registers beside
  the 0.4 ns macro lead (architecture plan, Floorplan). What is over: the
  lanes' macros lead their own registers by 0.47 to 0.49 ns (the lane's
  routed clock balance acts only when a macro is late, and each macro
  retap moves the others); the lanes' flops sit at means of 3.141 to
  3.236 ns against the top's 3.294 ns, since the top's routed tree came out
  about 0.24 ns later than the tree stage's estimate (3.054 ns) while the
  lane taps were set on that estimate with the views' insertion, and
  lanes 2 and 3 came out 0.09 ns earlier than lanes 0 and 1; and the top's
  latest flops (the distributor's stream 3 and `u_spine3`, 3.43 to
  3.52 ns) form a tail 0.22 ns past the top's mean. Next: balance the lane
  taps and the macro taps on routed parasitics, as the lane's routed ECO
  does for its branches.
- Antennas at the lane pins: sign-off's antenna check passes. Since commit
  bdceaa7 the lane inputs' gate and wire areas are given to the lane's
  master before the top's global route, so that the router's own antenna
  repair sees them. The kit's antenna deck changed to count a diode only
  below the layer checked (`signoff help closing`) still finds two lane
  input gates over 200 on release-5's GDS, at cumulative ratios of 212.1
  (lane 0) and 216.6 (lane 3), against 280 on top-signoff-7 (run record
  "Release run from a clean checkout", section on release-5).
- Stage databases are kept as secondary files, so a stage inserted between
  existing ones is not run by an incremental make until the later stage's
  database is removed; a clean build runs every stage.
- `make` from a clean checkout: release-4 built and signed off the lane at
  dec6956; its top stopped at the tree stage (a lane tap with no net early
  enough), and the two reruns from that stage in copies of its build
  folder found a netlist with cells named as nets (release-4's rerun) and
  gated registers moved to free clock nets (release-5, failing `equiv`
  and `rtl`). Each fault was fixed with a check in the tree stage that
  fails on it; release-6 at 38d519a, run from the tree stage, is signed
  off. A whole `make signoff` on an empty build folder at 38d519a has not
  been run: the lane and the top's stages before the tree read no file
  that changed after dec6956, and the top from its tree stage on was
  built at 38d519a.
- The top's placement script repeats the shared placement steps with the
  input stage's step added, because the shared script counts in the lane's
  floorplan stamp; the two are to be made one when the lane is next rebuilt.
- The top's static drop now peaks in the west margin, at the input stage
  (0.617% on VDD against the top's 1.0% in release-6, 0.603% in
  top-signoff-7; 0.514% before the input stage moved there).
- The router joins off-grid pins of the lanes, the FIFO macros and the ports
  with diagonal jogs; the lanes are not placed on the top's track grid.
- The die outline that the 52% lane utilisation gives from the measured areas
  is 3674.42 x 2826.48 um (specification, section Die outline); the limits
  do not yet hold an outline.
- Trip-2 velocity with the default filter taps is biased, as described in the
  verification plan; the trip-2 tests use taps that null the first trip.
- `CORDIC_STAGES` stays at 12: fewer stages do not reduce the engine's area
  (run record "CORDIC stages and the cell count").
