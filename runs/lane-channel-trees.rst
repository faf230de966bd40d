Lane channel trees
==================

The lane's registers must keep within 0.3 ns of each other at slow, so that
with the macro clock pins 0.4 ns ahead the flat skew stays within 0.7 ns
(plan, section Clocks). Lane-signoff-7 had a register spread of 0.587 ns
at slow, and the rebuilt lane of release-1 failed the typical clock slew
limit at two clock pins. This record follows both causes on the lane of
release-2 and the change of the lane's tree that came of it.

Registers on trunk nets
-----------------------

In release-1 the flop ``u_a_access/word[44]`` hung on the net of
``clkbuf_6_13_0_clk``, a ``sg13g2_buf_16`` that drives four leaf buffers
420 to 510 um away, and saw that net's slew (373 ps at typical against
150 ps). The tree builder left such registers on trunk nets; the clock tree
script now gives each register on a net that also drives tree buffers a leaf
buffer of its own beside it (commit 2a27ed5). On the placement of release-2
the tree had 15 such registers. A first version also moved the tree
builder's dummy loads (``clkload*``, 24 of them), which drive nothing and
are part of its balance; it was stopped after the tree stage and the dummy
loads are now left in place.

With that change the lane of release-2 passed every check of ``signoff
run`` but ``record`` (wire length against lane-signoff-7), and passed with
``--record``: clock slew at typical 51.5 ps on the worst of 2,205 pins,
port register skew 0.218 ns at slow around a mean of 3.116 ns.

Where the late registers came from
----------------------------------

Clock arrivals of release-2's routed lane (``5_2_route.odb`` with its
extraction, before the routed balance), at slow, averaged over 100 um cells,
north up, west left; rows at 1,000 to 1,100 um are the north channel
between ``u_hist`` and ``u_acc_a``, rows at 500 to 600 um the middle channel
between ``u_acc_b`` and ``u_acc_c``, row 200 um the band south of
``u_acc_c``:

::

          0    100   200   300   400   500   600   700   800   900  1000
   1100  2.54  2.54  2.56  2.89  2.90  2.69  2.44  2.13  2.12  2.02  2.01
   1000  2.55  2.55  2.95  2.95  2.91  2.72  2.44  2.12  2.09  2.03  2.01
    600  2.43  2.43  2.41  2.39  2.39  2.38  2.39  2.39  2.15  1.98  1.92
    500  2.43  2.42  2.41  2.40  2.43  2.40  2.41  2.38  2.03  1.92  1.91
    200    .     .     .   2.65  2.61  2.50  2.49    .   1.90  1.91    .

The registers spread from 1.892 to 2.952 ns (mean 2.088 ns). The routed
balance then delayed every early branch to the latest one: 68 and 7 buffers
in two passes, registers at 2.538 to 3.107 ns, mean 2.972 ns.

The latest register, ``u_a_access/word[25]`` in the north channel, is fed by
``clkbuf_leaf_53_clk``, whose input comes from ``clkbuf_6_7_0_clk`` at
(354, 605) um in the middle channel: that net carries 0.492 pF, and the
leaf's input sees 0.360 ns of wire delay and a slew of 0.762 ns. Four
branch buffers of the last level, all in the middle channel
(``clkbuf_6_4_0_clk``, ``_6_5_0``, ``_6_7_0``, ``_6_13_0``), drive leaves
630 to 734 um away, round a macro. The tree builder lays one H-tree over
the lane; its branch points that fall on the macro column are moved to the
nearest free rows, here the middle channel, and from there the wires to the
north and south channels run round the column. The record "Lane clock
balance" had found the tree builder's options without effect and put the
spread down to routed detours; these detours come from the tree's branch
points, and the topology can change them.

Channel trees
-------------

Before the tree builder runs, the clock tree script now finds the bands of
the macro column by query (the gaps of at least 40 um between the macros,
and the band beyond the end macro), and gives the registers in each band,
up to 20 um east of the column, a net of their own driven by a
``sg13g2_buf_16`` at the band's east mouth. The tree builder then grows a
subtree inside each band and balances the subtrees with the rest (commit
0b4bcd1). On the placement of release-2: 49 registers in the south band,
306 in the middle channel, 148 in the north channel.

The tree on placement estimates, at slow (probe on the scan database, same
placement):

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers at slow
     - 5% to 95%
     - Mean
   * - one tree (2a27ed5)
     - 2.006 to 2.459 ns
     - 2.018 to 2.357 ns
     - 2.093 ns
   * - channel trees
     - 1.746 to 1.876 ns
     - 1.761 to 1.853 ns
     - 1.826 ns

Trial through routing (lane-channel-1), in a separate checkout from release-2's placement,
with the clock tree and routing at 3 threads (so not the lane that ``make``
builds at 12 threads): the routed tree, before any balance, put the
registers at 1.568 to 1.708 ns (mean 1.669 ns). Three macro clock pins led
the registers by 0.397 to 0.472 ns; ``u_acc_b`` led by 0.106 ns only, its
buffer hooked on placement estimates to a net whose routed wire came out
slow. Since the balance only adds delay and counts a macro pin with the
planned lead added, it took that pin as its target and delayed the
registers towards it.

The routed clock stage therefore first hooks each macro buffer whose lead
falls short of the plan by more than the tolerance to the tree net within
reach, with a free fanout slot, whose arrival brings the pin closest to the
registers' mean less the lead. In the trial ``u_acc_b``'s buffer moved from
``clknet_0_clock_channel_2`` to ``clknet_0_clock_channel_1``, and the four
macros then led by 0.475 to 0.480 ns, the registers at 1.566 to 1.701 ns.

The balance chains, with their delays estimated, then widened the spread:

.. list-table::
   :header-rows: 1

   * - Balance tolerance
     - Chains
     - Registers at slow after two passes
   * - 0.06 ns (as before)
     - 7 and 8 buffers
     - 1.647 to 1.843 ns
   * - 0.10 ns
     - 4 and 3 buffers
     - 1.609 to 1.764 ns
   * - 0.15 ns
     - none
     - 1.566 to 1.701 ns

The tolerance is now 0.15 ns, so the balance acts only on a branch further
out than the channel trees leave one. The trial's routed ECO then read
setup +0.21 ns and hold +0.15 ns at slow after routing, with one fanout and
two capacitance misses left for the second pass; the trial was stopped
there, because the lane at 12 threads is built by the release run
(release-3), which carries the sign-off figures.

Release-3
---------

The release run release-3 built the lane with these scripts at 12 threads
from synthesis (run record "Release run from a clean checkout", section
Third release run): the routed tree before the balance was the trial's to
the picosecond (registers at 1.568 to 1.708 ns at slow, no chain), and
``signoff run`` gave SIGNOFF PASS with register skew 0.143 ns, port
register skew 0.095 ns and a clock latency of 1.699 ns at slow, against
0.655 ns, 0.218 ns and 3.116 ns in release-2.

Open
----

- Flat across the levels the skew is still over 0.7 ns (release-3): the
  top's own tree has the same fault as the lane's had, a branch buffer over
  1 mm from the leaf it drives, and the lanes' pins are hooked within
  about 0.17 ns of their target (run record "Release run from a clean
  checkout", section Third release run).
- The top's rerun with the retap fanout fix (release-3b) stopped at the
  lane pin antenna stage, so no flat check has run on a top with a clean
  sign-off since release-2.
