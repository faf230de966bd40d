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

![Top level after routing, the layout of release-16 on the specification's outline, with the four lanes and the input stage in the west margin](runs/pictures/jinjar_ppp_route.png)

The current layout is release-16 (run record "Diodes beside the gates
behind the lane's inputs"). The lane's antenna stage now judges every gate
behind a lane input port layer by layer on the routed lane and puts a
diode beside each gate whose routed net reaches the port before any diode,
in up to three rounds (88711fe); the top's FIFO antenna stage runs in
rounds too (9870499). Both levels are SIGNOFF PASS: `ppp_lane` with 30
checks passed, setup +0.156 ns and hold +0.052 ns; `jinjar_ppp` with 30
checks passed (`--record`, which renewed the record, so the record check was
not compared), setup +0.215 ns and hold +0.045 ns. Every one of the
project's own checks passes on release-16, the stricter antenna check and
the kit's decks on windows along the lanes' edges among them, so the
pending list is empty. The layout was made from release-15's build folder
in two make invocations: the lane from its antenna stage at 88711fe, and the
top from its clock tree stage at 88711fe and from its FIFO antenna stage at
9870499, all at 12 threads. No single `make signoff` has yet run to its end
at one commit from an empty build folder (Open items).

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
| Core clock, lane | 8.333 ns, setup and hold | setup +0.156 ns at slow, hold +0.052 ns at fast, every mode and corner met (release-15 the same) | release-16 lane sign-off, 88711fe |
| Core clock, top (lanes by their views) | 8.333 ns, setup and hold | setup +0.215 ns at slow, hold +0.045 ns at fast, every mode and corner met (release-15: +0.321 ns, +0.045 ns) | release-16 top, 9870499 |
| Flat timing, both levels (own check) | no negative slack | met in every mode, with every loaded driver annotated: setup +0.180 ns at slow in `func` and `bist`, +1.178 ns in `shift`; hold +0.175 ns at slow and +0.053 ns at fast (release-15: setup +0.180 ns, hold +0.045 ns) | own checks on release-16 |
| Test ports in the flow's mode at the 40 ns shift period (own check) | no negative slack | setup +23.124 ns at slow and +32.273 ns at fast, hold +0.855 ns and +0.293 ns, from `test_mode` and `scan_en` (release-15: +22.700 and +32.267 ns; +0.814 and +0.271 ns) | own checks on release-16 |
| Full dump of 4 lanes x 256 bins x 2 trips | at most 48,000 cycles | 6,255 cycles (`bench_dump_cycles`) | release-16 |
| Bench runs on RTL | all pass | 12 of 12, with the new part of `late_tag_error` (16 record mismatches at 529f6d8) and `quick_sync` and the parts of `bist` and `resets` that failed at 3744410 | release-16; CI |
| Line and branch coverage | 90% | lane 100% and 100%; top 96.4% and 93.4% | release-16 |
| Mutants caught | 85% of 30, 70% of 20 | lane 90% and 100%; top 86.7% and 90%; the equivalent and still surviving mutants with their reasons in the verification plan, section Mutant check | release-16 |
| Gate-level bench on the final netlists | all pass | lane 20 of 20 items; top 24 of 24 items | release-16 |
| Memory BIST of all 18 macros on the final netlists | passes | lane macros in the lane's gate-level `test=bist`; FIFO macros in the top's gate-level `test=bist` on the final netlist | release-16 |
| Lane utilisation | 52% +/- 1 point | 52.1% with decap and spares by the own checklist (band 51 to 53%); 51.35% by sign-off | release-16 |
| Outline at 52% and 1.3 : 1 (goal on `die_area_um2`) | lane 2,051,000 to 2,071,500 um2, die 10,282,000 to 10,386,000 um2 | lane 1530.72 x 1353.24 um (2,071,432 um2), die 3674.42 x 2826.48 um (10,385,675 um2), both goals met by sign-off | release-16 |
| Channels between lanes | at most 40 um | 39.48 um | own checklist on release-16 |
| Pins on tracks | every lane, FIFO macro and port pin on a track of its layer | 0 of 381 ports and no lane or FIFO macro pin off track | floorplan check on release-16 |
| Clock skew, lane port registers | within 0.5 ns of the mean | 0.050 ns at slow (mean latency 1.627 ns, clock slew 31 ps) | release-16 lane sign-off |
| Clock skew, top port registers | within 0.5 ns of the mean | 0.184 ns at slow (register skew 0.429 ns, mean latency 3.134 ns at slow; release-15: 0.195 ns, 0.432 ns, 3.148 ns) | release-16 top |
| Flat clock insertion and skew | at most 5.1 ns, skew within 0.7 ns | met: `clk` skew 0.629 ns at slow from `u_fifo/u_fifo_hi/u_macro/B_CLK` to a flop of the moment engine, insertion 3.547 ns at slow, skew 0.300 ns and insertion 1.543 ns at fast (late arrivals with the 1.05 derate; release-15: 0.633 ns); `reg_clk` 0.525 ns, skew 0.008 ns | own checks on release-16 |
| Static IR drop | 2% at 1.25 x peak power | lane 0.078% (VDD) and 0.073% (VSS) at the workload (limit 0.6%); top 0.516% (VDD) and 0.484% (VSS) (limit 1.0%; release-15: 0.517% and 0.485%); combined 0.743% (VDD) and 0.697% (VSS) at 1.25 times the workload (limit 2%, own check) | release-16, own check |
| Decap | at least 3% | lane 3.38% of logic cells, top 3.06% | own checklist on release-16 |
| Spares | 2%, every flop within 150 um | lane 2.08%, 117.9 um; top 2.03%, 132.0 um | own checklist on release-16 |
| Scan chains | at most 400 flops, shift through every chain | lane 8 chains of 273 to 276; top 12 `clk` chains of 384 and 385 and one `reg_clk` chain of 73; all chains shift correctly on the final netlists (the lane's 8 and the top's 45 with the lanes' chains among them) | own checks on release-16 |
| Four-state run after reset | no control output unknown | 36 outputs known on RTL and netlist | own checks on release-16 |
| DRC, LVS, antennas (lane) | clean | DRC clean, LVS clean, 0 router markers, 0 antenna nets; the lane's antenna stage leaves no gate behind an input port whose routed net reaches the port before a diode | release-16 lane sign-off |
| DRC, LVS, antennas (top) | clean | DRC clean (front-end, back-end, well and density decks; the lanes black boxes, as sign-off notes), LVS clean, 0 router markers, 0 antenna nets by sign-off; the project's stricter antenna check (a diode counted only below the layer checked) finds no gate over its limit on the filled top with the lanes merged (release-15: four gate polygons at 220.2 and 215.6 against 200); the kit's main and extra decks find no marker in the windows along the lanes' edges, and TM2.bR without shielding none on the whole top (own checks) | release-16 top; own checks on release-16 |
| Density fill | every layer | filled at both levels, the lane's fill inside its abstracts' obstructions; the top's sign-off `drc` runs the density deck and passes; the lane's limits leave density out, so its sign-off did not run it ("density was not checked"), and the lane's fill was last run through the kit's density deck on lane-signoff-4 (run record "Density fill of both levels") | release-16; lane-signoff-4 |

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
| `make own-checks` | the project's own checks: flat timing and clocks, checklist, IR budget, scan flush, four-state run, stricter antennas, the kit's decks on windows along the lanes' edges and TM2.bR without shielding |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` at both levels and the project's checks |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/views/`; for `jinjar_ppp` the abstract with supply taps and antenna areas, Liberty at slow, typical and fast, one SDC a mode, netlists with and without physical cells, the views agreement check, the model against flat timing with and without derates, and the pin, tap current and model tables of the integration notes |
| `make pictures`, `make pictures-route` | the layout pictures of the placed and of the routed levels in `runs/pictures/` |

Synthesis and the floorplan rerun when the content of their sources
changes; the later stages rerun when their scripts or inputs are newer
(Open items). `build/` is ignored by git. Sign-off leaves the kit's extra DRC rules out on both levels,
as it does at a release for designs of over 10,000 cells (`[decks]
extra_rules = false`), to keep a run within about 20 minutes. The project's
windows check (`make check-deck-windows`) runs the kit's main and extra decks
on windows along the lanes' edges of the top's filled GDS, where the top's
wires meet the lanes' fill, and TM2.bR without shielding on the whole top,
since the kit's deck passes two wide TopMetal2 lines 3.6 um apart (Project
checks, section The kit's decks on windows). The extra rules were run once
by hand on release-15's whole top GDS, lanes included, and found no marker
(92 minutes at 8 threads); they were not run so on release-16, and no make
target runs them on the whole die.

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

## Known issues

None on release-16: every sign-off check and every project check passes,
and the pending list is empty. The weaknesses below under Open items are not
misses of a target.

## Open items

- Release: release-16 was made from release-15's build folder in two make
  invocations, the lane from its antenna stage and the top from its clock
  tree stage at 88711fe and from its FIFO antenna stage at 9870499, all at
  12 threads (run record "Diodes beside the gates behind the lane's inputs",
  section Release-16); release-15 had run from an empty build folder in
  several make invocations at three commits. No single `make signoff` has
  run to its end at one commit from an empty build folder. Release 1.0 and
  `signoff run --release` have not been run.
- Synthesis and the floorplan rerun when the content of their sources
  changes (content stamps); the later stages follow the dates of their
  scripts and inputs. In a new checkout of a kept build folder every later
  stage is therefore older than its scripts and would run again; for
  release-16 the checkout's files were given one earlier date by hand, and
  the changed scripts a later one.
- The top's own input ports are not judged as the lane's are: the gates
  behind them (222 in release-16's top, 221 of them without a diode within
  10 um) are protected only by what the chip's router joins to the pin.
  A chip whose diode reaches a pin only through the pin's layer leaves the
  chip's wire on that layer to count in full at those gates, as it did at
  the lane inputs. This was found by reading the flow, not by a check of a
  chip's layout.
- The timing models of both levels ask for less setup and hold at the
  inputs than flat timing finds, because `write_timing_model` leaves the
  session's derates out of check arcs (`tests/cases/model_derate`). On
  release-16 the top's models are optimistic by 0.119 ns on average at slow
  (0.016 ns without derates). The hold checks of `rp_rdata`, gated by
  `rp_ack` since 5ef5ad5, read 0.13 to 0.73 ns more slack in the model than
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
  the shape of the walk up a branch. The antenna stage's list of clock ports
  (`macro_antenna.tcl`) repeats the one in `diodes.tcl`, which the lane's
  decap stage reads, so that a change there would not rerun the lane from
  that stage; `duplicates` lists both.
- Trip-2 velocity with the default filter taps (4096, -8192, 4096) is
  biased by 64N units of 2^-12 turn for `CODE` = N; the interface document,
  section Filter taps, gives the taps to program for a staggered PRT pair
  (8192, -8192, 0) and the rule behind them. The trip-2 tests use taps that
  null the first trip.
- `CORDIC_STAGES` stays at 12: fewer stages do not reduce the engine's area
  (run record "CORDIC stages and the cell count").
