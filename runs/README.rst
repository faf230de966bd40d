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
