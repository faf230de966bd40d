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

![Top level after routing, the layout of release-15 on the specification's outline, with the four lanes and the input stage in the west margin](runs/pictures/jinjar_ppp_route.png)

The current layout is release-15 (run record "Lane fill at the open bands
and TopMetal2 strap space"), laid out on a new machine from an empty build
folder. The lane's fill now stays inside its abstracts' obstructions, so the
top's wires in the open bands at the lanes' edges keep the filler space, and
TopMetal2 straps of one rail less than 5 um apart are merged (e1566cc). The
top's new last routed stage buffers nets that sign-off's extraction would
read over a capacitance limit (916b231). Both levels are SIGNOFF PASS:
`ppp_lane` with 30 checks passed, setup +0.156 ns and hold +0.052 ns;
`jinjar_ppp` with 30 checks passed (`--record`, which renewed the record,
so the record check was not compared), setup +0.321 ns and hold
+0.045 ns. The project's own checks pass on release-15, the kit's decks on
windows along the lanes' edges among them, but for the stricter antenna
check, which two delay cells behind lane inputs fail at 220.2 and 215.6
against 200 (Known issues). While that miss stands in `signoff/pending`,
the design is not signed off. The stages ran from an empty build folder in
several make invocations at three commits, with the lane at 10 threads and
the top at 12, so no single `make signoff` has yet run to its end at one
commit (Open items).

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
| Core clock, lane | 8.333 ns, setup and hold | setup +0.156 ns at slow, hold +0.052 ns at fast, every mode and corner met (release-14b: +0.113 ns, +0.052 ns) | release-15 lane sign-off, e1566cc |
| Core clock, top (lanes by their views) | 8.333 ns, setup and hold | setup +0.321 ns at slow, hold +0.045 ns at fast, every mode and corner met (release-14b: +0.404 ns, +0.039 ns) | release-15 top, 916b231 |
| Flat timing, both levels (own check) | no negative slack | met in every mode, with every loaded driver annotated: setup +0.180 ns at slow in `func` and `bist`, +1.086 ns in `shift`; hold +0.183 ns at slow and +0.045 ns at fast (release-14b: setup +0.137 ns, hold +0.047 ns) | own checks on release-15 |
| Test ports in the flow's mode at the 40 ns shift period (own check) | no negative slack | setup +22.700 ns at slow and +32.267 ns at fast, hold +0.814 ns and +0.271 ns, from `test_mode` and `scan_en` (release-14b: +23.239 and +32.334 ns; +0.789 and +0.256 ns) | own checks on release-15 |
| Full dump of 4 lanes x 256 bins x 2 trips | at most 48,000 cycles | 6,255 cycles (`bench_dump_cycles`) | release-15 |
| Bench runs on RTL | all pass | 12 of 12, with the new part of `late_tag_error` (16 record mismatches at 529f6d8) and `quick_sync` and the parts of `bist` and `resets` that failed at 3744410 | release-15; CI |
| Line and branch coverage | 90% | lane 100% and 100%; top 96.4% and 93.4% | release-15 |
| Mutants caught | 85% of 30, 70% of 20 | lane 90% and 100%; top 86.7% and 90%; the equivalent and still surviving mutants with their reasons in the verification plan, section Mutant check | release-15 |
| Gate-level bench on the final netlists | all pass | lane 20 of 20 items; top 24 of 24 items | release-15 |
| Memory BIST of all 18 macros on the final netlists | passes | lane macros in the lane's gate-level `test=bist`; FIFO macros in the top's gate-level `test=bist` on the final netlist | release-15 |
| Lane utilisation | 52% +/- 1 point | 52.1% with decap and spares by the own checklist (band 51 to 53%); 51.34% by sign-off | release-15 |
| Outline at 52% and 1.3 : 1 (goal on `die_area_um2`) | lane 2,051,000 to 2,071,500 um2, die 10,282,000 to 10,386,000 um2 | lane 1530.72 x 1353.24 um (2,071,432 um2), die 3674.42 x 2826.48 um (10,385,675 um2), both goals met by sign-off | release-15 |
| Channels between lanes | at most 40 um | 39.48 um | own checklist on release-15 |
| Pins on tracks | every lane, FIFO macro and port pin on a track of its layer | 0 of 381 ports and no lane or FIFO macro pin off track | floorplan check on release-15 |
| Clock skew, lane port registers | within 0.5 ns of the mean | 0.050 ns at slow (mean latency 1.627 ns, clock slew 31 ps) | release-15 lane sign-off |
| Clock skew, top port registers | within 0.5 ns of the mean | 0.195 ns at slow (register skew 0.432 ns, mean latency 3.148 ns at slow; release-14b: 0.172 ns, 0.386 ns, 3.090 ns) | release-15 top |
| Flat clock insertion and skew | at most 5.1 ns, skew within 0.7 ns | met: `clk` skew 0.633 ns at slow from `u_fifo/u_fifo_lo/u_macro/A_BIST_CLK` to a flop of the moment engine, insertion 3.561 ns at slow, skew 0.291 ns and insertion 1.545 ns at fast (late arrivals with the 1.05 derate; release-14b: 0.629 ns); `reg_clk` 0.524 ns, skew 0.008 ns | own checks on release-15 |
| Static IR drop | 2% at 1.25 x peak power | lane 0.078% (VDD) and 0.073% (VSS) at the workload (limit 0.6%); top 0.517% (VDD) and 0.485% (VSS) (limit 1.0%; release-14b: 0.605% and 0.561%, before the merged TopMetal2 straps); combined 0.744% (VDD) and 0.698% (VSS) at 1.25 times the workload (limit 2%, own check) | release-15, own check |
| Decap | at least 3% | lane 3.38% of logic cells, top 3.06% | own checklist on release-15 |
| Spares | 2%, every flop within 150 um | lane 2.08%, 117.9 um; top 2.03%, 132.0 um | own checklist on release-15 |
| Scan chains | at most 400 flops, shift through every chain | lane 8 chains of 273 to 276; top 12 `clk` chains of 384 and 385 and one `reg_clk` chain of 73; all chains shift correctly on the final netlists (the lane's 8 and the top's 45 with the lanes' chains among them) | own checks on release-15 |
| Four-state run after reset | no control output unknown | 36 outputs known on RTL and netlist | own checks on release-15 |
| DRC, LVS, antennas (lane) | clean | DRC clean, LVS clean, 0 router markers, 0 antenna nets | release-15 lane sign-off |
| DRC, LVS, antennas (top) | clean | DRC clean (front-end, back-end, well and density decks; the lanes black boxes, as sign-off notes), LVS clean, 0 router markers, 0 antenna nets by sign-off; the kit's main and extra decks find no marker in the windows along the lanes' edges, and TM2.bR without shielding none on the whole top (own check; with the earlier lane fill swapped in, 6,633 filler-space markers, M1Fil.c to M5Fil.c); the project's stricter antenna check (a diode counted only below the layer checked) fails on two delay cells behind lane inputs at 220.2 and 215.6 against 200 (Known issues) | release-15 top; own checks on release-15 |
| Density fill | every layer | filled at both levels, the lane's fill inside its abstracts' obstructions; the top's sign-off `drc` runs the density deck and passes; the lane's limits leave density out, so its sign-off did not run it ("density was not checked"), and the lane's fill was last run through the kit's density deck on lane-signoff-4 (run record "Density fill of both levels") | release-15; lane-signoff-4 |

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

A flow stage reruns when the content of its sources changes. `build/` is
ignored by git. Sign-off leaves the kit's extra DRC rules out on both levels,
as it does at a release for designs of over 10,000 cells (`[decks]
extra_rules = false`), to keep a run within about 20 minutes. The project's
windows check (`make check-deck-windows`) runs the kit's main and extra decks
on windows along the lanes' edges of the top's filled GDS, where the top's
wires meet the lanes' fill, and TM2.bR without shielding on the whole top,
since the kit's deck passes two wide TopMetal2 lines 3.6 um apart (Project
checks, section The kit's decks on windows). The extra rules were run once
by hand on release-15's whole top GDS, lanes included, and found no marker
(92 minutes at 8 threads); no make target runs them on the whole die.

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

- Stricter antenna check (own check) on release-15's top: four gate
  polygons of two delay cells behind lane inputs are over the kit's ratio of
  200 at Metal3 when a diode counts only below the layer checked:
  `hold9519` behind `u_lane0` `cfg_prt_short[0]` at 220.2 and `hold9529`
  behind `u_lane1` `cfg_prt_short[4]` at 215.6 (release-14b's layout passed
  this check). Both are delay cells that the lane's routed ECO put on the
  input nets, after the lane's diode stage had placed a diode beside each
  input's first gate; the diodes (`input_antenna_117`, `input_antenna_122`)
  are still on those nets, next to the input buffers behind the delay cells.
  How the routed nets join gate and diode was not traced. Sign-off's
  antenna check and the router's check in the top's lane pin antenna stage
  pass them; that stage judges the lane inputs by the router's check, not
  layer by layer as the macro antenna stages do. No repair has been made.
  The miss stands in `signoff/pending` under `check-antenna-strict`, and
  the design is not signed off while it stands.

## Open items

- Release: release-15 ran on a new machine from an empty build folder, but
  in several make invocations: the lane at 10 threads at 2706a74 with
  e1566cc's fill (its first fill stopped and was run again), the placed
  lane's views at 4 threads, the top's synthesis and floorplan at 12 threads
  while the lane was routed, the top from placement at 12 threads at
  e1566cc, and its limits stage and what follows at 916b231 (run record
  "Lane fill at the open bands and TopMetal2 strap space", section
  Release-15). No single `make signoff` has run to its end at one commit.
  Release 1.0 and `signoff run --release` have not been run.
- The timing models of both levels ask for less setup and hold at the
  inputs than flat timing finds, because `write_timing_model` leaves the
  session's derates out of check arcs (`tests/cases/model_derate`). On
  release-15 the top's models are optimistic by 0.120 ns on average at slow
  (0.016 ns without derates). The hold checks of `rp_rdata`, gated by
  `rp_ack` since 5ef5ad5, read 0.12 to 0.72 ns more slack in the model than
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
