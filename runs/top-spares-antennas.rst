Top spares and lane pin antennas
================================

Spares
------

The own checklist read the top's spares at 1.99% of the logic cells on the
layout of top-signoff-5, against 2%. The spare stage had sized the groups to
2.03% of the cell area after the tree (48 groups of two copies of both units,
the count per group rounded up), and the two routed ECO passes then added
2.2% of cell area in repair cells (573,904 to 586,512 um2).

The stage now sizes the spares for 5% growth of the cell area, counts the
units one by one and deals them round the groups (commit 87bfed4). On this
layout it placed 199 units, 995 cells in 48 groups, 12,051 um2 or 2.10% of
the 573,904 um2 of cells after the tree.

The top was run again from its spare stage at 12 threads. Global routing,
detailed routing and the two routed ECO passes behaved as in the third
rebuild: the first ECO pass left slew and capacitance misses on input-stage
nets (-0.21 ns in the flow's own report), and the second ended at +0.03 ns
with one capacitance miss at the limit.

Antennas at the lane pins
-------------------------

The kit's antenna deck counts a net as protected when a diode or driver
anywhere on it joins, even through a higher metal than the wire being
judged. A copy of the deck changed to count a diode only where it is joined
below the layer being checked was run on the GDS of top-signoff-5 (KLayout,
one thread, 27 minutes, 3.0 GB). It found eight nets over the cumulative
ratio of 200:

.. list-table:: The stricter deck on top-signoff-5
   :header-rows: 1
   :widths: 40 30 30

   * - Gate
     - Cumulative ratio up to Metal3
     - Net at the top
   * - inside lane 1, behind seven pins on its spine edge
     - 204, 214, 235, 301, 324, 327, 809
     - configuration and code nets from the spine
   * - north FIFO macro, one data input
     - 228
     - FIFO write data

Lanes 0, 2 and 3, which hold the same layout, were clean, so the top's wires
were the cause. On the net of ``cfg_trip2_base[3]`` of lane 1, for example,
about 170 um of the top's Metal3 joins the lane pin, and the diode that the
spare stage puts beside the pin is joined to the net through Metal4. The
router's antenna check and sign-off's (``check_antennas``) saw no gate at a
lane pin, because the lane's abstract carries no antenna figures; sign-off's
antenna check passed with the note "not checked, for want of
ANTENNAGATEAREA in the LEF: the inputs of ppp_lane".

The new stage ``top_eco_antenna`` (commits f7c89f3 and 825ef85) gives each
lane input of the top's database the gate area that its net reaches inside
the routed lane, and the net's wire area inside the lane on each layer
(``lane_pin_antennas.py``, from the lane's DEF and the cells' LEF), then runs
``check_antennas`` and up to five rounds of ``repair_antennas`` and detailed
routing. The figures stay in the lane's master in the database, so sign-off's
antenna check reads them, and go into a copy of the lane's abstract, the
hand-off LEF.

A trial of the stage with gate areas alone, on the database of
top-signoff-5 after its second ECO pass (3 threads, 51 minutes), found 5 nets
and ended clean after three rounds with 8 diodes. The stricter deck on that
result still found four gates over 200: 204 and 214 in lane 1, 228 at the
FIFO, and 235 at a gate 72 um inside lane 1, whose net runs on the lane's own
Metal3 from the pin (8.7 um2, a ratio of about 80 by itself). The wire areas
inside the lane were then added to the figures.

Third routed ECO pass
---------------------

Sign-off's electrical check on this layout before the antenna stage read
304.4 fF on ``u_input_stage/channel[23]$_DFF_P_/Q`` against 300 fF at slow
in every mode; the flow had read it at the limit. A third routed ECO pass now
follows the antenna stage when the second pass leaves a violation (commit
18f1b22).

Results
-------

The third pass buffered the net and ended at +0.10 ns in the flow, with no
limit miss and no antenna net. Sign-off on that layout, with the lane of
lane-eco-4 merged:

.. list-table:: top-signoff-5 and top-signoff-6
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-signoff-5
     - top-signoff-6
   * - Verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - Setup at slow, hold at fast
     - +0.211 ns, +0.034 ns
     - +0.370 ns, +0.030 ns
   * - Port skew, register skew, mean latency at slow
     - 0.287, 0.852, 4.226 ns
     - 0.320, 0.875, 4.276 ns
   * - Static drop, VDD and VSS
     - 0.604%, 0.575%
     - 0.603%, 0.575%
   * - Power
     - 218.6 mW
     - 218.6 mW
   * - Cell area
     - 598,182 um2
     - 598,269 um2
   * - Antenna check
     - 0 nets, with the note that the lane's inputs have no gate area
     - 0 nets, with the lane's inputs' gate and wire areas
   * - Stricter antenna deck, gates over 200
     - 8 nets, up to 809
     - 5 nets: 280 in lane 1, 216 in lane 1, 220, 214 and 200 at the FIFO macros

The stricter deck on the final GDS took 26 minutes. OpenROAD's check, with
the lane's figures, finds no violation on the net of ``cfg_coef1_1[12]``
whose gate in lane 1 the deck reads at 280: it counts a diffusion on that
net at Metal3 (its required ratio there is that of a protected gate), where
the deck finds none. The stage cannot see such a net, so it stays as a
weakness of this layout. The help of the sign-off command lets ratios up to
220 stand under this deck.

Hold at the lane inputs
-----------------------

The own checks on top-signoff-6 found flat hold of -0.006 ns at slow and
-0.004 ns at fast on three input flops of lane 2 (``u_input/p1_i[15]``,
``p1_i[0]``, ``p2_i[11]``), which the top's timing by the lane's views had
passed: at ``u_lane2/code2_i[11]`` the views gave +0.109 ns at fast, so the
view's hold time at that pin is about 85 ps short of what flat timing finds
behind it. 23 input flops of lanes 0 and 2 had under 30 ps of flat hold
slack at fast.

The stage ``top_eco_flat_hold`` (commit d736b75) puts an
``sg13g2_dlygate4sd1_1`` in front of each lane input with under 0.14 ns of
hold slack by the views and over 0.6 ns of setup slack: 32 inputs, 30 on
lane 2 and 2 on lane 0, each with about 7 ns of setup slack. Their hold slack
by the views rose to 0.156 ns and more, on placement estimates for the new
nets. The routed ECO's routing session then routed the 64 changed nets in 5
minutes at 12 threads, with 0 router markers and 0 antenna nets, at +0.10 ns
setup and +0.13 ns hold in the flow (top-hold-1). Sign-off on it,
top-signoff-7, passed with the same slack as top-signoff-6 (setup +0.370 ns,
hold +0.030 ns, both on paths away from the lane inputs), 598,734 um2 of
cells, DRC and LVS clean, and the stricter antenna deck gave the same five
gates as on top-signoff-6.

Not run
-------

A make run of both levels from a clean checkout was not run. The stricter
antenna deck is a copy of the kit's deck changed by hand and is not part of
make; it was run on the GDS of top-signoff-5, on a GDS of the trial database
(without fill) and on the GDS of top-signoff-6.
