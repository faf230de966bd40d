Lane implementation
===================

``ppp_lane`` processes one beam. A sample takes 4 cycles of the lane's
resources, so the lane runs on a frame of 4 cycles. A free-running counter
gives the phase (0 to 3) of every cycle, and every unit, every multiplier and
every macro port does the same thing in the same phase of each frame. The
arithmetic and the formats are those of the Jinjar-PPP specification, sections
"Lane arithmetic" and "Sums and their limits". This document gives the
schedule that carries them out.

The lane is built from the modules below, one module a file in ``rtl/lane``.
The macro wrapper ``ppp_sram_sp`` is in ``rtl/common``.

.. list-table::
   :header-rows: 1
   :widths: 28 24 48

   * - Module
     - Instances
     - Function
   * - ``ppp_lane_input``
     - ``u_input``
     - port registers, frame phase, gate count, pulse state, launch register
   * - ``ppp_lane_multiplier``
     - two or four in each unit below
     - 16 x 16 multiplier over two cycles, operand and partial product
       registers
   * - ``ppp_lane_cohere``
     - ``u_cohere``, ``u_filter/u_recohere``
     - complex multiply by a phasor with ``rnd(., 16)``, one multiplier
   * - ``ppp_lane_products``
     - ``u_trip1``, ``u_trip2``
     - power and lag terms with ``rnd(., 7)``, two multipliers
   * - ``ppp_lane_filter``
     - ``u_filter``
     - three-tap filter with ``sat16``, two multipliers, and the re-cohere
   * - ``ppp_lane_schedule``
     - ``u_schedule``
     - stage tags, trip-2 bin, macro reads, terms, history copies
   * - ``ppp_lane_access``
     - ``u_hist_access``, ``u_a_access``, ``u_b_access``, ``u_c_access``
     - macro port registers, write-back, read capture register
   * - ``ppp_lane_accumulate``
     - ``u_slice_a``, ``u_slice_b``, ``u_slice_c``
     - saturating add of a term to a power or lag word
   * - ``ppp_lane_dump``
     - ``u_dump``
     - grant handling, dump reads and the dump output registers
   * - ``ppp_lane_bist``
     - ``u_bist``
     - March C- through the BIST ports of all four macros
   * - ``ppp_lane_control``
     - ``u_control``
     - lane state and the clear sweep
   * - ``ppp_lane_status``
     - ``u_status``
     - dropped dwell and range counters
   * - ``ppp_sram_sp``
     - ``u_hist``, ``u_acc_a``, ``u_acc_b``, ``u_acc_c``
     - wrapper of ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (instance ``u_macro``)

Sample pipeline
---------------

Every input port is registered. A sample that arrives in cycle a is in the
port registers from cycle a+1, and it is copied into the launch register at the
end of the next cycle in phase 3. Cycle t = 0 of the sample is the first cycle
of that frame, so t = 0 falls between cycles a+2 and a+5. The gate count, the
pulse number n, the parities of pulses n and n-1 and the phasors p1 and p2 are
held once per pulse and are read by every stage. This is safe because the last
use of a sample's pulse state is at t = 23, well inside the minimum pulse gap of
64 cycles.

The table gives the cycle of each step of one sample. The operands of a product
are selected in the cycle given, and the sum that uses the product is
registered at the end of the cycle two later.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle t
     - Step
   * - 0 to 3
     - Cohere operands xi p1i, xq p1q, xi p1q, xq p1i. s1 is registered at
       the end of t = 5.
   * - 3
     - Trip-2 bin g2 = g + G(prev) - B and its range check. A sample of a pulse
       n >= 2 whose g2 lies outside 0 to 255 is counted in the next cycle.
   * - 4, 6
     - ``u_hist`` word 0 of gate g is read, and {s1(n), s1(n-1)} is written
       back. The read word, s1(n-1) and s1(n-2), is copied at t = 6.
   * - 6, 8, 9
     - Trip-1 operands. P1 is registered at the end of t = 8, the lag real part
       at t = 10 and the imaginary part at t = 11.
   * - 6 to 10
     - Filter operands c0 s1(n), c1 s1(n-1), c2 s1(n-2) at t = 6 to 8. The sum
       of the taps is registered at the end of t = 10.
   * - 8, 10
     - ``u_acc_a`` power word of bin g, read and written.
   * - 11 to 16
     - Re-cohere operands. s2 is registered at the end of t = 16.
   * - 13, 15
     - ``u_acc_a`` T1 lag word (parity 0) or ``u_acc_b`` T2 lag word (parity 1)
       of bin g, read and written.
   * - 17, 19
     - ``u_hist`` word 1 of bin g2 is read, and {s2(n), valid, n} is written.
       The read word is in the capture register at t = 19, where its valid bit
       and pulse number decide whether the trip-2 lag applies.
   * - 17, 19, 20
     - Trip-2 operands. P2 is registered at the end of t = 19, the lag at
       t = 21 and 22.
   * - 20, 22
     - ``u_acc_b`` trip-2 power word of bin g2, read and written.
   * - 24, 26
     - ``u_acc_c`` trip-2 lag word of bin g2 (word 0 when pulse n-1 has parity
       0, word 1 when it has parity 1), read and written.

The s2 history of bin g2 is read at t = 17, when s2 of the sample is ready,
and written two cycles later in the same frame. The specification
describes an earlier read. Reading it late keeps the read and the write of a
history word in one frame, like every other word update. The last history
write of a sample is at most 24 cycles after its arrival, and its last
accumulate write at most 31 cycles after it, both well inside the 60 cycles
that the minimum pulse gap allows.

Multiplier sharing
------------------

The lane has eight 16 x 16 multipliers, each an instance of
``ppp_lane_multiplier``. A unit selects the operands a and b by the phase
through a 2:1 or 3:1 multiplexer, and the multiplier registers them. In the
next cycle the multiplier forms and registers two partial products, a times
the signed upper byte of b and a times the unsigned lower byte. The shifted add
of the two partial products is made in the cycle after that, in the same adder
as the sum of the unit, so a product selected in cycle c enters a sum that is
registered at the end of c+2. The step of a unit is the phase less the phase of
its first operand select.

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 16 19 19

   * - Unit, first step at
     - Count
     - Step 0
     - Step 1
     - Step 2
     - Step 3
   * - ``u_cohere``, t = 0
     - 1
     - xi p1i
     - xq p1q
     - xi p1q
     - xq p1i
   * - ``u_trip1``, t = 6
     - 2
     - s1i s1i, s1q s1q
     - (idle)
     - s1i a1i, s1q a1q
     - s1q a1i, s1i a1q
   * - ``u_filter``, t = 6
     - 2
     - c0 s1(n)
     - c1 s1(n-1)
     - c2 s1(n-2)
     - (idle)
   * - ``u_recohere``, t = 11
     - 1
     - yi p2i
     - yq p2q
     - yi p2q
     - yq p2i
   * - ``u_trip2``, t = 17
     - 2
     - s2i s2i, s2q s2q
     - (idle)
     - s2i hi, s2q hq
     - s2q hi, s2i hq

Here a1 is s1(n-1) and h is the s2 history word of bin g2. In steps 2 and 3
of a trip unit the second factors are a1 or h, and the multipliers keep them in
step 3 instead of loading them again. ``u_trip2`` therefore takes h straight
from the capture register of ``u_hist`` in the one cycle (t = 19) that holds
it.

The filter multipliers work on the i and q components side by side. They take
the tap as operand a, because operand b is Booth recoded, and a tap register
shared as b would drive the recoding of both multipliers. The sum of the taps
is kept in 34 bits and starts from the rounding constant 2^13, loaded after the
last tap of the previous sample. Bits 33:14 of the final sum are registered,
and ``sat16`` is applied between that register and the operand select of
``u_recohere``.

Frame schedule
--------------

Each macro has at most two reads and two writes in a frame. A word update
reads in cycle c, registers the read word and the term at the end of c+1, and
writes the saturated sum in c+2, straight from the slice into ``A_DIN``. The
table lists the accesses by phase, with the cycle t of the sample that makes
them. Two accesses of a macro in one frame can belong to different samples. In
``u_hist``, for example, the read at t = 4 of one sample shares a frame with the
read at t = 17 of a sample three frames older.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Macro
     - Phase 0
     - Phase 1
     - Phase 2
     - Phase 3
   * - ``u_hist``
     - read word 0, t = 4
     - read word 1, t = 17
     - write word 0, t = 6
     - write word 1, t = 19
   * - ``u_acc_a``
     - read power, t = 8
     - read T1 lag, t = 13
     - write power, t = 10
     - write T1 lag, t = 15
   * - ``u_acc_b``
     - read trip-2 power, t = 20
     - read T2 lag, t = 13
     - write trip-2 power, t = 22
     - write T2 lag, t = 15
   * - ``u_acc_c``
     - read trip-2 lag, t = 24
     -
     - write trip-2 lag, t = 26
     -

The port registers of each macro (``A_MEN``, ``A_WEN``, ``A_REN``, ``A_ADDR``)
are loaded one cycle ahead of the access. Every read is followed two cycles
later by a write to the same address, in accumulation and in the dump alike,
and the schedule never places a new read in that cycle. ``A_DOUT`` goes
straight into a capture register with no logic in front of it, because the
macro's clock-to-output of 6.48 ns at the slow corner leaves about 1 ns of the
cycle. A write takes its data from the slice of its macro, or zero in the dump
and the clear sweep.

The term of ``u_acc_a`` and ``u_acc_b`` is loaded at the end of phase 1 with a
power term and at the end of phase 2 with the trip-1 lag term. A power term
carries the rounded power and the three count increments. The power count
always rises by 1, and the T1 or T2 count rises by 1 when the lag of the same
sample goes to that sum of the same bin and trip. The slice adds the term with
unsigned saturation for a power word and signed saturation for each half of a
lag word. A signed half that already holds either limit is kept as it is.

Lane control
------------

The lane has the states CLEAR, IDLE, ACCUMULATE, DUMP and BIST. The behaviour
of the first four is given in the specification. The following points are
particular to the implementation.

- A sample of the last pulse of a dwell whose gate is ``cfg_gates`` - 1 is
  marked as the final sample. The lane enters DUMP at the end of t = 27 of that
  sample, after its last write.
- ``in_abandon`` moves the lane from ACCUMULATE to CLEAR and flushes the
  samples in the pipeline. It has no effect in the other states.
- ``bist_start`` moves the lane to BIST from any state, and BIST ends in CLEAR.
  The register block starts BIST only while the lanes are idle, so this
  matters only to a lane that has not finished its clear sweep.
- A pulse 0 that arrives in CLEAR, DUMP or BIST is counted in
  ``stat_dwells_dropped``. The rest of that dwell is ignored in IDLE because
  it carries no ``in_first``.

The clear sweep writes zero to address k of all four macros in cycle k of the
sweep, for k = 0 to 511.

Dump
----

The dump reader works on a fixed grid of 3-cycle slots that starts when the
lane enters DUMP. A grant is counted when it arrives and is served in the next
slot, so a grant every 3 cycles is served at the rate it arrives. The grid is
needed because the write-backs of one bin and trip fall into the next slot. On
a grid they always miss the reads of the following grant, and a grant served
one cycle off the grid would meet them in ``u_acc_b``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 36 24

   * - Step
     - Trip 1 reads
     - Trip 2 reads
     - Word sent
   * - 0
     - ``u_acc_a`` {b, 0}
     - ``u_acc_b`` {b, 1} and ``u_hist`` {b, 0}
     - power
   * - 1
     - ``u_acc_a`` {b, 1}
     - ``u_acc_c`` {b, 0} and ``u_hist`` {b, 1}
     - T1 lag
   * - 2
     - ``u_acc_b`` {b, 0}
     - ``u_acc_c`` {b, 1}
     - T2 lag

A read request in a step reaches the macro one cycle later, its word is
captured two cycles later, and it is registered onto ``dump_data`` with
``dump_valid`` three cycles later. Each read is followed by a write of zero to
the same word, and the two ``u_hist`` words of the bin are cleared in the same
way with the trip-2 grant. The first word of a grant leaves the lane at most
9 cycles after the grant reaches the lane port, and the third at most 11.
``dump_req`` falls 2 cycles after the 512th grant, and the lane returns to
IDLE 8 cycles after the last slot.

BIST
----

The BIST engine runs March C- on all four macros at once through their BIST
ports, first with the solid background 0 and then with background 1. The
elements are w0 ascending, r0 w1 ascending, r1 w0 ascending, r0 w1 descending,
r1 w0 descending and r0, each over all 512 addresses, where 0 and 1 stand for
the background and its inverse. A read and a write of one address take two
cycles, so a background takes 5,120 cycles and a run about 10,250.

All BIST port signals come from registers. ``A_BIST_EN`` is a register of the
engine that is set by ``bist_start`` and cleared when the run ends, so the
``bist`` mode of the timing constraints can hold it at 1. ``A_BIST_BM`` is tied
to all ones and ``A_BIST_CLK`` is ``clk``. Each read word is compared in the
cycle after its capture, and a mismatch sets the fail bit of its macro (bit 0
``u_hist`` to bit 3 ``u_acc_c``). ``bist_busy`` is high during the run.
``bist_done`` is low after reset and from ``bist_start`` to the end of the run,
and ``bist_fail`` is valid while it is high. The lane runs its clear sweep
after every BIST run.

Test ports
----------

``scan_out`` is tied low, and ``scan_in``, ``scan_en`` and ``test_mode`` are
not used in the RTL. The scan chains are inserted by the flow.

Size
----

A synthesis to the slow standard-cell library (``synth -flatten``,
``dfflibmap``, ``abc -D 8333``, then ``stat``) gives the counts below, with the
four macros as black boxes. The flow maps multipliers as Booth multipliers, so
the second figure is the one to compare with the 16,000 cells of the
specification.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Synthesis
     - Cells
     - Flip-flops
   * - ``synth -flatten``
     - 21,156
     - 2,189
   * - ``synth -flatten -booth``
     - 18,559
     - 2,189

Timing estimate
---------------

``tests/lane/timing/estimate_timing.sh`` gives an unplaced estimate of the
lane at the slow corner. It synthesises the lane with ``-booth`` as above, then
OpenROAD buffers the nets for a fanout limit of 8 and reports setup slack with
an ideal clock of 8.333 ns, 0.25 ns uncertainty, a late derate of 1.05 and
4.0 ns of every port path outside the lane. Wire delay is not included, so the
script fails when the worst slack is below a margin of 1.0 ns (``MARGIN``). It
also lists the worst slack of every register in ``families.txt``.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Paths, by endpoint
     - Worst slack (ns)
   * - multiplier partial product registers
     - -0.51
   * - accumulate into ``A_DIN`` of ``u_acc_c``, ``u_acc_b``, ``u_acc_a``
     - 0.29, 0.79, 0.81
   * - filter sum of taps
     - 0.32
   * - unit sums and terms (s1, s2, P1, P2, lag, term registers)
     - 0.69
   * - macro read data into the capture registers
     - 1.14
   * - ``rst_n`` recovery
     - 1.18
   * - control, dump, BIST compare and lane outputs
     - above 1.5

The estimate has 21 failing endpoints and a total negative slack of -6.55 ns,
all of them in the partial product registers. In these paths the Booth
recoding of operand b drives about 15 loads from unit-size cells, and the
24-bit carry-propagate adder of each partial product is mapped as a ripple
adder, because ``abc`` meets its own estimate of 8.333 ns with the smallest
adder. Both are left to the repair steps of placement.

Verification
------------

The lane testbench ``tests/lane/ppp_lane_tb.sv`` runs under Verilator with the
kit's functional SRAM models. ``tests/lane/gen.py`` builds the stimulus of each
case and the expected dump words from the reference model, and the testbench
compares every dump word in order. It also checks that every word comes within
16 cycles of its grant, that ``dump_req`` falls within 4 cycles of the last
grant, the two counters, and that no macro read meets a write-back. Grants are
given every 3 cycles or at random spacings of 3 to 12 cycles. ``make -C
tests/lane`` runs the lint and all cases.

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - Case
     - Content
     - Dump words
   * - ``staggered``
     - two staggered dwells (12 and 9 pulses, 96 gates) with trip-1 and
       trip-2 targets, code N = 8, a strong coded first trip, different taps
       for the two parities
     - 3,072
   * - ``ranges``
     - a dwell that starts in the clear sweep after reset, then three dwells
       whose trip-2 bins fall below 0 and above 255, and a counter clear
     - 4,608
   * - ``code_off``
     - 256 gates, samples at 4-cycle spacing, code off, taps at full scale
     - 1,536
   * - ``during_dump``
     - a dwell that starts during a slow dump and outlasts it, dropped and
       counted, then an exact dwell
     - 3,072
   * - ``abandon``
     - ``in_abandon`` in mid-dwell and on the last sample of a dwell, each
       followed by an exact dwell
     - 3,072
   * - ``bist``
     - BIST passing, BIST with stuck-at bits forced on the read data of
       ``u_acc_c``, ``u_hist``, and of ``u_acc_a`` with ``u_acc_b``, then an
       exact dwell
     - 3,072
   * - ``saturate``
     - 700 pulses of 3 gates at the minimum pulse gap, lag sums saturating
       high and low, and a saturated sum that must hold when the lag turns
     - 1,536

All seven cases pass. The longest time from a grant to its last word was
11 cycles. The testbench was also run once with a corrupted expected word and
once with the trip-2 lag sent by the parity of pulse n, and it failed both
times. The testbench covers the lane alone, with ideal grants and clean dwells,
and has not been run with four-state simulation or on a netlist.
