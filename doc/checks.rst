Project checks
==============

Sign-off of each level is made by ``signoff`` with the configurations in
``signoff/``. A few targets of the block are not measured there: timing and
clock insertion across the two levels, the checklist figures, the IR drop of
both levels together, the scan chains, unknown values after reset,
antennas with a diode counted only where the layers below have joined it, and
the kit's extra rules and the wide TopMetal2 space at the top. These
are checked by the scripts in ``scripts/own/``, which are run from
``checks.mk``. Each script prints one ``PASS`` or ``FAIL`` line for every item
and ends with a verdict line. It exits with 1 on any failure.

A check that cannot run fails. A missing input, a missing tool, a tool that
stops or times out, and a report line that cannot be read each give a ``FAIL``
item, and the missing inputs are listed at the end. No check is skipped
silently.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - Target
     - Script
     - Limit
   * - ``check-flat-timing``
     - ``flat_timing.py timing``
     - No negative setup or hold slack in any mode at the slow and fast
       corners, and every loaded driver annotated
   * - ``check-clocks``
     - ``flat_timing.py clocks``
     - Insertion at most 5.1 ns and skew within 0.7 ns at every flop and
       macro clock pin
   * - ``check-checklist``
     - ``check_checklist.py``
     - Figures in the table under Checklist figures
   * - ``check-ir``
     - ``check_ir.py``
     - Lane and top drop together at most 2% of the supply at 1.25 times the
       workload power
   * - ``check-scan``
     - ``scan_shift.py``
     - Every chain returns the shifted pattern unchanged after its length
   * - ``check-xprop``
     - ``xprop.py``
     - No control output unknown after reset
   * - ``check-antenna-strict``
     - ``antenna_strict.py``
     - No gate of the top's filled GDS (lanes merged) over the kit's
       antenna ratios when a diode counts only below the layer checked
   * - ``check-deck-windows``
     - ``deck_windows.py``
     - No marker of the kit's main or extra deck in windows along the lanes'
       edges, and no TopMetal2 space under 5 um beside a wide line (TM2.bR)
       anywhere on the top
   * - ``own-checks``
     - all of the above
     - Fails if any check fails

The paths of the inputs can be given as make variables (``OWN_LANE_NETLIST``,
``OWN_TOP_NETLIST``, ``OWN_LANE_DB``, ``OWN_TOP_DB``, ``OWN_LANE_CHAINS`` and
``OWN_TOP_CHAINS``, ``OWN_TOP_GDS``). Results and logs are written to ``build/own/``.

Flat timing
-----------

``flat_timing.py`` times the whole block in OpenSTA, one session for each mode
and corner. The lane's final netlist is read first, then the top's, and
``jinjar_ppp`` is linked. The top's SPEF is read without a path and the lane's
SPEF is read once for each of ``u_lane0`` to ``u_lane3`` with ``-path``. The
top's SDC (``constraints/jinjar_ppp.sdc``) is read with ``PPP_MODE`` set to
``func``, ``shift`` and ``bist`` in turn, with the clocks propagated. The
corners are the kit's slow (1.08 V, 125 C) and fast (1.32 V, -40 C) views, with
the SRAMs' own views.

By default the inputs are those written by ``signoff`` for each level:
``layout/final.v`` and ``parasitics/CORNER.spef`` under
``build/signoff/LEVEL/``. These parasitics are extracted with maximum RC for
the slow corner and minimum RC for the fast corner.

The worst slack and the total negative slack are reported for setup and hold
in each mode and corner, recovery and removal included. An item fails on any
negative slack. It also fails when a driver with a load is unannotated or
only partly annotated, or when the SPEF reader warns. Drivers without a load
(unused outputs, spare cells) carry no network in the SPEF and are counted
apart. A net that crosses a lane boundary
is annotated across it only when both SPEF files give complete networks. A
gap in either one shows as a partly annotated driver.

A fourth session at each corner reads the SDC in the ``flow`` mode, which
leaves ``test_mode`` and ``scan_en`` free and bounds their paths by the 40 ns
shift period. Only the worst setup and hold slack of the paths from those two
ports is judged there, and the check fails when no such path is found. The
mode's other paths are reported and not judged, because the sign-off modes
cover them.

The figures are kept in ``build/own/flat/figures.json`` and are reused by the
clock check as long as no input has changed.

Not covered: the typical corner, pulse width, slew, capacitance and fanout
limits, and the ports' budgets, all of which ``signoff`` judges at each level.

Clock insertion and skew
------------------------

The clock check reads the ``func`` sessions of the flat run. For each clock,
the late arrival of the rising edge is taken at every register clock pin and
at every clock pin of an SRAM, through both levels. The insertion is the
latest arrival and must not exceed 5.1 ns. The skew is the spread between the
earliest and the latest arrival and must be within 0.7 ns. Both limits apply
at both corners and to ``clk`` and ``reg_clk`` alike. A clock pin that no clock
reaches fails the check.

The mean arrival at the flops and each SRAM's lead on it are printed. The lead
is planned at about 0.4 ns and is reported only, because the SRAMs' arrivals
are already inside the skew limit.

Not covered: the clock slew, which ``signoff`` judges at each level, and the
tree outside the block.

Checklist figures
-----------------

``check_checklist.py`` reads each level's final database
(``build/flow/LEVEL/6_final.odb``) in OpenROAD with
``scripts/own/checklist.tcl``, writes the measured figures to
``build/own/checklist/LEVEL.json`` and judges them. Logic cell area is the
standard cell area without decap, spare and filler cells. Spare cells are
found by their instance names (``spare_*``, as the flow creates them).

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Figure
     - Level
     - Limit
   * - Utilisation
     - Lane
     - 51% to 53%, which is the planned 52% with a margin of one point.
       Standard cells with decap and spares, and the SRAMs, over the core
       area. Filler is not counted.
   * - Channel width
     - Top
     - At most 40 um between the lanes that face each other north to south.
       The space between the west and east pairs holds the spine and is not
       a channel.
   * - Decap
     - Both
     - At least 3% of the logic cell area
   * - Spare cells
     - Both
     - At least 2% of the logic cell area, with every input driven by a tie
       cell
   * - Spare reach
     - Both
     - At most 150 um from the centre of every flop to the centre of the
       nearest spare cell
   * - Scan chains
     - Both
     - At most 400 flops in each chain of the flow's chain report
       (``scan_chains.json``)
   * - Supply taps
     - Top
     - Five TopMetal2 pins of each rail on the north edge and five on the
       south edge
   * - Signal layers
     - Lane
     - Signal wires and pins on Metal1 to Metal5, supply wires up to TopMetal1
   * - Signal layers
     - Top
     - Signal wires and pins up to TopMetal1, and TopMetal2 for supply only

A database without signal wires fails the layer items, so the figures can only
pass on routed databases.

Not covered: antenna, fill density, DRC and LVS, which ``signoff`` judges (and
antennas again under Antennas with the diode below the layer). The
spare reach is measured to single cells, not to complete spare groups.

Combined IR drop
----------------

The static drop of each level is judged by ``signoff`` against its share of
the budget (0.6% for the lane and 1.0% for the top, at the workload power).
The drops add, because the lane's grid is fed through the top's.
``check_ir.py`` reads the drop of each rail (items ``drop/VDD`` and
``drop/VSS`` of the ``ir`` check) from ``build/signoff/LEVEL/report.json``
of both levels. The drop is scaled by 1.25, since a static drop is
proportional to the current, and the lane's and the top's drops are added.
The sum must not exceed 2% of the supply for each rail. A report that lacks
a level, a rail or the ``ir_drop_pct`` figure fails the check.

Not covered: the difference between the four lanes, whose drops are taken as
equal to the lane's own run, and dynamic drop.

Scan shift
----------

``scan_shift.py`` simulates the final netlist in Icarus (by default
``layout/final.v`` under ``build/signoff/LEVEL/``), with the lengths from the
flow's chain report (``build/flow/LEVEL/scan_chains.json``).
``test_mode`` and ``scan_en`` are held at 1, and the resets are released after
two cycles. Every chain
first receives the flush pattern 0011 eight times, then 32 random bits, at the
25 MHz shift rate. After each clock the testbench compares every
``scan_out`` bit with the bit shifted in as many clocks before as the chain
report gives flops, so a chain that is shorter or longer than its report
fails, as does an unknown value. The lane is run alone, then the top with its
four lanes, whose chains at the top ports are the lanes' chains 0 to 7 offset
by 8 for each lane, followed by the top's own chains.

The cell models are written by Yosys from the kit's Liberty functions, with
hand-written models of the clock gates, which Liberty gives as a state table.
The kit's own Verilog models update Q in the active region, so in Icarus a flop
behind a few clock buffers can sample the new value of the flop before it. The
models from Liberty use non-blocking assignments and avoid this. The SRAMs are
simulated with the kit's models (``FUNCTIONAL``).

Not covered: capture, which needs ATPG patterns, and timing, which the flat
``shift`` mode covers.

Four-state simulation
---------------------

``xprop.py`` runs the testbench ``scripts/own/xprop_tb.sv`` in Icarus twice:
on the RTL, and on the synthesised netlists of the lane and the top
(``build/flow/LEVEL/1_synth.v``) with the same cell models as the scan
simulation. Other netlists can be given with ``--netlist``. Both clocks run from the start, and
both resets are held for 20 ``clk`` cycles and then released. The beamformer
streams stay idle, ``rec_ready`` is high and one register read is made
through the four-phase handshake. On every falling edge of ``clk`` for about
500 cycles after reset, each control output must be 0 or 1:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Level
     - Control outputs
   * - Top ports
     - ``rec_valid``, ``rp_ack``
   * - Each lane
     - ``dump_req``, ``dump_valid``, ``bist_busy``, ``bist_done``

The lanes' outputs are read by hierarchical name on each ``u_laneN``
instance, which is a module port in both the RTL and the netlist. Unknown
cycles on ``rec_data`` and ``rp_rdata`` are printed as notes and not judged.

Not covered: traffic on the streams, BIST, scan and any state beyond the
first few hundred cycles after reset.

Antennas with the diode below the layer
---------------------------------------

The kit's antenna deck decides per net whether a protection diode is
present, and a gate whose net has a diode anywhere is held to the limit with
a diode (Ant.e, a ratio of 20,000). A diode that only a metal above the layer
checked joins to the gate does not protect it while that layer is etched.
This is so at every lane input: the top's wire joins the lane at its Metal3
or Metal5 pin, so a diode at the top joins a gate inside the lane only
through the pin's layer. Sign-off runs the kit's deck and does not see such
gates.

``antenna_strict.py`` writes a copy of the kit's deck into its output folder
at run time, changed as ``signoff help closing`` gives for the kit: the metal
(or via) area of a layer counts as zero for a gate only when the layers up to
that one join it to a diode of over 0.16 um2, and the limit without a diode
(Ant.b, 200; Ant.d for the vias) holds for every gate. Each of the three
changes must match exactly one place in the kit's deck, or the check cannot
run and fails. The deck runs in KLayout at 4 threads on the top's filled GDS
with the lanes merged (``build/flow/jinjar_ppp/6_final.gds``). Every gate in
its report fails the check; each is listed once with its cell, the centre of
its gate polygon in that cell's coordinates, and its largest cumulative
ratio. ``signoff help closing`` adds that a ratio up to 220 may stand; the
check does not use that allowance.

The kit's decks on windows
--------------------------

Sign-off leaves the kit's extra rules (``sg13g2_maximal.drc``) out at the
top's size, and its ``drc`` check of the top notes the lanes as black boxes,
not checked inside, since the lane passed its own sign-off, so it does not
judge the spacing of the lane's fill to the top's wires at the lanes' edges. The top routes
inside each lane's outline, in the 3.15 um bands north and south of the
lane's core that the lane's abstract leaves open (Physical design, section
Lane views), and meets the lane's fill there. ``deck_windows.py`` cuts a
window out of the top's filled GDS along every edge of each ``ppp_lane``
instance, 15 um to either side of the edge and 15 um beyond its ends, with
KLayout's clip, flattens the windows into one cell, the kit's SRAM macros
included, and runs the kit's ``ihp-sg13g2.drc`` and ``sg13g2_maximal.drc``
on it at 4 threads with their default switches, the recommended rules
included. The cut makes markers of its own (cut shapes are narrow, cut vias
lose their enclosure), so a marker that lies wholly within 5 um of the
windows' outer edge is not counted. The latch-up rules (LU.*) need the ties
of a whole well, which the cut leaves out, and are not counted on windows;
the kit's main deck judges LU.b over the whole die in sign-off. A marker that
lies wholly inside the outline of one of the kit's SRAM macros, less 0.5 um,
is not counted either: that layout is the kit's, and breaks some of the
extra rules. Markers not counted are listed as notes by rule; every other
marker fails the check. Density is not judged on windows; sign-off judges it
on the whole die. The extra rules are not run on the rest of the die by
this check; run once by hand on release-15's whole top GDS they found no
marker (run record "Lane fill at the open bands and TopMetal2 strap
space").

The kit's TM2.bR (5.0 um beside a TopMetal2 line wider than 5.0 um, over a
parallel run of more than 50 um) checks TopMetal2 against its own wide part
with KLayout's default shielding, under which the wide line's own shape hides
the pair when both lines are wide: two 6 um lines 3.6 um apart pass the kit's
deck. The check runs that rule again, with the kit's values read from its
``sg13g2_tech_default.json`` at run time, without shielding, on the whole GDS.
The kit's M1.e, M1.f, Mn.e and Mn.f (wide-metal space on Metal1 to Metal5)
are written the same way; they are not run without shielding.

Tests of the checks
-------------------

``tests/own/test_own_checks.py`` (``make test-own-checks``) runs each script
on a bad input from ``tests/cases/own/`` and expects it to fail:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Script
     - Bad input
   * - ``flat_timing.py``
     - A top with four two-flop lanes, complete SPEF networks at both
       levels and a 1 ns clock behind heavily loaded buffers. Setup, hold and
       slow-corner insertion fail while the parasitics pass. A missing
       netlist also fails.
   * - ``check_checklist.py``
     - Figures with too little decap, an untied spare input, a flop 171 um
       from a spare, signal wires above the plan, a 55 um channel, four
       VSS taps on the north edge and a chain of 412 flops
   * - ``check_ir.py``
     - Reports whose VDD drops add to 2.06% at 1.25 times the power, and a
       report without a VSS drop
   * - ``scan_shift.py``
     - Two chains of three flops in the report, of which the second skips
       its middle flop in the netlist
   * - ``xprop.py``
     - A stand-in ``jinjar_ppp`` whose ``rec_valid`` comes from a register
       without reset
   * - ``antenna_strict.py``
     - A layout written at test time by ``tests/cases/own/antenna/make_cases.py``:
       one gate of 0.2 um2 with a 300 um Metal2 wire and a diode that only
       Metal3 joins (cumulative ratio 301.8 at Metal2, which fails); the same
       gate with a diode joined through Metal1 beside it passes
   * - ``deck_windows.py``
     - A layout written at test time by
       ``tests/cases/own/deck_windows/make_cases.py``: a macro with a Metal1
       filler 1.5 um inside its south edge, a top wire 0.3 um from it
       (M1Fil.c by the kit's main deck) and two 6 um TopMetal2 straps 3.6 um
       apart (TM2.bR without shielding), which fail; with the wire 0.6 um
       away and the straps 5.0 um apart it passes
