Top logic in the spine
======================

In top-grt-2 to top-grt-6 the worst paths of ``jinjar_ppp`` started or ended
on the input stage, which the placer had put in the west margin next to the
``bf*`` pins. Its clock branch ran down the 40 um west channel, whose mouth is
crowded with the beamformer nets, and the router detoured it (record "Top
global route"). Setup was -7.34 ns after global routing, and hold repair did
not finish.

The fix keeps the clock out of the channels. Soft placement blockages now cover
everything west and east of the spine, so the input stage and the record port
are placed in the spine, and only their data nets cross the margins and the
channels, buffered by repair. The placer still legalised 20 flops into the
channels (15 west, 5 east, all ``u_input_stage`` edge and hold registers), so
the scan stage moves every flop outside the spine to the nearest spine edge
before stitching::

    scan: 20 flops moved from the channels to the spine

The same runs took the top to 45 scan ports, twelve ``clk`` chains of 372 to
383 flops and the ``reg_clk`` chain of 71, and the flow's own SDC mode now
gives ``test_mode`` and ``scan_en`` the shift period into the ``reg_clk``
registers instead of the one-period ``clk`` bound (record "Top clock tree").
Hold repair was moved from global routing to the routed ECO stage, because it
had not finished a pass in 25 minutes on either level.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-grt-6 (a4a21ab's parent)
     - top-grt-7 (a4a21ab)
   * - Flops west / east of the spine after placement
     - 597 late flops in the west margin
     - 15 / 5, moved to the spine
   * - Register clock arrival, mean and latest (slow)
     - 3.78 ns, 4.78 ns
     - 3.08 ns, 3.67 ns
   * - Lanes' registers with the view's insertion (slow)
     - 3.60 to 3.88 ns
     - 3.08 to 3.33 ns
   * - Setup WNS after global route, before repair (``flow``)
     - -7.34 ns
     - -4.03 ns
   * - Setup WNS after repair (``flow``)
     - -0.64 ns
     - +0.06 ns
   * - Hold WNS before the routed ECO (``flow``, fast)
     - -4.32 ns
     - -0.05 ns
   * - Global-route overflow
     - 0
     - 0
   * - Global route run time (4 threads)
     - stopped after 26 min
     - 5 min 37 s

The lane views in these runs are those of the previous routed lane
(lane-route-4), so the lanes' insertion is an estimate until the top is timed
with the views of the lane that is signed off.

Detailed routing (top-drt-1, 6 threads) reached zero markers after five
iterations in 30 minutes (19,911 markers after the first pass, 7,269 after the
second, mostly Metal2 shorts and spacing). Each antenna round then inserts
diodes and routes again.
