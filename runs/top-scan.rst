Top scan chains
===============

The scan stage of ``jinjar_ppp`` (top-scan-1, on top-place-3) checked the 32
lane chains against their ports and stitched the top's own flops::

    scan: 32 lane chains joined to their ports
    WARNING: scan chain 32 has 655 flops, over the limit of 400
    scan: scan_in[32] to scan_out[32], clk, 655 flops
    scan: scan_in[39] to scan_out[39], reg_clk, 71 flops

The top has 4,585 ``clk`` flops and 71 ``reg_clk`` flops. The interface gives
the ``clk`` domain the seven chains 32 to 38, which hold at most 2,800 flops
within the limit of 400, so every ``clk`` chain is 655 flops long. The limit
can only be met with twelve ``clk`` chains, five scan ports more than the
interface has. The chains were stitched as they are, so that the later stages
could run. The floorplan check and the checklist will fail on them.

A first run had put only 9 flops on chain 39, because the database escapes
the bus brackets of a flop name and the timer does not. Names are now compared
without the escapes, and the chain report writes them the same way.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-scan-1
   * - Lane chains joined to their ports
     - 32 of 32
   * - ``clk`` chains 32 to 38
     - 7 x 655 flops
   * - ``reg_clk`` chain 39
     - 71 flops
   * - Scan flops on a chain
     - 4,656 of 4,656
   * - Run time (4 threads)
     - 34 s

``report_place.tcl`` counts 4,657 scan flops, one more than the chains hold,
because it also counts the engine's clock gate (``sg13g2_slgcp_1``), which has
an SCE pin. The lane ``scan_out`` ports stay unconstrained at the top until
the lane's views are written from a stitched lane. The chains were not
simulated.
