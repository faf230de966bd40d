Jinjar-PPP integration
======================

``jinjar_ppp`` is a hard block with four ``ppp_lane`` partitions, two FIFO
SRAMs and its own power grid. It is placed once in the chip, with the
beamformer streams on its west edge, the record port on its east edge, the
clocks, resets and register port on its north edge and the test ports on its
south edge. The ports, registers and reset outcomes are those of the
Jinjar-PPP interface document.

Every figure below names the run that made it. The current figures are from
release-9, the latest complete release run (run record "Release run from a
clean checkout", section Sixth release run), and are to be renewed from each
later release run.

Outline and pins
----------------

The block is planned in R0, with the beamformer inputs facing west. R0, MX,
MY and R180 keep the supply taps on the block's north and south sides, where
its TopMetal2 straps end, and MY and R180 turn the stream inputs to the east.
A turn by 90 degrees would put the taps on the east and west sides.

The outline and the pin table below are generated from the block's LEF by
``scripts/pin_table.py``, which ``make views`` runs on the LEF that it writes
(``build/views/jinjar_ppp.lef``). Positions are taken in the block's own frame
(R0, origin at the south-west corner) to the centre of each pin shape, from
the west edge for the north and south edges and from the south edge for the
east and west edges. A bus whose bits lie on one edge and layer is given as one
row with the span of its bits' centres. The LEF holds the position of every
bit (``--each-bit`` lists them).

.. include:: jinjar_ppp_pins.inc

Supply
------

Each rail enters at ten TopMetal2 taps, five on the north edge and five on the
south edge, each the last 20 um of a TopMetal2 strap that runs over the block
from the south to the north margin (Physical design, section Power grid). The
chip's grid must join every tap, on TopMetal2 from outside the outline, and
hold the ten taps of a rail at one potential, because the block's drop was
analysed with every tap as an ideal source.

The currents below are those that the sign-off IR analysis of release-9's top
draws through each tap at the workload power (216.3 mW at the typical corner,
``test=workload``), numbered from west to east. Each rail carries 180.2 mA in
all.

.. list-table:: Tap currents at the workload, release-9 (mA)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Tap
     - VDD north
     - VDD south
     - VSS north
     - VSS south
   * - 1
     - 18.14
     - 18.66
     - 18.00
     - 17.95
   * - 2
     - 18.07
     - 18.53
     - 17.93
     - 17.84
   * - 3
     - 18.99
     - 17.85
     - 20.28
     - 18.22
   * - 4
     - 17.44
     - 17.98
     - 17.59
     - 17.58
   * - 5
     - 17.00
     - 17.55
     - 17.40
     - 17.42

The static drop limit is 2% of the supply at 1.25 times the workload power,
which the block shares as 0.6% in a lane and 1.0% at the top at the workload
power (Physical design, section Power grid). By these limits the block may use
the whole 2%, so a chip that holds 2% from its pads to every cell has no
margin for its own grid unless it counts the block's measured drop. The
measured drop leaves the share below to the chip's grid, at 1.25 times the
workload.

.. list-table:: Static drop, release-9
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - VDD
     - VSS
   * - Lane, at the workload (sign-off)
     - 0.059%
     - 0.057%
   * - Top, at the workload (sign-off)
     - 0.617%
     - 0.571%
   * - Both levels at 1.25 times the workload (project check)
     - 0.844%
     - 0.784%
   * - Left of 2% at 1.25 times the workload
     - 1.156% (13.9 mV)
     - 1.216% (14.6 mV)

Dynamic drop was not analysed at either level.

Clocks
------

``clk`` (120 MHz) and ``reg_clk`` (25 MHz) enter on the north edge. Each is
buffered by the block's own tree to every flop and SRAM clock pin, and the
chip's tree drives the pin only. The arrivals below are the late arrivals from
each pin through both levels, with the timing derate of 1.05, read by the
project's flat clock check on release-9 (Project checks, section Clock
insertion and skew). The SRAM clock pins lead the flops by design.

.. list-table:: Clock arrivals from the pins, release-9 (ns)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``clk`` slow
     - ``clk`` fast
     - ``reg_clk`` slow, fast
   * - Flops, earliest to latest
     - 3.162 to 3.517
     - 1.354 to 1.511
     - 0.570 to 0.583, 0.236 to 0.246
   * - Flops, mean
     - 3.323
     - 1.432
     - 0.576, 0.242
   * - SRAM clock pins
     - 2.860 to 2.990
     - 1.228 to 1.301
     -
   * - Insertion (latest pin)
     - 3.517
     - 1.511
     - 0.583, 0.246
   * - Skew inside the block
     - 0.657
     - 0.282
     - 0.014, 0.010

The limits inside the block are an insertion of 5.1 ns and a skew of 0.7 ns.
The port budgets of the constraints count from the mean clock arrival at the
block's registers (Physical design, section Timing constraints). The chip's
tree should therefore treat the ``clk`` pin as a sink with the mean flop
arrival above as its insertion, so that the beamformer's launching flops and
the aggregator's flops are clocked with the block's registers. The budgets then
hold as written (``bf*`` inputs 3.75 ns, ``rec_*`` 3.3 ns in both directions,
``rp_*`` 20 ns against ``reg_clk``, minimum 0). The constraints assume an
``sg13g2_buf_4`` driving every input, the clock pins included, and 20 fF on
every output. ``reg_clk`` is asynchronous to ``clk``, so its tree needs no
balance with ``clk``.

Resets and the register port
----------------------------

``rst_n`` resets the core and ``reg_rst_n`` the register port's handshake
controller. Both are asserted asynchronously and released through
synchronisers inside the block, and either can be released first. The
controller starts no transfer until the core reset has been released and seen
in the ``reg_clk`` domain, two ``reg_clk`` edges after ``rst_n`` rises. A
request that is high in the first ``reg_clk`` cycle after ``reg_rst_n`` is
released inside the block is started then. After either reset the host can
therefore raise ``rp_req`` at once and wait for ``rp_ack``. A transfer takes
about 5 ``reg_clk`` cycles to ``rp_ack``.

After the core reset every register holds its reset value, ``CTRL.ENABLE`` is
0 and the lanes run a clear sweep of 512 ``clk`` cycles. A bring-up writes the
configuration registers, then ``CTRL.ENABLE`` = 1, and reads ``ID``
(0x4A505031) to check the port.

Memory BIST
-----------

BIST of all 18 SRAMs is started by writing 1 to ``BIST_CTRL.START`` (0x10)
while ``CTRL.ENABLE`` is 0, no lane has a finished dwell, no dump runs and the
record FIFO is empty. A start at any other time is refused and sets
``STATUS.BIST_REFUSED``. ``BIST_STATUS`` (0x11) shows ``BUSY`` while the run
lasts, about 10,250 ``clk`` cycles for the lanes, and then ``DONE``, with
``PASS`` when no macro failed. ``BIST_FAIL`` (0x12) gives one bit a macro. The
lanes run their clear sweep after BIST, so the block is ready for streams once
``BUSY`` has fallen. ``test_mode`` and ``scan_en`` must be 0 during BIST.

Scan
----

``test_mode`` = 1 bypasses the reset synchronisers, so that the reset pins
control every reset, and enables the clock gates. ``scan_en`` = 1 shifts. Both
must be 0 in functional use. The constraints time shift at 40 ns on both
clocks, with 2.0 ns input and output delays on the scan ports. No chain needs
a lockup latch. The chains, from release-9's chain reports, are:

.. list-table:: Scan chains, release-9
   :header-rows: 1
   :widths: 25 25 50

   * - Chains
     - Clock
     - Flops a chain
   * - 8L to 8L+7 (lane L)
     - ``clk``
     - 276, and 273 on 8L+7
   * - 32 to 42
     - ``clk``
     - 383
   * - 43
     - ``clk``
     - 372
   * - 44
     - ``reg_clk``
     - 71

Every chain shifted correctly in the project's shift simulation of the final
netlists. Capture was not simulated and no ATPG patterns exist.

Timing and layout views
-----------------------

``make views`` writes the hand-off views of ``jinjar_ppp`` into
``build/views``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``jinjar_ppp.lef``
     - outline, every signal pin on its edge and layer, the TopMetal2 supply
       taps as pins (five a rail on each of the north and south edges),
       obstructions on every layer the block uses, TopMetal2 included, and
       the antenna gate and diffusion areas of each pin
   * - ``jinjar_ppp_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model at slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
       fast (1.32 V, -40 C), each written in a session with that corner
       alone, in the ``func`` mode, with no driving cell on ``clk`` or
       ``reg_clk``
   * - ``jinjar_ppp_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - stand-alone constraints of each mode, every value written out
   * - ``jinjar_ppp.v``, ``jinjar_ppp_pg.v``
     - final netlist without and with physical cells and supplies
   * - SPEF and GDS
     - parasitics of both levels at each corner, and the filled, merged GDS

The Liberty and the parasitics are at maximum RC at slow and minimum RC at
fast. The timing models include the block's own clock tree, so the insertion
delay from the ``clk`` and ``reg_clk`` pins is inside every arc. The chip
should time the block with propagated clocks up to the pins and add no
latency of its own for the block.

The models are optimistic at the block's inputs. ``write_timing_model``
writes its setup and hold arcs without the timing derates of its session
(0.95 early, 1.05 late), and a session that reads a model derates the
model's delay arcs only. A check at an input therefore lacks 5% of the
block's own clock path and of its own data path from the pin
(``tests/cases/model_derate``). The comparison of each model with flat
timing of the final netlists (``scripts/own/model_timing.py``, run by
``make views``) gives the difference with the derates on both sides and with
none:

.. include:: jinjar_ppp_model.inc

The chip must therefore add the difference at its corner to the block's
input setup and hold times, or time the block flat from the netlists and
parasitics. Clock-to-output arcs are delay arcs and are derated as flat.

The views leave out the following:

- The SRAMs' fast views are at -55 C, the standard cells' at -40 C.
- Slew and capacitance limits were judged at each level by sign-off and not
  flat, and no view holds power data.
- The lane's own views (``build/flow/ppp_lane/views``) ask for about 85 ps
  less hold at the lane inputs than flat timing finds, for the same reason
  (Physical design, section Hold at the lane inputs).

Routing over the block
----------------------

The block uses every routing layer over its whole outline: signals on Metal1
to TopMetal1 and its supply on Metal1, TopMetal1 and TopMetal2. The chip must
route no signal and draw no fill across the outline on any layer. The chip's
supply joins the block only at the taps. The pins and the supply taps lie
flush with the outline and the TopMetal1 collector bars 2 um inside it, so the
chip must keep each layer's spacing to the outline. The block's GDS is filled.

Open items
----------

These open items of the block bear on its integration:

- The die outline will grow to 3674.42 x 2826.48 um, from 52% lane
  utilisation on the frozen RTL's areas (Jinjar-PPP specification, section Die
  outline). Release-9 has 3626.88 x 2789.64 um. The pin and tap positions
  move with it, and the tables here are to be generated again.
- The project's stricter antenna check fails on release-9's GDS with two gates
  inside the lower FIFO macro, at cumulative ratios of 207.2 and 206.7 against
  200. Sign-off's antenna check passes.
- The flat clock skew at slow is 0.043 ns inside its limit.
- The router joins off-grid pins with diagonal jogs, and the lanes are not on
  the top's track grid.
- Release-9 did not run ``make signoff`` to its end in one invocation. Its
  top's sign-off, checks and views were started by hand.
- Trip-2 velocity is biased by the default filter taps (Jinjar-PPP interface,
  section Filter taps).
