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

![Top level after routing, the layout of release-12c on the specification's outline, with the four lanes and the input stage in the west margin](runs/pictures/jinjar_ppp_route.png)

The block is not signed off. The RTL of the top changed in 5ef5ad5
(phase codes, BIST busy, register handshake) and the flow's SPEF copy in
88130d2 and 8f00f4c, so both levels are laid out again in release-13, a
`make signoff` at 1379015 whose lane stages began from an empty build folder
(run record "Repairs after RTL freeze"). In release-13 `ppp_lane` is SIGNOFF
PASS with 30 checks passed, setup +0.112 ns and hold +0.052 ns. The top of
release-13 had not finished its routed ECO passes when this checkout was
last written, so no layout of the current top RTL has been signed off. The
top's figures below are those of release-12c (`make signoff` at 2e748e8 in
release-12's build folder, SIGNOFF PASS with 31 checks passed, setup
+0.067 ns, hold +0.034 ns, DRC and LVS clean), whose top RTL predates
5ef5ad5, and its own checks passed but for the stricter antenna check
(Open items).

RTL freeze: the RTL was frozen at commit a4a21ab. One change has been made
since, with its reason from a report: the reset of the CORDIC `z_out`
registers (commit 8075ef3), asked for by the `rtl` check's random
differences at the top (top-signoff-1 and top-signoff-2), where 15 bits of
the first stages' `z_out` had no reset and the kept stage hierarchy left them
as flops that start at their power-up value. Three changes of the top
followed in commit 5ef5ad5, each with a failing bench run as its reason (run
record "Repairs after RTL freeze"): the phase codes after a tag error and at
a quick synchronisation (`late_tag_error`, `quick_sync`), `BIST_STATUS.BUSY`
through the lanes' clear sweep (`bist`), and the register handshake around
host and port resets (`resets`). A later RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

Figures are from the runs named in `runs/README.rst`, at the commit given.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns setup
uncertainty, hold at the fast corner, both on extracted parasitics unless a
stage is named.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, lane | 8.333 ns, setup and hold | setup +0.112 ns at slow, hold +0.052 ns at fast, every mode and corner met (release-12c: +0.164 ns, +0.052 ns) | release-13 lane, 1379015 |
| Core clock, top (lanes by their views) | 8.333 ns, setup and hold | setup +0.067 ns at slow, hold +0.034 ns at fast, every mode and corner met, on the top RTL before 5ef5ad5 (release-9: +0.137 ns, +0.048 ns); release-13's top not finished | release-12c top, 2e748e8 |
| Flat timing, both levels (own check) | no negative slack | met in every mode: setup +0.067 ns at slow in `func` and `bist`; hold +0.101 ns at slow and +0.034 ns at fast (release-9: setup +0.137 ns, hold +0.049 ns) | own checks on release-12c |
| Test ports in the flow's mode at the 40 ns shift period (own check) | no negative slack | setup +22.622 ns at slow and +32.169 ns at fast, hold +1.115 ns and +0.341 ns, from `test_mode` and `scan_en`; 2 buffers on `test_mode` and 780 on `scan_en` in the final database (764 after scan stitching in the preview; release-9: 5 and 784, 765) (release-9: +27.796 and +33.969 ns; +0.374 and +0.176 ns) | own checks on release-12c |
| Full dump of 4 lanes x 256 bins x 2 trips | at most 48,000 cycles | 6,255 cycles (`bench_dump_cycles`) | release-12c |
| Bench runs on RTL | all pass | 12 of 12, with `late_tag_error`, `quick_sync` and the new parts of `bist` and `resets`, which failed at 3744410 | CI at 1379015 |
| Line and branch coverage | 90% | lane 100% and 100%; top 96.4% and 93.4% | release-13 lane; top function run at 792dbf6 |
| Mutants caught | 85% of 30, 70% of 20 | lane 90% and 100%; top 86.7% and 90%; the equivalent and still surviving mutants with their reasons in the verification plan, section Mutant check | release-13 lane; top function run at 792dbf6 (release-12c: top 93.3% and 95%) |
| Gate-level bench on the final netlists | all pass | lane 20 of 20 (release-13); top 20 of 20 on release-12c's netlist, before 5ef5ad5 | release-13 lane; release-12c top |
| Memory BIST of all 18 macros on the final netlists | passes | lane macros in the lane's gate-level `test=bist`; FIFO macros in the top's gate-level `test=bist` on the final netlist | release-12c |
| Lane utilisation | 52% +/- 1 point | 52.1% with decap and spares by the own checklist (band 51 to 53%); 51.34% by sign-off (release-9: 53.7% and 52.98% on the smaller lane) | release-12c |
| Outline at 52% and 1.3 : 1 (goal on `die_area_um2`) | lane 2,051,000 to 2,071,500 um2, die 10,282,000 to 10,386,000 um2 | lane 1530.72 x 1353.24 um (2,071,432 um2), die 3674.42 x 2826.48 um (10,385,675 um2), both goals met by sign-off | release-12c |
| Channels between lanes | at most 40 um | 39.48 um | own checklist on release-12c |
| Pins on tracks | every lane, FIFO macro and port pin on a track of its layer | 0 of 381 ports and 0 of 2,208 lane and FIFO macro pins off track (release-9: the FIFO macros' 744 pins off track) | floorplan check, release-12 preview |
| Clock skew, lane port registers | within 0.5 ns of the mean | 0.050 ns at slow (mean latency 1.627 ns, clock slew 31 ps; release-12c: 0.050 ns, 1.627 ns) | release-13 lane |
| Clock skew, top port registers | within 0.5 ns of the mean | 0.233 ns at slow (register skew 0.406 ns, mean latency 3.025 ns at slow; release-9: 0.143 ns, 0.282 ns, 3.186 ns) | release-12c top |
| Flat clock insertion and skew | at most 5.1 ns, skew within 0.7 ns | insertion 3.421 ns at slow, skew 0.686 ns at slow from lane 2's `u_acc_b` clock pin to `u_spine3/lane_code1_i[6]`, 0.332 ns at fast, all met (late arrivals with the 1.05 derate; release-9: 3.517 ns, 0.657 ns); `reg_clk` 0.551 ns, skew 0.012 ns | own checks on release-12c |
| Static IR drop | 2% at 1.25 x peak power | lane 0.078% (VDD) and 0.073% (VSS) at the workload (limit 0.6%, release-13, as release-12c); top 0.603% (VDD) and 0.568% (VSS) (limit 1.0%); combined 0.852% (VDD) and 0.802% (VSS) at 1.25 times the workload (limit 2%, own check) | release-12c, own check |
| Decap | at least 3% | lane 3.38% of logic cells, top 3.07% | own checklist on release-12c |
| Spares | 2%, every flop within 150 um | lane 2.08%, 117.9 um; top 2.03%, 132.7 um | own checklist on release-12c |
| Scan chains | at most 400 flops, shift through every chain | lane 8 chains of 273 to 276; top 12 `clk` chains of up to 383 and one `reg_clk` chain of 71; all chains shift correctly on the final netlists (the lane's 8 and the top's 45 with the lanes' chains among them) | own checks on release-12c |
| Four-state run after reset | no control output unknown | 36 outputs known on RTL and netlist | own checks on release-12c |
| DRC, LVS, antennas (lane) | clean | DRC clean, LVS clean, 0 router markers, 0 antenna nets | release-13 lane |
| DRC, LVS, antennas (top) | clean | DRC clean (front-end, back-end, well and density decks), LVS clean, 0 router markers, 0 antenna nets by sign-off; the project's stricter antenna check (a diode counted only below the layer checked) fails with an input of the lane's histogram SRAM at 232.4 and a top buffer input at 200.1 against 200; the two FIFO macro gates of release-9 (207.2 and 206.7) are gone with a diode beside each FIFO input pin | release-12c top; own checks on release-12c |
| Density fill | every layer | filled at both levels; the top's sign-off `drc` runs the density deck and passes; the lane's limits leave density out, so its sign-off did not run it ("density was not checked"), and the lane's fill was last run through the kit's density deck on lane-signoff-4 (run record "Density fill of both levels") | release-12c; lane-signoff-4 |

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
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/views/`; for `jinjar_ppp` the abstract with supply taps and antenna areas, Liberty at slow, typical and fast, one SDC a mode, netlists with and without physical cells, the views agreement check, the model against flat timing with and without derates, and the pin, tap current and model tables of the integration notes |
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

- Release: the current RTL (5ef5ad5 and later) has no signed-off top
  layout. release-13, `make signoff` at 1379015 with the lane built from an
  empty folder, gave the lane SIGNOFF PASS; its top had passed detailed
  routing and the first routed ECO pass (setup +0.13 ns and hold +0.16 ns by
  the flow) and was in the third, after the second pass and the antenna stage, when
  this checkout was last written, so
  the top's `signoff run`, the own checks and the views of release-13 were
  not run. The top's floorplan check, now one of the own checks, passed by
  hand on that top through the first ECO pass, with no unmatched name in 23
  stage logs (the STA-1650 warnings of the clock taps stage are gone). No
  `make signoff` has run from an empty build folder to its end at one
  commit on the specification's outline. Release 1.0 and `signoff run
  --release` have not been run.
- Antennas with a diode counted only below the layer checked (the project's
  check `check-antenna-strict`, which sign-off does not make; pending row):
  on the preview of release-12 it finds two gates over 200, an input of the
  lane's histogram SRAM `u_hist/u_macro` (lane frame 391.34, 1188.3 um,
  232.4 at Metal3), which has no diode beside its input pins, and the input
  of the top's repair buffer `wire10496` (200.1 at Metal4). The FIFO macro
  gates of release-9 (207.2 and 206.7) are gone with a diode beside each of
  the 616 FIFO input pins. `signoff help closing` lets a ratio up to 220
  stand; the check holds 200. Sign-off's antenna check passes at both
  levels.
- Flat clock skew at slow is met with 0.014 ns to spare (0.686 ns against
  0.7 ns, from lane 2's `u_acc_b` macro clock pin to
  `u_spine3/lane_code1_i[6]`; release-9: 0.657 ns). The earliest clock pins
  are still the lanes' macros.
- The timing models of both levels ask for less setup and hold at the
  inputs than flat timing finds, because `write_timing_model` leaves the
  session's derates out of check arcs (`tests/cases/model_derate`). On
  release-12c the top's models are optimistic by up to 0.467 ns at slow
  (0.097 ns on average); without derates on either side the average
  difference is under 1 ps, but `rec_ready` still differs by up to 0.309 ns
  and the scan inputs' hold by up to 0.258 ns, for a reason not traced. The
  integration notes give the figures.
- Stage databases are kept as secondary files, so a stage inserted between
  existing ones is not run by an incremental make until the later stage's
  database is removed; a clean build runs every stage.
- The top's placement shares its repair with the lane's
  (`place_repair.tcl`). The clock taps stage's helper for a tree net's
  driving buffer repeats the tree stage's (`top_cts.tcl`), and the two share
  the shape of the walk up a branch (`duplicates`).
- Trip-2 velocity with the default filter taps (4096, -8192, 4096) is
  biased by 64N units of 2^-12 turn for `CODE` = N; the interface document,
  section Filter taps, gives the taps to program for a staggered PRT pair
  (8192, -8192, 0) and the rule behind them. The trip-2 tests use taps that
  null the first trip.
- `CORDIC_STAGES` stays at 12: fewer stages do not reduce the engine's area
  (run record "CORDIC stages and the cell count").
