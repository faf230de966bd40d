Lane detailed routing
=====================

Detailed routing started from ``5_1_grt.odb`` of lane-route-2, with 506
overflowing global-route edges left, setup slack +0.010 ns and hold slack
+0.060 ns at global route, and 128 nets over the antenna ratio. The first
run (lane-route-3) was set to 15 iterations and one antenna round. Its
iterations took about ten minutes each on 4 threads and left thousands of
markers, most of them on Metal2:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
     - Metal2 shorts
     - Metal2 spacing
     - Metal4 shorts
   * - 0
     - 13,375
     - 3,578
     - 3,114
     - 1,057
   * - 1
     - 5,800
     - 2,229
     - 2,161
     - 793

At this rate the run would not have ended inside the time set for this work,
so it was stopped in its third iteration. The run that gave the database
(lane-route-4) has 3 iterations and no antenna round after detailed routing.

The Metal2 markers lie at the cells' pins. The global router was given only
0.3 of Metal2 as adjustment, to keep room for the channel mouths, and so
planned more Metal2 wire near the pins than the detailed router can place.
Now that the channels are 120 um wide, the mouths need Metal3 and Metal5
rather than Metal2. A global route of the same ``5_0_decap_spares.odb`` with
0.6 on Metal2 (0.15, 0.1 and 0.1 above) was run while lane-route-4 routed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Metal2 at 0.3
     - Metal2 at 0.6
   * - Overflow (edges)
     - 506
     - 113
   * - Metal2 demand
     - 63,188
     - 42,562
   * - Metal4 demand
     - 17,992
     - 38,419
   * - WNS, hold before repair (ns)
     - -0.67, -0.32
     - -0.73, -0.38
   * - Global route run time
     - 5 min 41 s
     - 2 min 43 s

The next run should take 0.6 on Metal2. It was not carried through repair
and detailed routing here.
