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

![Top level after routing, the layout of release-9, with the four lanes and the input stage in the west margin](runs/pictures/jinjar_ppp_route.png)

Both levels were last signed off on release-9 (run record "Release run
from a clean checkout", section Sixth release run), at commit d4488ab, on a
die of 3626.88 x 2789.64 um that the netlist gave: `ppp_lane` SIGNOFF PASS
with 29 checks passed, setup +0.258 ns and hold +0.055 ns, and `jinjar_ppp`
SIGNOFF PASS with 31 checks passed, setup +0.137 ns, hold +0.048 ns,
register skew 0.282 ns, DRC and LVS clean. Its top-level `make` was stopped
by mistake and the top's sign-off, checks and views were started by hand.

The outline of the specification (lane 1530.72 x 1353.24 um, die
3674.42 x 2826.48 um) is in the settings since commit b5016ee, and is not
yet signed off. Its first `make signoff` from an empty build folder,
release-10, was stopped during the lane's second routed ECO pass, because
its lane kept 15 to 18 Metal5 shorts to the macro straps (run record
"Closure at the specification's outline"). The lane's floorplan now keeps
the core below the macro column free of cells (commit 521de1f). On that
floorplan the lane alone, lane-fix-1, routes with 0 overflow and 0 router
markers and is SIGNOFF FAIL on one check only: setup -0.049 ns at slow on
one BIST compare path (signoff/pending). The top has not yet been signed
off on the new outline.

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
| Core clock, lane | 8.333 ns, setup and hold | setup +0.258 ns at slow, hold +0.055 ns, every mode and corner met (release-7: +0.179 ns, +0.053 ns) | release-9 lane, d4488ab |
| Flat timing, both levels (own check) | no negative slack | met in every mode: setup +0.137 ns at slow in `func`; hold +0.110 ns at slow and +0.049 ns at fast (release-7: setup +0.202 ns, hold +0.047 ns) | own checks on release-9, d4488ab |
| Core clock, top (lanes by their views) | 8.333 ns, setup and hold | setup +0.137 ns at slow, hold +0.048 ns at fast, every mode and corner met (release-7: +0.202 ns, +0.047 ns) | release-9 top, d4488ab |
| Full dump of 4 lanes x 256 bins x 2 trips | at most 48,000 cycles | 6,255 cycles (`bench_dump_cycles`) | lane-signoff-7, 1b9dc51 |
| Bench runs on RTL | all pass | 10 of 10 | lane-signoff-7, 1b9dc51 |
| Line and branch coverage | 90% | lane 100% and 100%; top 96.6% and 93.5% | release-9 |
| Mutants caught | 85% of 30, 70% of 20 | lane 90% and 100%; top 93.3% and 95%; the equivalent and still surviving mutants with their reasons in the verification plan, section Mutant check | `signoff run --only lock,design,bench,coverage,mutants` at d355d6c's tests (release-9: lane 90% and 95%, top 86.7% and 80%) |
| Gate-level bench on the final netlists | all pass | lane 20 of 20; top 20 of 20 | release-9 |
| Memory BIST of all 18 macros on the final netlists | passes | lane macros in the lane's gate-level `test=bist`; FIFO macros in the top's gate-level `test=bist` on the final netlist | release-7 |
| Lane utilisation | 52% | 53.7% with decap and spares by the own checklist (band 50 to 54%); 52.98% by sign-off | release-9 lane, d4488ab |
| Outline at 52% and 1.3 : 1 (goal on `die_area_um2`) | lane 2,051,000 to 2,071,500 um2, die 10,282,000 to 10,386,000 um2 | lane 1530.72 x 1353.24 um (2,071,398 um2), die 3674.42 x 2826.48 um (10,385,594 um2), fixed in the settings since b5016ee; release-9's sign-off was on 3626.88 x 2789.64 um | release-10 floorplan, b5016ee |
| Channels between lanes | at most 40 um | 39.90 um | own checklist on release-9 |
| Clock skew, lane port registers | within 0.5 ns of the mean | 0.096 ns at slow (register skew 0.161 ns, mean latency 1.634 ns at slow; release-7: 0.100 ns, 0.167 ns, 1.626 ns) | release-9 lane, d4488ab |
| Clock skew, top port registers | within 0.5 ns of the mean | 0.143 ns at slow (register skew 0.282 ns, mean latency 3.186 ns at slow; release-7: 0.171 ns, 0.295 ns, 3.184 ns) | release-9 top, d4488ab |
| Flat clock insertion and skew | at most 5.1 ns, skew within 0.7 ns | release-9: insertion 3.517 ns at slow, skew 0.657 ns at slow from lane 2's `u_hist` clock pin to `u_phase_code/step[18]`, 0.282 ns at fast, all met (late arrivals with the 1.05 derate); release-7: 3.523 ns, 0.669 ns; `reg_clk` met | own checks on release-9, d4488ab |
| Static IR drop | 2% at 1.25 x peak power | lane 0.059% (VDD) and 0.057% (VSS) at the workload (limit 0.6%); top 0.617% (VDD) and 0.571% (VSS) (limit 1.0%); combined 0.844% (VDD) and 0.784% (VSS) at 1.25 times the workload (limit 2%, own check) | release-9, own check |
| Decap | at least 3% | lane 3.37% of logic cells, top 3.07% | own checklist on release-9 |
| Spares | 2%, every flop within 150 um | lane 2.08%, 123.5 um; top 2.05%, 132.6 um | own checklist on release-9 |
| Scan chains | at most 400 flops, shift through every chain | lane 8 chains of 273 to 276; top 12 `clk` chains of up to 383 and one `reg_clk` chain of 71; all chains shift correctly on the final netlists (the lane's 8 and the top's 45 with the lanes' chains among them) | own checks on release-9 |
| Four-state run after reset | no control output unknown | 36 outputs known on RTL and netlist | own checks on release-9 |
| DRC, LVS, antennas (lane) | clean | DRC clean, LVS clean, 0 router markers, 0 antenna nets; a diode beside each of the 253 gates behind the input ports | release-9 lane, d4488ab |
| DRC, LVS, antennas (top) | clean | DRC clean (front-end, back-end, well and density decks), LVS clean, 0 router markers, 0 antenna nets by sign-off; the project's stricter antenna check (a diode counted only below the layer checked) fails with two gates inside the FIFO macro `u_fifo/u_fifo_lo` at 207.2 and 206.7 against 200, and finds no lane input gate (release-7: five, 203.2 to 342.8), listed under Open items | release-9 top, d4488ab |
| Density fill | every layer | filled at both levels; the top's sign-off `drc` runs the density deck and passes; the lane's limits leave density out, so its sign-off did not run it ("density was not checked"), and the lane's fill was last run through the kit's density deck on lane-signoff-4 (run record "Density fill of both levels") | release-7; lane-signoff-4 |

## Using it

The tools are OpenROAD-flow-scripts (`$FLOW_HOME`), the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`), Yosys with `read_slang`, Verilator, Icarus Verilog,
OpenROAD, KLayout, Python 3 and the sign-off command `signoff`; the layout
pictures need `xvfb-run` (Debian's package `xvfb`). Only
`SIGNOFF PASS` from `signoff` is a sign-off.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's self-tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the lane's flow through
global placement and scan stitching, `signoff run --early` on the placed lane
and on the top's synthesised netlist, the floorplan and scan target check
with its own failing-input test, and the project's checks on their bad inputs
(`make test-own-checks`). It takes about 10 minutes on 15 cores. Other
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
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/views/`; for `jinjar_ppp` the abstract with supply taps and antenna areas, Liberty at slow, typical and fast, one SDC a mode, netlists with and without physical cells, the views agreement check, the model against flat timing, and the pin table of the integration notes |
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
| `doc/integration.rst` | outline, pins, supply taps, clocks, resets, test and views for the chip team |
| `model/README.rst` | the reference model |
| `runs/README.rst` | the table of runs and their records |

## Open items

- Flat clock skew at slow is met with 0.043 ns to spare (0.657 ns against
  0.7 ns on release-9, from lane 2's `u_hist` macro clock pin to
  `u_phase_code/step[18]`; 0.669 ns on release-7). The earliest clock pins
  are still the lanes' macros and the FIFO's south ports (0.429 ns lead in
  release-9's clock taps stage, within its tolerance).
- Antennas with a diode counted only below the layer checked (the project's
  check `check-antenna-strict`, which sign-off does not make): it fails on
  release-9's top GDS with two gates (four gate polygons) inside the lower
  FIFO macro `u_fifo/u_fifo_lo`, at cumulative ratios of 207.2 and 206.7
  against 200; which of its input pins lead to them was not traced, and no
  diode was added for them. `signoff help closing` lets a ratio up to 220
  stand; the check holds 200. No lane input gate is reported since the
  lanes give each input gate a diode (commit d4488ab; release-7 had five,
  up to 342.8). Sign-off's antenna check passes at both levels.
- Stage databases are kept as secondary files, so a stage inserted between
  existing ones is not run by an incremental make until the later stage's
  database is removed; a clean build runs every stage.
- `make` from a clean checkout: release-9 built both levels from an empty
  build folder at d4488ab in one `make signoff`, but its top-level `make`
  was stopped by mistake during the top's second routed ECO pass; the
  sub-make building the top ran on to the filled GDS, and the top's
  sign-off, the project's checks and the views were then started by hand
  at e811d73, which changes no flow file. release-8 (97fc70d) was stopped
  after its lane's sign-off. No `make signoff` of the current flow has run
  from an empty build folder to its end in one invocation.
- The flow's own setup figure on the routed top, with `scan_en` and
  `test_mode` left free, fell from +0.06 ns to -1.14 ns in release-9's third
  routed ECO pass, on `test_mode` and `scan_en` paths that sign-off holds by
  case analysis (timed at 40 ns in `shift`); the cause was not traced.
- The top's placement now shares its repair with the lane's
  (`place_repair.tcl`). The clock taps stage's helper for a tree net's
  driving buffer repeats the tree stage's (`top_cts.tcl`), and the two
  share the shape of the walk up a branch (`duplicates`); the tree stage
  was left untouched so that release-7's tree stands.
- The top's static drop now peaks in the west margin, at the input stage
  (0.617% on VDD against the top's 1.0% in release-7, as in release-6; 0.603% in
  top-signoff-7; 0.514% before the input stage moved there).
- Pins on tracks: every lane, FIFO macro and port pin of the top is on a
  track of its layer on release-10's floorplan (release-9: the FIFO macros'
  744 pins all off track); the floorplan check judges it.
- Trip-2 velocity with the default filter taps (4096, -8192, 4096) is
  biased by 64N units of 2^-12 turn for `CODE` = N; the interface document,
  section Filter taps, gives the taps to program for a staggered PRT pair
  (8192, -8192, 0) and the rule behind them. The trip-2 tests use taps that
  null the first trip.
- `CORDIC_STAGES` stays at 12: fewer stages do not reduce the engine's area
  (run record "CORDIC stages and the cell count").
