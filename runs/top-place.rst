Top placement
=============

The first placement of ``jinjar_ppp`` (top-place-1) used the lane views written
from the placed lane (lane-place-2). The die is 3626.88 x 2789.64 um, with the
lanes two by two about a 506 um spine and 39.9 um channels between the north
and south lanes. The placer reports::

    placed: 31586 cells, 526991 um2, 0 flops, 4658 scan flops
    timing: "slow_max": {"wns_ns": -0.165, "tns_ns": -0.655}

All failing paths run from a FIFO macro's read data to the capture register.
The macro's clock-to-output is 6.94 ns at the slow corner, and the path then
passed four wire buffers and a 2:1 multiplexer in front of the flop::

     6.94    6.94 ^ u_fifo/u_fifo_lo/u_macro/B_DOUT[15]
     0.18    7.12 ^ u_fifo/wire13488/X (sg13g2_buf_8)
     ...
     0.16    7.91 ^ u_fifo/_460_/X (sg13g2_mux2_1)
    -0.17   slack (VIOLATED)

The multiplexer was the capture register's load enable. The macro holds its
output between reads, so the register now loads in every cycle and keeps the
same word, with the enable gone (``ppp_record_fifo``). The testbench passes
unchanged. The wire buffers come from the distance between the macro's pins
and the hub; the clock tree will give the macro clock the planned lead of about
0.4 ns, which this ideal-clock figure does not include.

The second placement (top-place-2) met setup at the slow corner::

    placed: 31455 cells, 523897 um2, 0 flops, 4657 scan flops
    timing: "slow_max": {"wns_ns": 0.000, "tns_ns": 0.000}

with a worst slack of +0.09 ns on ``clk`` and +17.57 ns on ``reg_clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1
     - top-place-2
   * - Worst setup slack, slow (ns)
     - -0.165
     - +0.09
   * - Setup TNS, slow (ns)
     - -0.655
     - 0.000
   * - Placed cells
     - 31,586
     - 31,455
   * - Standard-cell area (um2)
     - 526,991
     - 523,897

Hold was not judged, since no clock tree exists at this stage.
