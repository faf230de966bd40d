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

The west and east margins take the port pins and the nets that cross to the
spine, and the north and south margins hold the supply collector bars. Both
outlines are those derived at RTL freeze in the specification (section Die
outline) and are set in the settings of each level, so a netlist change moves
the utilisation and not the outline:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Outline
     - ``ppp_lane``
     - ``jinjar_ppp``
   * - Die
     - 1530.72 x 1353.24 um
     - 3674.42 x 2826.48 um
   * - Core
     - 1521.12 x 1345.68 um
     - 3664.80 x 2748.06 um
   * - Core margins, west and south
     - 4.80 um and 3.78 um
     - 4.80 um and 37.80 um

The core takes whole sites (0.48 um) and rows (3.78 um) inside the margins,
and any remainder goes to the east and north. The die is 1.3 times as wide as
it is tall, and the spine is 502.56 um once the east lanes' origin is on the
track grid.

Tracks
~~~~~~

Metal1 to Metal5 carry tracks every 0.48 um across and every 0.42 um up, from
the die origin, at both levels. A pin is on track when its centre lies on a
track of its own layer in that layer's direction. The lane spans 3189 tracks
across and 3222 up, so a copy mirrored about either axis keeps its Metal3 and
Metal5 pins on the top's tracks when its origin is on the grid. The lanes'
origins are therefore rounded to 0.48 um across and 0.42 um up, and are placed
without the macro placer's own snapping.

The turned FIFO macros have all their Metal2 pins in one column 0.13 um in
from the west edge. The macros are moved west by up to 0.48 um until that
column lies on a Metal2 track. The SRAMs' pins stand at pitches of 0.51 um and
more, which are no multiple of 0.48 um, so no origin puts the lane's own SRAM
pins on track, and the floorplan check leaves them out.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Pins off track at the top
     - release-9
     - this floorplan
   * - Lanes (4 x 366)
     - 0
     - 0
   * - FIFO macros (2 x 372)
     - 744
     - 0
   * - Ports (381)
     - 0
     - 0

Lane
~~~~

The lane core holds 52% by the specification's count, standard cells (decap
and spares included, filler excluded) plus the four macros, over the core.
Cells grow between synthesis and placement, because IHP limits every net to
a fanout of 8 and placement repairs slew, capacitance and setup, so the
floorplan stage prints the utilisation of the netlist after scan replacement
with decap and spares (49.4% in release-10) and the checklist judges
the final layout within 51% to 53%.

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
     - 120 um channel below ``u_hist``, pins north
   * - ``u_acc_b``
     - R0
     - 10 um below ``u_acc_a``, back to back, pins south
   * - ``u_acc_c``
     - MX
     - 120 um channel below ``u_acc_b``, pins north

A channel holds the read capture flops of its two macros (128 scan flops) and
their accumulate slices and access logic, about 27,000 um\ :sup:`2` after
synthesis and up to 33,000 um\ :sup:`2` with placement growth. At 70% local
density over the 784 um length of the macros this needs 60 um. The column
stands on the west core edge and the macros block Metal1 to Metal4, so the
east mouth of a channel is its only way out, on Metal3 and Metal5. At 60 um
the mouths had about 290 tracks for 304 (north) and 401 (south) nets that
leave the channel, and global routing overflowed. The channels are therefore
120 um wide, rounded up to whole rows (122.40 um), which still fits the
column into the core. The capture flops then sit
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
     - spine, 8 um west of the east lanes, 450 um north of the die centre
   * - ``u_fifo/u_fifo_hi/u_macro``
     - R270
     - spine, 8 um west of the east lanes, 450 um south of the die centre

The mirrored lanes put all four port regions at the centre of the die. The
FIFO macros are turned so that their pins face west into the open spine and
their backs face the east lanes. Their read data is captured next to the
pins. The hub of distributor, phase-code generator and moment engine lies
between them, and the register block lies north of the north FIFO. The top's
rows keep 37.8 um from the north and south die edges, which leaves the margins
to the collector bars.

The input stage stands in a region of the west margin, 51.2 x 1000 um about
the die's centre line, next to the ``bf*`` pins (``top_input_region.tcl``).
It registers the raw streams there, so that only its two-beat bus of
4 x 20 bits, one clock branch and a few control nets cross the west channel,
not the 144 raw stream nets. The global placer cannot hold cells in such a
region: with the lanes on the die it counts their whole area into the
region's and diverges (GPL-0304). So after global placement the input stage's
cells and the west ports' buffers are placed into the region by their
connectivity (each moves to the mean of its pins' other ends, held inside the
region, for fifty rounds), then dealt onto the region's rows in y order and
legalised with everything else.

Soft placement blockages cover the rest of the west margin, the west lanes
and everything east of the spine, so the record port and the rest of the top
logic stand in the spine and are clocked there. The few flops that
legalisation leaves in a channel, other than the input stage's, are moved to
the nearest spine edge before scan stitching.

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
joined to them along their length. Each is drawn 6 um wide about its
TopMetal1 strap, where the other rail's straps leave the wide-metal space of
5 um (TM2.bR); straps of one rail that then overlap or stand less than 5 um
apart are merged into one. The spine grid's TopMetal1 straps in the margins
and channels lie 9.6 um from the west lanes' pins of the same rail, so each
such pair carries one TopMetal2 strap 15.6 um wide. TopMetal1
collector bars, 14.5 um wide with 3 um between them, run east to west in the
north and south margins, VSS on the outside. Five TopMetal2 straps of each
rail reach the north and south edges, and their last 20 um there are the
supply pins. With 3 um straps, 12 um bars and 3 um pins the drop on VDD was
2.22% (run record "Top grid for static IR drop"); the first routed top was
widened by a grid ECO after routing (0.53%, top-signoff-2), and the floorplan
stage now draws the wide grid from the start. Both the straps and the bars run against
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
others drive the top's registers and the FIFO macros. The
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
   * - ``test_mode``, ``scan_en``, chains 0 to 43
     - ``clk``
     - 2.0, 0 ns
     - 2.0, 0 ns
   * - chain 44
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
  through reset synchronisers. They keep a bound of one ``clk`` period,
  8.333 ns in func and bist and 40 ns in shift
  (``set_max_delay -ignore_clock_latency``), and no hold check.
- Every path between ``clk`` and ``reg_clk`` is bounded to 8.333 ns in both
  directions, with no hold check. The register handshake passes its request
  and acknowledge levels through ``ppp_sync`` and holds address and data
  stable around them.
- In the ``flow`` mode only, every path from ``test_mode`` and ``scan_en`` is
  bounded by the 40 ns shift period, with hold checked as usual. The tester
  changes both only between shift cycles, and in functional use they are
  static. Timed against 8.333 ns, the routed top of release-9 read -1.14 ns
  of setup on a ``test_mode`` path into the resets and a ``scan_en`` path into
  ``u_spine2``'s scan enables, on which repair spent buffers. The sign-off
  modes hold both ports by case analysis, so the flat timing check reports
  these paths in the ``flow`` mode at slow and fast. The lane's SDC keeps
  its ports at the functional period, which the lane meets.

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
in its own OpenROAD session with 12 threads (``FLOW_CORES``, pinned in
``flow.mk``, since placement and routing repeat exactly only at a fixed thread
count; CI sets its own), and its log and run time are kept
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
     - lane within 50% to 54% after placement, as counted above
   * - pins on tracks
     - every port, and every pin of a lane or FIFO macro at the top, on a
       track of its layer; the lane spans whole tracks in both directions
   * - channel widths
     - top channels between north and south lanes at most 40 um; lane
       channels between facing macros at their planned 120 um, within one row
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
``--before-scan-stitching``, which reports it as skipped. The scan stage
writes ``floorplan.json`` again after stitching, so ``make check-floorplan``
and CI run the check on the stitched lane without the option.

Lane back end
-------------

The lane is taken from the placed database through scan stitching, the clock
tree, decap and spare cells, routing and fill to a GDS that holds the SRAM
layouts. Each stage is one script in ``flow/scripts`` and one OpenROAD
session with the pinned thread count, and saves a database:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Stage
     - Database
     - Work
   * - ``scan_stitch``
     - ``4_0_scan.odb``
     - chains stitched by location, port buffers, ``scan_chains.json`` and a
       new ``floorplan.json``
   * - ``cts``
     - ``4_1_cts_tree.odb``, ``4_cts.odb``
     - register tree, macro clock buffers, SDC read again with the tree,
       setup and hold repair at both corners
   * - ``decap_spares``
     - ``5_0_decap_spares.odb``
     - input gate diodes, spare groups, decap
   * - ``global_route``
     - ``5_1_grt.odb``
     - buffers on nets across the macro pair, global routing, repair of
       slew, capacitance and setup
   * - ``detail_route``
     - ``5_2_route.odb``
     - detailed routing, antenna repair rounds
   * - ``route_eco_clock``, ``route_eco``
     - ``5_3_clock.odb``, ``5_4_eco_clock.odb``
     - clock tree balance on the routed parasitics, its changes routed
       (Clock tree balance after routing)
   * - ``route_eco_*``
     - ``5_3_eco.odb``, ``5_5_eco2.odb``, ``5_6_eco3.odb``, ``5_route.odb``
     - routed ECO, and a second and a third pass, each when the pass before
       leaves a setup, hold or limit violation after routing (Routed ECO)
   * - ``macro_antenna``, ``route_eco``
     - ``5_7_macro_antenna_placed.odb``, ``5_7_macro_antenna.odb``
     - a diode beside each macro input pin whose routed net reaches its
       driver only above the layer being etched, and beside each gate
       behind an input port whose routed net reaches the port first, the
       changed nets routed and the routed result checked again, in up to
       three rounds (Macro input antennas)
   * - ``final``
     - ``6_final.odb``, ``6_final.def``, ``6_final.v``
     - filler, reports with extracted parasitics
   * - GDS
     - ``6_final_nofill.gds``
     - KLayout merge of the DEF with the cell and SRAM layouts
   * - fill
     - ``6_final.gds``
     - density fill in the lane's top cell, inside the obstructions of the
       placed and the routed abstract (Lane views)
   * - ``abstract``
     - ``views/ppp_lane.lef``, ``views/ppp_lane_{slow,fast,typ}.lib``
     - hand-off views of the routed lane, one corner per session

The make targets are ``scan-ppp_lane``, ``cts-ppp_lane``,
``route-ppp_lane``, ``final-ppp_lane`` and ``views-ppp_lane``. The early
views of ``abstract-ppp_lane`` are still written from the placed lane, so
that the top can start before the lane is routed.

Scan chains
~~~~~~~~~~~

The RTL declares ``scan_in[7:0]`` and ``scan_out[7:0]``, with the outputs
tied low, and the flow stitches one chain between each pair. Every scan flop
is clocked by the rising edge of ``clk``, so a chain needs no lockup latch.
The flops are ordered along a serpentine through bands of 30.24 um (eight
rows), starting at the south edge where the scan ports are, and the path is
cut into eight equal parts:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Scan flops
     - 2,205
   * - Chains
     - 8, of 276 flops (the last of 273)
   * - Longest allowed
     - 400 flops
   * - Added cells
     - one ``sg13g2_buf_4`` on every scan input and output, the 8 ties of
       ``scan_out`` removed

A chain must never end on the first stage of a synchroniser, because the
path from its last flop to ``scan_out`` is not cut by case analysis and the
crossing check would then see a stage with two loads. Flops whose names
match ``*meta*`` or ``*sync*`` are kept off the ends of the chains. The lane
has no synchroniser at present. The chain lists are written to
``build/flow/ppp_lane/scan_chains.json``, and ``floorplan.json`` is written
again after stitching, so that ``scripts/check_floorplan.py`` follows each
chain from its ``scan_in`` port. The flow SDC leaves ``scan_en`` free, so the
shift paths get hold repair.

Clock tree
~~~~~~~~~~

The register tree is built by the OpenROAD tree builder from ``clk`` with
``sg13g2_buf_8`` and ``sg13g2_buf_16``, sink clusters of at most 8 (the
Liberty fanout limit binds the tree too) within 60 um, and a buffer at least
every 100 um on the trunk. The macro clock pins (``A_CLK`` and
``A_BIST_CLK``) are taken off the net before the tree is built, because the
builder would balance them with the registers.

Before the tree is built, the bands of the macro column are found by query:
each gap of at least 40 um between two macros, and the band beyond the end
macro. The registers in a band, up to 20 um east of the column, get a net
of their own, driven by a ``sg13g2_buf_16`` at the band's east mouth, and
the tree builder grows a subtree inside each band and balances it with the
rest. With a single tree over the lane, the builder moved the branch points
that fell on the column into the middle channel, and fed the north and
south channels from there round the macros, up to 734 um of wire from a
branch buffer; the routed tree clocked those channels up to 1.0 ns after
the logic region (run record "Lane channel trees"). After the tree, a
register left on a net that also drives tree buffers gets a leaf buffer of
its own beside it, since such a net spans hundreds of microns and its slew
broke the typical clock slew limit at a flop in release-1. After the tree, each macro
gets its own ``sg13g2_buf_8`` beside its clock pins, driven from the tree net
within 600 um whose arrival brings the pin closest to 0.4 ns ahead of the
mean register arrival. The arrival is measured and the tap corrected up to
four times. The SDC is then read again with ``::clock_tree_built`` set to 1,
and the design is repaired for setup and hold with both corners loaded.

The figures below are from ``4_cts.odb`` with estimated wires, after repair,
of the single tree that the lane had before the channel trees; the channel
trees' figures are in the run record "Lane channel trees".

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Slow
     - Fast
   * - Mean arrival at the registers
     - 2.117 ns
     - 1.136 ns
   * - Earliest, latest register
     - 1.907, 2.362 ns
     - 1.017, 1.349 ns
   * - Macro clock pins ahead of the mean (before repair)
     - 0.29 to 0.45 ns
     -
   * - Tree buffers, dummy loads
     - 482, 191
     -
   * - Buffers on a path
     - 11 to 12
     -
   * - Hold buffers inserted
     - 137
     -

The insertion is under 2.5 ns and the registers' arrivals spread over
0.455 ns at the slow corner, inside the 0.7 ns of the clock plan.
``report_clock_skew`` reads more (0.91 ns), because it counts the macro pins
as sinks. ``u_hist`` leads by only 0.29 ns, because no tree net within 600 um
of its clock pins gives an earlier arrival.

Decap and spare cells
~~~~~~~~~~~~~~~~~~~~~

Decap and spare cells are placed before global routing, so that detailed
routing is clean around them. Filler at the end is plain
``sg13g2_fill_*`` without decap, because decap added after routing can
break M1.b.

Spare cells come in units of one ``sg13g2_tielo`` and gates with eight
inputs at most, so that the tie cell keeps the fanout limit:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Cells
   * - A
     - ``sg13g2_tielo``, ``sg13g2_nand2_2``, ``sg13g2_nor2_2``,
       ``sg13g2_a21oi_2``, ``sg13g2_inv_4``
   * - B
     - ``sg13g2_tielo``, ``sg13g2_mux2_2``, ``sg13g2_xor2_1``,
       ``sg13g2_and2_2``, ``sg13g2_buf_4``

Group sites are chosen by walking the flops and opening a group wherever no
group lies within 140 um, so every flop is within 150 um of a group after
legalisation. The routed ECO passes add repair cells after the spare stage
(2.2% of the cell area at the top in top-eco-7, which left its spares at
1.99%; about 1% in the lane of release-3, which left its spares, sized for
the stage's own cell area, at 1.983%), so at both levels the spares are
sized for 5% growth of the cell area, and the units are dealt one at a time
round the groups (``flow/scripts/spares.tcl``, shared by both levels). Every
input of a spare is tied low, and the cells and their tie nets are
``dont_touch``. The spares hold no flop, because a spare flop
would be an unclocked register in every mode.

Decap is inserted by ``insert_decap`` at the places of highest static drop
from ``analyze_power_grid``. The command fills to a total capacitance, so each
decap cell is given its area in place of its capacitance. The target is 3.4%
of the cell area after the tree, because the repairs that follow add cells:
at 3.0% the lane ended with 2.97% of its final cell area (lane-signoff-2).
The table gives the figures of the first pass.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cell area after the tree (no decap, spares or filler)
     - 436,256 um\ :sup:`2`
   * - Decap
     - 1,145 cells, 13,084 um\ :sup:`2` (3.0%)
   * - Spare groups
     - 37, of two units each
   * - Spare cells
     - 740 (ties included), 8,996 um\ :sup:`2` (2.1%)
   * - Farthest flop from the centre of a group
     - 138.1 um

Routing
~~~~~~~

Signals are routed on Metal2 to Metal5. The tracks are at 0.48 um (x) and
0.42 um (y) on Metal1 to Metal5, on the cells' grid. Global routing reduces
the capacity of each layer as follows:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Layer
     - Adjustment
   * - Metal2
     - 0.6
   * - Metal3
     - 0.15
   * - Metal4, Metal5
     - 0.1

Metal2 is given to the detailed router's pin access, which at 0.3 left 3,578
Metal2 shorts after the first pass. Metal3 and Metal5 are kept almost whole,
because the channel mouths carry all nets between a channel and the rest of
the lane on these two layers. Metal4 is blocked over the macros, whose own
Metal4 leaves only narrow gaps between their supply pins. The non-default
rules of the clock nets are taken off before global routing, because with
them the router loops on congestion.

No layer can cross ``u_acc_a`` and ``u_acc_b`` from north to south, so a net
between the two channels must go round the column's east end. Where all of a
net's pins lie more than 400 um west of that end, the router takes the
straight way with overflow rather than the detour. Such nets (51 in
lane-route-6, most of them ``a_word`` and ``term_a_low`` bits) get a buffer at
the pair's east end before global routing, which gives each half a shortest
path round the column.

The same holds for ``u_acc_c`` and the logic south of the column, which the
outline of the specification leaves 321 um tall. In release-10 three nets
from there into the channel above ``u_acc_c``, with pins 72 to 230 um west of
its east end, were routed across it, and their Metal5 jogs shorted the
macro straps in each of 60 detailed routing passes (18 markers). Every net
across ``u_acc_c`` (78 on release-10's decap stage database) therefore gets
a buffer at its east end too, after the pair's. That alone raised the
overflow from 331 to 415 and left 101 markers after 12 passes, because all
those nets still met at the column's east end. The floorplan therefore
keeps the core below the column free of cells (a placement blockage of
788.90 x 317.30 um from the west core edge to the column's east halo). With
it no net crosses ``u_acc_c``, 22 cross the pair, and the lane's global
route has no overflow (lane-fix-1).

Global routing is followed by ``repair_design`` and setup repair, and the
routes are then made again in full. Hold repair and antenna repair are left
to later stages: on the congested channel mouths the router's incremental
updates for hold buffers and diodes had not ended after 20 minutes. Antennas
are repaired after detailed routing (2 rounds at most) and in the ECO stage.

Routed ECO
~~~~~~~~~~

The routed ECO repairs both levels after detailed routing, in four sessions.
In the lane a clock stage comes first (``route_eco_clock.tcl``, then
``route_eco.tcl`` on its changes alone; Clock tree balance after routing),
and at both levels the four sessions run a second time on the first pass's
result when the first pass leaves a setup, hold or limit violation after
routing (``route_eco_clean.py`` reads that from the first pass's log),
because the first pass routes the nets it changed anew: in top-signoff-3
some of the input stage's came back round a lane, and in the third rebuild
the first pass left 5 slew and 9 capacitance misses on channel nets, which
the second repaired. A third run of the four sessions follows when the
second pass leaves a violation: at the top after the antenna stage
(``top_eco_antenna``), since after the spare stage was rerun the second pass
left one input-stage flop output at the 0.30 pF limit in the flow, which
sign-off read as 304.4 fF; in the lane directly after the second pass, since
in release-11's lane the second pass met setup at +0.33 ns on placement
estimates for the nets it changed, and missed by 0.049 ns once they were
routed. Its ``repair_design`` had split a fanout net of ``u_bist`` (9 loads,
0.33 pF) with a buffer that added 0.41 ns to the BIST compare path
``u_bist/expected[1]`` to ``u_bist/fail[1]``; sign-off read the same
-0.049 ns as the flow's final report.

The setup and hold sessions route the whole block globally before they
repair (``router_data`` in ``eco.tcl``). The resizer tells the global router
of every net that it touches, and without a global route in the session it
crashed there (signal 11 in ``GlobalRouter::addDirtyNet``) on the first
resize of release-11's lane's third pass. The guides of that route are not
used: the routing session routes globally again and gives every unchanged
net its guides from the snapshot. The four sessions are:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Script
     - Corner
     - Work
   * - ``route_eco_extract.tcl``
     - slow, fast
     - extraction of the routed database into one SPEF a corner; the
       database is not saved
   * - ``route_eco_setup.tcl``
     - slow
     - snapshot of pins, cells and guides; clock tree balance (lane only,
       Clock tree balance after routing); ``repair_design``, a buffer next
       to the driver of each net still over a limit, and setup repair
   * - ``route_eco_hold.tcl``
     - slow, fast
     - hold repair
   * - ``route_eco.tcl``
     - slow
     - new global route for the changed nets, old guides for all others,
       their wires taken off and routed again, antenna rounds

The setup session loads the slow corner alone, as sign-off does. The hold
session loads the slow corner as well as the fast one, so that hold repair
sees the setup slack: with the fast corner alone, its delay cells took paths
into the lane's macro data pins to -0.298 ns at slow (lane-signoff-4).
Neither level has a generated clock, whose latency a session with two
corners would mix. The SPEF carries the capacitance of
sign-off's RC corners (1.12 at slow, 0.88 at fast), the cut layers take the
resistance of the kit's via definitions (20 ohm a cut on Via1 to Via4), and
the SDC is read again after the SPEF, because STA times a later load wrongly
until then. So set up, the flow's slack equalled sign-off's on the routed lane
of lane-route-7 (setup -0.74 ns at slow, hold -0.50 ns at fast). Extraction
rewrites every wire in its own order, which the detailed router then reads as
diagonal jogs at off-grid pins (DRT-1010), so no session that extracts saves
its database. New and resized cells are legalised with every other cell held
in place. Nets whose pins a session changed are read with placement
estimates, from a copy of the SPEF without them, because in the extracted
file a new pin has no node and takes no wire delay; the one exception is a
net on which a clock chain's head took a branch input's place, which keeps
its extracted wire with the pin renamed. ``repair_design`` estimates each net from its Steiner tree, so it
passes nets whose routed parasitics break a slew or capacitance limit: each
level (setting ``eco_limit_buffer``, the lane's in its ``eco_settings.tcl``,
which only the ECO reads) then puts a ``sg13g2_buf_8`` next to the driver
of every net that ``report_check_types`` still lists, clock nets and nets
driven by a port excepted, and keeps setup repair off these buffers. A
slew miss at a macro's input pin (an SRAM, or a lane at the top) gets a
buffer of its own next to that pin instead, 6 um outside the macro's
nearest edge, since a buffer at the driver leaves the routed wire into the
pin as it was: in release-1 two ECO passes with buffers at the drivers left
four macro address pins of the lane at up to 0.829 ns against 0.595 ns. The
lane, like the top, runs a second ECO pass when the first leaves a setup,
hold or limit miss after routing (run record "Release run from a clean
checkout"). The settings name nets to route again as well (``bist_addr[2]``,
left shorted to the Metal5 straps by the first detailed route of
lane-route-7). The run record "Routed ECO and post-route timing" gives the
figures.

Clock tree balance after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder balances the lane's tree on placement estimates, which put
the registers' clock arrivals at slow between 1.91 and 2.32 ns. Routed, the
same tree gave 1.60 to 2.81 ns (lane-signoff-4): the registers in the west
and south channels, which the tree reaches round the macro column, came out
late, and the east half early, so that 97 of the 584 registers on port paths
lay more than 0.5 ns from their mean and the port skew check failed. The
routed ECO therefore balances the lane's tree on extracted parasitics
(``clock_balance.tcl``, in the setup session, before any repair):

- The arrival of every register clock pin is read at slow, and each macro
  clock pin counts with the planned 0.4 ns lead added. The latest register
  is the target (until commit f5fc721 the latest of both, so that a macro
  padded past its aim raised the target of the next pass).
- A macro buffer whose pin leads the registers' mean by less than the
  planned lead less the tolerance first takes its input from the tree net
  within 600 um, with a free fanout slot, whose arrival brings the pin
  closest to the planned lead; the balance would otherwise delay every
  register towards that pin.
- From the root down, each tree buffer whose latest sink is early by more
  than the tolerance (0.15 ns) gets a chain of ``sg13g2_buf_2`` at its input, grown one
  buffer at a time until the chain's own delay, from its head's input to the
  branch input, reaches the deficit less half a buffer. Branches below a
  chain count with its delay.
- A macro's own clock buffer is held to 0.04 ns instead (since commit
  f5fc721). It gets pad buffers at its input, one at a time, each of the
  cell among ``sg13g2_buf_16``, ``_8``, ``_4``, ``_2`` and ``_1`` whose
  measured delay comes closest to what is still missing; a pad that would
  leave the pin further from its aim is taken out again. The parasitics are
  read again after each pad goes in or out, because a net whose pins change
  loses its parasitics in the timer: measured on such a net, without its
  wire's slew, pads of 0.13 ns moved the macro pins by 0.21 ns. The cells
  are then tried by swapping the pad's master, which keeps the parasitics.
  With the register tolerance alone the macro pins stayed 0.47 to 0.49 ns
  ahead of the registers' mean (release-4), and they were the earliest
  clock pins of flat timing across both levels; a chain of
  ``sg13g2_buf_2`` moved a macro pin by 0.19 ns a buffer, past its aim.
  In a trial on release-4's routed lane (6 threads), the pads brought the
  four macro pins to 0.32 to 0.35 ns ahead of the mean, 0.36 to 0.40 ns
  ahead of the latest register.
- The chains are legalised with every other cell held, the parasitics are
  read again (the parent net keeps its extracted wire with the chain head's
  pin in place of the branch input), and a second pass adds what is still
  missing.

The chains change only the nets at their ends. They are routed in a run of
``route_eco.tcl`` of their own, before the routed ECO, so that the ECO's
setup and hold repair time the routed clock: with chains and repair in one
pass, the chains' routed delays moved registers' clocks by up to 0.4 ns from
the repair's estimates (lane-eco-3). The figures of the balance are in the
run record "Lane clock balance".

Hand-off views
~~~~~~~~~~~~~~

``make views-ppp_lane`` writes the lane's abstract and timing views from
``6_final.odb`` into ``build/flow/ppp_lane/views``. Each Liberty view is
written in its own session with only its corner loaded, because with several
corners loaded the fast view gets the slow corner's clock to output. The
session reads the SDC with ``PPP_ABSTRACT`` set to 1, which leaves the clock
port's driving cell out of the arcs, and with ``::clock_tree_built`` set to
1, so that the arcs include the lane's own tree. Parasitics are extracted as
in the routed ECO, with sign-off's RC corners. The LEF is written at the slow
corner's session, with the occupied layers bloated into whole obstructions,
each taken west to the lane's edge (Lane views).

Top level
---------

The top is taken from ``3_place.odb`` through scan stitching, the clock tree,
decap and spares, and routing by its own stage scripts
(``flow/scripts/top_*.tcl``). They read the same settings file as the
placement, ``flow/jinjar_ppp/settings.tcl``, and every stage saves a database
in ``build/flow/jinjar_ppp``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Stage
     - Database
     - Work
   * - ``top_place``
     - ``3_place.odb``
     - the shared placement steps, with the input stage placed into its
       region in the west margin and the FIFO macros' tie cells set beside
       their pins after global placement
   * - ``top_scan``
     - ``4_0_scan.odb``, ``scan_chains.json``
     - lane chains checked against their ports, top chains stitched
   * - ``top_cts``
     - ``4_1_cts_tree.odb``, ``4_cts.odb``
     - tree, balance to the lanes, FIFO clock lead, the input stage's own
       branch, setup and hold repair
   * - ``top_decap_spares``
     - ``5_0_decap_spares.odb``
     - lane boundary diodes, spares, decap
   * - ``top_global_route``
     - ``5_1_grt.odb``
     - global route, repair, antennas
   * - ``top_detail_route``
     - ``5_2_route.odb``
     - detailed route and antenna repair
   * - ``top_eco_fifo_clock``, ``route_eco_*``
     - ``5_4_eco_fifo_clock.odb``, ``5_3_eco.odb``, ``5_5_eco2.odb``
     - FIFO clock ECO, routed ECO, and a second routed ECO pass when the
       first leaves a setup, hold or limit violation after routing
   * - ``top_eco_antenna``
     - ``5_6_antenna.odb``
     - lane input pins given their gate and wire areas, antenna check and
       repair on the routed database
   * - ``route_eco_*``
     - ``5_7_eco3.odb``
     - a third routed ECO pass when the second leaves a violation
   * - ``top_eco_flat_hold``, ``route_eco``
     - ``5_8_flat_hold.odb``
     - a delay cell in front of each lane input with under 0.14 ns of hold
       slack by the lane's views, a buffer for every 8 loads of a clock net
       over the fanout limit (Clock fanout), routed as in the routed ECO
   * - ``top_eco_split_nets``, ``route_eco``
     - ``5_9_split_nets.odb``
     - nets whose extraction is split routed again (Split nets)
   * - ``macro_antenna``, ``route_eco``
     - ``5_10_macro_antenna.odb``
     - diodes beside the FIFO SRAM inputs, in up to three rounds (Macro
       input antennas)
   * - ``top_eco_limits``, ``route_eco``
     - ``5_11_limits.odb``, ``5_route.odb``
     - a buffer on each net over a slew or capacitance limit with the
       extracted capacitance times 1.08, routed, and checked again at 1.05
       (Limits after routing)
   * - ``top_final``
     - ``6_final.odb``, ``6_final.gds``
     - fill, netlists, extraction, GDS with the lane and SRAM GDS merged

The make targets are ``scan-jinjar_ppp``, ``cts-jinjar_ppp``,
``route-jinjar_ppp`` and ``final-jinjar_ppp`` in ``flow_top.mk``.

Hold at the lane inputs
~~~~~~~~~~~~~~~~~~~~~~~

The lane's timing views ask for less hold at the lane inputs than flat
timing across both levels finds. On the layout of top-signoff-6 the views gave
``u_lane2/code2_i[11]`` a hold slack of +0.109 ns at fast, while flat timing
gave the flop behind it -0.004 ns: the view's hold time at the pin is about
85 ps short, and lanes 0 and 2, clocked 0.18 ns after lanes 1 and 3, are
where it shows. The stage ``top_eco_flat_hold`` therefore puts an
``sg13g2_dlygate4sd1_1`` in front of every lane input whose hold slack by the
views is under 0.14 ns and whose setup slack is over 0.6 ns (32 inputs, 30 of
them on lane 2 and 2 on lane 0, each with about 7 ns of setup slack), about 65 ps at fast,
and the routed ECO's routing session routes the changed nets.

The cause is the model writer. ``write_timing_model`` writes a block's setup
and hold arcs without the timing derates of the session (0.95 early, 1.05
late), and a session that reads the model derates the model's delay arcs but
not its check arcs. A setup or hold check at a block input therefore lacks
5% of the block's own clock path and of its own data path from the pin. The
case ``tests/cases/model_derate`` shows it on a register behind three buffers
on its data input and four on its clock input, at slow: flat hold slack
-0.068 ns and setup slack 7.874 ns with the derates, -0.039 ns and 7.902 ns
through the model, the same as flat timing without derates
(``tests/cases/model_derate/run.sh``, run on 2026-12-24). On the lane, 5% of a
clock path of about 1 ns and a data path of about 0.7 ns at fast is the
85 ps above. Clock-to-output arcs are delay arcs and are derated as flat.

Clock fanout
~~~~~~~~~~~~

The tree builder joins the levels of an H-tree whose segments are shorter
than its buffer distance (100 um at the top). A small sink region therefore
gets a root with more branches than the Liberty's fanout limit of 8: on the
preview of release-12 the 71 ``reg_clk`` sinks lay within 185 x 98 um, and
``clkbuf_0_reg_clk`` drove all 16 level-4 buffers, which sign-off's
electrical check failed at every mode and corner. The stage
``top_eco_flat_hold`` gives such a net a buffer of its driver's cell for every
8 loads, taken in order of x and placed at their centre, so that every branch
gains the same stage. On the preview the one net got two buffers, routed with
0 markers, and the flow's setup and hold at slow stayed at +0.07 and
+0.10 ns.

Lane views
~~~~~~~~~~

The top is timed with the lane's Liberty views. The views written from the
placed lane have ideal clocks, so their clock tree path is zero and a tree
balanced to them would clock the lanes' registers about 2.1 ns after the top's.
Until the routed lane's views exist (``build/flow/ppp_lane/views``), the top
therefore reads views that ``top_lane_view.tcl`` writes from the lane's clock
tree database (``4_cts.odb``), with wires estimated from placement. These give
a clock tree path on ``clk`` of 2.11 ns at the slow corner and 1.26 ns at the
fast corner. The layout view stays the placed lane's LEF, since the pins do not
move after placement. Its obstructions, the lane's occupied layers bloated
into whole rectangles, are taken west to the lane's edge: written from the
placed lane they begin at its core, 4.8 um in, and the first routed top ran
wires in that band where the routed lane has its own (four LVS faults in
top-signoff-2). The lane's pins lie on its east edge, which the obstructions
reach already, and the 3.15 um bands north and south of the core stay open
for the channels. The top's wires in those bands lie inside the lane's
outline, so the lane's fill (``fill.py``) stays inside the obstructions of
both the placed abstract, which the top is routed against, and the routed
one, which the hand-off views carry, less each layer's filler space to metal:
0.42 um on Metal1 to Metal5 (MFil.c) and 3 um on TopMetal1 (TM1Fil.c). The
fill step reads the obstructions from both LEF files and stops if either has
none on a layer that it fills. The windows check of the kit's decks covers
these bands (Project checks, section The kit's decks on windows).

Scan
~~~~

The 32 lane chains are joined to the top ports by the RTL. The scan stage
follows each lane pin through the port buffers and stops unless lane L's
``scan_in[k]`` and ``scan_out[k]`` reach ports ``8L+k``. The top's own flops
are stitched in the order of a serpentine through bands of 30.24 um, region by
region (spine, west margin, east margin), so a chain crosses a lane channel
only where it changes region. A synchroniser's first stage (``*/meta$_*``)
never ends a chain.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 35

   * - Chains
     - Clock
     - Flops a chain
     - Limit
   * - 0 to 31
     - ``clk``
     - lane's own
     - 400
   * - 32 to 43
     - ``clk``
     - 372 to 383
     - 400
   * - 44
     - ``reg_clk``
     - 71
     - 400

The top has 4,585 ``clk`` flops, so its ``clk`` domain takes twelve chains.
The chain report ``scan_chains.json`` lists each chain's flops with the
names of the netlist (no escapes), and the lane chains with their ports.

Clock tree
~~~~~~~~~~

The tree builder builds the top's register tree alone, and a register left
on a trunk net of the tree gets a leaf buffer of its own, as in the lane
(``flow/scripts/clock_channels.tcl``). The lanes' clock
pins and the FIFO macro clock pins are taken off the tree first. Each FIFO
port is hung afterwards on a buffer of its own, tapped from the tree net that
gives it the 0.4 ns lead on the registers' mean arrival. Each lane gets a
``sg13g2_buf_16`` 6 um out from its clock pin, tapped from a tree net
within 600 um, no later than wanted, through a chain of up to four
``sg13g2_buf_16`` delay buffers (0.13 ns each), so that the lane's
registers, the pin's arrival plus the insertion of the lane's timing view,
come to the registers' mean. The tree net is reserved to that lane, and the
FIFO ports' nets are left out, since each further load on a shared net
moved the others' arrivals. The arrival is measured, and in up to three
more rounds only the chain's length is changed. A tap by tree net alone
(until commit dec6956) brought the lanes within 0.17 ns of their target in
release-3.
Until commit 0ece8f5 the tree builder took the lanes' pins as macro sinks
with the insertion of their view; at release-2's tree stage that clocked the
top's registers at a mean of 4.09 ns and the lanes' registers at 4.37 to
4.58 ns, with lanes 1 and 3 0.21 ns ahead of lanes 0 and 2. The tree builder
balances the gated branch of the moment engine coarsely. The stage therefore
puts a chain of ``sg13g2_buf_16`` behind the clock gate, one for each
0.13 ns that the gated flops lie below the mean of the registers outside
it; when they lie late instead (0.22 ns in release-3), the gate's clock
input is moved to the free tree net within 600 um, with a free slot under
the fanout limit of 8, whose arrival comes closest to making that up. A
leaf buffer whose flops are more than 0.2 ns late on that mean takes its
input from an earlier buffer of its own branch within 500 um that has a
free slot under the fanout limit of 8. A leaf outside the gated branch
whose own branch has no such buffer is hooked to another free tree net
instead, the one whose arrival comes closest to the leaf's input arrival
less its lateness, through a chain of ``sg13g2_buf_16`` at most 300 um
apart (counted at 0.13 ns each) when that net lies beyond 500 um. The
latest top registers of release-3, at the spine's south end beyond the
south FIFO, hung behind a level-6 branch buffer 1.1 mm away in the middle
of the spine, through four wire repair buffers. Buffers, the tree's wire
repair buffers included, that are left without load are removed. On
release-3's placement this took the top's registers from 2.883 to 3.667 ns
to 2.999 to 3.382 ns at slow, with estimated wires at the tree stage.

The gated branch's nets are found by walking down from the clock gate's
output through every buffer, the wire repair buffers included; a leaf below
the gate is never hooked outside it. Walking the tree builder's ``clkbuf*``
buffers alone left the nets below a wire repair buffer out, and release-5
moved 56 gated registers onto free nets (sign-off's ``equiv`` and ``rtl``
failed). The stage therefore notes each register's clock source before the
tree (its clock gate or clock port, traced up through buffers) and stops if
any differs at the end, and it stops as well if an instance shares its name
with a net, which makes the written netlist unreadable (release-4's delay
cells). The figures of release-6's tree stage, and the routed and flat
figures, are in the run record "Release run from a clean checkout".

Clock taps after routing
^^^^^^^^^^^^^^^^^^^^^^^^

The lanes' and the FIFO ports' taps are set on estimated wires, and the
routed tree comes out later and wider than the tree stage's estimate. A
stage after the FIFO clock ECO (``top_eco_clock.tcl``, database
``5_4_eco_clock.odb``) reads the routed tree on the flow's extraction at
slow and sets the taps again. It holds every sink of ``clk`` within a window
below the latest register: the top's registers, the FIFO's SRAM clock pins,
and each lane's sinks, which lie between the lane pin's arrival plus the
lane view's shortest clock tree path (an SRAM clock pin) and that plus the
view's insertion (the latest register). A lane is placed by its earliest
sink as well as by its latest, because its SRAM pins lead its registers by
about 0.45 ns.

- A leaf buffer outside the gated branch whose latest register is more than
  0.12 ns after the top registers' mean takes its input from a net higher
  up its own branch or another free tree net of ``clk``, within 150 um and
  with a free slot under the fanout limit of 8 (nets that feed a tap's
  buffer left out), the one that brings it closest to 0.05 ns after the
  mean and no more than 0.08 ns before it. A tree buffer left without a
  load goes, and the one above it in turn, and the stage stops if it has
  left one, since the router stops on a buffer that drives nothing
  (DRT-0222).
- A lane whose latest register is more than 0.04 ns after the mean loses
  delay buffers of its chain.
- A lane, or a FIFO port, gets pad buffers at its clock buffer's input for
  the larger of two deficits: its lead on the mean beyond plan (none for a
  lane, 0.4 ns for a FIFO port) and its earliest sink's distance below the
  floor of the window, which is the latest sink less 0.57 ns. Pads are
  chosen by measured delay as in the lane's balance and end within
  0.04 ns of their aim, so the floor's deficit is aimed past by 0.04 ns.
- The stage stops when its own estimate of the skew after the taps is over
  0.64 ns. Flat timing on sign-off's parasitics reads the skew up to about
  0.05 ns wider than this estimate, and the targets allow 0.7 ns.

The changed nets are routed in a run of ``route_eco.tcl`` of their own
before the routed ECO, whose repair then times the routed clock, hold at
fast into a lane that was clocked later included.

On release-15's routed top the stage read a skew of 0.849 ns before its
pads, from lane 1's earliest sink to a top flop, padded the four lanes by
0.215 to 0.288 ns, and read 0.587 ns after them. Flat timing on sign-off's
parasitics of the finished top then read 0.633 ns at slow and 0.291 ns at
fast (run record "Lane fill at the open bands and TopMetal2 strap space";
on release-14, 0.780, 0.584, 0.629 and 0.311 ns).

Subtrees of their own for the bands beyond the FIFO column's ends, as the
lane's channels get, were tried on the same placement: the tree builder
then clocked every register about 1.0 ns later (mean 4.11 ns against
3.10 ns), and they were left out.

The input stage's 288 flops in the west margin are also taken off the tree
before it is built. Left on it, they made the tree builder centre the register
tree in the west channel and run every spine branch from there, and the input
stage was clocked at 4.97 to 5.49 ns against a register mean of 4.28 ns at
slow, past the insertion limit. After the tree they get a branch of their
own: leaf buffers (``sg13g2_buf_8``) for runs of at most eight flops in y
order, ``sg13g2_buf_16`` above them in the same way until one root buffer
drives at most eight, each at the centre of its loads; a trunk of
``sg13g2_buf_16`` at most 300 um apart along the middle of the west channel;
and a tap buffer at the spine's west edge, hung on the tree net that brings
the flops' mean arrival to the registers' mean, measured and corrected like
the FIFO clock buffers. In the third rebuild this put the input stage at
4.20 to 4.24 ns against a register mean of 4.24 ns, with the estimated
parasitics of the tree stage.

After the tree the SDC is read again with ``::clock_tree_built`` set to 1, so
that the port delays follow the registers' mean arrival, and setup and hold
are repaired at both corners.

The next paragraph is of an earlier tree, with the lanes as the tree
builder's sinks. The tree on that floorplan clocks the lane pins at 1.49 to 1.77 ns and
the top's registers at a mean of 3.78 ns, all at the slow corner. With the
view's insertion the lanes' registers lie at 3.60 to 3.88 ns, and the FIFO
macro clock pins lead the registers by 0.40 to 0.43 ns. The latest top
register is clocked at 4.78 ns, inside the insertion limit of 5.1 ns. The
top's registers spread from 3.30 to 4.78 ns, which is over the skew limit of
0.7 ns. The late end (597 flops after 4.0 ns) is the input stage in the west
margin and parts of the distributor and the engine, whose branches cross the
west channel or reach the spine's corners on long wires.

The tree builder's own wire repair leaves clock wires of about 1 mm. The
global router detoured one of them around the congested mouth of the west
channel, which loaded one buffer with 0.85 pF and delayed the input stage's
clock by 3.5 ns. ``repair_clock_nets -max_wire_length 300`` after the tree
splits such wires (115 buffers on 49 nets).

FIFO tie cells
~~~~~~~~~~~~~~

The floorplan's tie repair gives every tied pin a tie cell of its own while
the macros still lie unplaced at the origin. Global placement put the FIFO
macros' tie cells (397) at the macros' east edges, in the 8 um slit beside
the east lanes, though the macros' pins face west, and legalisation pushed
them out of the slit, up to 700 um from their pins (691 tie loads over
30 um in release-3b). A routed ECO then took one such net, to ``B_DIN[0]``
of the north FIFO, along 200 um of Metal2, over the antenna ratio, and the
diodes that repair put beside the pin only added wire, so the lane pin
antenna stage stopped the build. After global placement, each tie cell
whose loads are all macro pins is therefore set 1 um outside its first pin,
on the pin's edge, and legalisation keeps it there: 17.2 um at most from
the pin in a trial on release-3's floorplan.

FIFO placement
~~~~~~~~~~~~~~

The FIFO macros stand 450 um north and south of the die centre
(``hub_half_height``), not 120 um as first placed. An east lane's ports lie on
its spine edge up to 390 um from the die centre, and at 120 um the FIFO
macros' backs stood 8 um from 270 um of that span. Global routing then forced
3,318 overflows through the lanes next to the ports. At 450 um the port spans
are clear, with 60 um left for the pins to escape.

Decap and spares
~~~~~~~~~~~~~~~~

Before global routing the stage places the lane boundary diodes, the spares
and the decap, as the lane does:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Current database
   * - Lane boundary diodes (``sg13g2_antennanp``)
     - 1,464, one beside each lane input pin and each gate that a lane drives
   * - Spare groups
     - 59 groups within 140 um of every flop, 1,180 cells, 14,345 um\ :sup:`2`
       (2.4% of the cell area)
   * - Decap
     - 18,683 um\ :sup:`2` (3.03% of the cell area before decap)

The lane abstract has no antenna values, so the router's own antenna check
cannot see a long top net that ends on a lane pin. The diodes are there for
that case. They do not settle it, because the router may join a diode to its
net above the layer that carries the long wire. On the layout of
top-signoff-5, the kit's antenna deck changed to count a diode or driver only
where it is joined below the layer being checked found cumulative ratios up to
Metal3 of 204 to 809 at the gates behind seven pins of lane 1, and of 228 at
one pin of the north FIFO macro, against 200. Sign-off's antenna
check had passed, with the note that the lane's inputs have no
``ANTENNAGATEAREA``.

The stage ``top_eco_antenna`` therefore gives every lane input pin the gate
area that its net reaches inside the routed lane and the net's wire area
inside the lane on each layer (``lane_pin_antennas.py``, from the lane's DEF
and the cells' LEF), checks the routed top again, and repairs what it finds
with diodes and a detailed route, in up to five rounds. With gate areas alone
a gate 72 um inside lane 1 stayed at 235, because the lane's own Metal3 from
the pin adds about 80 to its ratio. The figures are kept in the lane's master
in the database, so that sign-off's antenna check reads them, and in a copy
of the lane's abstract (``views/ppp_lane_antenna.lef``), which is the
hand-off LEF. They should be given to the lane's master before global
routing when the top is next rebuilt, so that the router's own antenna
repair sees them.

Those figures reach the lane's master before the top's global route since
commit bdceaa7, and the router's check then passed every lane input. The
stricter deck still found five lane input gates over 200 in release-7's
GDS (203.2 to 342.8): a diode at the top joins a gate inside the lane only
through the pin's layer, whatever the top's router does, so the lane's own
wire below the pin and the top's wire on the pin's layer count in full. The
lane's decap and spare stage therefore puts a diode beside each gate that a
lane input port drives at that stage, the input buffers, to be joined
through Metal1 (``diodes.tcl``, 253 diodes per lane; the ``clk`` port, the
root of the lane's tree, and ``test_mode``, which drives no gate, have
none). Tried on the clock tree database of release-8's lane, legalisation
moved the diodes 13.4 um on average and 60.9 um at most (the input buffers
sit in dense rows), so a gate and its diode lie at most that far apart; one
other cell moved, by 1.4 um.

The routed ECO passes come after that stage and put delay cells between
input ports and their buffers (125 of the 254 judged ports in release-15's
lane), so the diode placed for a port may stand beside a gate that the port
no longer drives. The lane's ``macro_antenna`` stage, after the last routed
ECO pass, therefore judges every gate behind a lane input port but
``clk`` layer by layer on the routed lane, and gives a diode beside it to
each gate whose routed net reaches the port's pin before any diode (section
Macro input antennas). It checks the routed result again and stops the
build if such a gate is left. No stage after it adds a gate inside the lane;
the top's stages add gates only on the top's side of the lane pins. The
project's check ``check-antenna-strict`` (document Project checks, section
Antennas with the diode below the layer) runs the stricter deck on the
top's GDS with the lanes merged.

On release-9's GDS that check found two gates inside the north FIFO macro
(``u_fifo/u_fifo_lo``) at 207.2 and 206.7, first at Metal4. The macro's
inputs carry their gate area in its LEF, so the router's check saw them,
but the diodes that its repair adds join the net wherever the router
reaches them. The stage now also puts a diode beside every input pin of both
FIFO macros except the clocks, 4 um west of the pin column beyond the halo,
so that each macro gate has a diode joined through the lower layers.

Macro input antennas
~~~~~~~~~~~~~~~~~~~~

On release-13's GDS the stricter check found one input inside the lane's
histogram SRAM (``u_hist/u_macro``) at 232.4, first at Metal3: its address
pin ``A_ADDR[0]`` is joined to 35 um\ :sup:`2` of Metal3 on its side of a
Metal4 jog, and its driver lies beyond the jog, so while Metal3 is etched the
gate has no driver or diode. The router's check counts the driver on every
layer and passed the net. The lane's stage ``macro_antenna``, after the last
routed ECO pass, therefore takes each macro input pin and each metal from the
pin's layer up, follows the routed net from the pin on the layers up to that
metal (``macro_pin_antennas.py``, from the DEF, each wire at its layer's
width, with the macro pin's own metal from its LEF), and, where that part
holds no driver and no diode, divides its metal area by its gate area. A pin
over 160, 80% of the kit's limit of 200 without a diode, gets a diode beside
it outside the macro; the changed nets are routed in a session of their own
(``route_eco.tcl``), and the stage reads the routed result again; a pin
left over 160 starts another round, and after the third round it stops the
build. On release-13's lane the stage took
``A_ADDR[0]`` at 232.0 and five more pins at 160.5 to 189.8, all inside
``u_hist`` and ``u_acc_c``. In release-13b, with those six diodes, the
stricter check passes on the lane's GDS and on the top's filled GDS with the
lanes merged, and the lane's sign-off passes (setup +0.113 ns, hold
+0.052 ns).

In the lane the stage also takes the nets of the lane's input ports, all
but ``clk``, and judges every input on them, standard cells' included, in
the same way. A port's pin stands for the top's wire beyond it, whose area
the lane cannot know: a part that reaches the pin with no diode is reported
at that layer with the ratio ``port``, whatever its area. Each gate so
reported gets a diode on the site grid within 8 um of it (the gap along the
row plus the rows between), in its own row or within two rows; the cells
between that place and the nearest free sites in its row are pushed aside
by at most 10 um in all, with cells that drive a clock net, fixed cells,
macros and blockages left where they are, and the place with the least
displacement plus distance is taken. The rows near the lane's inputs are
full: on release-15's lane, diodes placed at such gates and legalised
landed 23 to 62 um away. The detailed router also routes some untouched
nets again, among them nets of other input ports, so a check that finds
a pin left starts another round on the routed result, up to three rounds,
and the last check stops the build.

On release-15's lane database (``5_6_eco3.odb``) the first round judged 14
gates behind ports, first at Metal3 or Metal4: nine delay cells of the
routed ECO (``hold9519`` and ``hold9529`` among them) and five input
buffers whose diodes join only above the pin's layer. Their diodes stand
0 to 7.56 um from them, with 1 to 10 cells moved by 0.96 to 7.2 um in all
for each. The check after routing found one more (``hold9385``, whose net
the router had routed again), and the second round left none (release-16).

The top runs the same stage for the FIFO SRAMs' inputs, after its split
nets stage (database ``5_10_macro_antenna.odb``), without the ports'
nets, in up to three rounds as well. In release-16 the first round put
diodes at three FIFO inputs, and its routing took
``u_fifo/u_fifo_lo/u_macro`` ``A_ADDR[6]``, one of them, down 115 um of
Metal2 with its diodes joined only through Metal3 (190.1 at Metal2); the
second round's routing left no pin over 160. The lanes' inputs are
left out there, since the lane pin antenna stage reads the gate and wire
areas behind them from the routed lane. On release-14's top GDS the
stricter check found two gates of ``u_fifo/u_fifo_lo/u_macro``
``A_ADDR[6]`` at 225.1, and the stage read that pin at 224.0.

Split nets
~~~~~~~~~~

The extraction can build an RC network that does not reach every pin of a
routed net from its driver, although the wires join them and LVS passes.
Timing then has a partially annotated driver, and sign-off's parasitics
check fails on it. On release-14's top this was ``spare_25_830_low``, a
spare tie net, with four of its nine pins cut off. A stage after the flat
hold pass (``top_eco_split_nets.tcl``, database ``5_9_split_nets.odb``)
extracts the routed top, takes the wire and the snapshot's pin list off
every net that the timer reports as partially annotated, so that
``route_eco.tcl`` gives it a new global route and routes it alone, and then
extracts the routed result again and stops the build if any such net is
left.

Limits after routing
~~~~~~~~~~~~~~~~~~~~

The routed ECO passes repair slew and capacitance on the flow's own
extraction, which reads some routed nets lower than sign-off's. The last
routed stage (``top_eco_limits.tcl``, database ``5_11_limits.odb``) extracts
the routed top, reads it with every capacitance times 1.08, and gives each
net over a slew or capacitance limit at slow an ``sg13g2_buf_8`` next to its
driver, which then drives only the buffer (``buffer_violators``, as the
lane's routed ECO does). ``route_eco.tcl`` routes the changed nets, and a
last session extracts the routed result, reads it with every capacitance
times 1.05 and stops the build if any pin is over a limit. The repair reads
more margin than the check because routing the new buffers moves the
neighbouring nets. Sign-off read 300.2 fF against 300 fF on one flop output
of release-15 before this stage, which the flow read under the limit.

Routing
~~~~~~~

Signals and clocks route on Metal2 to TopMetal1, and on Metal1 in the two
channels between the lanes; TopMetal2 carries supply only. The global route
adjustments are 0.3 on Metal2, 0.15 on Metal3, 0.1 on Metal4 and TopMetal1,
none on Metal5 and 0.2 on Metal1, whose capacity outside the channels is
taken away by region adjustments (``metal1_channels`` in ``top_load.tcl``,
also called by the ECO's global route). The west channel carries about 171
nets over its 40 um: with Metal3 and Metal5 alone and 10% of Metal5 held
back it came out a few tracks short in a rebuild; with all of Metal5 it
routed, but 40 input-stage nets went about 3 mm round a lane; with Metal1
there 4 did. The global route stage reads the database of the decap and
spares stage afresh, because in the session that had made them by odb,
``repair_design`` stopped with EST-0104 (inconsistent parasitics state).
It first moves every tie cell with one load farther than 50 um onto that
load and legalises: the floorplan stage gives each tie pin a cell of its own,
and global placement left some of them up to 1,000 um from the flop whose
reset pin they hold, with their nets along the west channel. After global
routing it repairs design rules and setup on placement estimates, with
incremental routing after each repair, and inserts antenna diodes. On
global-route parasitics the resizer legalises each of its changes itself
within 500 sites and 100 rows, and it stopped there on input-stage wire
buffers over a lane (DPL-0036). Repair buffers that land over a lane or a
FIFO macro are moved to the nearest row before legalisation, which may then
move a cell up to 1,000 um. Hold and the nets that detour round the lanes
are left to the routed ECO stage, on extracted parasitics. Detailed routing
runs to its end and then up to three antenna rounds.

Results
~~~~~~~

The figures are at the slow corner for setup and at the fast corner for hold,
with the lane views named in each column. The ``flow`` mode leaves
``test_mode`` and ``scan_en`` free.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - clock tree (top-cts-5)
     - global route (top-grt-7)
     - sign-off (top-signoff-1)
     - sign-off after the ECO (top-signoff-2)
   * - Lane views
     - lane-route-4
     - lane-route-4
     - lane-route-7
     - lane-eco-1
   * - Setup WNS
     - -0.12 ns (``flow``)
     - +0.06 ns after repair (``flow``)
     - -0.457 ns (``func``, 4 endpoints)
     - +0.104 ns
   * - Hold WNS
     - +0.06 ns (``flow``)
     - -0.05 ns (``flow``)
     - -0.778 ns (slow), -0.336 ns (fast)
     - +0.024 ns
   * - Overflow, router markers
     - not run
     - 0
     - 0 markers, 1 antenna net
     - 0 markers, 0 antenna nets
   * - Run time
     - 147 s (4 threads)
     - 337 s (4 threads)
     - detailed routing 111 min (6 threads), antenna rounds included
     - routed ECO about 20 min (6 and 7 threads)

The setup misses of top-signoff-1 were the ``bf3_q`` inputs into the input
stage, whose nets cross the west channel from the pins to the spine, and its
hold misses the south FIFO's data pins after the FIFO clock ECO. The routed
ECO put 97 buffers on 136 nets with slew, capacitance or fanout misses,
repaired 105 setup endpoints, inserted 110 hold buffers for 98 hold
endpoints, and routed 457 nets again.

Open items
~~~~~~~~~~

- The router joins off-grid pins of the lanes, the FIFO macros and the ports
  with diagonal jogs. They route and pass, but a database whose wires were
  rewritten by extraction cannot be routed again (routed ECO). Placing the
  lanes on the top's track grid would avoid the jogs.
- The clock tree stage hung the south FIFO's clock buffers on a tree net below
  the engine's clock gate, because it chose tap nets by arrival alone. The
  stage now leaves gated nets out, and the routed top of top-drt-1 was
  repaired by the FIFO clock ECO.
- The input stage stood in the spine up to top-signoff-4, because with it in
  the west margin its clock branch had run down the west channel and was
  detoured (run record "Top logic in the spine"); the raw streams then
  crossed the channel and some of their nets went round a lane after routing.
  It now stands in the west margin with a clock branch of its own (run record
  "Top input stage at the west edge"). The top's placement script repeats
  the shared placement steps with the input stage's step added, because the
  shared script counts in the lane's floorplan stamp; the two are to be made
  one when the lane is next rebuilt.
- Each antenna round of the top's detailed routing routes again with up to
  64 iterations and no bound in time; in top-drt-3 one worker of a
  guide-tile iteration ran for about an hour.
- The top was placed and routed with the placed lane's LEF, and is timed with
  the routed lane's Liberty views.
