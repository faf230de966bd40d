Release run from a clean checkout
=================================

``make signoff`` was started on an empty ``build/`` folder at commit 1cac0f7,
with the thread count pinned at 12 (``FLOW_CORES``). It builds the lane from
synthesis to its filled GDS and views, runs ``signoff run`` on it, builds the
top from synthesis on that lane, runs ``signoff run`` on the top, the
project's own checks and the hand-off views. This is the first run of both
levels end to end from a clean checkout (release-1).

Lane
----

The lane's flow took 62 minutes at 12 threads (stage times in
``build/flow/ppp_lane/logs/*.time``): placement 217 s, global route 580 s,
detailed route 1,056 s, the clock balance and its routing 578 s, the routed
ECO 931 s.

The lane came out different from lane-signoff-7. lane-signoff-7 was made
from stage databases built incrementally over several sessions, and the
thread count of each stage was not recorded with them; until commit 1cac0f7
the default was 4 threads and other counts were set by hand. Placement and
routing repeat exactly only at a fixed thread count, and the cause of the
difference was not traced further here. The clean build at 12 threads
has 1,475,500 um of wire against 1,528,740 um, which is why the ``record``
check fails on it: the recorded figure is that of lane-signoff-7.

``signoff run`` on the rebuilt lane: SIGNOFF FAIL, 25 passed; failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
   * - slack
     - setup -0.033 ns at slow in ``func`` and ``bist``, one endpoint
       (``u_trip2/u_multiplier_b/high[0]`` to ``u_trip2/lag_im[22]``);
       hold +0.039 ns
   * - electrical
     - slew at five macro pins in every mode and corner, worst
       ``u_hist/u_macro/A_BIST_ADDR[4]`` and ``u_acc_a/u_macro/A_BIST_ADDR[4]``
       at 0.919 ns against 0.595 ns at slow
   * - clocks
     - clock slew 373 ps against 150 ps at typical on 2 of 2,205 clock pins
       (``u_a_access/word[44]``), in every mode
   * - record
     - wire length 1.4755e6 um against the recorded 1.5287e6 um

The flow's own log shows the same state before sign-off: the routed ECO's
report after routing reads setup -0.03 ns and the five macro-pin slew misses
and one fanout miss (``route_eco.log``). The routed ECO runs once on the
lane. Its limit repair puts a buffer next to the driver of each net over a
limit; on the macros' address and BIST address nets the wire beyond that
buffer still gives the slew (1.15 ns before the ECO, 0.92 ns after it).

Second routed ECO pass on the lane (trial)
------------------------------------------

The top already runs a second routed ECO pass when the first leaves a miss
after routing. The same rule was tried on the rebuilt lane, in a separate
checkout with a copy of its build folder, at 12 threads (release-1-eco2).
The pass took 8 minutes (``route_eco2*.time``): its setup session found
three endpoints under setup and the five slew and one fanout misses, put a
buffer at the driver of each net over a limit, and repaired setup to
+0.09 ns on estimates; after routing the flow read setup +0.08 ns, hold
+0.05 ns at slow, and four slew misses at the macro pins.

``signoff run`` on the lane after the second pass: SIGNOFF FAIL, 25 passed
(DRC and LVS clean); ``electrical``, ``clocks`` and ``record`` fail (wire
length 1.4757e6 um against the recorded 1.5287e6 um); the ``lock`` check was
not applicable in that separate checkout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - passes, 63 of 63
   * - electrical
     - slew at four macro pins in every mode and corner, worst
       ``u_acc_a/u_macro/A_ADDR[0]`` at 0.829 ns and
       ``u_hist/u_macro/A_BIST_ADDR[4]`` at 0.764 ns against 0.595 ns at slow
   * - clocks
     - clock slew 375 ps against 150 ps at typical on the same two clock
       pins (``u_a_access/word[44]``)

The second pass went into the make chain (commit 0d48b1d) for the
setup and fanout misses it mends. The slew at the macro pins comes from the
routed wire between the buffer at the driver and the macro pin, which a
buffer at the driver does not shorten: the next step is a buffer next to
the macro pin on each such net. The two clock pins over the typical limit
(and not over the slow limit) were not traced here.

Macro pins with a buffer of their own (trial)
---------------------------------------------

The routed ECO's limit repair was then changed so that a slew miss at a
macro's input pin gets a buffer next to that pin, 6 um outside the macro's
nearest edge, in place of one at the driver, and the lane was run again from
the first routed ECO pass in the separate checkout, at 12 threads
(release-1-eco3). The first pass buffered 17 nets at their drivers and 12
macro pins; after routing the flow read setup -0.02 ns and one fanout miss
(9 loads on a limit buffer). The second pass ran and left setup +0.06 ns,
hold +0.05 ns and no limit miss after routing.

``signoff run`` on that lane: SIGNOFF FAIL, 26 passed (``slack``,
``electrical``, DRC and LVS pass). Two checks fail:

- ``clocks``: clock slew 373 ps against 150 ps at typical on the same two
  clock pins (``u_a_access/word[44]``), in every mode. In the routed
  database of this trial that flop's clock pin hangs on a trunk net of the
  tree, ``clknet_6_13_0_clk``, whose ``sg13g2_buf_16`` at (655.7, 608.6) um
  drives four leaf buffers 420 to 510 um north and the flop at
  (565.0, 1024.4) um, so the flop sees the trunk's slew. The second pin
  over the limit was not looked up. A register on a net that also drives
  tree buffers wants a leaf buffer of its own after the tree is built; that
  changes the lane from its clock tree stage and was not run here.
- ``record``: wire length 1.4765e6 um against 1.5287e6 um, the figure
  recorded from lane-signoff-7.

The change went into the ECO script (commit 9558448). It also acts at
the top, where the lanes and the FIFO macros are macros.

Top
---

The same run built the top from synthesis on the rebuilt lane of release-1
(the lane before either trial), in 2 hours at 12 threads: placement 343 s,
detailed route 2,173 s, first and second routed ECO passes 1,046 s and 811 s
of routing, the antenna stage 390 s (2 lane pin nets over the ratio before
it, none after one round), no third pass needed (setup +0.08 ns, hold
+0.19 ns after routing by the flow), the flat-hold stage, fill and GDS.

The run's ``make signoff`` recipe was ended at about 16:30 by a process
match meant for the first trial's sign-off, which matched the recipe's
command line; its inner ``make final-jinjar_ppp`` ran on to the filled GDS.
``signoff run`` on the top was then started by hand, on the same files.

``signoff run`` on the top of release-1: SIGNOFF FAIL, 29 passed. Setup
+0.093 ns at slow, hold +0.035 ns, 216.1 mW, cell area 599,190 um2, DRC,
LVS, antennas, clocks, electrical and IR pass. Two checks fail:

- ``levels``: the lane's own report (the lane of release-1) says FAIL.
- ``record``: setup slack +0.093 ns against the +0.370 ns recorded from
  top-signoff-7 (within 0.167 ns).

The project's own checks and the hand-off views were not run on release-1.

Second release run (release-2)
------------------------------

``make signoff`` on an empty ``build/`` at commit 2a27ed5, which adds the
clock tree script's leaf buffer for a register left on a trunk net (run
record "Lane channel trees") to 9558448. A first start at the commit
before, which also gave the tree builder's dummy loads a leaf buffer, was
stopped during the lane's detailed routing and the lane restarted from its
tree stage. Stage times at 12 threads: the lane from its tree stage to the
views about 25 minutes (global route 280 s, detailed route 550 s), the top
from synthesis to the filled GDS about 65 minutes (global route 58 s).
Global and detailed routing took about half the time they took in
release-1.

Lane: ``signoff run`` gave SIGNOFF FAIL with 28 passed and only
``record`` failed (wire length 1.4771e6 um against lane-signoff-7's
1.5287e6 um). Run again with ``--record``: SIGNOFF PASS, 28 passed, and
``runs/signoff.csv`` renewed (commit fd0ad01). Setup +0.203 ns at slow,
hold +0.050 ns at fast, clock slew at typical 51.5 ps, port register skew
0.218 ns around a mean of 3.116 ns at slow, register skew 0.655 ns, cell
area 453,054 um2, 45.41 mW, IR drop 0.068% (VDD) and 0.095% (VSS), DRC and
LVS clean.

Top, built on that lane: ``signoff run`` gave SIGNOFF FAIL with 30 passed;
only ``record`` failed (setup +0.195 ns against +0.370 ns recorded from
top-signoff-7, and 3,420 excepted endpoints against 3,418). Setup
+0.195 ns at slow, hold +0.032 ns at fast, clock latency 4.193 ns at slow,
port skew 0.336 ns, cell area 599,579 um2, 216.7 mW, IR drop 0.619% (VDD)
and 0.571% (VSS), DRC (590 rules and density) and LVS clean, 0 antenna
nets. The top was not run again with ``--record``, because release-3 (below)
rebuilds it.

Own checks (``make own-checks``), on release-2's lane and top:

- Flat timing: passes in every mode and corner, setup +0.195 ns at slow,
  hold +0.016 ns at fast.
- Flat clocks: insertion 5.033 ns at slow (limit 5.1 ns), skew 1.177 ns at
  slow from a lane 1 flop to ``u_fifo/capture[49]`` (limit 0.7 ns, not
  met); skew 0.531 ns at fast; ``reg_clk`` met.
- Checklist: 19 of 20 pass; the lane's spares are 1.970% of its logic cells
  against 2.0% (not met). The lane sizes its spares on the cell area before
  the routed ECO, and the ECO's repair adds cells after them; the top sizes
  its spares for 5% of growth (2.042% there).
- Combined IR drop 0.858% (VDD) and 0.833% (VSS) at 1.25 times the workload,
  within 2%.
- Scan shift through all 45 chains and the four-state run pass.

The hand-off views were written (``make views``).

Third release run (release-3)
-----------------------------

``make signoff`` on an empty ``build/`` in a fresh checkout at commit
0b4bcd1, which adds the lane's channel trees and routed macro taps (run
record "Lane channel trees"). Before the top's flow began, the checkout was
moved to commit 0ece8f5, which changes only the top's clock tree script and
settings (a buffer of its own at each lane's clock pin), so the run equals
``make signoff`` at 0ece8f5.

Lane: the flow built the same routed tree as the trial lane-channel-1 at 3
threads (registers at 1.568 to 1.708 ns at slow before the balance, no
balance chain), and ``signoff run`` gave SIGNOFF PASS with 29 passed,
``record`` included (all figures within 2% of release-2's). Setup
+0.186 ns at slow, hold +0.055 ns at fast, clock latency 1.699 ns at slow
(3.116 ns in release-2), register skew 0.143 ns (0.655 ns), port register
skew 0.095 ns (0.218 ns), clock slew at typical 36.5 ps, cell area
450,216 um2, wire 1.4605e6 um, 45.14 mW, IR drop 0.059%, DRC and LVS
clean. The project's checklist on this lane: decap 3.37% of the logic
cells, spares 1.983% (against 2.0%, not met, as in release-2), the largest
flop-to-spare distance 123.8 um, utilisation with decap and spares 53.6%.

Top at 0ece8f5: the lane insertion read from the new lane's view is
1.356 ns at slow. At the tree stage the top's registers lay at a mean of
3.067 ns, the lanes' registers (pin plus the view's insertion) at 2.980 to
3.120 ns, the FIFO macro pins 0.35 to 0.40 ns ahead of the mean; 230 late
leaf buffers were retapped onto earlier nets. After the routed ECO passes
the flow read setup +0.04 ns and hold +0.14 ns at slow.

``signoff run --record`` on that top was started by hand in place of the
recipe's run, to save a second whole run for the record. Its ``electrical``
check failed: two clock buffers of the engine's gated branch,
``clkbuf_4_13_0_u_engine/gated_clk`` and ``clkbuf_4_14_0_u_engine/gated_clk``,
drive 10 and 9 loads against the fanout limit of 8, in every mode and
corner. The retap of late leaf buffers added loads to a net without
checking its fanout. Every other check passed: SIGNOFF FAIL with 29
passed, setup +0.119 ns at slow, hold +0.031 ns at fast, 214.8 mW, cell
area 593,570 um2, DRC (590 rules and density) and LVS clean; its recorded
figures were not kept. The fix (commit 7c225f3) retaps only onto a net with
a free slot, and the top was run again from its tree stage at that commit
(below).

The project's flat clock check on that top and lane (``make
check-clocks``): insertion 3.934 ns at slow (5.033 ns in release-2), flops
at 3.041 to 3.934 ns (mean 3.287 ns), skew 1.297 ns at slow from lane 0's
``u_acc_a`` clock pin to ``u_fifo/capture[49]`` (not met; 1.177 ns in
release-2), 0.530 ns at fast. The macro pins lead the flat mean by 0.26
to 0.31 ns (FIFO) and 0.47 to 0.65 ns (lanes). The latest flop,
``u_fifo/capture[49]`` beside the south FIFO macro, is clocked through
``clkbuf_6_1_0_clk_regs`` and then four buffers that the tree's wire repair
put on a wire of over 1 mm to its leaf buffer (3.061 ns at the branch
buffer, 3.934 ns at the flop): the top's tree has the lane's old fault, a
branch point far from its leaves. The same flop was the latest in
release-2.

Top rerun from its tree stage (release-3b)
------------------------------------------

The top of release-3 was run again from its tree stage at commit 7c225f3,
in the same checkout and build folder, at 12 threads. The tree stage
retapped 215 late leaf buffers, each onto a net with a free fanout slot.
After routing, the first routed ECO pass read setup -0.01 ns, the second
+0.04 ns, hold +0.14 ns at slow. The antenna stage for the lane pins then
found 6 lane pin nets over the ratio before repair and 1 still over it
after its 5 rounds, and stopped the flow with an error, as the stage is
written to. release-3b therefore has no final database, GDS or sign-off;
the cause of the one net was not traced in this session.

The lane's routed layout of release-3 is in ``pictures/ppp_lane_route.png``.

Cause of release-3b's stop
--------------------------

Read from release-3b's databases after the run. The one net left over the
ratio was not a lane pin's: it was ``net644``, from the tie cell
``u_fifo/u_fifo_lo/u_macro_644`` to ``B_DIN[0]`` of the north FIFO macro
(gate area 0.20 um2 in the macro's LEF). The tie cell stood at
(1835.5, 2290.7) um, 230 um south of its pin at (1841.9, 2520.7) um. The
net was within the ratio after detailed routing (``5_2_route.odb``); the
first routed ECO pass routed it again along about 200 um of Metal2 (ratio
208 against 200 on Metal2), and each antenna round after that put a diode
beside the pin, whose wire only added Metal2: 11 diodes over the ECO passes
and the antenna stage, and the ratio rose to 235. The tie cells of both
FIFO macros were far from their pins throughout: 691 tie loads lay over
30 um from their tie cell, up to 700 um. The floorplan's tie repair gives
each tied pin a cell at the pin while the macros still lie unplaced at the
origin; global placement then put the FIFO macros' tie cells at the macros'
east edges, in the 8 um slit beside the east lanes (the pins face west),
and legalisation pushed them out of the slit along the macros. In the lane
the farthest tie load is 46 um. The fix (commit 7140c63) sets each tie cell
whose loads are all macro pins 1 um outside its first pin after global
placement; on release-3's floorplan the farthest tie load after
legalisation was then 17.2 um.

Fourth release run (release-4)
------------------------------

``make signoff`` was started on an empty ``build/`` in a fresh checkout at
commit dec6956, at 12 threads (``FLOW_CORES``). It carries the spares sized
for 5% growth at both levels (commit 7140c63), the FIFO tie cells set beside
their pins (7140c63) and the channel trees in a shared script (dec6956).
While the lane was being built, the checkout was moved to commit cdce71d,
which changes only the top's tree script (far-leaf hooks, padded lane taps
on reserved nets); no lane file differs between the two commits.

Lane: SIGNOFF PASS with 29 passed, ``record`` included (against the
figures of release-2 in ``runs/signoff.csv``). Setup +0.185 ns at slow,
hold +0.056 ns at fast, clock latency 1.627 ns at slow, register skew
0.163 ns, port register skew 0.097 ns, clock slew at typical 36.9 ps, cell
area 450,608 um2, wire 1.4563e6 um, 45.13 mW, IR drop 0.059%, DRC and LVS
clean. The spare stage placed 760 spare cells, 9,188 um2, 2.10% of the
cell area at that stage. The routed clock balance found the macro leads at
0.42 to 0.47 ns before and 0.47 to 0.49 ns after its one macro retap (the
retap of ``u_acc_b``, whose lead was 0.116 ns, moved the other macros'
arrivals too).

Top: the tree stage stopped with an error. Lane 2's buffer wanted its tap
at 1.383 ns and no tree net within 600 um came that early (the earliest
brought 1.468 ns); the script stopped on that, and the error text had gone
to ``/dev/null`` with the stage's output, so it was found by running the
stage again by hand. Commit b3ad159 takes the earliest net in that case and
keeps each stage's output in ``logs/<stage>.out``. The top was then run on
from its tree stage in the same checkout at b3ad159 (its global route
stage also giving the lane pins their antenna figures, commit bdceaa7).
The flow reached the GDS: the lane pin antenna stage found no net over the
ratio, the second and third routed ECO passes were not needed, and the
flow's last setup slack was +0.19 ns at slow.

``signoff run --record`` on that top then failed from its first checks:
three of the lane buffers' delay cells had the names of their own output
nets (``clock_lane_buffer_u_lane0_delay_0`` and two on lane 3), so the
written netlist could not be read (``rtl``, ``structure``, ``equiv``,
``crossings``, ``power``, ``ir`` and ``gatesim`` ended in errors;
``parasitics`` found those three nets without parasitics). The checks that
did not read the netlist passed: ``grid``, ``placement``, ``antenna``,
``bench``, ``coverage``, ``macros``, ``corners``, ``electrical``,
``slack`` (60 of 60), ``constrained``, ``clocks`` and ``exceptions``. The
run was stopped there, and its own checks and views were not run. Commit
9cb44f5 names the delay nets apart and makes the tree stage stop on a
name shared by an instance and a net; that check finds the three in
release-4's tree database and none after the fix.

Top from its tree stage with the names fixed (release-5)
--------------------------------------------------------

The top of release-4 was run from its tree stage at commit 9cb44f5, at 12
threads, in a fresh checkout whose build folder was a copy of release-4's
(the lane and the top up to scan stitching; no file that those stages read
differs between the two commits, and the tracked files were given a date
before the copied stages', with the tree script after them, so that make
reran the top from its tree stage on).

The tree stage gave the same figures as its trial: top registers at 2.999
to 3.382 ns at slow with estimated wires, lanes at 3.042 to 3.154 ns by the
view against a register mean of 3.069 ns, latest clock pin 3.413 ns. The
global route stage gave the 254 lane input pins their antenna figures; the
lane pin antenna stage found no net over the ratio; the second and third
routed ECO passes were not needed.

``signoff run --record``: SIGNOFF FAIL with 28 passed; ``equiv`` and
``rtl`` failed. ``equiv``: 56 of 4,656 registers' next states differ from
the synthesised netlist, all in the CORDIC stages of the moment engine
(``u_engine.u_cordic.gen_stage[10].x_in[11]`` first); ``rtl`` found 86
registers differing from the RTL in the same branch. The tree stage's
far-leaf hook had moved leaves of the engine's gated branch onto free clock
nets: the walk that marks the gated branch's nets followed only the tree
builder's ``clkbuf*`` buffers, so nets below one of its wire repair buffers
(``wire*``) counted as free. Commit 38d519a walks through every buffer and
makes the stage stop when a register's clock source (its clock gate or its
clock port, traced up through buffers) differs from before the tree; that
check finds exactly these 56 registers (all from
``u_engine/u_clock_gate/u_cell`` to the port ``clk``) in release-5's tree
database, and none in a trial of the fixed stage.

Every other check passed: setup +0.220 ns at slow, hold +0.034 ns at fast,
clock latency 3.153 ns at slow (4.276 ns in top-signoff-7), register skew
0.396 ns (0.875 ns), port register skew 0.277 ns (0.320 ns), clock slew at
typical 47.1 ps, cell area 600,127 um2, wire 2.584e6 um, 218.3 mW, IR drop
0.617%, DRC (590 rules and density) and LVS clean, no router marker, lines
and branches 96.6% and 93.5%, mutants 86.7% and 80%. Its recorded figures
were not kept.

The stricter antenna deck of ``signoff help closing`` (a diode counted only
below the layer checked) on release-5's GDS took 13 minutes and found two
gates over 200, both lane inputs seen from the top: cumulative ratios of
212.1 at (1483.3, 1569.0) um in lane 0 and 216.6 at (2131.9, 1228.3) um in
lane 3, against 280 on top-signoff-7, where the lane pins' gate areas were
given to the router only after routing. Each is reported on Metal3 and on
every layer above it.

Top from its tree stage with the gated branch kept (release-6)
--------------------------------------------------------------

The top was run from its tree stage again at commit 38d519a, at 12
threads, in a fresh checkout with a copy of release-5's build folder,
prepared as for release-5. The tree stage found 3 clock sources for 4,656
registers before and after its edits (the ``clk`` port, the ``reg_clk``
port and the engine's clock gate); it moved the gated branch's clock input
to ``clknet_0_clk_regs`` and hooked 14 late leaf buffers to other free
nets through buffer chains. With estimated wires: top registers at a mean
of 3.054 ns at slow, lanes at 3.001 to 3.094 ns by the view, the input
stage at 3.051 to 3.093 ns, latest clock pin 3.353 ns. The spare stage
placed 995 spare cells (2.09% of the cell area there) and decap of 3.03%.
The first routed ECO pass left 10 limit violations, so the second ran; the
lane pin antenna stage found no net over the ratio; the third pass was not
needed. The flow's last setup slack was +0.03 ns at slow.

``signoff run --record``: SIGNOFF PASS with 30 passed (``record`` not
applicable, the run renewing ``runs/signoff.csv``). Setup +0.088 ns at
slow, hold +0.035 ns at fast (every mode; ``shift`` setup +0.771 ns),
clock latency 3.137 ns at slow (4.276 ns in top-signoff-7), register skew
0.340 ns (0.875 ns), port register skew 0.177 ns (0.320 ns), clock slew at
typical 45.0 ps, cell area 597,319 um2, wire 2.568e6 um, 216.3 mW, IR drop
0.617%, DRC (590 rules and density) and LVS clean, no router marker, lines
and branches 96.6% and 93.5%, mutants 86.7% and 80%, gate-level bench 20
of 20 with the FIFO macros' BIST. The equivalence checks that failed in
release-5 pass.

The project's checks (``make own-checks``, started once sign-off had
written the netlists and parasitics): flat timing passes in every mode
(setup +0.088 ns at slow in ``func``, hold +0.035 ns at fast); the flat
clock check fails on skew at slow, 0.899 ns from lane 3's ``u_acc_a`` clock
pin to ``u_distributor/g_stream[3].u_stream/lane_i[1]`` (1.056 ns in
release-5, 1.297 ns in release-3), with insertion 3.518 ns (met) and
0.362 ns of skew at fast (met). At slow the top's flops lie at 3.161 to
3.518 ns (mean 3.294 ns, 95% by 3.431 ns), the lanes' flops at means of
3.141 (lane 3), 3.162 (lane 2), 3.233 (lane 0) and 3.236 ns (lane 1), each
lane within 0.17 ns, the FIFO macro pins 0.28 to 0.39 ns and the lane
macro pins 0.46 to 0.61 ns ahead of the flat mean of the flops. The lane
macros' own lead on their lane's registers is 0.47 to 0.49 ns (release-4's
routed clock balance). Checklist, scan shift through all 53 chains and the
four-state run pass. The combined IR check first ran before the top's
sign-off report existed and failed on that, as it is written to; run again
after sign-off it passes: 0.844% on VDD and 0.782% on VSS at 1.25 times the
workload (lane 0.059% and 0.057%, top 0.617% and 0.569% at the workload).
The hand-off views were written (``make views``). The layout pictures then
in ``pictures/`` were of this run's lane (release-4) and top.

Clock taps on routed parasitics (trials)
----------------------------------------

What release-6's flat skew (0.899 ns at slow) is made of was read from
the flat check's clock pins and from sta on the top alone with the lane's
timing view (sign-off's netlist and parasitics of release-6). Two points
were wrong in the record above and in the README until then:

- The flat check reads late arrivals, with the 1.05 cell and net derate
  of the SDC; sign-off's clock latency and the flow's stage reports do
  not. The top's registers have a mean of 3.137 ns at slow without the
  derate (sign-off's latency) and 3.294 ns with it, so the routed tree was
  0.083 ns later than the tree stage's estimate (3.054 ns), not 0.24 ns.
- The lanes' pins came out at 1.684 to 1.774 ns, within 0.02 ns of the
  tree stage's figures, and their registers' mean lies 1.31 ns after the
  pin (without derate), against 1.339 ns for the view's
  ``max_clock_tree_path``, which is the latest register. Lanes 2 and 3
  were early because the tree stage stops within 0.04 ns of its estimate
  with delay steps of 0.13 ns, and the top's mean moved.

The parts of the skew without derate: lane macro pins 0.45 to 0.50 ns
ahead of their lane's mean, lanes 2 and 3 about 0.1 ns before the top's
mean, and the top's latest registers 0.21 ns after it.

Two changes were tried, each at 6 threads in a checkout of its own with a
copy of the build folder of release-6, and then taken into commit
f5fc721:

- Lane, from its routed clock balance on (commit f5fc721's
  ``clock_balance.tcl``): the macro buffers' pads (0.117 to 0.139 ns, of
  ``sg13g2_buf_8`` and ``sg13g2_buf_2``) brought the macro pins from 0.47
  to 0.49 ns ahead of the registers' mean to 0.32 to 0.35 ns on the
  stage's estimates. After the chains' routing and the routed ECO the
  lane's final database read them at 0.335 to 0.408 ns ahead of the mean
  (0.38 to 0.46 ns ahead of the latest register, 1.674 ns), with setup
  +0.18 ns and hold +0.15 ns by the flow. A first version with a chain of
  ``sg13g2_buf_2`` overshot (0.19 ns a buffer, leads 0.27 to 0.31 ns) and
  then gave registers chains in the next pass, because a padded macro
  raised the target; a second measured each pad on a net that had lost
  its parasitics, and pads of 0.13 ns moved the pins by 0.21 ns.
- Top, from the new clock taps stage on, with release-4's lane: lanes 2
  and 3 got one ``sg13g2_buf_16`` each (0.095 and 0.114 ns). Routed, with
  the flow's extraction of the top and sign-off's of release-4's lane, the
  flat check at slow read the lanes' flops at means of 3.240 to 3.274 ns
  against the top's 3.301 ns (3.141 to 3.236 against 3.294 ns before), and
  skew 0.806 ns (from lane 0's ``u_acc_a`` at 2.718 ns to ``u_spine3`` at
  3.524 ns). This version moved no late leaf; the version with late leaves
  (commit ae853b4) was run on release-6's routed top as far as the stage's
  own estimates: 20 of 33 leaves over 0.12 ns late moved, and the latest
  register went from 3.364 to 3.294 ns without derate.

Together, the two predict a flat skew of about 0.64 ns with derate (lane
macros about 0.09 ns later, the top's latest about 0.07 ns earlier). The
release run below measures it.

Fifth release run (release-7)
-----------------------------

``make signoff`` from an empty build folder in a fresh checkout at commit
f5fc721, 12 threads. While the lane was building, the checkout was moved to
ae853b4, which changed only the clock taps stage and the documents. The
lane reads no file that changed after f5fc721.

Lane: the routed clock balance padded the four macro buffers (0.117 to
0.139 ns, as in the trial) and added no register chain; the lane's final
database reads the macro pins 0.335 to 0.408 ns ahead of the registers'
mean at slow with the flow's extraction. ``signoff run``: SIGNOFF PASS with
29 passed (``record`` within 2% of the recorded figures). Setup +0.179 ns
at slow, hold +0.053 ns at fast, clock latency 1.626 ns, register skew
0.167 ns, port register skew 0.100 ns, cell area 450,907 um2.

Top: the tree stage repeated release-6's (mean 3.054 ns on estimates).
The clock taps stage found the routed registers at 3.058 to 3.402 ns (mean
3.185 ns) at slow, moved 21 late leaves (latest 3.327 ns) and padded
lanes 2 and 3 (0.095 and 0.140 ns), and the FIFO's south ports, 0.035 ns
past the planned lead, were left. The run of ``route_eco.tcl`` that routes
those changes stopped with DRT-0222: three tree buffers
(``clkbuf_6_0_0_clk_regs``, ``clkbuf_6_10_0_clk_regs``,
``max_length13011``) had been left driving nets without a load, because
only wire repair buffers were removed after a leaf moved. The trials had
not routed the version with late leaves. Commit 05aa8d8 removes any tree
buffer left without a load, up the branch, and stops if one is left; that
check then stopped the stage on ``clkbuf_1_0__f_clk``, which the tree stage
itself leaves without a load (in release-6 as well), so commit e70d35a
counts only what the stage leaves and takes only clock nets as candidates
(``wire*`` also names the output ports' repair buffers; no leaf had been
moved to one). The stage at e70d35a and the route of its changes were run on
release-6's routed top first (4 threads, both ended without error); then the top was run on from the clock taps
stage at e70d35a in the same build folder (``make final-jinjar_ppp``, then
``signoff run``, ``make own-checks`` and ``make views``, as ``make
signoff`` runs them). Stages before it read no file that changed after
f5fc721. All three routed ECO passes ran.

``signoff run``: SIGNOFF FAIL with 30 passed and ``record`` failed on one
figure, the endpoints under exceptions, 3,418 against the recorded 3,420
(a count is held exactly). Setup +0.202 ns at slow, hold +0.047 ns at fast
(every mode; ``shift`` setup +0.661 ns), clock latency 3.184 ns at slow,
register skew 0.295 ns (0.340 ns in release-6), port register skew
0.171 ns, clock slew at typical 45.4 ps, cell area 597,455 um2, wire
2.565e6 um, 216.3 mW, IR drop 0.617%, DRC and LVS clean, no router
marker, lines and branches 96.6% and 93.5%, mutants 86.7% and 80%,
gate-level bench 20 of 20 with the FIFO macros' BIST.

The record holds counts exactly. Besides the endpoints under exceptions,
the timed endpoints went from 34,732 to 34,731; which endpoints went was
not traced. A second whole ``signoff run --record`` on the same layout, as
after release-6's change, renewed ``runs/signoff.csv`` and is SIGNOFF PASS
with 30 passed (``record`` not applicable), every figure as in the first
run. The own checks below ran on the first run's netlists and parasitics,
which the second wrote again from the same databases.

The project's checks, all passing:

- Flat timing in every mode: setup +0.202 ns at slow and hold +0.047 ns at
  fast in ``func``, no unannotated driver.
- Flat clocks: skew 0.669 ns at slow, from lane 1's ``u_acc_a`` clock pin
  (2.854 ns) to ``u_spine2/dump_data[30]`` (3.523 ns), within 0.7 ns;
  0.305 ns at fast; insertion 3.523 ns. At slow the top's flops lie at
  3.213 to 3.523 ns (mean 3.344 ns), the lanes' flops at means of 3.280 to
  3.324 ns, the lane macro pins at 2.854 to 2.974 ns and the FIFO's at
  2.885 to 2.992 ns, all with the derate. The latest flops are no longer
  the late leaves moved by the stage but ``u_spine2``'s dump registers.
- Checklist: lane utilisation 53.7%, decap 3.36% and 3.07%, spares 2.08%
  and 2.05%, farthest flop from a spare 123.5 and 132.6 um, channels
  39.90 um, chains of at most 383 flops.
- Combined IR drop 0.845% on VDD and 0.783% on VSS at 1.25 times the
  workload.
- Scan shift through the lane's 8 chains and the top's 45; the four-state
  run (36 outputs known).

The hand-off views were written. The layout pictures in ``pictures/`` are
of this run.

The kit's antenna deck, changed to count a diode only below the layer
checked (the command of ``signoff help closing``), was run on this run's
top GDS: it reports five lane input gates over the ratio of 200, each as
two gate polygons, at cumulative ratios (Metal1 up to TopMetal2) of 342.8
and 259.9 at gates near x = 1490 um in lanes 0 and 1, 260.9 and 203.2 near
x = 2132 to 2137 um in lane 3, and 221.6 near lane 3's scan inputs (about
2078, 1365 um). On release-5's GDS it had found two, at 212.1 and 216.6.
Sign-off's own antenna check and the flow's (with the lane inputs' gate and
wire areas) pass. These gates were not repaired in this run.

Sixth release run (release-8 and release-9)
-------------------------------------------

The build folder of the earlier runs was gone on this machine, so every
level was built again from an empty build folder.

release-8: ``make signoff`` at commit 97fc70d in a fresh checkout, 12
threads. Its lane was SIGNOFF PASS with 29 passed. It was stopped by hand
while its top was in the second routed ECO pass, to give the cores to
release-9; nothing of its top was kept.

release-9: ``make signoff`` from an empty build folder at commit d4488ab in
a fresh checkout, 12 threads, beside release-8 until then. d4488ab adds the
lane input gate diodes (253 per lane, placed in the lane's decap and spare
stage beside each gate behind an input port). The top-level ``make`` of this
run was stopped by mistake by a kill meant for release-8, during the top's
second routed ECO pass; its sub-make that builds the top (``make
final-jinjar_ppp``) ran on to the filled, merged GDS. The steps that ``make
signoff`` runs after it were then started by hand in the same checkout,
moved to commit e811d73, which changes no flow file (only the project's
checks, CI and the documents): ``signoff run`` on the top, the project's
checks (``make check-...``, started once sign-off had written the netlist
and parasitics, the stricter antenna check beside sign-off) and ``make
views``. The lane's sign-off had already run within ``make signoff``.

Lane: SIGNOFF PASS with 29 passed, ``record`` within 2% of release-7's
figures. Setup +0.258 ns at slow, hold +0.055 ns at fast, clock latency
1.634 ns, register skew 0.161 ns, port register skew 0.096 ns, clock slew
at typical 40.5 ps, cell area 451,887 um2 (450,907 in release-7; the diodes
add 920 um2), utilisation 52.98% by sign-off, DRC and LVS clean, no router
marker.

Top: the clock taps stage found the routed registers at 3.050 to 3.386 ns
(mean 3.174 ns) at slow, moved 19 of 30 late leaves (one had no earlier net
within reach), removed 7 tree buffers left without a load, and padded lanes
1 and 3 (0.114 and 0.095 ns); the FIFO's south ports kept a lead of
0.429 ns. The lane pin antenna stage found no net over the ratio. All three
routed ECO passes ran. The flow's worst setup slack on its own constraints
(``scan_en`` and ``test_mode`` free) was +0.05 and +0.06 ns after the first
two passes and -1.14 ns after the third, on a ``test_mode`` path into the
resets and a ``scan_en`` path into the scan enables of ``u_spine2``; why the
third pass lengthened them was not traced. Sign-off's modes hold both ports
by case analysis, and its ``shift`` mode times them at 40 ns.

``signoff run`` on the top: SIGNOFF PASS with 31 passed, ``record`` within
2% of release-7's recorded figures. Setup +0.137 ns at slow, hold
+0.048 ns at fast (every mode; ``shift`` setup +0.197 ns), clock latency
3.186 ns at slow, register skew 0.282 ns, port register skew 0.143 ns,
clock slew at typical 44.9 ps, cell area 597,099 um2, wire 2.571e6 um,
216.3 mW, IR drop 0.617%, DRC and LVS clean, no router marker, lines and
branches 96.6% and 93.5%, mutants 86.7% and 80%, gate-level bench 20 of 20.

The project's checks:

- Flat timing in every mode: setup +0.137 ns at slow in ``func`` (+0.197 ns
  in ``shift``), hold +0.049 ns at fast, no unannotated driver.
- Flat clocks: skew 0.657 ns at slow, from lane 2's ``u_hist`` clock pin to
  ``u_phase_code/step[18]``, within 0.7 ns; 0.282 ns at fast; insertion
  3.517 ns at slow.
- Checklist: lane utilisation 53.7%, decap 3.37% and 3.07%, spares 2.08%
  and 2.05%, farthest flop from a spare 123.5 and 132.6 um, channels
  39.90 um, chains of at most 383 flops.
- Scan shift through the lane's 8 chains and the top's 45; the four-state
  run (36 outputs known).
- Combined IR drop 0.844% on VDD and 0.784% on VSS at 1.25 times the
  workload.

The hand-off views were written (``make views``), and the layout pictures
in ``pictures/`` are of this run (``make pictures pictures-route``).

The new check ``check-antenna-strict`` (the kit's antenna deck with a diode
counted only below the layer checked, 4 threads, 28 minutes beside
sign-off) fails on this run's top GDS with four gate polygons, two gates of
two polygons each, at cumulative ratios of 207.2 and 206.7 first reported
at Metal4, at (1890, 2163) and (1890, 2211) um in the top cell. Both lie
inside the lower FIFO macro ``u_fifo/u_fifo_lo``, behind input pins whose
nets are routed at the top; which pins was not traced. No lane input gate
is reported any more: release-7's GDS had five, at 203.2 to 342.8, before
the lanes had input gate diodes. ``signoff help closing`` lets a ratio up
to 220 stand; the check does not use that allowance, so it stays a listed
miss.

