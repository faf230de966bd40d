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

Records
-------

- ``lane-timing.rst``: the lane's multiplier paths and the split into
  registered partial products (lane-place-1 to lane-place-2).
- ``top-place.rst``: the top's first placement, whose worst paths are the FIFO
  read data into enabled capture flops.
- ``cordic-stages.rst``: the cell count at the first synthesis and the choice
  of ``CORDIC_STAGES``.
