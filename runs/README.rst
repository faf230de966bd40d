Runs
====

One row for each run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty, ideal clocks before
the tree. Hold before the tree is not meaningful and is given only for
completeness. Area is the standard-cell area of the level without macros.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 8 8 8 8 8 12 8

   * - Run
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - lane-place-1
     - ppp_lane
     - global placement
     - -0.367
     - -4.36
     - -0.249
     - not run
     - not run
     - 463,207
     - 1d7e571
   * - lane-place-2
     - ppp_lane
     - global placement
     - 0.000
     - 0.00
     - -0.176
     - not run
     - not run
     - 408,285
     - b9b7071

   * - top-place-1
     - jinjar_ppp
     - global placement
     - -0.165
     - -0.66
     - -0.580
     - not run
     - not run
     - 526,991
     - 43947b8

   * - top-place-2
     - jinjar_ppp
     - global placement
     - +0.09
     - 0.00
     - -0.530
     - not run
     - not run
     - 523,897
     - 72fcc14
   * - lane-route-1
     - ppp_lane
     - global route, 60 um channels
     - -4.69
     - not read
     - 0.01
     - 5,963
     - not run
     - 436,256
     - 58f2022
   * - lane-route-2
     - ppp_lane
     - global route, 120 um channels, after repair
     - 0.010
     - 0.00
     - 0.060
     - 506
     - not run
     - 448,795
     - 58f2022
   * - lane-route-4
     - ppp_lane
     - detailed route, 4 iterations
     - not read
     - not read
     - not read
     - 506
     - 1,300 router markers
     - 448,795
     - 58f2022
   * - lane-signoff-1
     - ppp_lane
     - sign-off, extracted
     - -1.040
     - -1.47
     - -0.046
     - 506
     - 217
     - 448,795
     - 58f2022

   * - top-place-3
     - jinjar_ppp
     - global placement, FIFO macros 450 um from the centre
     - 0.000
     - 0.00
     - -0.356
     - not run
     - not run
     - 523,870
     - 58f2022
   * - top-cts-4
     - jinjar_ppp
     - clock tree
     - +0.24 (func), -0.89 (flow)
     - 0.00 (func), -70.2 (flow)
     - +0.04
     - not run
     - not run
     - 595,582
     - 58f2022
   * - top-grt-1
     - jinjar_ppp
     - global route probe, FIFO macros 120 um from the centre
     - not run
     - not run
     - not run
     - 4,558
     - not run
     - 591,547
     - 58f2022
   * - top-grt-6
     - jinjar_ppp
     - global route, stopped in hold repair
     - -0.64 (flow)
     - -31.4 (flow)
     - -4.32 before repair
     - 0
     - not run
     - 595,582
     - 58f2022
   * - lane-route-5
     - ppp_lane
     - global route, Metal4 blocked over the macros, stopped in hold repair
     - -0.671 before repair
     - -14.3 before repair
     - -0.39 before repair
     - 297
     - not run
     - not read
     - a4a21ab
   * - lane-route-6
     - ppp_lane
     - global route, buffers across the macro pair, stopped in antenna repair
     - -0.019 after repair
     - -6.3
     - -0.68 before repair
     - 68
     - not run
     - not read
     - a4a21ab
   * - lane-route-7
     - ppp_lane
     - global and detailed route, antenna rounds
     - -0.22 (flow)
     - -0.89 (flow)
     - -0.68 (flow), not repaired
     - 68
     - 6 router markers, 0 antenna nets
     - not read
     - 99ea50d
   * - top-place-4
     - jinjar_ppp
     - global placement, soft blockages west and east of the spine
     - 0.000
     - 0.00
     - -0.637
     - not run
     - not run
     - 523,961
     - a4a21ab
   * - top-cts-5
     - jinjar_ppp
     - clock tree, 12 clk chains
     - -0.12 (flow)
     - -0.12 (flow)
     - +0.06
     - not run
     - not run
     - not read
     - a4a21ab
   * - top-grt-7
     - jinjar_ppp
     - global route, repair without hold
     - +0.06 (flow)
     - 0.00 (flow)
     - -0.05 (flow), not repaired
     - 0
     - not run
     - not read
     - a4a21ab
   * - top-drt-1
     - jinjar_ppp
     - detailed route, 3 antenna rounds
     - not read
     - not read
     - not read
     - 0
     - 0 router markers, 1 antenna net
     - not read
     - 99ea50d
   * - lane-signoff-2
     - ppp_lane
     - sign-off, extracted, filled GDS
     - -0.739
     - -2.16
     - -0.501
     - 68
     - 2 router shorts, 21 DRC (NW.b)
     - 449,383
     - 07ab074
   * - top-signoff-1
     - jinjar_ppp
     - sign-off, extracted, merged filled GDS, FIFO clock ECO
     - -0.456
     - -0.95
     - -0.778 (slow), -0.336 (fast)
     - 0
     - 0 router markers, DRC see record
     - 598,721
     - f66586f
   * - lane-route-8
     - ppp_lane
     - decap 3.4%, global and detailed route, antenna rounds
     - -0.01 (flow, GRT estimates)
     - -0.01 (flow)
     - -0.51 (flow), not repaired
     - 68
     - 1 router marker, 0 antenna nets
     - not read
     - e0d5d17
   * - lane-eco-1
     - ppp_lane
     - routed ECO: slew, capacitance, setup at slow, hold at fast, changed nets routed again
     - -0.37 (flow, extracted)
     - -0.87 (flow)
     - +0.20 (slow, flow)
     - 68
     - 0 router markers, 0 antenna nets
     - not read
     - e0d5d17
   * - lane-signoff-3
     - ppp_lane
     - sign-off, extracted, filled GDS
     - -0.298
     - -0.51
     - -0.078 (fast)
     - 68
     - 0 router markers, DRC and LVS clean
     - 452,246
     - e0d5d17
   * - top-eco-1
     - jinjar_ppp
     - routed ECO on top-drt-1 with the FIFO clock ECO, then the grid ECO
     - -0.04 (flow, extracted)
     - -0.16 (flow)
     - +0.12 (slow, flow)
     - 0
     - 0 router markers, 0 antenna nets
     - not read
     - 7b58589
   * - top-signoff-2
     - jinjar_ppp
     - sign-off after the routed and grid ECOs
     - +0.104
     - 0.00
     - +0.024
     - 0
     - 0 router markers, DRC GFil.g and 1 M2Fil.h, LVS 4 edge faults
     - not read
     - 7b58589
   * - lane-signoff-4
     - ppp_lane
     - sign-off of the lane of lane-eco-1 with the second fill pattern
     - -0.298
     - not read
     - -0.078 (fast)
     - 68
     - 0 router markers, DRC and LVS clean
     - 452,246
     - 8075ef3
   * - top-grt-8
     - jinjar_ppp
     - global route of the rebuild: tie cells onto their loads, all Metal5 tracks, repair on placement estimates
     - -4.65 (flow, global route)
     - -87.9 (flow)
     - -0.10 (flow)
     - 0
     - not run
     - not read
     - 8075ef3
   * - top-drt-2
     - jinjar_ppp
     - detailed route of top-grt-8, 12 threads, 3 antenna rounds
     - not read
     - not read
     - not read
     - 0
     - 0 router markers, 0 antenna nets
     - not read
     - 8075ef3
   * - top-eco-2
     - jinjar_ppp
     - FIFO clock ECO and routed ECO on top-drt-2
     - -4.61 (flow, extracted)
     - -26.3 (flow)
     - -0.09 (fast, before hold repair)
     - 0
     - 0 router markers, 0 antenna nets
     - not read
     - 8075ef3
   * - top-grt-9
     - jinjar_ppp
     - global route with Metal1 in the channels between the lanes
     - -3.49 (flow, global route)
     - -16.4 (flow)
     - -0.05 (flow)
     - 0
     - not run
     - not read
     - dfa4824
   * - top-drt-3
     - jinjar_ppp
     - detailed route of top-grt-9, 12 threads, 3 antenna rounds, 147 minutes
     - not read
     - not read
     - not read
     - 0
     - 0 router markers, 0 antenna nets
     - not read
     - dfa4824
   * - top-eco-3
     - jinjar_ppp
     - FIFO clock ECO and routed ECO on top-drt-3, by hand; unfinished in its antenna rounds
     - -1.02 (flow, extracted, before repair)
     - -2.74 (flow, before repair)
     - -0.08 (fast, before hold repair)
     - not read
     - not read
     - not read
     - da565df
   * - top-snap-1
     - jinjar_ppp
     - whole ``signoff run`` on a copy of top-eco-2's netlist, database and filled stream
     - -4.605
     - -26.32
     - +0.037
     - not run
     - 24 TM1.b, density deck passes, LVS clean
     - 606,330
     - 8075ef3
   * - lane-eco-2
     - ppp_lane
     - routed ECO with the first clock balance, chains sized by the arrival at the branch input (flow's extraction after routing)
     - -0.25 (flow)
     - -0.78 (flow)
     - -0.21 (slow, flow)
     - not run
     - not run
     - not read
     - 897a4a2
   * - lane-signoff-5
     - ppp_lane
     - whole ``signoff run`` after the routed ECO with the clock balance (chains sized by their own delay)
     - -0.107
     - -0.288
     - -0.006 (fast)
     - not run
     - 0 router markers, DRC and LVS clean
     - 452,646
     - d89ecdd
   * - lane-eco-3
     - ppp_lane
     - routed ECO with chains of ``sg13g2_buf_2``, margins 0.1 / 0.05 ns, limit check 3% high (flow's extraction after routing)
     - -0.15 (flow)
     - -0.96 (flow)
     - -0.00 (slow, flow)
     - not run
     - not run
     - not read
     - 1b52fe5
   * - lane-eco-4
     - ppp_lane
     - clock balance routed as a stage of its own, then the routed ECO on the routed clock (flow's extraction after routing)
     - +0.04 (flow)
     - 0.00 (flow)
     - +0.07 (slow, flow)
     - not run
     - not run
     - not read
     - a3e92b1
   * - lane-signoff-6
     - ppp_lane
     - whole ``signoff run`` on lane-eco-4; fails only on two pending rows left with nothing to cover
     - +0.039
     - 0.00
     - +0.017
     - not run
     - 0 router markers, DRC and LVS clean
     - 453,322
     - a3e92b1
   * - lane-signoff-7
     - ppp_lane
     - whole ``signoff run`` on lane-eco-4 with the covered pending rows removed: SIGNOFF PASS, 28 passed
     - +0.039
     - 0.00
     - +0.017
     - not run
     - 0 router markers, DRC and LVS clean
     - 453,322
     - 1b9dc51
   * - top-grt-10
     - jinjar_ppp
     - global route of the second rebuild (14.5 um bars, Metal1 in the channels, antenna margin 30%)
     - -3.50 (flow, global route)
     - -13.67 (flow)
     - -0.09 (flow)
     - 0
     - not run
     - not read
     - 8797ca2
   * - top-drt-4
     - jinjar_ppp
     - detailed route, 96 min at 10 threads, two antenna rounds
     - not read
     - not read
     - not read
     - 0
     - 0 router markers, 0 antenna nets
     - not read
     - 8797ca2
   * - top-eco-4
     - jinjar_ppp
     - routed ECO against the lane views of lane-signoff-5 (flow's extraction after routing)
     - -1.20 (flow)
     - -2.18 (flow)
     - +0.17 (slow, flow)
     - not run
     - 0 router markers
     - not read
     - 8797ca2
   * - top-signoff-3
     - jinjar_ppp
     - whole ``signoff run`` on top-eco-4 with the lane of lane-eco-4 merged; power, ir, lvs, drc and levels stopped on a missing lane report
     - -1.200
     - -2.183
     - +0.034
     - not run
     - not run (see top-signoff-3b)
     - 601,243
     - fe43608
   * - top-signoff-3b
     - jinjar_ppp
     - ``signoff run --only power,ir,lvs,drc,levels`` on the same layout: all pass; drc and levels fail only on pending rows left with nothing to cover, which were removed
     - n/a
     - n/a
     - n/a
     - n/a
     - DRC clean (density deck passes), LVS clean
     - n/a
     - fe43608
   * - top-eco-5
     - jinjar_ppp
     - second routed ECO pass on top-eco-4, run by hand with the stage scripts (4 threads); rule in the flow since fe43608
     - -0.78 (flow)
     - -1.36 (flow)
     - +0.17 (slow, flow)
     - not run
     - 0 router markers
     - not read
     - fe43608
   * - top-signoff-4
     - jinjar_ppp
     - whole ``signoff run`` on top-eco-5 with the lane of lane-eco-4 merged: SIGNOFF FAIL, 26 passed; drc and levels fail only on pending rows with nothing to cover (removed at 6e08bd8)
     - -0.784
     - -1.364
     - +0.035
     - not run
     - 0 router markers, DRC and LVS clean
     - 601,590
     - fe43608
   * - top-grt-11
     - jinjar_ppp
     - global route of the third rebuild: input stage in the west margin with its own clock branch, 12 threads
     - -0.46 (flow, global route; +0.16 in ``func``)
     - -38.94 (flow)
     - -0.02 (flow)
     - 0
     - not run
     - not read
     - a47e6c4
   * - top-drt-5
     - jinjar_ppp
     - detailed route, 44 min at 12 threads, no antenna round needed
     - not read
     - not read
     - not read
     - 0
     - 0 router markers, 0 antenna nets
     - not read
     - a47e6c4
   * - top-eco-6
     - jinjar_ppp
     - FIFO clock ECO and routed ECO against the signed-off lane's views (flow's extraction after routing); three antenna rounds left 1 antenna net
     - -0.14 (flow)
     - -0.46 (flow)
     - +0.18 (slow, flow)
     - not run
     - 0 router markers, 5 slew and 9 capacitance misses
     - not read
     - a47e6c4
   * - top-eco-7
     - jinjar_ppp
     - second routed ECO pass, run by make since top-eco-6 left slew misses
     - +0.13 (flow)
     - 0.00 (flow)
     - +0.18 (slow, flow)
     - not run
     - 0 router markers, 0 antenna nets, no limit miss
     - not read
     - a3d4a2e
   * - top-signoff-5
     - jinjar_ppp
     - whole ``signoff run --record`` on top-eco-7 with the lane of lane-eco-4 merged: SIGNOFF PASS, 30 passed
     - +0.211
     - 0.000
     - +0.034
     - not run
     - 0 router markers, DRC and LVS clean
     - 598,182
     - 5b72516
   * - top-grt-12
     - jinjar_ppp
     - global route from the spare stage, spares sized for 5% growth (2.10% of cell area at the stage), 12 threads
     - -0.48 (flow, global route)
     - -43.70 (flow)
     - -0.02 (flow)
     - 0
     - not run
     - not read
     - 87bfed4
   * - top-drt-6
     - jinjar_ppp
     - detailed route, 47 min at 12 threads, two antenna rounds (84 and 9 nets)
     - not read
     - not read
     - not read
     - 0
     - 0 router markers, 0 antenna nets
     - not read
     - 87bfed4
   * - top-eco-8
     - jinjar_ppp
     - FIFO clock ECO and first routed ECO pass
     - -0.21 (flow)
     - -1.00 (flow)
     - +0.14 (slow, flow)
     - not run
     - 0 router markers, 3 pins over the slew limit and 5 over the capacitance limit
     - not read
     - 87bfed4
   * - top-eco-9
     - jinjar_ppp
     - second routed ECO pass
     - +0.03 (flow)
     - 0.00 (flow)
     - +0.14 (slow, flow)
     - not run
     - 0 router markers; one output at the 0.30 pF limit, 304.4 fF by sign-off's electrical check
     - not read
     - 87bfed4
   * - top-antenna-1
     - jinjar_ppp
     - trial of the antenna stage (gate areas only) on the database of top-signoff-5 after its second ECO pass, 3 threads, 51 min
     - not read
     - not read
     - not read
     - not run
     - 5 nets over the ratio, 0 after three rounds (8 diodes); the stricter deck still finds 235 in lane 1
     - not read
     - f7c89f3
   * - top-antenna-2
     - jinjar_ppp
     - antenna stage with the lane inputs' gate and wire areas on top-eco-9, 30 min at 12 threads
     - not read
     - not read
     - not read
     - not run
     - 6 nets over the ratio, 0 after three rounds (8 diodes)
     - not read
     - 825ef85
   * - top-eco-10
     - jinjar_ppp
     - third routed ECO pass, run by make since top-eco-9 left a limit miss
     - +0.10 (flow)
     - 0.00 (flow)
     - +0.13 (slow, flow)
     - not run
     - 0 router markers, 0 antenna nets, no limit miss
     - not read
     - 18f1b22
   * - top-signoff-6
     - jinjar_ppp
     - whole ``signoff run --record`` on top-eco-10 with the lane of lane-eco-4 merged: SIGNOFF PASS, 30 passed
     - +0.370
     - 0.000
     - +0.030
     - not run
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 598,269
     - 18f1b22
   * - top-hold-1
     - jinjar_ppp
     - delay cell in front of 32 lane inputs with under 0.14 ns of hold slack by the lane's views, changed nets routed, 12 threads
     - +0.10 (flow)
     - 0.00 (flow)
     - +0.13 (slow, flow)
     - not run
     - 0 router markers, 0 antenna nets
     - not read
     - d736b75
   * - top-signoff-7
     - jinjar_ppp
     - whole ``signoff run --record`` on top-hold-1 with the lane of lane-eco-4 merged: SIGNOFF PASS, 30 passed
     - +0.370
     - 0.000
     - +0.030
     - not run
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 598,734
     - d736b75
   * - release-1 (lane)
     - ppp_lane
     - ``make signoff`` from an empty ``build/`` at 12 threads, lane flow from synthesis to views, 62 min
     - -0.03 (flow)
     - -0.03 (flow)
     - +0.04 (slow, flow)
     - not run
     - 0 router markers, 0 antenna nets; 5 slew misses and 1 fanout miss left after the routed ECO
     - not read
     - 1cac0f7
   * - release-1 (lane sign-off)
     - ppp_lane
     - whole ``signoff run`` on the lane of release-1: SIGNOFF FAIL, 25 passed; slack, electrical, clocks and record fail
     - -0.033
     - -0.033
     - +0.039
     - not run
     - DRC and LVS clean
     - 452,003
     - 1cac0f7
   * - release-1-eco2 (lane)
     - ppp_lane
     - second routed ECO pass on the lane of release-1, in a separate checkout, 12 threads; whole ``signoff run``: SIGNOFF FAIL, 25 passed; electrical (4 macro-pin slews), clocks and record fail
     - +0.08 (flow)
     - 0.00 (flow)
     - +0.05 (slow, flow)
     - not run
     - DRC and LVS clean
     - not read
     - 0d48b1d
   * - release-1-eco3 (lane)
     - ppp_lane
     - both routed ECO passes again, with a buffer next to each macro pin over the slew limit; whole ``signoff run``: SIGNOFF FAIL, 26 passed; clocks (2 pins at typical) and record fail
     - +0.06 (flow)
     - 0.00 (flow)
     - +0.05 (slow, flow)
     - not run
     - DRC and LVS clean
     - not read
     - 9558448
   * - release-1 (top sign-off)
     - jinjar_ppp
     - whole ``signoff run`` on the top of release-1, built on the lane of release-1: SIGNOFF FAIL, 29 passed; levels (the lane's report) and record fail
     - +0.093
     - 0.000
     - +0.035
     - not run
     - DRC and LVS clean
     - 599,190
     - 1cac0f7
   * - release-2 (lane sign-off)
     - ppp_lane
     - ``make signoff`` from an empty ``build/`` at 12 threads; whole ``signoff run`` on the lane, then again with ``--record``: SIGNOFF PASS, 28 passed
     - +0.203
     - 0.000
     - +0.050
     - not run
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 453,054
     - 2a27ed5
   * - release-2 (top sign-off)
     - jinjar_ppp
     - whole ``signoff run`` on the top of release-2, built on the lane of release-2: SIGNOFF FAIL, 30 passed; record fails (setup against +0.370 ns); own checks: flat skew 1.177 ns and lane spares 1.970% fail
     - +0.195
     - 0.000
     - +0.032
     - not run
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 599,579
     - 2a27ed5
   * - lane-channel-1
     - ppp_lane
     - channel trees and routed macro taps, from release-2's placement in a separate checkout at 3 threads, through the first routed ECO pass; routed register spread at slow 0.135 ns before the ECO
     - +0.21 (flow)
     - 0.00 (flow)
     - +0.15 (slow, flow)
     - not run
     - not run
     - not read
     - 0b4bcd1
   * - release-3 (lane sign-off)
     - ppp_lane
     - ``make signoff`` from an empty ``build/`` in a fresh checkout, 12 threads, with the channel trees; whole ``signoff run``: SIGNOFF PASS, 29 passed (record within 2% of release-2)
     - +0.186
     - 0.000
     - +0.055
     - not run
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 450,216
     - 0b4bcd1
   * - release-3 (top sign-off)
     - jinjar_ppp
     - top of release-3 with a buffer at each lane's clock pin; whole ``signoff run``: SIGNOFF FAIL, 29 passed; electrical fails (two gated-branch clock buffers at 10 and 9 loads); own flat clocks: skew 1.297 ns, insertion 3.934 ns
     - +0.119
     - 0.000
     - +0.031
     - not run
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 593,570
     - 0ece8f5
   * - release-3b (top)
     - jinjar_ppp
     - top of release-3 run again from its tree stage with the retap fanout fix; stopped at the lane pin antenna stage, 1 of 6 nets over the ratio after 5 rounds
     - +0.04 (flow)
     - 0.00 (flow)
     - +0.14 (slow, flow)
     - not run
     - not run
     - not read
     - 7c225f3
   * - release-4 (lane sign-off)
     - ppp_lane
     - ``make signoff`` from an empty ``build/`` in a fresh checkout, 12 threads, with spares sized for 5% growth; whole ``signoff run``: SIGNOFF PASS, 29 passed (record within 2% of release-2)
     - +0.185
     - 0.000
     - +0.056
     - not run
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 450,608
     - dec6956
   * - release-4 (top)
     - jinjar_ppp
     - top of release-4; the tree stage stopped on lane 2's tap, and the rerun from it (b3ad159) wrote a netlist with three cells named as nets: ``signoff run`` stopped after its netlist checks had ended in errors
     - +0.19 (flow)
     - 0.00 (flow)
     - not read
     - not run
     - not read
     - not read
     - b3ad159
   * - release-5 (top)
     - jinjar_ppp
     - top of release-4 run from its tree stage at 9cb44f5 in a copy of its build folder; ``signoff run``: equiv and rtl fail (56 registers of the engine's gated branch hooked to free clock nets by the far-leaf hook), other checks as in the record
     - see record
     - see record
     - see record
     - not run
     - see record
     - see record
     - 9cb44f5
   * - release-6 (top sign-off)
     - jinjar_ppp
     - top of release-4 run from its tree stage at 38d519a in a copy of its build folder, with the gated branch kept; whole ``signoff run --record``: SIGNOFF PASS, 30 passed; register skew 0.340 ns; own flat clocks: skew 0.899 ns (not met), insertion 3.518 ns
     - +0.088
     - 0.000
     - +0.035
     - not run
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 597,319
     - 38d519a
   * - clock-taps-trial (lane)
     - ppp_lane
     - release-4's lane from its routed clock balance at f5fc721's scripts, 6 threads, in a copy of its build folder: macro pins padded to 0.335 to 0.408 ns ahead of the registers' mean (0.47 to 0.49 ns before); flow figures, no sign-off
     - +0.18 (flow)
     - 0.00 (flow)
     - +0.15 (slow, flow)
     - not run
     - not run
     - not read
     - f5fc721
   * - clock-taps-trial (top)
     - jinjar_ppp
     - release-6's top from the new clock taps stage (lane taps only), 6 threads, with release-4's lane; flat clocks on the flow's extraction: skew 0.806 ns at slow (0.899 ns in release-6)
     - see record
     - see record
     - see record
     - not run
     - not run
     - not read
     - f5fc721
   * - release-7 (lane sign-off)
     - ppp_lane
     - ``make signoff`` from an empty ``build/`` in a fresh checkout, 12 threads; whole ``signoff run``: SIGNOFF PASS, 29 passed (record within 2%); register skew 0.167 ns
     - +0.179
     - 0.000
     - +0.053
     - not run
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 450,907
     - f5fc721
   * - release-7 (top)
     - jinjar_ppp
     - top of release-7; the clock taps stage's routing stopped (DRT-0222, tree buffers left without a load) at ae853b4; run on from that stage at e70d35a; whole ``signoff run``: SIGNOFF FAIL, 30 passed, ``record`` failed on the endpoints under exceptions (3,418 against 3,420); own checks all pass, flat skew 0.669 ns
     - +0.202
     - 0.000
     - +0.047
     - not run
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 597,455
     - e70d35a
   * - release-7 (top sign-off)
     - jinjar_ppp
     - the same layout, whole ``signoff run --record`` (renewing ``runs/signoff.csv``): SIGNOFF PASS, 30 passed; register skew 0.295 ns; own flat clocks: skew 0.669 ns (met), insertion 3.523 ns
     - +0.202
     - 0.000
     - +0.047
     - not run
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 597,455
     - e70d35a
   * - release-8 (lane sign-off)
     - ppp_lane
     - ``make signoff`` from an empty ``build/`` in a fresh checkout, 12 threads; lane SIGNOFF PASS, 29 passed; stopped by hand during its top's routing, nothing of its top kept
     - see record
     - see record
     - see record
     - not run
     - not read
     - not read
     - 97fc70d
   * - release-9 (lane sign-off)
     - ppp_lane
     - ``make signoff`` from an empty ``build/`` in a fresh checkout, 12 threads, lane input gate diodes; whole ``signoff run``: SIGNOFF PASS, 29 passed (record within 2%); register skew 0.161 ns, port skew 0.096 ns
     - +0.258
     - 0.000
     - +0.055
     - not run
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 451,887
     - d4488ab
   * - release-9 (top sign-off)
     - jinjar_ppp
     - top of release-9 (sub-make of ``make signoff`` to the filled GDS; sign-off, checks and views by hand at e811d73, no flow file changed); whole ``signoff run``: SIGNOFF PASS, 31 passed (record within 2%); register skew 0.282 ns; own checks pass but for the stricter antenna check (two FIFO macro gates at 207.2 and 206.7); flat skew 0.657 ns
     - +0.137
     - 0.000
     - +0.048
     - not run
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 597,099
     - d4488ab
   * - release-10 (lane)
     - ppp_lane
     - ``make signoff`` from an empty ``build/`` in a fresh checkout, 10 threads, on the specification's outline; global route overflow 331; stopped by hand in the lane's second routed ECO pass with 15 Metal5 shorts to the macro straps; top not begun
     - not run
     - not run
     - not run
     - not run
     - 18 markers after the first route, 15 after the ECO
     - not read
     - b5016ee
   * - lane-fix-1 (lane sign-off)
     - ppp_lane
     - lane from its floorplan at 521de1f (core below the macro column kept free of cells), 5 threads, on release-10's synthesis; overflow 0; whole ``signoff run --record``: SIGNOFF FAIL, 28 passed, slack failed (one BIST compare path); register skew 0.103 ns, port skew 0.050 ns, 44.71 mW
     - -0.049
     - -0.049
     - +0.052
     - not run
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 450,486
     - 521de1f
   * - release-11 (lane sign-off)
     - ppp_lane
     - ``make signoff`` from an empty ``build/`` in a fresh checkout, 10 threads, flow of 521de1f; lane identical to lane-fix-1's; whole ``signoff run``: SIGNOFF OPEN, 29 passed, slack open (pending row); stopped by hand in its top's placement
     - -0.049
     - -0.049
     - +0.052
     - 0
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 450,486
     - cfabf3a
   * - lane-eco3
     - ppp_lane
     - release-11's lane from its clock ECO database with the routed ECO passes of f7ee603 (global route in the repair sessions, third pass), 10 threads; ``signoff run --record``, then again without the pending row: SIGNOFF PASS, 30 passed
     - +0.164
     - 0.000
     - +0.052
     - 0
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 450,490
     - f7ee603
   * - release-12 (lane sign-off)
     - ppp_lane
     - ``make signoff`` from an empty ``build/`` in a fresh checkout, 10 threads; lane identical to lane-eco3's; whole ``signoff run``: SIGNOFF PASS, 30 passed; stopped by hand in its top's decap stage to fix the clock taps stage
     - +0.164
     - 0.000
     - +0.052
     - 0
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 450,490
     - 3c61f63
   * - top-preview-12
     - jinjar_ppp
     - top built by hand on lane-eco3's lane with release-12's top flow, 10 threads, from the clock taps stage with 648b2e3's fix; whole ``signoff run --record``: SIGNOFF FAIL, 29 passed, failed electrical (``clkbuf_0_reg_clk`` fanout 16) and record (its pending row); own checks pass but for the strict antennas (232.4 and 200.1)
     - +0.067
     - 0.000
     - +0.034
     - not read
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 602,118
     - 648b2e3
   * - release-12c (lane sign-off)
     - ppp_lane
     - ``make signoff`` at 2e748e8 in release-12's build folder, 10 threads; lane stages kept from release-12 (same flow files); whole ``signoff run``: SIGNOFF PASS, 30 passed
     - +0.164
     - 0.000
     - +0.052
     - 0
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 450,490
     - 2e748e8
   * - release-12c (top sign-off)
     - jinjar_ppp
     - same run; top stages through the clock tree from release-12 (3c61f63), from the decap stage from release-12b (648b2e3), from the third routed ECO pass on at 2e748e8; whole ``signoff run``: SIGNOFF PASS, 31 passed (record within 2%); register skew 0.406 ns, port skew 0.233 ns, 214.8 mW, IR drop 0.603%; own checks pass but for the strict antennas; flat skew 0.686 ns
     - +0.067
     - 0.000
     - +0.034
     - not read
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 602,208
     - 2e748e8
   * - release-13 (lane sign-off)
     - ppp_lane
     - lane stages from an empty ``build/`` in a fresh checkout, 10 threads, from 88130d2 (flow files of 1379015, run record "Repairs after RTL freeze"), then ``make signoff`` at 1379015 in the same folder; whole ``signoff run``: SIGNOFF PASS, 30 passed
     - +0.112
     - 0.000
     - +0.052
     - 0
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 450,540
     - 1379015
   * - release-13 (top sign-off)
     - jinjar_ppp
     - same run; top from synthesis with the routed lane's views; the third routed ECO pass, the flat hold pass and the final stage made in the next session at 42047f9 (documents only after 1379015); whole ``signoff run``: SIGNOFF FAIL, 30 passed, failed ``record`` alone (excepted endpoints 3,432 against 3,418, wire length 3.2% longer); register skew 0.399 ns, port skew 0.219 ns, 214.6 mW, IR drop 0.613%; floorplan check and checklist pass; stricter antennas fail (one lane SRAM input, 232.4)
     - +0.233
     - 0.000
     - +0.035
     - not read
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 608,140
     - 42047f9
   * - release-13b (lane sign-off)
     - ppp_lane
     - release-13's lane with the stage ``macro_antenna`` (e69d948) run after its third routed ECO pass in the same folder, 8 threads: 6 diodes beside SRAM inputs, 7 nets routed; whole ``signoff run``: SIGNOFF PASS, 30 passed; port skew 0.050 ns, 44.71 mW, IR drop 0.078%; stricter antenna check of the lane's GDS passes
     - +0.113
     - 0.000
     - +0.052
     - 0
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 450,575
     - e69d948
   * - release-13b (top sign-off)
     - jinjar_ppp
     - release-13's top layout (its stages marked as made, since the lane's new views differ only in the area line), GDS merged with release-13b's lane; whole ``signoff run --record``: SIGNOFF PASS, 30 passed (record written, not compared); register skew 0.399 ns, port skew 0.219 ns, 214.6 mW, IR drop 0.613%; own checks pass but for the flat clock skew (0.794 ns at slow against 0.7 ns); stricter antennas pass at both levels; ``make views``: views agree, model against flat 6 of 6
     - +0.233
     - 0.000
     - +0.035
     - not read
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 608,140
     - e69d948
   * - release-14 (top sign-off)
     - jinjar_ppp
     - top of 73967fc from synthesis, 12 threads, release-13b's lane marked as made; clock taps stage with the skew window (estimate 0.780 to 0.584 ns); whole ``signoff run --record``: SIGNOFF FAIL, 28 passed, ``parasitics`` (``spare_25_830_low`` split by the extraction) and ``levels`` (the lane's report older than the top's RTL) failed; register skew 0.386 ns, port skew 0.172 ns, 216.7 mW, IR drop 0.605%; own checks: flat clock skew 0.629 ns passes, flat timing fails its parasitics item on the same net, stricter antennas fail at 225.1 (``u_fifo/u_fifo_lo/u_macro`` ``A_ADDR[6]``), the rest pass
     - +0.404
     - 0.000
     - +0.039
     - not read
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 611,723
     - 73967fc
   * - release-14b (lane sign-off)
     - ppp_lane
     - release-13b's lane, its stages marked as made; whole ``signoff run`` again at a5fff3b, because the lane's bench reads the top's RTL and cases: SIGNOFF PASS, 30 passed, port skew 0.050 ns, 44.71 mW
     - +0.113
     - 0.000
     - +0.052
     - 0
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 450,575
     - a5fff3b
   * - release-14b (top sign-off)
     - jinjar_ppp
     - release-14 with the top stages ``split_nets`` (``spare_25_830_low`` routed again) and ``macro_antenna`` (one diode at ``u_fifo/u_fifo_lo/u_macro`` ``A_ADDR[6]``) at 8 threads; whole ``signoff run --record``: SIGNOFF PASS, 30 passed (record written, not compared); register skew 0.386 ns, port skew 0.172 ns, 216.7 mW, IR drop 0.605%; every own check passes (flat clock skew 0.629 ns at slow, stricter antennas under 200)
     - +0.404
     - 0.000
     - +0.039
     - not read
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 611,729
     - a5fff3b
   * - release-15 (lane sign-off)
     - ppp_lane
     - new machine, empty build folder, 10 threads; fill inside the abstracts' obstructions; whole ``signoff run``: SIGNOFF PASS, 30 passed, port skew 0.050 ns, 44.71 mW, IR drop 0.078%
     - +0.156
     - 0.000
     - +0.052
     - 0
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 450,523
     - e1566cc
   * - release-15 (top, first sign-off)
     - jinjar_ppp
     - top from synthesis at 12 threads with the merged TopMetal2 straps, release-15's lane; whole ``signoff run --record``: SIGNOFF FAIL, 29 passed, ``electrical`` failed (``u_distributor/g_stream[2].u_stream/beat_word[15]$_DFF_P_/Q`` 300.2 fF against 300 fF); register skew 0.433 ns, port skew 0.195 ns, 216.76 mW, IR drop 0.517%
     - +0.321
     - 0.000
     - +0.045
     - not read
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 611,930
     - e1566cc
   * - release-15 (top sign-off)
     - jinjar_ppp
     - the first top with the limits stage (two rounds, 21 and 2 buffers); whole ``signoff run --record``: SIGNOFF PASS, 30 passed (record written, not compared); register skew 0.432 ns, port skew 0.195 ns, 216.76 mW, IR drop 0.517%; own checks pass but for the stricter antennas (220.2 and 215.6 behind two lane inputs); windows of the kit's decks clean, and failing with the earlier lane fill swapped in (6,633 filler-space markers)
     - +0.321
     - 0.000
     - +0.045
     - not read
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 612,472
     - 916b231
   * - release-16 (lane sign-off)
     - ppp_lane
     - release-15's lane from its antenna stage at 12 threads, gates behind input ports judged layer by layer, two rounds, 16 diodes beside them; whole ``signoff run``: SIGNOFF PASS, 30 passed, port skew 0.050 ns, 44.71 mW, IR drop 0.078%
     - +0.156
     - 0.000
     - +0.052
     - 0
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 450,610
     - 88711fe
   * - release-16 (top sign-off)
     - jinjar_ppp
     - top from its clock tree stage at 12 threads with release-16's lane, the FIFO antenna stage in two rounds; whole ``signoff run --record``: SIGNOFF PASS, 30 passed (record written, not compared); register skew 0.429 ns, port skew 0.184 ns, 216.70 mW, IR drop 0.516%; every own check passes, the stricter antennas among them (release-15: 220.2 and 215.6 behind two lane inputs)
     - +0.215
     - 0.000
     - +0.045
     - not read
     - 0 router markers, 0 antenna nets, DRC and LVS clean
     - 612,870
     - 9870499

Records
-------

Each record is a file of its own in this folder.

- Lane multiplier timing: the lane's multiplier paths and the split into
  registered partial products (lane-place-1 to lane-place-2).
- Top placement: the top's first placement, whose worst paths are the FIFO
  read data into enabled capture flops (top-place-1 to top-place-2).
- CORDIC stages and the cell count: the count at the first synthesis and the
  choice of ``CORDIC_STAGES``.
- Lane channel width: global routing of the lane, and the macro channels
  widened from 60 um to 120 um (lane-route-1 to lane-route-2).
- Lane detailed routing: the lane's detailed routing and the Metal2 adjustment
  for the next run (lane-route-3 to lane-route-4).
- Lane sign-off, first whole run: the misses of lane-signoff-1.
- Top scan chains, Top clock tree and Top global route: the top's scan
  stitching, clock tree and global routing, with the FIFO macros moved
  (top-place-3 to top-grt-6).
- Top logic in the spine: the input stage and record port kept out of the
  margins and channels, twelve ``clk`` chains, and the top's detailed routing
  (top-place-4 to top-drt-1).
- Lane routing round the macro column: Metal4 over the macros, buffers on
  nets across the pair, and the lane's clock skew on the routes
  (lane-route-5 to lane-route-7).
- Density fill of both levels: the fill step and the Activ density.
- Sign-off of both levels, first full pass: lane-signoff-2 and top-signoff-1.
- Routed ECO and post-route timing: the flow's timing made equal to
  sign-off's, and the routed ECO stage on both levels (lane-route-8,
  lane-eco-1, top-eco-1).
- Top grid for static IR drop: the cause of the top's drop and the grid ECO.
- Sign-off of both levels, second pass: lane-signoff-3 and top-signoff-2.
- Top rebuild with the CORDIC reset, the wide grid and the lane's outer band:
  the west channel's overflow, repair before global routing, Metal1 in the
  channels, and checks on the first routed layout (top-grt-8 to top-snap-1).
- Density fill of both levels, section Second fill pattern: lane-signoff-4.
- Lane clock balance: the routed tree's spread, the balance in the routed
  ECO, and the stage of its own (lane-eco-2 to lane-signoff-7).
- Top rebuild with the CORDIC reset, the wide grid and the lane's outer band,
  section Second rebuild: top-grt-10 to top-signoff-4.
- Top input stage at the west edge: the input stage's region and clock
  branch, the reset bound in shift mode, and the third rebuild (top-grt-11
  to top-signoff-5).
- Top spares and lane pin antennas: the spares sized for the routed ECO's
  growth, the antenna stage with the lane inputs' gate and wire areas, and
  the third routed ECO pass, and the delay cells at the lane inputs for
  flat hold (top-grt-12 to top-signoff-7).
- Release run from a clean checkout: ``make signoff`` on an empty build
  folder, the rebuilt lane's sign-off misses and the trial of a second
  routed ECO pass on the lane (release-1).
- Lane channel trees: registers on trunk nets, the subtrees in the bands of
  the macro column, the routed macro taps and the balance tolerance
  (release-2 and lane-channel-1).
- Release run from a clean checkout, sections Second and Third release
  run: release-2 and release-3 at both levels with sign-off and the
  project's checks.
- Closure at the specification's outline: the outline, pins on tracks, the
  FIFO input diodes, the lane's third routed ECO pass and the top's last
  stages (release-9 to release-12c).
- Repairs after RTL freeze: the phase codes, BIST busy through the clear
  sweep, the register handshake around resets and the SPEF copy of the ECO
  stages (release-13), and the diodes beside the lane's SRAM inputs
  (release-13b).
- Lane fill at the open bands and TopMetal2 strap space: the lane's fill
  kept inside its abstracts' obstructions, merged TopMetal2 straps, the
  windows check of the kit's decks and the top's limits stage (release-15).
- Diodes beside the gates behind the lane's inputs: the lane's antenna
  stage judging the gates behind its input ports, the diodes' room, the
  rounds of both antenna stages, and release-16 at both levels.
