Lane multiplier timing
======================

The first lane RTL shared one 16 x 16 multiplier per unit across the 4-cycle
frame, with the operand selected by the frame phase in front of it. An
unplaced estimate (yosys to the slow library, ideal clock, 0.25 ns
uncertainty, 5% late derate, ``tests/lane/timing/estimate_timing.sh``) failed
on 164 endpoints, all of them products. A bare registered 16 x 16 multiplier
alone needs about 8 ns there.

The first placement (lane-place-1) repaired most of it but kept the product
registers as the worst endpoints::

    timing: "slow_max": {"wns_ns": -0.367, "tns_ns": -4.357}

Every multiplier was then replaced by ``ppp_lane_multiplier``: registered
operands, two 16 x 8 partial products registered, and the shifted add in the
following cycle inside the unit's own adder. The frame schedule was re-timed
for the added cycle. Every word update still starts and ends inside one frame,
the history write comes at most 24 cycles after its sample (limit 60) and the
dump answers within 11 cycles of a grant (limit 16). The lane and top
testbenches passed unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Unplaced WNS (ns)
     - -4.79
     - -0.51
   * - Unplaced failing endpoints
     - 164
     - 21
   * - Placed WNS, slow (ns)
     - -0.367
     - 0.000
   * - Flip-flops
     - 1,813
     - 2,205
   * - Placed cells
     - 40,306
     - 31,669
   * - Placed standard-cell area (um2)
     - 463,207
     - 408,285

The placed count fell although flops were added, because the repair no longer
needed long buffer chains on the product paths. Hold was not judged, since no
clock tree exists at this stage.
