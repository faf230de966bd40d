Lane clock balance
==================

The lane's clock tree is built on placement estimates. In lane-signoff-4 the
routed tree put the registers' clock arrivals at slow between 1.604 and
2.805 ns, and 97 of the 584 registers on port paths lay more than 0.5 ns from
their mean (port skew 0.777 ns at slow, 0.611 ns at typical), so the
``clocks`` check failed. The same tree on placement estimates had read 1.907
to 2.323 ns. This record follows the balance step that the routed ECO now
runs on extracted parasitics (physical design description, section Clock
tree balance after routing).

Where the arrivals went
-----------------------

The arrivals of lane-signoff-4 (``sta.tsv`` of its ``func`` run at slow),
averaged over a 12 by 8 grid of the lane, north up, west left (macro rows
have no registers):

::

    2.12 2.11 2.08 2.08 2.07 2.07 2.08 1.98 1.98  --   --   --
    2.12 2.09 2.08 2.19 2.41 2.08 2.07 2.03 1.98 1.90 1.75  --
     --   --   --   --   --   --  2.21 1.99 1.98 1.97 1.72 1.73
     --   --   --   --   --   --  2.43 2.44 1.98 1.76 1.75 1.74
    2.49 2.47 2.51 2.47 2.51 2.52 2.53 2.17 1.76 1.75 1.73 1.73
    2.49 2.47 2.46 2.47 2.50 2.51 2.04 1.74 1.75 1.74 1.74 1.74
     --   --  2.79 2.77 2.74 1.74 1.74 1.74 1.75 1.72 1.75 1.76
     --   --  2.79 2.79  --  1.74 1.74 1.74 1.76 1.77 1.76 1.76

The clock enters at the south-east corner. The east half came out at about
1.74 ns; the channels between the macros, which the tree reaches round the
column's east end, at 2.47 to 2.79 ns. On placement estimates the same tree
read 2.03 ns in the east and 2.17 to 2.32 ns in the west, so the routed
detours, not the tree's topology, made the spread. Three trials of the tree
builder on the scan database (as committed, with ``-balance_levels``, and
with ``-balance_levels -obstruction_aware``) gave the same arrivals to the
picosecond, so the spread is mended after routing instead.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Run
     - Commit
     - Result
   * - lane-eco-2
     - 897a4a2
     - First balance, chains of ``sg13g2_buf_8`` sized by the arrival at the
       branch input. The chain's head is a new pin on a routed net, which
       the extracted file has no node for, so the head read its input wire
       (up to 0.35 ns) as zero and the chains came out too long: the flow's
       extraction after routing read ``u_acc_a``'s clock 0.3 ns after the
       registers, hold -0.21 ns at slow into its data pins and setup
       -0.25 ns. Not signed off.
   * - lane-signoff-5
     - d89ecdd
     - Chains sized by their own delay; a net whose branch input a chain's
       head replaced keeps its extracted wire with the pin renamed, other
       changed nets take estimates. Estimated after the balance: registers
       2.384 to 2.849 ns, mean 2.745 ns, macro leads 0.31 to 0.42 ns.
       Sign-off: port skew 0.316 ns at slow, 0.151 ns at typical and
       0.143 ns at fast, no register over (``clocks`` passes but for the
       pending row, which is now removed); register skew 0.753 ns, mean
       latency 2.935 ns. SIGNOFF FAIL with 25 passed; open: setup
       -0.107 ns at slow (5 endpoints, ``u_trip2``), hold -0.006 ns at fast
       (1 endpoint), one slew (0.5972 ns on ``u_acc_b/u_macro/A_ADDR[2]``
       against 0.5952 ns) and two capacitances (303.3 fF against 300 fF).
   * - lane-eco-3
     - 1b52fe5
     - Chains of ``sg13g2_buf_2`` in place of ``sg13g2_buf_8``, ECO margins
       of 0.1 ns (setup) and 0.05 ns (hold), and the limit check on
       capacitance read 3% high. Estimated after the balance: registers
       2.507 to 2.907 ns. The flow's extraction after routing read them at
       2.516 to 3.261 ns (mean 2.972 ns), no closer than lane-signoff-5's
       2.448 to 3.201 ns, and setup at -0.15 ns after 0.22 ns on estimates
       after repair. Not signed off.

   * - lane-eco-4
     - a3e92b1
     - The balance as a stage of its own (``route_eco_clock.tcl``, chains of
       ``sg13g2_buf_2``), its chains routed (11 minutes), and the routed ECO
       on that. The ECO's repair read the routed clock: setup -0.79 ns and
       hold -0.10 ns at slow before repair, the same as the clock stage's
       extraction after routing; 0.12 ns on estimates after setup repair,
       35 nets buffered for routed limits, hold repaired with both corners
       loaded; after routing +0.04 ns setup and +0.07 ns hold at slow (flow's
       extraction). Registers at slow 2.573 to 3.160 ns (mean 2.957 ns), macro
       clock pins 2.556 to 2.712 ns.
   * - lane-signoff-6
     - a3e92b1
     - Whole ``signoff run`` on lane-eco-4: setup +0.039 ns, hold +0.017 ns,
       electrical with no miss, clocks pass; SIGNOFF FAIL with 26 passed
       only because the pending rows of slack and electrical had nothing
       left to cover. The rows were removed.
   * - lane-signoff-7
     - 1b9dc51
     - The same layout, with those rows removed: SIGNOFF PASS, 28 passed.
       Setup +0.039 ns at slow, hold +0.017 ns, port skew 0.309 ns, register
       skew 0.587 ns, mean clock latency 2.957 ns at slow, 45.9 mW.

What the routed chains showed
-----------------------------

In both lane-signoff-5 and lane-eco-3 the legaliser spread a chain's buffers
over up to 100 um in the dense east half (``clock_balance_119473`` to
``179479`` between y = 771 and 869 um, each driving 0.02 to 0.07 pF routed),
so the chains routed slower than their estimates, and a branch that the
balance left alone kept its own spread: the worst setup path of
lane-signoff-5 starts on a chained branch at 3.22 ns and ends on one at
2.49 ns. Since the repair ran on the estimated clock, the difference came
back after routing as setup misses. The balance is therefore a stage of its
own (``route_eco_clock.tcl``): its chains are routed first, and the routed
ECO then repairs setup and hold on the extracted, routed clock.
