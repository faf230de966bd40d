Moment engine implementation
============================

The moment engine ``ppp_moment_engine`` sits in the spine hub and is placed
in ``jinjar_ppp`` as ``u_engine``. It dumps the lanes one at a time, turns the
three words of every bin and trip into one 64-bit record and writes the
records into the record FIFO in grant order. The arithmetic follows the
Jinjar-PPP specification, section "Moment engine", bit for bit, and the
record layout follows the Jinjar-PPP interface, section "Record port".

The engine issues one CORDIC operation a cycle. A record needs three
operations, one for each word, so with 12 or more stages a record leaves
every 3 cycles and a full dump of 4 lanes x 512 bin-trips takes about 6,200
cycles.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock and the synchronised core reset
   * - ``test_mode``
     - in
     - 1
     - test enable of the clock gate, nothing else
   * - ``lane_dump_req``
     - in
     - 4
     - ``dump_req`` of the lanes after the spine registers
   * - ``lane_dump_grant``
     - out
     - 4
     - one-cycle grant to the lane being dumped, from a flop
   * - ``lane_dump_valid``, ``lane_dump_data``
     - in
     - 4, 256
     - dump words, lane L on bit L and on bits 64L+63 to 64L
   * - ``cfg_stagger``
     - in
     - 3
     - m from ``STAGGER``
   * - ``fifo_free``
     - in
     - 10
     - free FIFO entries, 0 to 512
   * - ``rec_write``, ``rec_record``
     - out
     - 1, 64
     - one record into the FIFO, from flops
   * - ``dump_busy``
     - out
     - 1
     - a lane is being dumped or a granted record is not yet written
   * - ``dump_pending``
     - out
     - 4
     - the requests that the arbiter can serve, for ``STATUS``

The parameter ``CORDIC_STAGES`` (6 to 16, default 12) sets the number of
unrolled CORDIC stages.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 24 24 52

   * - Unit
     - Module
     - Function
   * - Dump arbiter
     - ``ppp_dump_arbiter``
     - lane order, grants, grant spacing, credit, word counting
   * - Word capture
     - ``ppp_moment_engine``
     - registers the word of the lane being served with its kind and lane,
       and builds the operands (S, 0), (R1i, R1q) and (R2i, R2q)
   * - Normaliser
     - ``ppp_normaliser``
     - bit length of the larger magnitude in the first cycle, the shift and
       the start of the CORDIC (negation for x < 0) in the second
   * - CORDIC
     - ``ppp_cordic``, ``ppp_cordic_stage``
     - ``CORDIC_STAGES`` unrolled iterations, with the queue and the
       recirculation for fewer than 12 stages
   * - Logarithms
     - ``ppp_log2``
     - lg(X) and lg of the count, leading one in the first cycle, table and
       interpolation in the second, each into a register
   * - Moments
     - ``ppp_moments``
     - gathers the three operations of a record, then computes power,
       velocity, the width radicand and the flags
   * - Width root
     - ``ppp_isqrt``
     - integer square root of 4W, one result bit a step, registers after
       steps 2, 4, 6 and 8
   * - Record
     - ``ppp_moments``
     - assembles the record and numbers it

Every word is one operation. The word counter in the arbiter gives its kind
(power, T1 lag, T2 lag). The kind travels with the operation through the
CORDIC, and the moments unit relies on the three operations of a record
leaving the CORDIC in that order.

The normaliser finds the bit length from the ones' complement of negative
components, which keeps the carry chain of a negation out of the first
cycle. A negative power of two (such as -2^31) then comes out one bit short.
This case is recognised when the ones' complement equals the mask of all
ones below the leading one, and the shift is increased by one.

The fields that no operation needs (lane, ``sat`` and the three counts) are
written into an 8-entry record tag queue when the T2 lag word is captured.
The queue gives nP and n1 to the count logarithm as the power and T1
operations leave the CORDIC, and the zero test of n2 with the T2 operation.
It advances with the T2 operation, which also takes lane, ``sat`` and nP
along to the record register. The bin and trip come from a counter of
written records, because every dump gives exactly 512 records in grant
order. At most 6 entries of the tag queue were seen in use in the
testbench.

Dump arbiter
------------

When it is idle the arbiter takes the first requesting lane in the order L+1,
L+2, L+3, L, where L is the lane served last, and sets ``active``. After the
core reset lane 0 is first in this order. The request of lane L is masked for 16
cycles after its last grant, because the falling ``dump_req`` needs up to
about 10 cycles to come back through the lane and spine registers.
``dump_pending`` shows the requests with this mask applied.

A grant is issued when all of the following hold:

- fewer than 512 grants have been issued to the lane,
- the spacing counter has run out (3 cycles with 12 or more stages, 7 with
  fewer),
- ``fifo_free`` exceeds the credit count described below.

The words come back in grant order in the order power, T1 lag, T2 lag. The
arbiter counts them, and the dump ends once the words of all 512 grants have
arrived. Only then is the data multiplexer switched to another lane, so the
engine accepts any delay between a grant and its words and any gap between
the words of one grant.

Credit accounting
-----------------

``in_flight`` counts records that have been granted and not yet written. It
is incremented at the edge that raises a grant and decremented at the edge
that ends a ``rec_write`` cycle. The FIFO registers ``fifo_free`` from its
level, so a write in cycle t shows in ``fifo_free`` from cycle t+2 on. The
arbiter therefore adds the writes of the two previous cycles and grants only
while

    fifo_free > in_flight + rec_write(t-1) + rec_write(t-2)

After a grant, ``in_flight`` is never larger than the free entries, so every
record that a lane has read and cleared finds room in the FIFO. Reads from
the FIFO can only raise ``fifo_free``, and a late read only delays a grant.

CORDIC
------

A stage holds one iteration: two 21-bit add/subtract operations with a
constant shift, and a 16-bit angle update, all chosen by the sign of Y. A
register follows every stage. Two stages between registers were tried
first. After an area-oriented ABC mapping to the slow-corner library and
buffering and sizing in OpenROAD (no wire parasitics), such a pair missed
the 8.083 ns budget (8.333 ns less 0.25 ns uncertainty) by 0.9 ns. With one
stage a register the worst path of the engine has 1.1 ns of slack in the
same run and lies in the power scaling of ``ppp_moments``. The extra
registers cost about 300 cells with 12 stages.

.. list-table:: CORDIC loop
   :header-rows: 1
   :widths: 30 20 20 30

   * - ``CORDIC_STAGES``
     - Passes
     - Iterations
     - Registers in the loop
   * - 6, 8, 10
     - 2
     - 12, 16, 20
     - 7, 9, 11
   * - 7, 9, 11
     - 2
     - 14, 18, 22
     - 7, 9, 11
   * - 12 to 16
     - 1
     - 12 to 16
     - 12 to 16

Iterations 15 and later add a zero angle but still shift X and Y.

Pass scheme for fewer than 12 stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With fewer than 12 stages every operation goes round the stages twice. Stage
k runs iteration k in the first pass and iteration k + ``CORDIC_STAGES`` in
the second, so each stage selects between two shifts and two angles with the
pass bit that travels with the operation. An operation that has finished its
first pass owns the entry of the loop when it comes back.

New operations wait in an 8-entry queue behind the normaliser and enter only
in every second cycle (the entry slot). The loop has an odd number of
registers, with one register added at the entry when ``CORDIC_STAGES`` is
even. An operation that enters in a slot therefore returns between two
slots and leaves the loop in a slot, so every slot is free for a new
operation. Every operation takes the same number of cycles, and operations
leave in the order they entered.

The slots allow one operation every 2 cycles, which is one grant every 6
cycles. The arbiter grants every 7 cycles. A slot that finds the queue
empty is lost, and at 6 cycles the queue would grow by one operation after
every late word. With one spare slot in every 7 cycles the queue drains
again. With a fixed lane latency the queue holds at most 2 operations. With
the words arriving at random between 6 and 29 cycles after the grant it held
up to 7. A lane whose answer time varies by more than about 14 cycles from
one grant to the next can overflow the queue.

Numeric ranges
--------------

The widths below follow from the ranges of the inputs. The testbench covers
the extreme cases.

- After the first iteration X is at least 2^17, because it never decreases
  and starts from the larger normalised magnitude. It stays below 2^20, so
  lg(X) only looks for the leading one in bits 17 to 19.
- The levels lm - lg(n) of the power and T1 operations (D for the power)
  lie between -43,907 and 136,315 and are kept in 19 bits.
- W is at most about 172,000 (S = 2^32 - 1, nP = 1, R1 = (1, 0),
  n1 = 1023), so 4W fits 20 bits and ``width`` never exceeds 1023. The limit
  of 2047 is therefore never reached.
- ``power`` stays at about 3,100 or below, and the clamp at 4095 is kept
  only for the specified function.
- The fold k is taken from a 20-bit sum, which is exact for every value of
  ``cfg_stagger`` from 0 to 7.

Clock gating
------------

One ``ppp_clock_gate`` (``u_clock_gate``) clocks everything from the word
capture to the record register. Its enable is ``in_flight != 0``, taken
straight from the arbiter flops, and ``test_mode`` drives its test enable.
A word can only arrive for a granted record, so the datapath has no work
while the count is zero. The record register is written at the last enabled
edge, so ``rec_write`` is low while the clock is stopped. The arbiter and
the credit logic run on ``clk``.

Latency
-------

.. list-table:: Latency of the T2 lag word (cycle a at the engine inputs)
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - 12 stages
     - 6 stages
   * - Word capture register
     - a+1
     - a+1
   * - Normaliser output
     - a+3
     - a+3
   * - CORDIC output
     - a+15
     - a+20
   * - Logarithms
     - a+17
     - a+22
   * - Moments register
     - a+18
     - a+23
   * - ``rec_write`` high
     - a+23
     - a+28

With 12 or more stages ``rec_write`` follows the T2 word after
11 + ``CORDIC_STAGES`` cycles. With fewer stages the figure depends on the
entry slots and was 28 cycles for the first record with 6 and 7 stages.
The grant spacing hides this latency, and only the last record of a dump
waits for it.

Sizes
-----

The figures come from a flat yosys synthesis with ABC area mapping to the
slow-corner library (1.08 V, 125 C), before scan insertion and buffering.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - Cells
     - Flops
     - Note
   * - Engine, 12 stages
     - 10,021
     - 1,814
     -
   * - Engine, 6 stages
     - 10,230
     - 1,985
     -
   * - Engine, 16 stages
     - 11,331
     - 2,075
     -
   * - ``ppp_cordic``, 12 stages
     - 4,527
     - 728
     -
   * - ``ppp_cordic``, 6 stages
     - 4,600
     - 895
     - queue 408 flops
   * - ``ppp_moments``
     - 3,232
     - 642
     - synthesised alone
   * - ``ppp_normaliser``
     - 862
     - 125
     -
   * - ``ppp_dump_arbiter``
     - 314
     - 50
     -

Fewer than 12 stages do not make the engine smaller. The second shift and
angle of every stage, the queue and its multiplexer cost about as much as
the stages that are saved. Only settings of 12 to 16 stages change the cell
count usefully, by about 330 cells a stage.

Verification
------------

The testbench ``tests/engine/ppp_engine_tb.sv`` runs the engine alone with
Verilator (``--binary --timing``) and the kit's cell model behind
``ppp_clock_gate``. ``tests/engine/gen.py`` writes the dump words and the
expected records from the reference model (``engine_record``), and
``tests/engine/run.sh`` builds and runs both for the given values of
``CORDIC_STAGES`` (12 and 6 by default). The run needs ``PDK_ROOT``.

The lanes are modelled in the testbench. Each grant is answered with the
three words of the next bin and trip after a set latency, with an optional
random extra delay (``+latency=N``, ``+jitter=N``). The request falls 8
cycles after the last grant. The FIFO model registers ``fifo_free`` from its
level and fails on a write into a full FIFO. The plan has three phases of 11
dumps in all:

.. list-table::
   :header-rows: 1
   :widths: 12 38 20 30

   * - Phase
     - Requests
     - m
     - FIFO reads
   * - 0
     - lanes 0 to 3 together
     - 2
     - every cycle
   * - 1
     - lane 2, then lanes 3, 0 and 1 during its dump
     - 3
     - one in four, none for 2,400 cycles
   * - 2
     - lane 1, lane 1 again, lane 0 during the second dump
     - 4
     - one in two

The words include zero and saturated sums, counts of 0, 1 and 1023, lags of
zero and at the limits, negative and mixed-sign lags in all quadrants, and
the largest width. Every record is compared bit for bit. The testbench also
fails on a grant to a lane without a request, a lane served out of order,
grants closer than the spacing and an overflow of the CORDIC queue or the
record tag queue.

.. list-table:: Results
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``CORDIC_STAGES``
     - Records
     - Failures
     - Dump of 4 lanes x 512, FIFO always free
   * - 12
     - 5,632
     - 0
     - 6,236 cycles
   * - 6
     - 5,632
     - 0
     - 14,418 cycles
   * - 16
     - 5,632
     - 0
     - 6,240 cycles

The dump figures run from the first grant to the last record with the words
arriving 14 cycles after the grant. Runs with 7, 8 and 11 stages, fixed
delays from 6 to 24 cycles and random delays of 6 to 29 cycles passed as
well. With random delays of 10 to 40 cycles, far beyond what a lane may
take, 12 stages still passed, while 6 and 11 stages overflowed the CORDIC
queue and the testbench stopped with an error.
