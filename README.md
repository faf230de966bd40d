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

![Top level after routing, the layout of release-14b on the specification's outline, with the four lanes and the input stage in the west margin](runs/pictures/jinjar_ppp_route.png)

The current layout is release-14b (run record "Repairs after RTL freeze",
sections Release-14 and Release-14b). Its top was laid out from synthesis
with the RTL of 9032553 and the clock taps stage of 73967fc (release-14),
and the top's stages `split_nets` and `macro_antenna` of a5fff3b then ran
on release-14's database in the same build folder. The lane is release-13b's,
unchanged, signed off again because its bench reads the top's RTL. Both
levels are SIGNOFF PASS: `ppp_lane` with 30 checks passed, setup +0.113 ns
and hold +0.052 ns; `jinjar_ppp` with 30 checks passed (`--record`, which
renewed the record, so the record check was not compared), setup
+0.404 ns and hold +0.039 ns. The project's own checks pass on
release-14b, the flat clock skew included (0.629 ns at slow against
0.7 ns), and signoff/pending holds no row. The build folder was not empty
at the start, so no `make signoff` has yet run from an empty build folder to
its end at one commit (Open items).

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
host and port resets (`resets`). Commit 9032553 changed the order in which
the phase-code sequencer serves the lanes, because a stream with a tag error
every few cycles held back the other lanes' codes (the new part of
`late_tag_error`, 16 record mismatches at 529f6d8). A later RTL change needs
a reason from a report, a review or a failing test.

## Targets and results

Figures are from the runs named in `runs/README.rst`, at the commit given.
Timing is at the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns setup
uncertainty, hold at the fast corner, both on extracted parasitics unless a
stage is named.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, lane | 8.333 ns, setup and hold | setup +0.113 ns at slow, hold +0.052 ns at fast, every mode and corner met (release-12c: +0.164 ns, +0.052 ns) | release-14b lane sign-off (release-13b's lane), a5fff3b |
| Core clock, top (lanes by their views) | 8.333 ns, setup and hold | setup +0.404 ns at slow, hold +0.039 ns at fast, every mode and corner met (release-13b: +0.233 ns, +0.035 ns) | release-14b top, a5fff3b |
| Flat timing, both levels (own check) | no negative slack | met in every mode, with every loaded driver annotated: setup +0.137 ns at slow in `func` and `bist`, +0.651 ns in `shift`; hold +0.182 ns at slow and +0.047 ns at fast (release-13b: setup +0.140 ns, hold +0.035 ns) | own checks on release-14b |
| Test ports in the flow's mode at the 40 ns shift period (own check) | no negative slack | setup +23.239 ns at slow and +32.334 ns at fast, hold +0.789 ns and +0.256 ns, from `test_mode` and `scan_en` (release-13b: +21.972 and +32.145 ns; +1.215 and +0.377 ns) | own checks on release-14b |
| Full dump of 4 lanes x 256 bins x 2 trips | at most 48,000 cycles | 6,255 cycles (`bench_dump_cycles`) | release-14b |
| Bench runs on RTL | all pass | 12 of 12, with the new part of `late_tag_error` (16 record mismatches at 529f6d8) and `quick_sync` and the parts of `bist` and `resets` that failed at 3744410 | release-14b; CI |
| Line and branch coverage | 90% | lane 100% and 100%; top 96.4% and 93.4% | release-14b |
| Mutants caught | 85% of 30, 70% of 20 | lane 90% and 100%; top 86.7% and 90%; the equivalent and still surviving mutants with their reasons in the verification plan, section Mutant check | release-14b |
| Gate-level bench on the final netlists | all pass | lane 20 of 20 items; top 24 of 24 items | release-14b |
| Memory BIST of all 18 macros on the final netlists | passes | lane macros in the lane's gate-level `test=bist`; FIFO macros in the top's gate-level `test=bist` on the final netlist | release-14b |
| Lane utilisation | 52% +/- 1 point | 52.1% with decap and spares by the own checklist (band 51 to 53%); 51.34% by sign-off | release-14b (release-13b's lane) |
| Outline at 52% and 1.3 : 1 (goal on `die_area_um2`) | lane 2,051,000 to 2,071,500 um2, die 10,282,000 to 10,386,000 um2 | lane 1530.72 x 1353.24 um (2,071,432 um2), die 3674.42 x 2826.48 um (10,385,675 um2), both goals met by sign-off | release-14b |
| Channels between lanes | at most 40 um | 39.48 um | own checklist on release-14b |
| Pins on tracks | every lane, FIFO macro and port pin on a track of its layer | 0 of 381 ports and no lane or FIFO macro pin off track | floorplan check on release-14b |
| Clock skew, lane port registers | within 0.5 ns of the mean | 0.050 ns at slow (mean latency 1.627 ns, clock slew 31 ps) | release-14b lane sign-off |
| Clock skew, top port registers | within 0.5 ns of the mean | 0.172 ns at slow (register skew 0.386 ns, mean latency 3.090 ns at slow; release-13b: 0.219 ns, 0.399 ns, 2.902 ns) | release-14b top |
| Flat clock insertion and skew | at most 5.1 ns, skew within 0.7 ns | met: `clk` skew 0.629 ns at slow from `u_fifo/u_fifo_hi/u_macro/B_CLK` to a flop of lane 2, insertion 3.486 ns at slow, skew 0.311 ns and insertion 1.535 ns at fast (late arrivals with the 1.05 derate; release-13b: 0.794 ns, not met); `reg_clk` 0.526 ns, skew 0.009 ns | own checks on release-14b |
| Static IR drop | 2% at 1.25 x peak power | lane 0.078% (VDD) and 0.073% (VSS) at the workload (limit 0.6%); top 0.605% (VDD) and 0.561% (VSS) (limit 1.0%); combined 0.854% (VDD) and 0.793% (VSS) at 1.25 times the workload (limit 2%, own check) | release-14b, own check |
| Decap | at least 3% | lane 3.38% of logic cells, top 3.06% | own checklist on release-14b |
| Spares | 2%, every flop within 150 um | lane 2.08%, 117.9 um; top 2.03%, 132.0 um | own checklist on release-14b |
| Scan chains | at most 400 flops, shift through every chain | lane 8 chains of 273 to 276; top 12 `clk` chains of 384 and 385 and one `reg_clk` chain of 73; all chains shift correctly on the final netlists (the lane's 8 and the top's 45 with the lanes' chains among them) | own checks on release-14b |
| Four-state run after reset | no control output unknown | 36 outputs known on RTL and netlist | own checks on release-14b |
| DRC, LVS, antennas (lane) | clean | DRC clean, LVS clean, 0 router markers, 0 antenna nets; the stricter antenna check passes on the lane's GDS | release-14b lane sign-off; release-13b |
| DRC, LVS, antennas (top) | clean | DRC clean (front-end, back-end, well and density decks), LVS clean, 0 router markers, 0 antenna nets by sign-off; the project's stricter antenna check (a diode counted only below the layer checked) passes on the filled GDS with the lanes merged, now that a FIFO SRAM address input has a diode (release-14: `u_fifo/u_fifo_lo/u_macro` `A_ADDR[6]` at 225.1) | release-14b top; own checks on release-14b |
| Density fill | every layer | filled at both levels; the top's sign-off `drc` runs the density deck and passes; the lane's limits leave density out, so its sign-off did not run it ("density was not checked"), and the lane's fill was last run through the kit's density deck on lane-signoff-4 (run record "Density fill of both levels") | release-14b; lane-signoff-4 |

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

- Release: release-14b ran in a build folder whose stages earlier
  invocations had made. The lane is release-13b's (from an empty folder at
  88130d2, continued after a session stop, its antenna stage added), and its
  stages were marked as made (`make -t`) for release-14, whose top ran from
  synthesis at 12 threads. When `macro_antenna.tcl` changed for the top, the
  lane's stages and the top's stages up to the flat hold pass were marked as
  made again, since the lane's stage is unchanged by it and the lane's views
  are the same, and the top's `split_nets` and `macro_antenna` stages ran at
  8 threads. No `make signoff` has run from an empty build folder to its
  end at one commit on the specification's outline. Release 1.0 and
  `signoff run --release` have not been run.
- The timing models of both levels ask for less setup and hold at the
  inputs than flat timing finds, because `write_timing_model` leaves the
  session's derates out of check arcs (`tests/cases/model_derate`). On
  release-14b the top's models are optimistic by 0.118 ns on average at slow
  (0.016 ns without derates). The hold checks of `rp_rdata`, gated by
  `rp_ack` since 5ef5ad5, read 0.10 to 0.72 ns more slack in the model than
  flat at slow, with or without derates, for a reason not traced (flat
  timing meets them). The views were each written in a session with one
  corner loaded. The integration notes give the figures.
- The extraction split one routed net of release-14's top in two
  (`spare_25_830_low`, a spare tie net, LVS clean), which failed sign-off's
  parasitics check. The cause inside the extractor was not traced; the top's
  `split_nets` stage routes such a net again (Physical design, section Split
  nets), and the lane has no such stage.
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
