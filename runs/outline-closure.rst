Closure at the specification's outline
======================================

The outline derived at RTL freeze (specification, section Die outline) is
now fixed in the settings of both levels: the lane is 1530.72 x 1353.24 um
and the die 3674.42 x 2826.48 um. Release-9 had been built on a die derived
from the netlist, 3626.88 x 2789.64 um. release-10 is a ``make signoff``
from an empty build folder at b5016ee, 10 threads (``FLOW_CORES=10``), which
holds the outline, the track grid placement, the FIFO input diodes and the
test port constraint below.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release-9
     - release-10
   * - Lane die
     - 1506.72 x 1334.34 um
     - 1530.72 x 1353.24 um
   * - Lane core
     - 1497.12 x 1326.78 um (1,986,345 um\ :sup:`2`)
     - 1521.12 x 1345.68 um (2,046,958 um\ :sup:`2`)
   * - Lane utilisation after placement (floorplan check)
     - 51.9%
     - 50.4%
   * - Lane cells after placement
     - 31,654, 408,588 um\ :sup:`2`
     - 31,701, 408,763 um\ :sup:`2`
   * - Nets across ``u_acc_c`` at the decap stage
     - 33
     - 78
   * - Lane global route overflow
     - 24
     - 331
   * - Top die
     - 3626.88 x 2789.64 um
     - 3674.42 x 2826.48 um

Tracks
------

On release-9's top floorplan every one of the 744 signal pins of the two
turned FIFO macros was off its Metal2 track, while the lanes' 4 x 366 pins
and the 381 ports were on track. The FIFO macros now move west by up to
0.48 um until their pin column lies on a track, the lanes' origins are
rounded to the 0.48 um and 0.42 um grids, and the lane spans whole tracks in
both directions. The floorplan check judges every port, and every pin of a
lane or FIFO macro at the top, and fails on a lane origin 5 nm off in its
test.

Lane routing
------------

release-10's lane kept 18 Metal5 shorts to the macro straps through 60
detailed routing passes, on three nets (``_000_``, ``_021_``, ``_038_``)
from logic placed below the column into the access logic in the channel
above ``u_acc_c``:

::

    violation type: Short
        srcs: net:_021_ net:VSS
        bbox = (603.4600, 662.8200) - (603.6600, 664.8200) on Layer Metal5

The column stands flush with the north core edge, so the taller core of the
specification's outline leaves 321 um of core below ``u_acc_c``. The placer
put more logic there than in release-9 (78 nets across ``u_acc_c`` against
33), and the only way from there into the channels is round the column's
east end, where global routing overflowed on 331 edges against 24.

A first fix buffered every net across ``u_acc_c`` at its east end, as the
nets across the back-to-back pair already were (commit 4d33c8c, 127
buffers). Started from release-10's decap stage on 4 threads, its global
route overflowed on 415 edges and detailed routing still had 101 markers,
92 of them Metal4 shorts with the macro obstructions at the column's east
end, after 12 passes, so it was stopped. The second fix keeps the core
below the column free of cells (a placement blockage of 788.90 x 317.30 um),
with the crossing buffers left in place (commit 521de1f).

lane-fix-1 is the lane alone from its floorplan at 521de1f on 5 threads, with
the synthesised netlist of release-10 (the lane's RTL, SDC and synthesis
settings are unchanged). No net crossed ``u_acc_c`` and 22 crossed the pair.
Global routing took 114 s against 644 s and ended with no overflow (331 in
release-10, 24 in release-9), and detailed routing reached 0 markers in its
ninth pass before the antenna rounds:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Lane
     - release-10
     - lane-fix-1
   * - Utilisation after placement
     - 50.4%
     - 50.4%
   * - Global route overflow
     - 331
     - 0
   * - Detailed routing markers, first route
     - 18 after 64 passes
     - 0 after 9 passes
   * - Markers after the routed ECO passes
     - 18, then 15
     - 0, then 0 (the flow read setup -0.05 ns and hold +0.18 ns at slow
       after the second pass's routing)

release-10 was stopped at 21:58, 3 h 13 min after it began, during its
lane's second routed ECO pass, which still had 15 markers. Its top had not
begun.

The top of lane-fix-1 was then built from the same folder through scan
stitching, on the placed lane's views. Its floorplan check passes the new
rule: 0 of 381 ports and 0 of the 2,208 pins of the four lanes and two FIFO
macros are off track. Two other items fail there. 32 lane ``scan_out``
outputs are unconstrained, because the placed lane's views are written
before the lane's chains are stitched (release-9's top was placed with the
routed lane's views). One of 4,657 scan flops is on no chain, as in
release-9's floorplan report, which the own scan shift check did not flag.
It was traced on the preview top below: it is the engine's clock gate
``u_engine/u_clock_gate/u_cell`` (``sg13g2_slgcp_1``), which has a scan
enable but no scan data input and was counted as a scan flop. The floorplan
report now counts only cells with a scan data input (commit 3c61f63).

Lane setup and a third routed ECO pass
--------------------------------------

release-11 is ``make signoff`` from an empty build folder at cfabf3a (the
flow of 521de1f) on 10 threads, started at 02:42. Its lane came out
identical to lane-fix-1's, which was built on 5 threads: cell area
450,486.49 um\ :sup:`2`, setup -0.048528 ns, the same power and wire length.
Its sign-off was SIGNOFF OPEN with slack as the one open check (the pending
row). release-11 was then stopped by hand at 03:46 in its top's placement,
to give the cores to the fix below.

The figure of +0.33 ns given for lane-fix-1 was the second pass's setup
session, timed on placement estimates for the nets it changed; after that
pass's routing the flow read -0.05 ns, as its final report did and as
sign-off did. The second pass's ``repair_design`` had split the fanout net
of ``u_bist/fanout9586`` (9 loads, 0.330 pF) with a new buffer
``u_bist/fanout9623``, and once routed the two stages took 0.506 and
0.653 ns where the one had taken 0.738 ns, so the compare path
``u_bist/expected[1]`` to ``u_bist/fail[1]`` went from +0.367 ns after the
first pass to -0.049 ns.

The lane now runs a third pass when the second leaves a violation after
routing, as the top does (commit f7ee603). Its setup session crashed on its
first resize (signal 11 in ``GlobalRouter::addDirtyNet``), and did not with
the whole lane routed globally in the session first, which the setup and hold
sessions of every pass now do. Rerun on a copy of release-11's lane from its
clock ECO database at 10 threads, the first and second passes gave the same
figures as before (-0.18 ns and -0.05 ns after routing), and the third
resized one cell and read +0.16 ns after routing. That lane's sign-off
(``signoff run --record`` at f7ee603's files; run again without the pending
row) passes setup at +0.164 ns and hold at +0.052 ns; its figures are the
lane's rows of ``runs/signoff.csv``.

Top on the new outline
----------------------

release-12 is ``make signoff`` from an empty build folder at 3c61f63 on 10
threads, started at 03:53. Beside it, the top was built by hand in a copy of
release-11's folder with lane-eco3's lane (the preview, same flow files), to
find the top's faults before release-12 reached them. The preview's
floorplan check passed every item (0 of 381 ports and 0 of 2,208 lane and
FIFO macro pins off track) but the scan chain count above. Global routing
ended at setup -0.12 ns and hold -0.11 ns, and detailed routing reached 0
markers. The clock taps stage then stopped in its routing:

::

    [ERROR DRT-0222] Pin clock_far_leaf_0_4/X is not visited by any guide
    [ERROR DRT-0222] Pin clock_far_leaf_5_4/X is not visited by any guide
    [ERROR DRT-0222] Pin clock_far_leaf_9_4/X is not visited by any guide

The stage moves a late leaf buffer to an earlier tree net, and removes a
tree buffer that is left without a load, walking up the tree. Three late
leaves hung on the ends of far leaf chains, which the tree stage builds to
reach a distant leaf (``clock_far_leaf_N_0`` to ``_4``), and the walk did
not know the chains' buffers, so the last buffer of each chain was left
driving nothing. The walk now takes the chains' buffers too, and the
stage's check for unloaded tree buffers covers them (commit 648b2e3). On
the preview the stage then removed the three chains, 15 buffers with
``clkbuf_6_44_0_clk_regs`` and two wire buffers above them, and the taps
routed with 0 markers.

release-12 was stopped at 04:55 in its top's decap stage, and ``make
signoff`` was started again at 648b2e3 in the same folder (release-12b).
The lane's stages, and the top's through the clock tree, had been made from
the same flow files, so make kept them. The lane's sign-off ran again and
passed as before.

The preview's top was finished by hand from the clock taps stage with the
fix, and signed off with ``--record``. Two checks failed. The record check
failed only on its pending row, since the figures were being recorded. The
electrical check failed on a fanout:

::

    fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_reg_clk/X 16 (at most 8)

The tree stage's log shows the cause: the 71 ``reg_clk`` sinks lie within
185 x 98 um, the H-tree's segments there are shorter than its buffer
distance, and the builder joined its levels, so the root drove all 16
level-4 buffers (``Fanout distribution for the current clock = 4:9, 5:7``,
path depth 2). The last ECO stage now gives a clock net over the fanout
limit a buffer of its driver's cell for every 8 loads, at their centre
(commit 2e748e8; Physical design, section Clock fanout). Tried on a copy of
the preview from its third routed ECO pass, the one net got two buffers,
routing ended with 0 markers, and the flow's setup and hold at slow stayed
at +0.07 ns and +0.10 ns. Every other check of the preview's sign-off
passed: setup +0.067 ns at slow, hold +0.034 ns at fast, DRC and LVS clean,
IR drop 0.603%, 214.8 mW; its figures are the top's rows of
``runs/signoff.csv``.

A pending row of the strict antenna check was keyed
``jinjar_ppp:check-antenna-strict``, which sign-off refuses ("must name one
check of this configuration"), so release-12b's top sign-off would have
stopped. The row now carries the check's own key (commit 7410ada).
release-12b was stopped at 06:13 in its top's third routed ECO pass, and
``make signoff`` was started once more at 2e748e8 in the same folder
(release-12c); make ran the lane's sign-off again and the top from its third
routed ECO pass on.

release-12c ended with SIGNOFF PASS at both levels: ``ppp_lane`` 30 checks
passed (setup +0.164 ns, hold +0.052 ns), ``jinjar_ppp`` 31 checks passed
with the record within 2% of the preview's (setup +0.067 ns at slow, hold
+0.034 ns at fast, register skew 0.406 ns, port skew 0.233 ns, IR drop
0.603%, 214.8 mW, DRC and LVS clean), and the electrical check met:

::

    PASS  electrical   28 of 28 items passed, 125 s
    SIGNOFF PASS jinjar_ppp: 31 passed; not applicable: frozen, rebuilt, faults

Its own checks gave the preview's figures for every check but ``reg_clk``,
whose two new buffers moved its flops from 0.508 to 0.523 ns to 0.540 to
0.551 ns at slow (skew 0.012 ns). The flat timing, the test ports' slack,
the ``clk`` insertion and skew, the checklist and the combined IR drop are
those of the table below. The strict antenna check reported the same eight
gate polygons, at 232.4 and 200.1, and failed as listed.

The project's checks on the preview (by hand, before the fanout fix):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Preview of release-12
     - release-9
   * - Flat setup and hold, worst mode
     - +0.067 ns at slow, +0.034 ns at fast
     - +0.137 ns, +0.049 ns
   * - Test ports in the flow's mode, setup at slow and fast
     - +22.622 ns, +32.169 ns
     - +27.796 ns, +33.969 ns
   * - Test ports in the flow's mode, hold at slow and fast
     - +1.115 ns, +0.341 ns
     - +0.374 ns, +0.176 ns
   * - Flat ``clk`` insertion and skew at slow
     - 3.421 ns, 0.686 ns
     - 3.517 ns, 0.657 ns
   * - Lane utilisation by the checklist
     - 52.1%
     - 53.7%
   * - Channels between the lanes
     - 39.48 um
     - 39.90 um
   * - Combined IR drop at 1.25 times the workload
     - 0.852% (VDD), 0.802% (VSS)
     - 0.844%, 0.784%
   * - Scan shift, four-state run
     - 8 and 45 chains pass, 36 outputs known
     - the same
   * - Strict antennas
     - two gates, 232.4 and 200.1
     - two gates, 207.2 and 206.7

The strict antenna check no longer reports the FIFO macro gates, which now
have a diode beside each of their 616 input pins. It reports a gate inside
the lane's histogram SRAM ``u_hist/u_macro``, behind one of its data or
mask inputs at lane frame (391.34, 1188.3) um, at 232.4 on Metal3, and the
input of the top's repair buffer ``wire10496`` (net ``net4770``) at 200.1 on
Metal4. The lane gives no SRAM input a diode; that is a change of the
lane's decap stage and needs a new lane.

Buffers on the test ports' trees of the preview: ``test_mode`` 2 and
``scan_en`` 764 after scan stitching, 775 after routing and 780 in the final
database (release-9: 5 and 765 after stitching, 784 final). The flow's
setup after the third routed ECO pass was +0.07 ns (release-9: -1.14 ns on
test port paths).

Test ports
----------

In the flow's own mode ``test_mode`` and ``scan_en`` are now bounded by the
40 ns shift period. On release-9's final netlists the flat timing check in
that mode reads:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Paths from ``test_mode`` and ``scan_en``
     - Setup
     - Hold
   * - slow
     - +27.796 ns
     - +0.374 ns
   * - fast
     - +33.969 ns
     - +0.176 ns

Buffers on the two ports' trees (``scripts/test_port_buffers.tcl``):
release-9 had 5 on ``test_mode`` and 784 on ``scan_en`` in its final
database, and 5 and 765 after scan stitching. The top of lane-fix-1 has 2
and 764 after scan stitching. Most of the ``scan_en`` tree is the fanout
limit's (4,661 loads at 8 a driver). The routed figures, where the repair
buffers of release-9 were spent, are not measured yet.

Not run or not met
------------------

- No ``make signoff`` has run from an empty build folder to its end at one
  commit on the new outline. release-12c finished release-12's folder, and
  the top's recorded figures come from the preview built by hand.
- The strict antenna check fails (above), and stays in ``signoff/pending``.
- The floorplan check of release-12c's top, run by hand, fails one item,
  "constraints match": the clock taps stage's log holds STA-1650 warnings
  ("net clock_far_leaf_9_2_clk not found") where other nets' coupling
  capacitance in the kept SPEF names the nets that the stage removed. The
  removed nets' own parasitics are left out; the coupling entries are not.
  The lane's floorplan check passes, and the top's scan chain count is now
  4656 of 4656.
- ``make views`` of release-12c wrote every view and passed the views
  agreement check (13 items). Its model comparison finds the models
  optimistic by up to 0.467 ns at slow (``scan_in[18]`` setup), 0.097 ns
  on average; without derates on either side the average is under 1 ps and
  ``rec_ready`` differs by up to 0.309 ns, not traced.
- ``signoff run --release`` was not run. ``make signoff`` of release-12c
  ended with exit 2, because the strict antenna check failed.
