Lane sign-off, first whole run
==============================

The first whole run of ``signoff run signoff/ppp_lane.toml`` judged
``6_final.odb`` and ``6_final.gds`` of lane-route-4, with ``1_synth.v`` as
the synthesised netlist. Function and logic passed: bench, coverage,
mutants (4 survivors noted), gatesim, equiv and rtl (both in functional mode
with ``scan_en`` and ``test_mode`` at 0), structure (``test_mode`` listed as
unread), crossings, size. Placement, macros, grid, power and ir passed, as
did corners, parasitics, sdc, constrained and exceptions.

The misses all come from the unfinished routing::

    FAIL  slack        setup/func/slow_1p08V_125C: -1.0402 ns, u_bist/expected[1] to u_bist/fail[1]; 3 of 5018 endpoints miss
                       hold/func/fast_1p32V_m40C: -0.045636 ns, u_schedule/term_a_low[11] to u_acc_a/u_macro/A_DIN[11]; 15 endpoints miss
    FAIL  electrical   slew/func/slow_1p08V_125C: 26 pins over; worst u_dump/_1062_/B_N 5.256 ns (at most 2.507)
    FAIL  clocks       port_skew/func/slow_1p08V_125C/clk: 0.6358 ns (at most 0.5); 77 of 584 port registers over
    FAIL  antenna      127 nets break an antenna rule
    FAIL  routing      906 Metal4 shorts, 171 Metal4 spacing, 44 shorts
    FAIL  lvs          12 shorts
    FAIL  drc          95 M4.b, 40 M2.b, 33 M4.e, 25 V4.b, 24 M5.b
    ERROR record       runs/signoff.csv has no row for ppp_lane

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (estimated)
     - Sign-off (extracted)
   * - Setup WNS, slow (ns)
     - +0.010
     - -1.040
   * - Hold WNS, fast (ns)
     - +0.060
     - -0.046
   * - Router markers
     - not run
     - 1,297
   * - Antenna nets
     - 128
     - 127

The setup and slew misses lie on the nets between the two channels that the
router took through the macros, whose wires ended longer than planned, and
no repair ran after detailed routing. The Metal4 shorts are those nets
against the macros' Metal4 supply pins. The next round should start from a
global route with 0.6 on Metal2 (``runs/lane-route.rst``), keep the dump and
BIST cells that read ``u_acc_a`` out of the south channel, repair timing once
more before detailed routing, run detailed routing to its end with an
antenna round, and balance the port registers' clock arrivals.

The verdict was SIGNOFF FAIL (21 checks passed, 5 not applicable). Every
miss then got a row in ``signoff/pending``, but the run was not repeated
with them, so the OPEN verdict is not yet shown. The DRC ran the main and
the extra rules in 24 minutes. Density was not checked, and no density fill
was added.
