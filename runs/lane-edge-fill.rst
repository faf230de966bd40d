Lane fill at the open bands and TopMetal2 strap space
=====================================================

Two faults of release-14b's filled top GDS were not shown by sign-off:

* Metal1 to Metal5 filler closer than 0.42 um to metal (M1Fil.c to
  M5Fil.c), at the lanes' edges beside the channel between the north and
  south lanes, for instance at (63.000, 1434.810) um on Metal1 and
  (100.260, 1391.747) um on Metal3.
* TM2.bR, 5.0 um beside a TopMetal2 line wider than 5.0 um over a parallel
  run of more than 50 um, at 120 places on the die's horizontal centre line
  (y = 1413.24 um), 25.2 um apart from x = 72.60 um on.

Both were repaired (e1566cc), and release-15 lays both levels out again on
a new machine from an empty build folder. Its first top sign-off failed on
one capacitance limit, which a new last routed stage repairs (916b231).

Lane fill in the bands
----------------------

The lane's abstract leaves the 3.15 um bands north and south of the lane's
core open on every layer (Physical design, section Lane views), and the top
routes there. The lane's fill filled every layer up to 1 um from the lane's
outline, so the lane's fill in those bands stood closer than the filler
space to the top's wires. The reported places lie 1.5 to 2.5 um inside the
south edge of lane 0 (y = 1432.62 um) and the north edge of lane 1
(y = 1393.14 um).

``fill.py`` now takes the level's abstracts and fills the lane only inside
the obstructions of both the placed abstract (``ppp_lane.lef``, which the
top is routed against) and the routed one (``views/ppp_lane.lef``), less the
filler space: on release-15's lane both give the rectangle 0 to 1530.72 by
3.15 to 1350.09 um on Metal1 to TopMetal1, so the fill lies within 0.42 to
1530.30 by 3.57 to 1349.67 um on Metal1 to Metal5 and 3.00 to 1527.72 by
6.15 to 1347.09 um on TopMetal1. The lane's fill took 40 s, with Metal1 to
Metal5 at 11.1, 24.1, 22.7, 27.2 and 41.3% of the lane's area and TopMetal1
at 30.1% (fill shapes alone).

TopMetal2 straps
----------------

Every TopMetal1 strap of the lanes and of the spine grid gets a TopMetal2
strap over it, widened to 6 um where the other rail leaves 5 um. The spine
grid's straps start 12.6 um from the top's core edge at 4.8 um and the west
lanes' pins 12.6 um from the lane's core edge at 64.8 um, so in the margins
and the channel each west-lane pin has a spine strap of the same rail 9.6 um
west of it. Their two 6 um TopMetal2 straps stood 3.6 um apart over the
whole height, for instance 64.8 to 70.8 um and 74.4 to 80.4 um, whose gap's
centre is the reported x = 72.60 um; only straps that overlapped were merged.
``pdn_top.tcl`` now merges straps of one rail less than 5 um apart. On
release-15's floorplan the top has 146 TopMetal2 straps after merging, 4.5
to 16.8 um wide (64.8 to 80.4 um is one of them), and the closest pair,
4.5 um wide each, is 4.96 um apart, under TM2.bR's width.

The kit's deck runs TM2.bR as the separation of TopMetal2 from its own wide
part with KLayout's default shielding. On the check's test layout, two 6 um
lines 160 um long and 3.6 um apart, the kit's main deck gave no TM2.bR
marker, in deep, flat and tiling mode; the same rule without shielding
(``transparent``) gave the pair. The project's windows check therefore runs
TM2.bR without shielding over the whole top.

Windows check
-------------

``deck_windows.py`` (Project checks, section The kit's decks on windows)
was first run with 60 um windows held by hierarchy on release-15's filled
lane placed alone in a top cell: the decks reported markers in the cut
cells' own coordinates, so those made by the cut could not be told apart,
and the extra deck took 34 minutes on 0.5 mm2 at 2 threads. With windows
of 15 um to either side of each edge, flattened, on the same layout, both
decks ran in 3 minutes (0.086 mm2, 4 threads) and reported no counted
marker.

Release-15
----------

The machine was new, and the build folder (a link to a folder under
/var/cache) was empty. The lane was built at FLOW_CORES = 10; its stages
up to the unfilled stream ran at 2706a74, whose lane scripts e1566cc does
not change, and took 42 minutes (detailed route 626 s, three routed ECO
passes, the second and third not needed). Its first fill stopped, because
the running make had read the rule without the abstracts; the fill ran
again with them at e1566cc. The placed lane's views were written at 4
threads, and the top's synthesis and floorplan ran at 12 threads while the
lane was routed, since neither reads the lane's routed views. The top then
ran from placement at 12 threads once the routed lane's views existed
(detailed route 27 minutes). The top's make, started while the lane's fill
ran, filled the lane again; the file is the same (sha256 36f4d9b2...).

Lane sign-off (``signoff run``, 12 minutes): SIGNOFF PASS, 30 passed, setup
+0.156 ns, hold +0.052 ns, port skew 0.050 ns, 44.71 mW, IR drop 0.078%,
DRC and LVS clean.

Limits after routing
--------------------

The top's first ``signoff run --record`` on release-15, before the limits
stage, failed one check of 30:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
           u_distributor/g_stream[2].u_stream/beat_word[15]$_DFF_P_/Q 300.2 fF (at most 300)

(the same pin in ``shift`` and ``bist``). Its other checks passed, DRC and
LVS among them: setup +0.321 ns, hold +0.045 ns, 216.76 mW, IR drop 0.517%.
The routed ECO passes had read that net under the limit. The stage
``top_eco_limits`` (Physical design, section Limits after routing) was
tried three ways on the same database (``5_10_macro_antenna.odb``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Repair
     - Result
   * - one round, capacitance times 1.05
     - 11 buffers (10 nets and one FIFO SRAM address input over its slew
       limit); after routing, two flop outputs over at 1.05,
       ``u_input_stage/channel[53]`` at 0.62 pF against 0.6 pF and
       ``u_distributor/g_stream[2].u_stream/beat_word[1]`` at 0.30 pF; the
       routing session's antenna repair put 16 diodes on each of two FIFO
       capture nets, which then read a fanout of 20 and 21 in the flow
   * - one round, times 1.08
     - 21 buffers; after routing ``u_input_stage/channel[53]`` over at 1.05
       (0.62 pF)
   * - two rounds, times 1.08, checked at 1.05
     - 21 and 2 buffers, no pin over a limit at 1.05 after routing; the
       flow reads setup +0.06 ns and hold +0.18 ns at slow
       (``limits2_route.log``)

The stage runs the third way (916b231; later commits change only its
comments). With it the top's ``signoff run --record`` (at 916b231, 28
minutes at ``-j 8``) passed:

.. code-block:: text

   SIGNOFF PASS jinjar_ppp: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... cell_area_um2=6.1247e+05 wire_length_um=2.6804e+06 power_mw=216.76 period_ns=8.333
     setup_slack_ns=0.32083 hold_slack_ns=0.045145 ...

Register skew 0.432 ns, port skew 0.195 ns, mean latency 3.148 ns, IR drop
0.517% (VDD), 0 router markers, DRC and LVS clean; ``drc`` notes the lanes
and the FIFO SRAMs as black boxes, not checked inside, and that the extra
rules were not run. runs/signoff.csv was written from this run.

Project checks on release-15
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - floorplan check
     - pass, 11 of 11 items, no unmatched name in 51 stage logs
   * - flat timing
     - pass, 22 of 22: setup +0.180 ns at slow (``func``, ``bist``),
       +1.086 ns (``shift``); hold +0.183 ns at slow and +0.045 ns at fast;
       no partially annotated driver
   * - flat clocks
     - pass, 10 of 10: ``clk`` skew 0.633 ns at slow from
       ``u_fifo/u_fifo_lo/u_macro/A_BIST_CLK`` to
       ``u_engine/u_moments/u_isqrt/gen_step[5].payload_out[28]$_DFF_P_/CLK``,
       insertion 3.561 ns; 0.291 ns and 1.545 ns at fast
   * - checklist
     - pass, 20 of 20
   * - combined IR drop
     - pass: 0.744% (VDD) and 0.698% (VSS) at 1.25 times the workload
   * - scan shift
     - pass: the lane's 8 chains and the top's 45
   * - four-state run
     - pass: 36 outputs
   * - kit's decks on windows
     - pass: TM2.bR without shielding finds no place on the whole top; 16
       windows of 0.692 mm2 along the lanes' edges, no counted marker of
       the main or the extra deck (about 25 minutes at 4 threads)
   * - stricter antennas
     - fail: four gate polygons at 220.2 and 215.6 (Metal3), the inputs of
       ``hold9519`` behind ``u_lane0`` ``cfg_prt_short[0]`` and ``hold9529``
       behind ``u_lane1`` ``cfg_prt_short[4]``, delay cells of the lane's
       routed ECO on input nets that also hold the diodes
       ``input_antenna_117`` and ``input_antenna_122``, placed earlier beside
       the input buffers; not repaired

``make views`` on release-15 (its make began at 916b231's flow with the
records being written) passed: views agree 13 of 13, model against flat 6
of 6, the largest difference +0.685 ns at ``rp_rdata[29]`` hold at slow with
derates. It renewed the integration notes' pin, tap current and model
tables.

The windows check was also run on a copy of release-15's top GDS whose lane
carries the earlier fill, written by ``tests/cases/own/deck_windows/swap_lane_fill.py``
from a lane filled by ``fill.py`` of 2706a74. It failed, with the markers
at the places reported for release-14b:

.. code-block:: text

   main M1Fil.c: 28 at (707.352, 1391.411); (1577.060, 1390.710); (1574.220, 1390.710) and more
   main M2Fil.c: 55 at (101.351, 1391.750); (101.043, 1391.599); (100.590, 1391.727) and more
   main M3Fil.c: 4511 at (1515.000, 1390.940); (1517.200, 1390.940); (2608.200, 1391.750) and more
   main M4Fil.c: 46 at (66.888, 1435.017); (102.240, 1391.128); (100.320, 1391.128) and more
   main M5Fil.c: 1993 at (1510.320, 1390.720); (1510.320, 1391.750); (2957.520, 1390.720) and more
   FAIL main: 6633 markers of 5 rules of the kit's ihp-sg13g2.drc in 16 windows (0.692 mm2)

The extra deck found no counted marker on that copy either: it holds no
filler-to-metal rule.

The kit's ``sg13g2_maximal.drc`` was also run once by hand on release-15's
whole filled top GDS, lanes included (``klayout -b -r sg13g2_maximal.drc``
with its default switches, 8 threads, deep mode): ``Number of DRC errors
for maximum rule set: 0``, in 5,495 s.
