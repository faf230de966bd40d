Top global route
================

The first global route of ``jinjar_ppp`` (top-grt-1) started from the clock
tree of top-cts-1, with the FIFO macros 120 um north and south of the die
centre and 8 um west of the east lanes. It had not left the router's overflow
iterations after 35 minutes and was stopped. A second run with lower layer
adjustments (Metal2 0.15, Metal3 0.1, Metal4 and Metal5 0.05, TopMetal1 0) was
stopped in the same state. A probe with ten iterations and
``-allow_congestion`` on the second run's database reported::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          377787        110941           29.37%             1 /  3 / 442
    Metal3          518448        128952           24.87%             6 /  1 / 2752
    Metal5          599340         77170           12.88%             7 /  2 / 1030
    Total          2028890        405227           19.97%            16 / 14 / 4558

Usage is low overall, so the overflow is local. Sorting the congestion report
by region put 3,318 of the 4,558 overflows inside the lanes, on cells whose
capacity is 0 because the lane abstract obstructs every layer, and most of
them within 400 um of the spine and within 400 um of the die centre. That is
where the east lanes have their ports. A lane's ports lie on its spine edge up
to 390 um from the die centre, and the FIFO macros stood with their backs 8 um
from that edge over 270 um of each east lane's port span. Those pins could
only leave through the 8 um slot, and the router pushed the rest through the
lanes.

The FIFO macros were moved away from the centre (``hub_half_height`` 450 um in
place of 120 um), which clears the port spans with 60 um to spare, and the top
was placed again (top-place-3, setup met at the slow corner, worst slack
+0.24 ns on ``clk``). A probe on the placed database gave 584 overflows after
ten iterations, most of them at the east mouth of the west channel, where the
input stage's nets enter the spine between the two west lanes' port spans.
The full global route (top-grt-2, after top-cts-3) then ended without
overflow after 30 extra iterations in 3 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          315580        107364           34.02%             0 /  0 /  0
    Metal3          483807        135701           28.05%             0 /  0 /  0
    Metal4          407982         98758           24.21%             0 /  0 /  0
    Metal5          564179         44387            7.87%             0 /  0 /  0
    TopMetal1          65115          3884            5.96%             0 /  0 /  0
    Total          1836663        390094           21.24%             0 /  0 /  0

Timing on the routed parasitics was far off (worst slack -3.89 ns setup,
-4.03 ns hold, ``flow`` mode). The worst paths all start or end on the input
stage, whose clock branch runs from ``clkbuf_6_5_0_clk_regs`` in the spine to a
repair buffer (``wire13208``) in the middle of the west channel and on to six
leaf buffers in the west margin. The router detoured that branch around the
congested channel mouth::

     2    0.85    0.08    0.15    3.33 ^ clkbuf_6_5_0_clk_regs/X (sg13g2_buf_16)
     6    0.20    0.25    3.55    6.89 ^ wire13208/X (sg13g2_buf_16)

Keeping clock nets on Metal4 and above (top-grt-3) made it worse (-8.12 ns),
and was dropped. Splitting clock wires longer than 300 um after the tree
(top-cts-4, 115 buffers on 49 nets) did not cure it either (top-grt-4, -7.34 ns
setup and -4.32 ns hold after global routing).

In top-grt-2 to top-grt-4 the stage stopped at the first ``repair_design``
after global routing with::

    [ERROR EST-0104] inconsistent parasitics state

The same sequence in a separate session that read the saved
``5_0_decap_spares.odb`` ran ``repair_design`` to its end (96 buffers in 70
nets). Opening the incremental route ahead of ``repair_design`` (top-grt-3)
did not avoid the error, so decap and spares became a stage of their own and
global routing reads their database afresh. That run (top-grt-5) repaired 46
slew and 58 capacitance violations with 104 buffers, most of them on data nets
of the distributor and the spine that cross the west channel (slews up to
11.8 ns against a limit of 2.51 ns), and then stopped in legalisation::

    [INFO RSZ-0038] Inserted 104 buffers in 71 nets.
    [ERROR DPL-0036] Detailed placement failed.

Repair buffers along those nets land over the lanes, further from a row than
the default displacement allows. The next run (top-grt-6) lets legalisation
move a cell up to 1,000 um after repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-grt-1 (probe)
     - top-grt-2
     - top-grt-3
     - top-grt-4
     - top-grt-6
   * - FIFO macro offset from the centre (um)
     - 120
     - 450
     - 450
     - 450
     - 450
   * - Clock tree
     - top-cts-2
     - top-cts-3
     - top-cts-3
     - top-cts-4
     - top-cts-4
   * - Overflow, total
     - 4,558
     - 0
     - 0
     - 0
     - 0
   * - Setup WNS after global route, ``flow`` (ns)
     - not run
     - -3.89
     - -8.12
     - -7.34
     - -7.34
   * - Setup WNS after ``repair_design``, ``flow`` (ns)
     - not run
     - stopped
     - stopped
     - stopped
     - -0.78
   * - Setup WNS after ``repair_timing``, ``flow`` (ns)
     - not run
     - stopped
     - stopped
     - stopped
     - -0.64 (65 endpoints)
   * - Hold WNS after global route, ``flow`` (ns)
     - not run
     - -4.03
     - -1.12
     - -4.32
     - -4.32

In top-grt-6 the remaining setup misses are the ``test_mode`` paths into the
``reg_clk`` registers described in the clock tree record.

Hold repair in top-grt-6 found 359 endpoints and had not finished after
about 14 minutes (26 minutes for the whole stage), so the run was stopped and
saved no database. Not run: antenna repair, detailed routing, fill and the
GDS. The ``func`` and ``shift`` modes were not timed on routed parasitics.
