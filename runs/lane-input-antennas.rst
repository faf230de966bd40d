Diodes beside the gates behind the lane's inputs
================================================

Release-15's top GDS failed the project's stricter antenna check, which
release-14b's had passed. Release-16 lays both levels out again with the
lane's antenna stage judging every gate behind a lane input port.

The miss on release-15
----------------------

``check-antenna-strict`` (Project checks, section Antennas with the diode
below the layer) on release-15's filled top GDS, with the lanes merged,
failed on four gate polygons, first at Metal3: the inputs of ``hold9519``,
behind ``u_lane0`` input ``cfg_prt_short[0]``, at 220.2, and of
``hold9529``, behind ``u_lane1`` input ``cfg_prt_short[4]``, at 215.6,
against 200. Sign-off's antenna check and the router's check passed them,
since they count a diode joined through any layer.

Both are delay cells of ``sg13g2_dlygate4sd3_1`` that the lane's routed ECO
put between the input port and its input buffer. The lane's decap and spare
stage, before routing, had put a diode beside each gate that an input port
drove then, the input buffers; the diodes of those two ports
(``input_antenna_117`` and ``input_antenna_122``) stayed on the port nets
beside the buffers, 55.2 and 49.6 um from the delay cells. In
``cfg_prt_short[0]``'s routed net the delay cell's input reaches the port
pin on Metal2 and Metal3, and the diode only through a Metal4 jog. On
release-15's routed lane, 125 of the 254 input ports other than ``clk``
drive such a delay cell, and 132 gates behind ports had no diode whose
origin lay within 10 um of the gate's.

Repair
------

The lane's ``macro_antenna`` stage (Physical design, section Macro input
antennas) now judges the gates behind the lane's input ports too
(88711fe). A port's pin stands for the top's wire beyond it: where the part
of the net that the layers up to one metal join to a gate reaches the pin
with no diode, the gate is reported at that metal with the ratio ``port``.
The stage's judgement on release-15's routed lane (``5_7_macro_antenna.odb``)
gave 14 gates, all at Metal3 or Metal4: nine delay cells, ``hold9519`` and
``hold9529`` among them, and five input buffers whose first-stage diodes
join only above the pin's layer.

Five ways of placing the diodes were tried on release-15's
``5_6_eco3.odb``:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Placement
     - Result
   * - at the gate, legalised by ``detailed_placement`` with every other
       cell locked
     - diodes 23 to 62 um from their gates (the rows near the inputs are
       full); its routing was stopped
   * - on the site grid beside the gate, the cells in the row pushed aside;
       flops, clock drivers and the spares held
     - 14 diodes 0 to 7.56 um from their gates; routed once by hand, after
       which the check found three other gates reaching their port
       (``hold9379``, ``hold9378``, ``input2620``), whose cells had not
       moved: the router had routed their nets again
   * - the same, flops and spares movable, the cells on the judged port
       nets held, in rounds
     - the first round left three gates (``hold9385``, ``hold9463``,
       ``input2631``); the second found no room within 10 um of
       ``hold9385``
   * - the same, with a diode also for every gate behind a port that had
       none within 8 um
     - 116 gates lacking one in the first pass; no room for the eleventh
       (``hold9478``) within 10 um of displacement; not pursued
   * - beside the gate, every cell but clock drivers, fixed cells and macros
       movable, in rounds (the stage as committed)
     - first round: 14 diodes 0 to 7.56 um from their gates, 1 to 10 cells
       moved by 0.96 to 7.2 um in all for each; the check after routing
       found ``hold9385`` (``cfg_coef1_1[4]``); the second round put a diode
       3.78 um from it, and the check then found no gate left

Release-16
----------

The build folder held release-15, and the checkout was new, so every file
of the checkout was first given one date earlier than the build folder's
stages by hand (the stages after the floorplan follow dates, not content),
and the changed scripts a later one. The lane ran from its ``macro_antenna``
stage at 88711fe, at FLOW_CORES = 12: two rounds (routing 157 s and
211 s), 16 diodes beside gates behind ports (14 in the first round, one
for ``hold9385`` in the second) and the six beside the histogram and
accumulator SRAM inputs that release-15 had too; no router marker and no
antenna net by the router's check, and the flow read setup +0.16 ns and
hold +0.18 ns at slow after routing. The lane's cell area grew by 87 um2 to
450,610 um2.

The top then ran from its clock tree stage at 88711fe at 12 threads, since
the lane's routed views had changed (detailed route 1,367 s; the second routed ECO pass ran, for 11 limit
violations that the first left, and the third was not needed). Its FIFO antenna stage, then a
single round, stopped the build: its first round had put diodes at
``A_DIN[11]``, ``A_DIN[6]`` and ``A_ADDR[6]`` of ``u_fifo/u_fifo_lo/u_macro``,
and the routing took ``A_ADDR[6]`` down 115 um of Metal2 to a Metal3 jog,
with both its diodes joined only through Metal3, so the check read 190.1 at
Metal2 against the stage's 160. In release-15 the same pin's route had left
Metal2 after 1.4 um. The top's stage now runs in up to three rounds as the
lane's (9870499), and ``.DELETE_ON_ERROR`` removes a failed stage's
database, which the failed recipe had left in place for the next make. The
second make ran from that stage: the second round put one more diode at
``A_ADDR[6]``, and its routing left no pin. The limits stage put 27 and 1
buffers.

Lane ``signoff run`` (at ``-j 3`` beside the top's flow, 14 minutes):

.. code-block:: text

   SIGNOFF PASS ppp_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.156 ns, hold +0.052 ns, port skew 0.050 ns, 44.71 mW, IR drop
0.078% (VDD) and 0.073% (VSS), DRC and LVS clean, the record check compared
and passed.

Top ``signoff run --record`` (at ``-j 6``, 29 minutes, beside the two GDS
checks below):

.. code-block:: text

   SIGNOFF PASS jinjar_ppp: 30 passed; not applicable: frozen, rebuilt, faults, record
   figures: ... cell_area_um2=6.1287e+05 wire_length_um=2.683e+06 power_mw=216.7 period_ns=8.333
     setup_slack_ns=0.21494 hold_slack_ns=0.045106 ...

Register skew 0.429 ns, port skew 0.184 ns, mean latency 3.134 ns, IR drop
0.516% (VDD) and 0.484% (VSS), 0 router markers, DRC and LVS clean.
runs/signoff.csv was written from this run.

Project checks on release-16
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - stricter antennas
     - pass: no gate polygon over the kit's limits with a diode counted only
       below the layer checked (17 minutes at 4 threads); on release-15's
       GDS the same check failed with four gate polygons at 220.2 and 215.6
       (section The miss on release-15)
   * - kit's decks on windows
     - pass: TM2.bR without shielding finds no place on the whole top; 16
       windows of 0.692 mm2, no counted marker of the main or the extra deck
       (25 minutes at 4 threads)
   * - floorplan check
     - pass, 11 of 11 items, no unmatched name in 63 stage logs
   * - checklist
     - pass, 20 of 20: decap 3.38% (lane) and 3.06% (top), spares 2.08%
       and 2.03%, lane utilisation 52.1%
   * - flat timing
     - pass, 22 of 22: setup +0.180 ns at slow (``func``, ``bist``),
       +1.178 ns (``shift``); hold +0.175 ns at slow and +0.053 ns at fast;
       test ports at the shift period setup +23.124 ns, hold +0.855 ns at
       slow; no partially annotated driver
   * - flat clocks
     - pass, 10 of 10: ``clk`` skew 0.629 ns at slow from
       ``u_fifo/u_fifo_hi/u_macro/B_CLK`` to
       ``u_engine/u_moments/u_isqrt/gen_step[5].payload_out[28]$_DFF_P_/CLK``,
       insertion 3.547 ns; 0.300 ns and 1.543 ns at fast
   * - combined IR drop
     - pass: 0.743% (VDD) and 0.697% (VSS) at 1.25 times the workload
   * - scan shift
     - pass: the lane's 8 chains and the top's 45
   * - four-state run
     - pass: 36 outputs

``make views`` on release-16 passed: views agree 13 of 13, model against flat 6 of
6, the largest difference +0.689 ns at ``rp_rdata[18]`` hold at slow with
derates. It renewed the integration notes' pin, tap current and model
tables.

Not run on release-16: the kit's extra deck on the whole filled top (run
once by hand on release-15), and any flow step from an empty build folder.
