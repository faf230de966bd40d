Physical design
===============

Jinjar-PPP is implemented in two levels. ``ppp_lane`` is hardened once, with
its SRAMs, grid and pins, and is placed four times in the top ``jinjar_ppp`` as
``u_lane0`` to ``u_lane3``. The top sees a lane only through its abstract, a
LEF from the placed lane and a Liberty view for each corner. Both levels are
built in IHP SG13G2 with the flow in ``flow/``, which uses
OpenROAD-flow-scripts for synthesis and its own stages from the floorplan on.

Floorplan
---------

Die
~~~

The die is 1.3 times as wide as it is tall. The lanes stand two by two about a
north to south spine, so the die width and height follow from the lane:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Dimension
     - Made of
   * - Width
     - west margin 60 um, lane, spine, lane, east margin 50 um
   * - Height
     - south margin 40 um, lane, channel 40 um, lane, north margin 40 um

The west margin holds the input stage, and the north and south margins hold
the supply collector bars. The spine width is what remains once the die is
1.3 times as wide as it is tall.

Lane
~~~~

The lane core is sized for 52% utilisation, counted as standard cells (decap
and spares included, filler excluded) plus the four macros, over the core.
Cells grow between synthesis and placement, because IHP limits every net to
a fanout of 8 and placement repairs slew, capacitance and setup. The growth
was 5% on the current netlist and 22% on an earlier one that missed setup by
0.8 ns, so it is set in the lane's settings and must be measured again when
the netlist changes. The floorplan stage takes the cell area of the netlist
after scan replacement and derives the core from it:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Quantity
     - Current netlist
   * - Cells after synthesis and scan replacement
     - 389,978 um\ :sup:`2`
   * - With 5% placement growth, 3% decap and 2% spares
     - 429,951 um\ :sup:`2`
   * - Four ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um)
     - 600,410 um\ :sup:`2`
   * - Core at 52%
     - 1,981,462 um\ :sup:`2`

The shape of the lane is fixed by the die. With lane width w and height h
(die of the lane, margins included), 610 + 2w = 1.3 (120 + 2h), so
w = 1.3 h - 227 um. The core keeps 4.80 um on the east and west sides and
3.78 um (one row) on the north and south sides. The current netlist gives a
core of 1495.68 x 1326.78 um and a lane of 1505.28 x 1334.34 um. The top then
has a die of 3626.88 x 2789.64 um and a spine of 506.32 um. The placed lane
holds about 31,700 cells, which is twice the planned 16,000, and the die grows
with it.

Lane macros
~~~~~~~~~~~

The four macros stand in a column on the outer edge of the lane, flush with
the west and north core edges of the R0 lane. IHP macros have all signal pins
on one long edge (south in R0), so the macros form two pairs that face each
other across a shared channel:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Macro
     - Orientation
     - Position, north to south
   * - ``u_hist``
     - R0
     - flush with the north core edge, pins south
   * - ``u_acc_a``
     - MX
     - 60 um channel below ``u_hist``, pins north
   * - ``u_acc_b``
     - R0
     - 10 um below ``u_acc_a``, back to back, pins south
   * - ``u_acc_c``
     - MX
     - 60 um channel below ``u_acc_b``, pins north

A channel holds the read capture flops of its two macros (128 scan flops) and
their accumulate slices and access logic, about 27,000 um\ :sup:`2` after
synthesis and up to 33,000 um\ :sup:`2` with placement growth. At 70% local
density over the 784 um length of the macros this needs 60 um, so the channels are
60 um wide, rounded up to whole rows (61.92 um). The capture flops then sit
next to the read data pins, which have only about 1.0 ns left after the 6.48
ns clock-to-output at the slow corner. Each macro has a 4 um halo on every
side, where rows are cut. The sample pipeline, the multipliers and the control
fill the region between the column and the spine edge, and the region south
of the column.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Instance
     - Orientation
     - Position
   * - ``u_lane0``
     - R0
     - north-west, west margin, north of the channel
   * - ``u_lane1``
     - MX
     - south-west, west margin, south of the channel
   * - ``u_lane2``
     - MY
     - north-east, east margin, north of the channel
   * - ``u_lane3``
     - R180
     - south-east, east margin, south of the channel
   * - ``u_fifo/u_fifo_lo/u_macro``
     - R270
     - spine, 8 um west of the east lanes, 120 um north of the die centre
   * - ``u_fifo/u_fifo_hi/u_macro``
     - R270
     - spine, 8 um west of the east lanes, 120 um south of the die centre

The mirrored lanes put all four port regions at the centre of the die. The
FIFO macros are turned so that their pins face west into the open spine and
their backs face the east lanes. Their read data is captured next to the
pins. The hub of distributor, phase-code generator and moment engine lies
between them, and the register block lies north of the north FIFO. The top's
rows keep 37.8 um from the north and south die edges, which leaves the margins
to the collector bars.

Pin plan
--------

Lane ports lie on the east (spine) edge of the R0 lane, between 10 um and
370 um from the south edge, so that after mirroring they meet at the die
centre. They use Metal3 and Metal5 at a pitch of at least 0.84 um. Pins are
placed on the empty floorplan and again after a first global placement, always
inside that region.

.. list-table:: Top pins
   :header-rows: 1
   :widths: 40 15 45

   * - Ports
     - Edge
     - Region
   * - ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``rp_*``
     - north
     - over the spine
   * - ``bf*``
     - west
     - 600 um about the centre line
   * - ``rec_*``
     - east
     - 300 um about the centre line
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - over the spine

East and west pins are on Metal3 and Metal5, north and south pins on Metal2
and Metal4. The ``bf*`` streams and the record bus pass through the 40 um
channels between the north and south lanes.

Power grid
----------

.. list-table:: Lane grid
   :header-rows: 1
   :widths: 20 20 60

   * - Layer
     - Size
     - Use
   * - Metal1
     - 0.44 um
     - rails along the rows
   * - Metal5
     - 2.0 um, 20 um pitch
     - east to west straps over each macro, crossing its Metal4 supply pins
       (``VDD!``, ``VDDARRAY!`` to VDD, ``VSS!`` to VSS)
   * - TopMetal1
     - 3.0 um, 50.4 um pitch
     - north to south straps over the whole core, VDD and VSS alternating; they
       are the lane's supply pins

At the top, TopMetal2 straps run north to south from the south to the north
margin, one over every TopMetal1 strap of the lanes and of the spine, and are
joined to them along their length. TopMetal1 collector bars, 12 um wide with
4 um between them, run east to west in the north and south margins, VSS on the
outside. Five TopMetal2 straps of each rail reach the north and south edges,
and those ends are the supply pins. Both the straps and the bars run against
their layer's preferred direction, which pdngen does not draw, so the grid
script draws them as special wires and pdngen adds the vias. The spine has
Metal1 rails and TopMetal1 straps on the lane's pitch. The turned FIFO macros
have their Metal4 supply pins running east to west, so TopMetal1 straps on the
spine's columns cross them directly.

The static IR-drop limit is 0.6% of the supply in a lane and 1.0% at the top.

Clock plan
----------

``clk`` enters at the north edge of the spine. A trunk runs down the spine to
the centre, where one balanced branch drives the four lane clock pins and the
others drive the top's registers, the FIFO macros and the input stage. The
plan is about 1.5 ns of insertion at the top to a lane pin and at most 2.5 ns
inside a lane, under 5.1 ns to every flop and macro, with a skew within 0.7 ns
measured flat across both levels. The macro clock pins lead their registers by
about 0.4 ns, which gives the read path time and covers the macros' input hold
of 0.85 to 1.05 ns. The fanout limit of 8 applies to the tree too, so leaves
are clustered by 8 at most. ``reg_clk`` drives only the register port's
controller behind the north pins.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Signals
     - Supply
   * - ``ppp_lane``
     - Metal1 to Metal5
     - Metal1, Metal5, TopMetal1 (pins)
   * - ``jinjar_ppp``
     - Metal2 to TopMetal1
     - Metal1, TopMetal1, TopMetal2 (pins)

A lane's abstract obstructs every layer that the lane occupies, so no top
signal crosses a lane.

Timing constraints
------------------

Each level has one SDC in ``constraints/``, which reads its mode from the
variable ``PPP_MODE``.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``clk`` 8.333 ns, ``reg_clk`` 40 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - both 40 ns
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - ``bist``
     - as ``func``
     - as ``func``, and the Q pin of every BIST enable register = 1
       (``u_bist/bist_en`` in a lane, ``u_fifo/u_bist/bist_enable`` at the
       top)
   * - ``flow``
     - as ``func``
     - none, so that shift paths get hold repair

Every mode has 0.25 ns setup and 0.05 ns hold uncertainty, derates of 0.95
and 1.05 on cells and nets, an ``sg13g2_buf_4`` driving every input (clocks
too) and 20 fF on every port. Port delays count from the mean clock arrival
at the registers (``at_mean_arrival``), so the SDC must be read again once
the tree is built, with ``::clock_tree_built`` set to 1. The lane's timing
views are written with ``PPP_ABSTRACT`` set to 1, which leaves out the clock
port's driver, because ``write_timing_model`` would count it into every arc.

.. list-table:: Top port budgets
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock
     - Input (max, min)
     - Output (max, min)
   * - ``bf*``
     - ``clk``
     - 3.75, 0 ns
     -
   * - ``rec_ready``, ``rec_valid``, ``rec_data``
     - ``clk``
     - 3.3, 0 ns
     - 3.3, 0 ns
   * - ``rp_*``
     - ``reg_clk``
     - 20, 0 ns
     - 20, 0 ns
   * - ``test_mode``, ``scan_en``, chains 0 to 38
     - ``clk``
     - 2.0, 0 ns
     - 2.0, 0 ns
   * - chain 39
     - ``reg_clk``
     - 2.0, 0 ns
     - 2.0, 0 ns

Every lane port is registered inside the lane and again in the spine, so each
boundary path runs from one register to the next across the channel, with
8.333 - 0.25 = 8.08 ns. The spine's share covers its register's clock to
output and setup, up to about 1 mm of buffered wire through the spine and the
channel, and the clock skew between the levels, so it is given 4.0 ns. Every
lane input and output therefore has an external delay of 4.0 ns (minimum 0),
which leaves the lane 4.08 ns from its pin to its register.

The exceptions at the top are these:

- ``rst_n`` and ``reg_rst_n`` are asynchronous in assertion and released
  through reset synchronisers. They keep a bound of 8.333 ns
  (``set_max_delay -ignore_clock_latency``) and no hold check.
- Every path between ``clk`` and ``reg_clk`` is bounded to 8.333 ns in both
  directions, with no hold check. The register handshake passes its request
  and acknowledge levels through ``ppp_sync`` and holds address and data
  stable around them.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Stage
     - Database
     - Work
   * - synthesis
     - ``1_synth.v``, ``1_synth.odb``
     - ORFS, hierarchical, ``ABC_AREA`` = 1, slow and fast corners with the
       SRAM views
   * - ``scan_replace``
     - ``2_0_scan_replace.odb``
     - ABC buffers removed, flops swapped for scan flops, scan enable joined
   * - ``floorplan``
     - ``2_1_floorplan.odb``
     - tie cells, core and die size, rows and tracks
   * - ``macro_place``
     - ``2_2_floorplan_macro.odb``
     - macros placed by query, halos, rows cut
   * - ``pin_place``
     - ``2_3_floorplan_pins.odb``
     - pins in their regions
   * - ``pdn``
     - ``2_4_floorplan_pdn.odb``, ``2_floorplan.odb``
     - supplies and grid
   * - ``place``
     - ``3_1`` to ``3_5``, ``3_place.odb``
     - global placement without pins, pins, port buffers, timing-driven
       global placement, repair, detailed placement, reports and
       ``floorplan.json``
   * - ``abstract``
     - ``ppp_lane.lef``, ``ppp_lane_{slow,fast,typ}.lib``
     - lane views, one corner per session

The make targets are ``synth-LEVEL``, ``floorplan-LEVEL`` and
``place-LEVEL`` for both levels, and ``abstract-ppp_lane``. Every stage runs
in its own OpenROAD session with 4 threads, and its log and run time are kept
under ``build/flow/LEVEL/logs``. Settings by stage are in
``flow/LEVEL/settings.tcl`` and the synthesis settings in
``flow/LEVEL/config.mk``.

Some steps work around the tools:

- The SRAM Liberty views are taken from the PDK, because the platform's
  copies give the read data pins a maximum capacitance of 6.4e-14 pF, which
  stops timing-driven placement (RSZ-0169).
- Flops are swapped for scan flops before the grid is built, because
  ``scan_replace`` crashes once a grid exists. Their scan enable is joined to
  ``scan_en`` at once, and their scan inputs stay open until the chains are
  stitched.
- Setup repair at placement strings long chains of ``rebuffer`` cells on side
  paths. The chained cells are removed and repair runs again with sizing and
  pin swaps only.
- A view is written in a session with one corner, because with several
  corners the fast view gets the slow corner's clock to output.

Placed results
--------------

The figures below are from the placed databases (``3_place.odb``) at the slow
corner, with scan flops, OCV and uncertainty, ideal clocks and parasitics
estimated from placement. Hold is not repaired before the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``ppp_lane``
     - ``jinjar_ppp``
   * - Cells (no filler or decap)
     - 31,669
     - 31,586
   * - Cell area
     - 408,285 um\ :sup:`2`
     - 526,991 um\ :sup:`2`
   * - Scan flops (chains not stitched)
     - 2,205
     - 4,658
   * - Utilisation, as counted above
     - 51.9%
     - not planned (lanes count as macros)
   * - Setup WNS, TNS
     - +0.57 ns, 0 ns
     - -0.165 ns, -0.655 ns
   * - Unconstrained endpoints (open scan inputs aside)
     - 0
     - 32 (``scan_out`` tied low until stitching)
   * - Placement run time (4 threads)
     - 251 s
     - 612 s

Floorplan check
---------------

``scripts/check_floorplan.py LEVEL`` reads ``build/flow/LEVEL/floorplan.json``,
which the place stage writes, and ``flow/LEVEL/settings.tcl``. It fails unless
every item holds:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Rule
   * - utilisation
     - lane within 50% to 54%, as counted above
   * - channel widths
     - top channels between north and south lanes at most 40 um; lane
       channels between facing macros at their planned 60 um, within one row
   * - keep-outs
     - every macro has a halo on all four sides
   * - pin sides
     - every pin on its planned edge and inside its region
   * - macro orientations
     - as in the tables above, with every macro's pins facing its channel
   * - macros legal
     - fixed, inside the die, and ``check_placement`` clean
   * - supplies
     - no open supply pin, and ``check_power_grid`` clean on VDD and VSS
   * - routing layers
     - signals up to Metal5 in a lane and TopMetal1 at the top, supply pins
       on TopMetal1 and TopMetal2
   * - scan chains
     - at most 400 flops a chain, every scan flop on a chain

Before the chains are stitched the scan item fails, unless the caller passes
``--before-scan-stitching``, which reports it as skipped.
