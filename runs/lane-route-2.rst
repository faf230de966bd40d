Lane routing round the macro column
===================================

The first lane route (lane-route-4) left 906 Metal4 shorts over ``u_acc_a``
and ``u_acc_b``. The router had taken nets from one channel to the other
through the narrow Metal4 gaps between the macros' supply pins. This round
closed that way and changed four more things, each from a report of the
earlier runs.

1. Metal4 is blocked over every macro (``macro_blocked_layers``), so no layer
   crosses the pair from north to south.
2. Metal2 gets a global-route adjustment of 0.6 instead of 0.3, which a trial
   on the old database had shown to cut the overflow from 506 to 113 edges.
3. With the pair closed, four nets whose pins all lie in the west half of the
   column still took the straight way over the pair with overflow::

       Metal4          310648         38798           12.49%             0 /  1 / 217
       Total          1192480        205396           17.22%             6 /  2 / 297

   The congestion report put 217 of them over the pair at x = 0 to 300 um, on
   ``a_word[12]``, ``a_word[13]``, ``term_a_low[1]`` and one repair net. Every
   net whose pins lie on both sides of the pair and more than 400 um west of
   its east end now gets a buffer at that end (51 nets), so that both halves
   have a shortest path round the column. The overflow fell to 68 edges, all
   at the east mouth of the south channel.
4. Hold repair and antenna repair left global routing. In lane-route-5 hold
   repair ran for 25 minutes without finishing a pass, and in lane-route-6 the
   router's incremental update for the diodes was still maze routing after 15
   minutes (a stack sample showed ``repairAntennas`` in ``updateDirtyRoutes``).
   Both now run after detailed routing, hold in the new ``route_eco`` stage on
   extracted parasitics.
5. A clock retap after global routing was tried and dropped. Moving 52 late
   leaf buffers to nearby tree nets left the estimated setup skew at 1.90 ns
   against 1.91 ns, because whole subtrees south of the column are late, not
   single leaves.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-4 (58f2022)
     - lane-route-7
   * - Global-route overflow (edges)
     - 506
     - 68
   * - Global route run time (8 threads)
     - 7 min 47 s (4 threads)
     - 12 min 9 s
   * - Detailed-route markers after iterations 0, 1, 2, 3
     - 13,375, 5,800, stopped
     - 7,726, 2,205, 2,006, 31
   * - Markers at the end of detailed routing
     - 1,297
     - 6 (Metal5 shorts)
   * - Nets over the antenna ratio after detailed routing
     - 127
     - 0
   * - Detailed route run time (8 threads)
     - 32 min (4 threads, 4 iterations)
     - 81 min, of which 35 min to the end of the iterations and the rest in
       two antenna rounds

Clock skew
----------

The clock tree is built on placement estimates, which take a wire straight
over a macro. Once the wires go round the column, the registers south of it
and in the south channel are late. On the global routes the registers'
arrivals spread from 1.69 to 3.21 ns at the slow corner (mean 2.19 ns), with
groups at 1.8, 2.3, 2.7 and 3.2 ns. At the tree stage they spread from 1.91 to
2.36 ns. This spread is the cause of lane-signoff-1's port-skew miss, and it
stays open in this round: the tree must be built with the column's detours
known, for example from regional trunks that are routed round the column.
