Routed ECO and post-route timing
================================

The routed ECO stage of the first pass did not converge, and the flow's own
post-route timing had read far better than sign-off: the lane's routed
database showed +1.18 ns of setup slack and -0.24 ns of hold in the flow
against -0.739 ns and -0.501 ns in lane-signoff-2. Both had causes in the
tools, and the stage now runs on both levels.

Timing against sign-off
-----------------------

Two differences were found by timing the routed lane of lane-route-7 with
one change at a time, and the sessions were given one corner each.

- The repair now runs in sessions with one corner each: slew, capacitance
  and setup at the slow corner, hold at the fast corner, as sign-off times
  one corner a session.
- Parasitics that ``extract_parasitics`` leaves in memory were not used as
  read back from SPEF: after writing and reading the same extraction, setup
  went from +1.18 ns to -0.10 ns. The SDC's port delays follow the clock
  arrival, and STA times a later load wrongly until the SPEF is read again,
  so the SDC is read after the SPEF.
- Sign-off's RC corners scale capacitance by 1.12 at the slow corner and by
  0.88 at the fast one. The flow now writes its SPEF with the same units.

With these, the flow read -0.74 ns of setup at slow and -0.36 ns and
-0.50 ns of hold at slow and fast on that lane, the same as sign-off
(``flow/scripts/extract.tcl``).

The kit's cut layers carry a tenth of the resistance of its via definitions
(Via1 2 ohm against 20 ohm per cut). The extraction takes the via
definitions' values, as sign-off does, and the top's global-route estimates
use them too.

Routing the changed nets
------------------------

Three faults stopped the ECO's detailed route.

- Bounding-box guides for the changed nets, one box per layer, were read by
  the router as diagonal wires (DRT-1010). A full global route now gives the
  changed nets their guides, and every other net gets its old guides back
  from a snapshot taken before the repair. A trial with all guides replaced
  and restored and no net changed routed with 2 markers after one pass.
- Extraction rewrites every wire in its own order, and the router then read
  the rewritten wires of off-grid macro pins and ports as diagonal jogs
  (DRT-1010, 28 to 30 nets). A trial that routed those 1,522 nets again
  still left a database on which the first pass reported 211,007 markers.
  Extraction now runs in a session of its own that saves nothing, and the
  repair sessions read its SPEF.
- A net name with brackets needs a Tcl list in the settings, or the escape
  is lost (``bist_addr\[2\]``).
- After the first antenna round, the diodes' incremental global route marked
  guides as congested where the lane's global route overflows, and the
  detailed router refused them (DRT-0352). The marks are taken off before
  each antenna round.

The first full run of the stage on the lane left setup at -0.96 ns: a fanout
buffer (``sg13g2_buf_1``) from ``repair_design`` had been timed without its
wire, and once routed it took 2.65 ns. The repair sessions now make placement
estimates before reading the SPEF, so that changed nets get them. A second
pass of the whole stage on its own output crashed the resizer (signal 11 in
``GlobalRouter::addDirtyNet`` and in ``makeBufferedNetGroute``, on a database
saved after the ECO's global route), so the stage makes one pass, and setup
repair leaves out buffer removal.

.. list-table:: Routed ECO, final runs (estimates before routing, extraction after)
   :header-rows: 1

   * - Step
     - Lane (lane-eco-1)
     - Top (top-eco-1)
   * - Input, setup and hold WNS
     - -0.663 ns at slow, -0.324 ns at fast
     - -0.46 ns at slow, -0.336 ns at fast
   * - Slew, capacitance, fanout
     - 14 buffers on 40 nets
     - 97 buffers on 136 nets, 13 cells resized
   * - Setup repair
     - 4 endpoints, 2 cells resized, +0.208 ns estimated
     - 105 endpoints, 11 cells resized
   * - Hold repair
     - 101 delay cells on 200 endpoints, +0.034 ns estimated
     - 110 delay cells on 98 endpoints, +0.030 ns estimated
   * - Nets routed again, nets with their old guides
     - 375, 32,949
     - 457, 33,383
   * - Router markers after the first pass, at the end
     - 1,215, 0
     - 403, 0
   * - Antenna nets after the rounds
     - 0
     - 0
   * - After routing, ``flow`` mode, slow corner
     - setup -0.36 ns, hold +0.20 ns
     - setup -0.04 ns, hold +0.12 ns
   * - Sign-off, ``func`` mode
     - setup -0.298 ns (2 endpoints), hold -0.078 ns at fast (4 endpoints)
       (lane-signoff-3)
     - setup +0.104 ns, hold +0.024 ns (top-signoff-2)
   * - Run time of the routing session
     - 806 s (6 threads)
     - 1,216 s (7 threads)

The ``flow`` mode leaves ``test_mode`` and ``scan_en`` free, so it times
more paths than ``func``. In the lane, ``sg13g2_buf_1`` is kept out of the
ECO's repair (``eco_dont_use``), because the first run's fanout buffer of
that size took 2.4 ns once routed round the macro column.

Not done
--------

The lane's remaining misses are on paths into the macros' data pins, where
hold at the fast corner and setup at the slow corner pull against each other.
A repair that sees both corners at once needs a session with both loaded.
The stage keeps one corner a session, because such a session gave the lane's
fast view the slow clock-to-output (hand-off views), and a two-corner repair
was not tried.
