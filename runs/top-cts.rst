Top clock tree
==============

The top's tree is balanced to the lanes' own insertion, which the lane's
timing view gives as the clock tree path of ``clk``. The views from the placed
lane have none. Views written from the lane's clock tree database give 2.11 ns
at the slow corner and 1.26 ns at the fast corner, and the tree builder takes
them as the lanes' macro insertion. In the first run (top-cts-1) it clocked
the lane pins at 1.67 to 1.75 ns, which puts the lanes' registers at 3.77 to
3.86 ns, against a mean of 3.52 ns at the top's registers::

    registers: mean clock arrival 3.523 ns at slow
    lane clock: u_lane0 pin at 1.676 ns, registers at 3.785 ns with the view's insertion
    macro clock: u_fifo/u_fifo_hi/u_macro/A_CLK at 3.109 ns, lead 0.413 ns

The top's own registers, however, spread from 3.01 to 4.48 ns. The 1,701 flops
behind the moment engine's clock gate came in about 0.5 ns early (mean 3.23 ns),
because the builder balances a gated branch against the free one only
coarsely, and about 200 flops in the east margin and at the skid buffer came in
up to 0.7 ns late. The second run (top-cts-2) put four ``sg13g2_buf_16`` behind
the clock gate and let late leaf buffers take their input from an earlier
buffer of their own branch:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - top-cts-1
     - top-cts-2
     - top-cts-3
   * - Floorplan (FIFO offset from the centre)
     - 120 um
     - 120 um
     - 450 um
   * - Lane pins (ns)
     - 1.67 to 1.75
     - 1.67 to 1.75
     - 1.48 to 1.54
   * - Lanes' registers with the view's insertion (ns)
     - 3.77 to 3.86
     - 3.77 to 3.86
     - 3.59 to 3.65
   * - Top registers, earliest to latest (ns)
     - 3.01 to 4.48
     - 3.40 to 4.50
     - 3.30 to 4.45
   * - Top registers at 3.9 ns or later
     - 221
     - 432
     - 486
   * - FIFO macro clock lead (ns)
     - 0.38 to 0.42
     - 0.37 to 0.42
     - 0.37 to 0.44
   * - Hold buffers
     - 620
     - 633
     - 842
   * - Setup WNS, ``func`` (ns)
     - +0.22
     - +0.18
     - -0.36
   * - Hold WNS, ``func`` (ns)
     - +0.04
     - +0.06
     - -0.06
   * - Run time (s)
     - 393
     - 403
     - 211

On the new floorplan (top-cts-3) the tree came out closer to the lanes, and the
gated branch needed one delay buffer. The late tail remains: 486 flops of the
input stage in the west margin and of the distributor arrive 0.35 to 0.9 ns
after the registers' mean (3.56 ns). The leaf pass moved no buffer there, because those leaves hang
on a buffer that the tree builder inserted on a long wire (``wire13208``), not
on a tree buffer, and the pass climbs only tree buffers. The ``func`` setup
miss is ``rec_ready`` into the skid buffer: a hold delay cell at the input
(0.83 ns) and five ``sg13g2_buf_1`` that placement chose for the fanout of 64.
The hold miss is at ``scan_out[32]`` and ``scan_out[9]`` (0.06 ns).

Every run repaired timing in the ``flow`` mode, in which ``test_mode`` is free.
There the worst paths run from ``test_mode`` into the ``reg_clk`` registers of
``u_reg_handshake`` under the ``clk`` to ``reg_clk`` bound of 8.333 ns::

     2.00    5.71 ^ input external delay
     0.57    6.28 ^ test_mode (in)
     ...
     8.66   data arrival time
    -0.67   slack (VIOLATED)

The input delay counts from the ``clk`` registers' mean arrival (3.71 ns),
while the bound ignores clock latency at the end, so the static test input
keeps 2.6 ns to cross the die. The sign-off modes hold ``test_mode`` by case
analysis and do not have these paths. Repair still strung eight rebuffer cells
onto one of them. The figures in the table are from the ``func`` mode.

Flat skew is not judged here, because the lane alone spreads its registers
and macros from 1.66 to 2.47 ns at the slow corner.
