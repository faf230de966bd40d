Top input stage at the west edge
================================

Cause
-----

Up to top-signoff-4 the input stage stood in the spine, so the 144 raw
beamformer nets crossed the 40 um west channel from the ``bf*`` pins. With
about 171 nets in the channel, some input-stage nets went round a lane after
routing, and each routed ECO pass routed its own new nets round a lane again:
top-signoff-4 missed setup by 0.784 ns at slow on two input-stage endpoints
(``bf2_q[8]`` into ``u_input_stage/edge_q[40]``, and ``edge_q[33]``), with one
slew miss on the same net. The architecture plan puts the input stage at the
west edge, so that only its two-beat bus of 4 x 20 bits crosses the channel,
with a clock branch of its own. The input stage had been moved into the spine
in top-grt-7 (record "Top logic in the spine"), because its clock branch then
ran down the crowded channel and was detoured.

Third rebuild (commits a47e6c4 and a3d4a2e), top from its floorplan, 12
threads, against the views of the signed-off lane (lane-eco-4).

Placement
---------

The floorplan opens a region of 51.2 x 1000 um in the west margin about the
die's centre line (``top_input_region.tcl``), and placement puts the input
stage there after global placement. A fence region does not serve: the
global placer counted the lanes' whole area into the region's (utilisation
-0.27%) and diverged at its first iteration (GPL-0304), and with the rest of
the core blocked and every other cell held it found a negative free area.
So the stage's own step moves each input-stage cell and each west port buffer
(1,144 cells) to the mean of its pins' other ends for fifty rounds, held
inside the region, and then sets them onto the region's rows in y order.

A first spreading dealt the cells onto the rows in rank order with an equal
share on each row. It stretched them over the whole region, with the channel
flops between y = 895 and 1890 um, and global routing then took 14 channel
nets and two ``scan_en`` nets north along the margin, across the north margin
and back through the channel from the spine, about 5.5 mm each; setup on
global-route parasitics was -1.82 ns in ``func`` on those nets (-5.20 ns in
the flow's own mode). The spreading now fills each row to at
most 65% and keeps each cell as near to its place as the room allows (the
one-row clustering of the Abacus legaliser on the rows laid end to end): the
channel flops then lie between y = 1043 and 1814 um.

Clock branch
------------

With the input stage's flops among the tree's sinks, the tree builder centred
the register tree in the west channel (its root at x = 1040 um) and ran every
spine branch from there; the input stage was clocked at 4.97 to 5.49 ns
against a register mean of 4.28 ns at slow, past the insertion limit. The
tree stage now takes the 288 flops off the tree and builds their branch after
it: 36 ``sg13g2_buf_8`` leaves and 5 ``sg13g2_buf_16`` above them in the
margin, a root buffer, a trunk of six segments of at most 300 um along the
middle of the channel, and a tap buffer at the spine's west edge hung on the
tree net that brings the flops to the registers' mean arrival.

.. list-table:: Clock arrival at slow after the tree stage, placement estimates
   :header-rows: 1

   * - Figure
     - input stage on the tree
     - own branch
   * - Input stage flops
     - 4.97 to 5.49 ns
     - 4.20 to 4.24 ns
   * - Registers' mean arrival
     - 4.28 ns
     - 4.24 ns
   * - Latest register or macro
     - 5.49 ns
     - 4.66 ns
   * - Lane clock pins
     - 1.49 to 1.68 ns
     - 1.58 to 1.77 ns
   * - FIFO macro clock lead
     - 0.41 to 0.43 ns
     - 0.42 to 0.44 ns

Global route (top-grt-11)
-------------------------

No overflow. No channel net detours: the guides cross x = 300 um in the
channel with 105 nets and x = 1550 um with 156 (top-grt-10: 171 at 300 um).
Setup on global-route parasitics is +0.16 ns in ``func`` (a probe with the
sign-off mode's SDC) and -0.46 ns in the flow's own mode, on paths from
``scan_en``, which sign-off holds by case analysis. The antenna repair took
four rounds (315, 39, 5 and 1 violations; 312 jumpers and 57 diodes).

Reset bound in shift mode
-------------------------

The flat timing of lane-signoff-7 and top-signoff-4 missed the reset ports'
bound of 8.333 ns by 0.404 ns in shift mode, from ``rst_n`` through the reset
synchroniser's bypass to lane reset pins. In shift mode the synchronisers are
bypassed and the clk period is the 40 ns shift period, between whose edges
the tester changes ``rst_n``. The bound is now the clk period of the mode.

Detailed route and routed ECO
-----------------------------

Detailed routing (top-drt-5) took 44 minutes at 12 threads and ended with
0 router markers and 0 antenna nets, so no antenna round was needed
(top-drt-4: 96 minutes at 10 threads with two rounds).

The FIFO clock ECO and the first routed ECO pass (top-eco-6) repaired setup
from -0.13 ns to +0.18 ns on estimates for the changed nets, in the flow's own
mode. After routing it read -0.14 ns, with 5 slew and 9 capacitance misses,
most on the input stage's channel nets, and three antenna rounds left one
antenna net. The second pass, which make now runs only when the first leaves
such misses (``route_eco_clean.py``), repaired them on routed parasitics:
after routing it read +0.13 ns, hold +0.18 ns at slow, no slew, capacitance
or fanout miss and no antenna net (top-eco-7). The two passes took 32 and 30
minutes, most of each in the router's first passes.

Sign-off (top-signoff-5)
------------------------

``signoff run --record`` on the layout of top-eco-7 with the lane of
lane-eco-4 merged, at commit 5b72516, after the two pending rows that
top-signoff-4 had left (slack and electrical) were removed: a first run on
the same layout had failed only on those rows, with nothing under them.
Figures as printed by the run and read from its report.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-4
     - top-signoff-5
   * - Verdict
     - SIGNOFF FAIL, 26 passed
     - SIGNOFF PASS, 30 passed
   * - Setup at slow, every mode
     - -0.784 ns
     - +0.211 ns (``u_reg_handshake/held_addr[2]`` to ``u_reg_file/read_data[7]``)
   * - Hold at fast
     - +0.035 ns
     - +0.034 ns
   * - Slew, capacitance, fanout
     - 1 slew miss
     - none over (worst slew 0.560 ns against 0.595 ns at a FIFO BIST data pin)
   * - Port skew at slow (limit 0.5 ns)
     - 0.430 ns
     - 0.287 ns, 0 of 299 port registers over
   * - Register skew and mean latency at slow
     - 0.776 ns, 4.201 ns
     - 0.852 ns, 4.226 ns
   * - Static IR drop, VDD and VSS (limit 1.0%)
     - 0.514%, 0.433%
     - 0.604%, 0.575%, worst in the west margin
   * - Power (workload, typical)
     - 219.1 mW
     - 218.6 mW
   * - Cell area
     - 601,590 um2
     - 598,182 um2
   * - Wire length
     - 2,907,030 um
     - 2,762,681 um
   * - DRC, LVS, antennas
     - clean
     - clean; 0 router markers

The drop now peaks in the west margin, where the input stage draws its
current far from the supply taps on the north and south edges, through the
margin's one TopMetal1 strap of each rail. The whole run took 64 minutes at
12 jobs; drc finished last.

Own checks (commit 5b72516, on lane-signoff-7 and top-signoff-5)
----------------------------------------------------------------

``make own-checks`` as printed: flat timing PASS in every mode and corner
(setup +0.039 ns at slow in ``func`` and ``bist``, where the lane's own
path binds, +0.211 ns in ``shift``; hold +0.052 ns at slow and +0.005 ns at
fast; top-signoff-4 had -0.869 ns and -0.404 ns); scan shift PASS (8 lane
chains, 45 chains of the top with its lanes); four-state run PASS (36
outputs on RTL and netlist); combined IR drop PASS (0.862% on VDD and
0.832% on VSS at 1.25 times the workload). Not met:

- flat clocks: insertion 4.926 ns at slow (met), skew 1.037 ns at slow
  against 0.7 ns, from the north FIFO macro's clock pins to a late FIFO
  capture flop (1.137 ns on top-signoff-4); 0.561 ns at fast;
- checklist: the top's spares are 1.99% of the logic cells against 2%. The
  spare stage inserted 2.03% of the cell area at the tree stage (48 groups
  of 20 cells); the two routed ECO passes then added repair cells.
