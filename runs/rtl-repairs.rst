Repairs after RTL freeze
========================

Three faults of the top's RTL and one of the flow were found at 3744410, each
by a case that the testbench did not yet run. The RTL was repaired in
5ef5ad5, the flow in 88130d2 and 8f00f4c, and release-13 lays both levels out
again from an empty build folder. Release-13b then gives six of the lane's
SRAM inputs a diode, found by the stricter antenna check on release-13.
Two more faults were found at 529f6d8: the phase-code sequencer's order of
service, which 5ef5ad5 brought in, and release-13b's flat clock skew.
Release-14 lays the top out again with both repaired.

Phase codes
-----------

``ppp_phase_code`` cleared a lane's request at the last table read of its
service. A gate 0 with the dwell tag that came two to four cycles after a
forwarded gate 0, and so was a tag error by S1 or S2, restarted the code
while the lane was being served for the forwarded gate 0. The restart set the
request, and the end of the same service cleared it, so ``code1`` kept the
phasor of the old phase and the next dwell's pulse 0 was cohered with it.
A second cause gave the same symptom at synchronisation: the codes of a
restart reached the lane's registers 6 to 24 cycles after the decision, and
the gate 0 that synchronises a stream is not checked against S2, so a
synchronising gate 0 two to nine cycles after the arming one took the codes
that were there before.

The request is now cleared when the service starts, table reads made before
the lane's restart are not written, and a restart writes W(0) into the lane's
four code registers one cycle after it arrives. That cycle follows the spine
register's capture of the tagged gate 0's own codes, which the lane still
needs when the tagged gate 0 is the last pulse of a dwell. A first version
wrote W(0) in the cycle of the restart, and nine of the ten bench runs then
failed with wrong velocities in their first records, because every dwell's
last pulse took W(0).

The bench runs ``late_tag_error`` and ``quick_sync`` show both causes:

.. code-block:: text

   late_tag_error at 3744410: checks 4127 errors 11
     record 0 of dump 1 differs: velocity 835 expected, 867 read
   quick_sync at 3744410: checks 6175 errors 65
     record 0 of dump 0 differs: power 1710 expected, 1685 read, with
     velocity and width flagged invalid

Both pass at 5ef5ad5.

BIST and the clear sweep
------------------------

``ppp_bist_sequencer`` cleared ``BUSY`` when every lane had finished BIST.
Each lane then ran its 512-cycle clear sweep, and a dwell whose pulse 0 came
in it was dropped, although the integration notes state that the block is
ready for streams once ``BUSY`` has fallen. ``BUSY`` now stays high for 528
cycles after the last lane and the FIFO BIST have finished, which covers the
sweep and the two register stages from the lanes. The lane's layout is
unchanged by this. The bench run ``bist`` sends a dwell 143 cycles after the
read that shows ``BUSY`` low:

.. code-block:: text

   bist at 3744410:
     lane 0 dwells dropped after a dwell right after BIST (0x22) reads
     0x00000001, expected 0x00000000
     RECORDS after a dwell right after BIST (0x30) reads 0x00000000,
     expected 0x00000800

Register handshake
------------------

``ppp_reg_handshake`` did not look at ``rp_req`` while a transfer was in
progress, so a host reset on its own left an acknowledge that the host's
next transfer took as its own. After ``reg_rst_n`` it started any request
that was high, including one that it had acknowledged before the reset, so
that transfer was made twice and its acknowledge fell to the host's next
request. A dropped request is now finished with the core without an
acknowledge (state DROP), and a request acknowledged before ``reg_rst_n`` and
still held is answered again with the kept answer and not made again. The
bench run ``resets`` shows the three cases:

.. code-block:: text

   resets at 3744410:
     rp_rdata of a write after a host reset in a read is 0x00000008,
     expected 0x00000000
     GATES written after reg_rst_n in a held read (0x02) reads 0x00000100,
     expected 0x000000d3
     GATES after a core reset in a held write (0x02) reads 0x0000005a,
     expected 0x00000100

SPEF copy of the ECO stages
---------------------------

The routed ECO stages and the top's clock taps stage read a copy of the
extracted SPEF without the nets that they changed or removed. The copy kept
other nets' coupling capacitors to those nets, which the reader dropped with
STA-1650, so the neighbours were timed with less capacitance than they have,
and the top's floorplan check failed its item "constraints match" on every
build. The copy now takes such a capacitor to ground on the kept node, which
times the same as the coupling capacitor when the other net is present
(equal delays on ``tests/cases/spef_without`` read both ways). The names are
compared with the design without escapes (8f00f4c): the first version
compared them as written and counted 7,059 names of the lane as gone.

Release-13
----------

The lane was built at FLOW_CORES = 10 on an empty build folder, starting at
88130d2. Its clock balance stage and first routed ECO pass ran with the first
version of the SPEF copy, which also grounds coupling capacitors to nets that
are present. That times the same, so ``5_4_eco_clock.odb`` was touched once
8f00f4c was checked out, to keep make from redoing the stages; the second and
third ECO passes ran with 8f00f4c. ``make signoff`` then ran at 1379015 in
the same folder. The top's placement and scan stitching, which an early start
had made with the placed lane's views, were removed before it, so that run
made them with the routed lane's views, as a run from an empty folder does.

The top's detailed routing took 67 minutes (release-12c's about half of
that). A session stop ended the top's run in its third routed ECO pass,
after the antenna stage; the next session went on in the same folder at
42047f9, whose changes after 1379015 are documents only: make redid the third
pass, which removed the one capacitance miss that the second left
(``u_input_stage/channel[70]``, 0.63 pF against 0.60 pF) and read setup
+0.13 ns and hold +0.16 ns, then the flat hold pass and the final stage.
The top's floorplan check passes every item, with no unmatched name in 37
stage logs, and the checklist passes 20 of 20. The clock taps stage's copy
left out 65 names and took 2,921 coupling capacitors to ground.

The top's whole ``signoff run`` on that layout passed 30 checks and failed
only ``record``: the excepted endpoints (3,432 against 3,418, the new
registers of the register block) and the wire length (2,685,379 um against
2,602,200 um, 3.2% more) had moved beyond the record's 2%. The project's
stricter antenna check failed on two gate polygons of one input of the
lane's histogram SRAM at 232.4, first at Metal3, the lane input that
release-12c had also shown; the top buffer of release-12c at 200.1 is
gone. Release-13b then gave that input a diode (next section), so the
record was renewed on release-13b and no own check but those three
(floorplan, checklist, stricter antennas) was run on release-13.

Release-13b: macro input antennas
---------------------------------

The SRAM input was ``A_ADDR[0]`` of ``u_hist/u_macro``: on the pin's side
of a Metal4 jog the net holds 35 um\ :sup:`2` of Metal3 and 2.6 um\ :sup:`2`
of Metal2, besides the macro's own 8.9 um\ :sup:`2`, and its driver lies
beyond the jog, so while Metal3 is etched the 0.2 um\ :sup:`2` gate has no
driver or diode. The router's antenna check counts the driver on every
layer and passed it. The lane stage ``macro_antenna`` (e69d948, Physical
design, section Macro input antennas) was added after the lane's third
routed ECO pass and run in the same folder at 8 threads: it took six pins
over 160 (``A_ADDR[0]`` at 232.0, where the deck read 232.4, and five at
160.5 to 189.8), placed a diode beside each, routed 7 nets to 0 violations
in 6 minutes, and read no pin over 160 after routing. By the flow, setup
was +0.11 ns and hold +0.18 ns after routing.

The lane's hand-off views from the new layout differ from release-13's only
in the cell area line (1,186,970.5 against 1,186,926.6 um\ :sup:`2`): the
LEF and every timing arc are the same, as is the table of lane input
antennas that the top's antenna stage reads. The top's stages from the clock
tree on were therefore marked as made (``make -t`` on the top's
``6_final.odb``) and only the top's GDS was merged and filled again.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - release-12c
     - release-13b
   * - Lane setup, hold (ns)
     - +0.164, +0.052
     - +0.113, +0.052
   * - Lane cell area (um2)
     - 450,490
     - 450,575
   * - Lane sign-off
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - Top setup, hold (ns)
     - +0.067, +0.034
     - +0.233, +0.035
   * - Top sign-off
     - SIGNOFF PASS, 31 passed
     - SIGNOFF PASS, 30 passed
   * - Stricter antenna check, largest ratio
     - 232.4 (fail)
     - under 200 at both levels (pass)
   * - Flat clock skew at slow (ns, limit 0.7)
     - 0.686
     - 0.794 (fail)

The top's whole ``signoff run --record`` on release-13b passed 30 checks
(the record written, not compared): setup +0.233 ns, hold +0.035 ns,
register skew 0.399 ns, port skew 0.219 ns, 214.6 mW, IR drop 0.613%, DRC
and LVS clean. The project's checks on release-13b: flat timing passes
(setup +0.140 ns, hold +0.035 ns), scan shift passes through the lane's 8
chains and the top's 45, the four-state run passes 36 outputs, the
checklist 20 of 20, the floorplan check every item, the IR budget 0.863% of
2%, and the stricter antenna check passes on both GDS files. The flat clock
check fails one item: the skew of ``clk`` at slow is 0.794 ns against
0.7 ns, from lane 2's ``u_acc_b`` SRAM clock pin (2.517 ns) to
``u_engine/u_moments/phase1[3]`` (3.311 ns). release-12c's top had 0.686 ns
from the same pin: its SRAM pins led the flops' mean by 0.439 ns at most and
its latest flop followed it by 0.247 ns; on release-13b these are 0.496 and
0.298 ns. The clock taps stage left lanes 2 and 3 at -0.057 and -0.039 ns
on the mean, and it judges a lane by its latest register only (Physical
design, section Clock taps after routing). The miss stands in the pending
list under ``check-clocks``.

``make views`` on release-13b wrote the hand-off views; the views agreement
check and the model comparison passed (6 of 6), and the pin, tap current and
model tables of the integration notes were generated from them.

Phase code service order
------------------------

Since 5ef5ad5 a lane's request is cleared when its service starts, and the
sequencer served the lowest-numbered pending lane. A stream with a restart
or advance every two to four cycles (a tagged gate 0 two cycles after each
synchronising gate 0, or pulse and dwell tags stuck at 1) was pending again
at the end of each five-cycle service, so it was served for as long as it
went on, and the code writes of every higher-numbered lane waited. Those
lanes' dwells were cohered with stale codes and nothing was flagged. In
9032553 the pending lanes are served in turn, starting after the lane
served last, so a request waits for at most one service of each other lane
(Top implementation, section Phase codes).

The bench run ``late_tag_error`` gained two bursts of such a stream beside
other lanes' dwells (c161c1b). With 529f6d8's ``ppp_phase_code`` it fails:

.. code-block:: text

   late_tag_error at 529f6d8: checks 6687 errors 16
     expected 4000dc405f400005 lane 1 trip 0 bin 0 ... power 1762 velocity 762 width 0 count 5
     actual   4000dc40ca62e405 lane 1 trip 0 bin 0 ... power 1762 velocity 1619 width 185 count 5

It passes at 9032553, as do ``quick_sync``, ``bist`` and ``resets``, and
the bench passes 12 of 12 runs in CI at 73967fc.

Release-14
----------

The top was laid out again from synthesis at FLOW_CORES = 12, in a build
folder that held release-13b's lane. The lane's RTL and scripts had not
changed, so its stages were marked as made (``make -t``) and not run. The
run began at 9032553 and the worktree was moved to 73967fc before the clock
taps stage. The commits between change only the clock taps stage, documents
and tests, so release-14 is the layout of 73967fc. Detailed routing took
51 minutes.

The clock taps stage now holds every sink within 0.57 ns of the latest
register (Physical design, section Clock taps after routing). On the routed
top it read:

.. code-block:: text

   clock taps before the pads: skew 0.780 ns at slow, from u_lane3 earliest at 2.536 ns
     to u_engine/u_moments/record_phase1[9]$_DFFE_PP_/CLK at 3.316 ns
   clock balance: clock_lane_buffer_u_lane0 padded by 0.232 of 0.208 ns with sg13g2_buf_1, sg13g2_buf_2
   clock balance: clock_lane_buffer_u_lane3 padded by 0.234 of 0.250 ns with sg13g2_buf_1, sg13g2_buf_1
   clock taps after, on estimates for the changed nets: skew 0.584 ns at slow

Lanes 1 and 2 were padded by 0.234 and 0.215 ns. The three routed ECO
passes and the flat hold pass followed, and the flow read setup +0.08 ns and
hold +0.04 ns after them. Flat timing across both levels then read a clock
skew of 0.629 ns at slow, from ``u_fifo/u_fifo_hi/u_macro/B_CLK`` to a flop
of lane 2, with an insertion of 3.486 ns. Every item of the flat clock check
passes, at fast too (skew 0.311 ns). Hold at fast met on every path, the
paths into the padded lanes included: +0.047 ns flat, +0.039 ns by
sign-off.

The top's whole ``signoff run --record`` failed two of its 30 checks:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 1 of 34245 loaded nets have no or partial parasitics (unrouted or open?): spare_25_830_low
   FAIL  levels       0 of 1 items passed
         fail ppp_lane: build/signoff/ppp_lane/report.json says PASS, but changed since: rtl/top/ppp_phase_code.sv

The extraction split the spare tie net ``spare_25_830_low`` in two, with
four of its nine pins not reached from the tie cell, although the routed
DEF joins them and LVS passed. The flow's own extraction split it the same
way, and the project's flat timing check failed its parasitics item on it.
The lane's sign-off report is stale because the lane's bench runs inside
the top's and reads the top's RTL and cases. Every other check passed:
setup +0.404 ns, hold +0.039 ns, register skew 0.386 ns, port skew
0.172 ns, mean latency 3.090 ns, 216.7 mW, IR drop 0.605%, DRC and LVS
clean. The project's stricter antenna check failed on two gates of
``u_fifo/u_fifo_lo/u_macro`` ``A_ADDR[6]`` at 225.1. The other project
checks passed: scan shift through the lane's 8 chains and the top's 45,
the four-state run (36 outputs), the checklist (20 of 20), the floorplan
check and the combined IR drop (0.854% and 0.793% of 2%).

Release-14b: split nets and FIFO SRAM antennas
----------------------------------------------

Two top stages were added after the flat hold pass (Physical design,
sections Split nets and Macro input antennas) and run on release-14's
database in the same folder at FLOW_CORES = 8. ``macro_antenna.tcl`` gained
a list of masters to leave out and a name for its placed database, which
leave the lane's stage as it was, so the lane's stages and the top's stages
up to the flat hold pass were marked as made again. The lane's sign-off was
run again at a5fff3b, since its bench reads the top's RTL and cases: SIGNOFF
PASS, 30 passed, with release-13b's figures (setup +0.113 ns, hold
+0.052 ns, 44.71 mW).

.. code-block:: text

   split nets: spare_25_830_low routed again
   split nets: 1 nets to route
   [INFO DRT-0199]   Number of violations = 0.
   split nets: 0 pins in partially annotated nets after routing
   macro antennas (placed): 552 nets into macro inputs, 1 pins over 160
     u_fifo/u_fifo_lo/u_macro A_ADDR[6] u_fifo/u_fifo_lo/net13177 Metal2 224.0
   macro antennas (routed): 552 nets into macro inputs, 0 pins over 160

The split nets stage's first run stopped in its check session, on a
``return`` at the script's top level, after it had read no partially
annotated net; a5fff3b ends that session with ``exit``. The flow read setup
+0.08 ns and hold +0.04 ns after the final stage, as on release-14.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - release-13b
     - release-14
     - release-14b
   * - Top setup, hold (ns)
     - +0.233, +0.035
     - +0.404, +0.039
     - +0.404, +0.039
   * - Top sign-off
     - SIGNOFF PASS, 30 passed
     - SIGNOFF FAIL, 28 passed
     - SIGNOFF PASS, 30 passed
   * - Flat clock skew at slow (ns, limit 0.7)
     - 0.794 (fail)
     - 0.629
     - 0.629
   * - Flat timing, partially annotated drivers
     - 0
     - 1 (fail)
     - 0
   * - Stricter antenna check, largest ratio
     - under 200 (pass)
     - 225.1 (fail)
     - under 200 (pass)

The top's whole ``signoff run --record`` on release-14b passed 30 checks (the
record written, not compared): setup +0.404 ns, hold +0.039 ns, register
skew 0.386 ns, port skew 0.172 ns, mean latency 3.090 ns, 216.7 mW, IR drop
0.605%, DRC and LVS clean, and ``parasitics`` and ``levels`` pass. Every
project check passes on release-14b: flat timing (setup +0.137 ns, hold
+0.047 ns at fast, every loaded driver annotated), the flat clocks (skew
0.629 ns at slow), scan shift through the lane's 8 chains and the top's 45,
the four-state run (36 outputs), the checklist (20 of 20), the floorplan
check, the combined IR drop (0.854% and 0.793% of 2%) and the stricter
antenna check of the top's filled GDS with the lanes merged. The lane's
GDS is release-13b's, on which that check passed. The pending list is
empty.
