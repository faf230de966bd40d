CORDIC stages and the cell count
================================

The placed total of four lanes and the top was meant to come nearest 77,000
cells through ``CORDIC_STAGES``, which may lie between 6 and 16. The first
synthesis at the default of 12 stages counted:

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesised cells
     - Placed cells
   * - ``ppp_lane`` (each of four)
     - 28,098
     - 31,669 (lane-place-2)
   * - ``jinjar_ppp`` (own logic)
     - 24,964
     - 31,455 (top-place-2)
   * - Total, four lanes and the top
     - 137,356
     - 158,131

The synthesised counts include the four lane macros and two FIFO macros as one
cell each. The engine alone, synthesised on its own to the slow library,
counted:

.. list-table::
   :header-rows: 1

   * - ``CORDIC_STAGES``
     - Cells
     - Flops
     - Full dump (cycles)
   * - 6
     - 10,230
     - 1,985
     - 14,418
   * - 12
     - 10,021
     - 1,814
     - 6,236
   * - 16
     - 11,331
     - 2,075
     - 6,240

Fewer stages do not save area, because an operation then recirculates through
a queue and loop control that cost more than the stages they replace. The
total is already about twice 77,000, so the smallest engine brings it nearest:
``CORDIC_STAGES`` stays at 12, and the count before and after the choice is the
same. The overrun comes from the lanes (each 31,700 placed cells against the
planned 16,000), mostly from the eight pipelined multipliers and the repair
buffers that the fanout limit of 8 brings.
