Top rebuild with the CORDIC reset, the wide grid and the lane's outer band
=========================================================================

The top was built again from synthesis, with three changes that the second
sign-off pass asked for (run record "Sign-off of both levels, second pass"):

- the reset of the CORDIC ``z_out`` registers, against the ``rtl`` check's
  random differences (top-signoff-1 and top-signoff-2);
- the lane abstract's obstructions taken west to the lane's edge, against the
  four LVS faults where top wires ran in the 4.8 um band between a lane's core
  and its outline (top-signoff-2);
- the wide TopMetal2 grid (6 um straps, 16 um collector bars, now 14.5 um, 20 um tap pins)
  drawn by the floorplan stage instead of a grid ECO after routing.

The lane's layout was not changed. Its views were written again from the
same routed lane (the layout view with the new obstructions).

West channel
------------

A first global route of this rebuild, before the fixes below, did not
converge in 50 extra iterations (17.5 minutes, 6 threads): 1,503 overflow,
1,199 of it on Metal3 and 233 on Metal2, at the west channel between
``u_lane0`` and ``u_lane1`` and at its east mouth. 1,191 of the 1,490
reported gcells had a capacity of 0: the router had pushed nets into the
lanes' obstructions on either side of the 40 um channel.

The router's guides show 171 nets crossing the channel at x = 300 um (108 on
Metal3, 85 on Metal5; some use both), against about 81 Metal3 and 85 Metal5
tracks left there by the adjustments of 0.15 and 0.1. Metal5 was 8.6% used
over the whole die. Of the 171 nets, 20 were tie nets: the floorplan stage
gives each tie pin a cell of its own, and global placement had left some tie
cells up to 1,000 um from the flop whose reset pin they hold (for example the
tie of ``u_input_stage/edge_q[35]`` at x = 533 um for a flop at x = 1,575 um).

Two changes followed, both in the global route stage:

- every tie cell with one load farther than 50 um is moved onto its load and
  legalised (58 cells moved, largest legalisation move 33 um);
- Metal5 keeps all its tracks (adjustment 0.0 instead of 0.1).

The global route then finished without overflow.

Repair before global routing
----------------------------

The stage used to repair design rules and setup on global-route parasitics.
In this rebuild the resizer then legalised its own changes within its fixed
reach of 500 sites and 100 rows, and stopped on 15 input-stage wire buffers
over ``u_lane0`` (DPL-0036). Repair on placement estimates inside an
incremental global route crashed the router once the stage legalised
(signal 11 in ``GlobalRouter::addDirtyNet``). The stage now repairs on
placement estimates, moves every cell that repair left over a lane or a FIFO
macro to the nearest row (``snap_to_rows``), legalises, and then routes
globally once. Nets that detour round the lanes are repaired on extracted
parasitics by the routed ECO stage.

First routing of the rebuild
----------------------------

With these changes the top was routed (top-drt-2, 12 threads): detailed
routing converged to 0 violations in 52 minutes, antenna rounds found 113,
15, 3 and then 0 nets. The routed ECO then read setup -5.67 ns at slow
before repair and -4.61 ns (TNS -26.3 ns) after routing, with slews up to
8.4 ns on input-stage nets. The router's guides after global routing showed
why: 40 input-stage nets went round a lane, about 3 mm for 1.0 to 1.5 mm of
pin span (for example ``u_input_stage/net11925`` from a buffer in the west
channel at x = 716 um to a gate in the spine at (1746, 1171) um, by the west
and south margins), because the west channel was full on Metal3 and Metal5.
The ECO's repair buffers were timed on placement estimates, and their new
nets went round the lanes in the ECO's global route as well.

Metal1 in the channels
----------------------

The top's signals may now use Metal1 in the two channels between the lanes:
the global route stage and the ECO's global route give Metal1 no capacity
outside them (region adjustments of 1.0), and 20% of its tracks are held
back inside. The channels' rows hold only about 200 cells, so Metal1 adds
tracks to the 81 on Metal3 and 95 on Metal5.

With Metal1 in the channels the global route finished without overflow in
4 minutes (12 threads), with setup at -3.49 ns on global-route parasitics
(was -4.65 ns) and 4 input-stage nets round a lane (was 40). Detailed
routing (top-drt-3, 12 threads) converged to 0 violations in about 35
minutes. Its antenna rounds found 98, 12, 6 and then 0 nets, but the first
round's detailed route had 89 violations after its third iteration and then
spent about an hour in one worker of a guide-tile iteration (a maze search,
seen in the debugger) with one thread busy; the stage took 147 minutes in
all. Each antenna round routes again with up to 64 iterations, which no
stage bounds in time.

Checks on the first routed layout
---------------------------------

The layout of the first routing (top-drt-2 with the routed ECO, from the
flow of commit 8075ef3) was streamed, filled and merged by the flow, and a
whole ``signoff run`` ran on a copy of its synthesised netlist, database and
stream (top-snap-1, 13 cores), to see whether the obstruction, fill and reset
changes did what they were made for. The flow has changed since (Metal1 in
the channels), so this is no sign-off of the current flow's top.

Results of top-snap-1, as printed by the run and read from its reports. Its
verdict is SIGNOFF FAIL, 26 checks passed; failed: drc, slack, electrical and
record; open: levels. The record check failed only because the copied
configuration gave the run another name, which has no row in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - rtl
     - PASS, 7 of 7 (top-signoff-2: 24 random differences in ``z_out``)
   * - lvs
     - PASS, 11 of 11 (top-signoff-2: 4 faults at the lanes' outer edge)
   * - ir
     - PASS: 0.50% on VDD (5.97 mV), 0.41% on VSS, with the grid drawn at the
       floorplan (16 um bars)
   * - clocks, equiv, gatesim, coverage, mutants, crossings, power, routing,
       antenna, grid, macros, structure, sdc
     - PASS
   * - slack
     - FAIL: setup -4.605 ns at slow (25 endpoints) and -0.090 ns at typical,
       all on input-stage nets round a lane; hold met
   * - electrical
     - FAIL: 33 slew and 13 capacitance misses, the slew misses and 9 of the
       capacitance misses on the same input-stage nets; the FIFO macros'
       read data pins (up to 108.7 fF against 64 fF in top-signoff-2) met
       their limit, with the ECO's buffers next to them
   * - drc
     - FAIL, 3 of 4: the front-end and well decks wrote no marker; the
       back-end deck wrote 24 TM1.b markers, where the spine's TopMetal1
       straps begin 0.17 um above the 16 um collector bars (y = 37.0 and
       37.17 um, and the same at the north edge); the density deck passed
       (global Activ 37.34%, GatPoly 16.47%, Metal1 to Metal5 37.35, 38.00,
       39.63, 42.67 and 48.48%, TopMetal1 41.48%, TopMetal2 48.68%, no local
       window under its limit) in 59 minutes for the whole drc check

The collector bars are now 14.5 um wide, so that they end 3 um short of the
straps.

Routed ECO on top-drt-3
-----------------------

The FIFO clock ECO and the routed ECO were started on top-drt-3 by hand with
the stage scripts of this state (13 and 14 threads), outside make, since the
collector bars had changed in the settings. The ECO read setup -1.02 ns at
slow on the extracted routing before repair (top-drt-2: -5.67 ns), buffered
37 nets still over a routed limit, and read -0.14 ns after repair on
estimates for its changed nets; hold was -0.08 ns at fast before hold repair.
Its detailed route was in its third antenna round (2 nets) when this state
was recorded, so top-eco-3 has no figure after routing.

Second rebuild
--------------

The top was built again by make from its floorplan (commits 87a5f5d to
8797ca2, 10 threads), with the 14.5 um collector bars, Metal1 in the
channels, an antenna margin of 30% at global route, hold repaired with the
slow and fast corners loaded, and the routed-limit check on capacitance
read 3% high. Its tree and routed ECO were timed against the views of the
clock-balanced lane of lane-signoff-5; the lane of lane-eco-4 (signed off in
lane-signoff-7) was merged into its stream before sign-off, since only the
lanes' chains and repairs differ, not their pins or obstructions.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Result
   * - top-grt-10
     - Global route with no overflow; setup -3.50 ns, hold -0.09 ns on
       global-route parasitics. Antennas at global route: 292 nets, 281
       jumpers, 63 diodes, none left.
   * - top-drt-4
     - 96 minutes at 10 threads (top-drt-3: 147 at 12): the first route
       took 38.5 minutes, then 94 antenna nets took 129 diodes and a round
       of about 50 minutes, 2 nets a second round; 0 router markers, 0
       antenna nets.
   * - top-eco-4
     - Routed ECO: setup -1.93 ns at slow before repair, 59 nets buffered
       for routed limits, +0.11 ns on estimates after repair; hold -0.25 ns
       before hold repair (10 endpoints, a few left within the margin);
       after routing setup -1.20 ns and hold +0.17 ns at slow (flow's
       extraction), 18 minutes for its route.
   * - top-signoff-3
     - Whole ``signoff run`` on top-eco-4: SIGNOFF FAIL, 23 passed. Setup
       -1.1995 ns at slow on 2 endpoints (``bf2_q[8]`` into
       ``u_input_stage/edge_q[40]``, and ``edge_q[33]``); hold +0.034 ns;
       electrical: 3 slew misses at slow (``edge_q[33]/D`` 3.397 ns against
       2.507 ns), 5 capacitance misses (``u_config_spine/lane_coef0_1[2]``
       651.7 fF against 600 fF), ``u_fifo/u_fifo_lo/u_macro/B_DOUT[31]``
       66.42 fF against 64 fF at typical. power, ir, lvs, drc and levels
       stopped on a missing lane report (the lane's sign-off folder had been
       emptied by an interrupted run) and were run again (top-signoff-3b).
       clocks, equiv, gatesim, rtl, routing, antenna, crossings, mutants,
       coverage and the rest passed; register skew 0.776 ns, port skew
       0.429 ns.
   * - top-signoff-3b
     - ``signoff run --only power,ir,lvs,drc,levels`` on the same layout,
       once the lane's report was in place: power 219.09 mW, IR drop, LVS
       (11 of 11) and levels pass; drc passes its decks (no TM1.b marker
       with the 14.5 um bars, density deck passed) and fails only because
       the pending rows of drc and levels had nothing left to cover; the
       rows were removed.
   * - top-eco-5
     - The routed ECO's four sessions run again on top-eco-4 (by hand, with
       the stage scripts, 4 threads; the flow's rule for it came with commit
       fe43608): setup -1.20 ns before repair, 8 nets buffered for routed
       limits, +0.10 ns on estimates after repair; after routing -0.78 ns
       setup and +0.17 ns hold at slow, one slew miss left
       (``edge_q[33]/D``), 51 minutes for its route with three antenna
       nets.

   * - top-signoff-4
     - Whole ``signoff run`` on top-eco-5 (its final, stream, merge and fill
       made with the flow's commands in a separate build folder, so that
       top-signoff-3b could finish on the first layout): SIGNOFF FAIL, 26
       passed. Setup -0.784 ns at slow on the same 2 endpoints, hold
       +0.035 ns; one slew miss (``edge_q[33]/D`` 2.681 ns against
       2.507 ns), no capacitance miss; DRC clean, LVS clean, IR 0.514% (VDD)
       and 0.433% (VSS), power 219.08 mW, port skew 0.430 ns, register skew
       0.776 ns; drc and levels fail only on the pending rows that
       top-signoff-3b had shown to be covered, since this run's checkout
       predates their removal.

In top-signoff-4 the path from ``bf2_q[8]`` still takes a 0.60 ns hold cell
at the port, ``input4666`` (``sg13g2_buf_1``, 232 fF, 1.10 ns) and a routed-limit
buffer driving 951 fF round a lane (1.24 ns of wire to the register). The
ECO times a net that it changed on its Steiner estimate, which does not see
the detour, so its repair read the path as met (+0.10 ns).

The failing path of top-signoff-3 enters at ``bf2_q[8]`` through a hold
delay cell that the ECO's hold repair put at the port (0.60 ns), then
``input4666`` (``sg13g2_buf_1``) driving 0.246 pF and
``u_input_stage/place12973`` (``sg13g2_buf_4``) driving 1.025 pF: the net
still goes round a lane, since the input stage stands in the spine and its
raw streams cross the full west channel. The ECO rerouted the nets it had
changed, so new detours and limit misses appeared after its repair.
