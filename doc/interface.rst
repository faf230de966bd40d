Jinjar-PPP interface
====================

Jinjar-PPP has four beamformer stream inputs on the west edge, a record output
on the east edge, a register port on the north edge and the test ports on the
south edge. All stream and record signals are synchronous to ``clk``
(8.333 ns). The register port is synchronous to ``reg_clk`` (40 ns), which is
asynchronous to ``clk``. Both resets are active low and asynchronous in
assertion. Each is synchronised inside the block before it is released.

This document gives what is seen at the ports and registers. The arithmetic
behind the record fields is in the specification (Jinjar-PPP specification,
sections "Numeric formats" and "Moment engine").

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 8 58

   * - Port
     - Dir
     - Bits
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 25 MHz
   * - ``reg_rst_n``
     - in
     - 1
     -
     - register port reset, active low
   * - ``bfN_valid``
     - in
     - 1
     - ``clk``
     - sample of stream N (N = 0 to 3) is present
   * - ``bfN_i``, ``bfN_q``
     - in
     - 16 each
     - ``clk``
     - in-phase and quadrature sample, two's complement
   * - ``bfN_pulse``
     - in
     - 1
     - ``clk``
     - with ``bfN_valid``, the sample is range gate 0 of a pulse
   * - ``bfN_parity``
     - in
     - 1
     - ``clk``
     - with ``bfN_pulse``, 0 when the pulse followed the short PRT and 1 when
       it followed the long PRT
   * - ``bfN_dwell``
     - in
     - 1
     - ``clk``
     - with ``bfN_pulse``, the pulse is the last of its dwell
   * - ``rec_valid``
     - out
     - 1
     - ``clk``
     - ``rec_data`` holds a record
   * - ``rec_data``
     - out
     - 64
     - ``clk``
     - moment record
   * - ``rec_ready``
     - in
     - 1
     - ``clk``
     - the aggregator takes the record in this cycle
   * - ``rp_req``
     - in
     - 1
     - ``reg_clk``
     - register request
   * - ``rp_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``rp_addr``
     - in
     - 8
     - ``reg_clk``
     - register address
   * - ``rp_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``rp_ack``
     - out
     - 1
     - ``reg_clk``
     - register acknowledge
   * - ``rp_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``rp_ack`` is high after a read
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional use; 1 in scan test
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 45
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 45
     -
     - scan chain outputs

The inputs ``test_mode`` and ``scan_en`` must be 0 in functional use and in
memory BIST. Chains 0 to 31 are the lanes' (eight a lane, lane L on chains 8L to
8L+7), chains 32 to 43 are the top's ``clk`` domain and chain 44 is the
``reg_clk`` domain.

Beamformer streams
------------------

A stream is valid-only and cannot be stalled. A sample is taken in every cycle
in which ``bfN_valid`` is high. The tags ``bfN_parity`` and ``bfN_dwell`` are
read only together with ``bfN_pulse``. The samples of a pulse follow its gate 0
in range order, and the stream carries no gate number, so the gate of a sample
is its position in the pulse.

A well-formed stream keeps these rules. The distributor checks each of them.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Requirement
   * - S1
     - Two samples of one stream are at least 4 cycles apart (rising edges of
       ``clk`` between the two valid cycles, counted as the difference of
       their cycle numbers).
   * - S2
     - Gate 0 of a pulse comes at least 64 cycles after the last sample of the
       previous pulse (the minimum pulse gap).
   * - S3
     - Every pulse has exactly GATES samples (register ``GATES``).
   * - S4
     - A dwell has at most 1023 pulses. A dwell in normal use has at most
       128 pulses.

A breach of S1, S2 or S3 is a tag error on that stream, as is a 1024th pulse,
whatever its tags (S4). The offending sample is dropped. The lane's current
dwell, if any, is abandoned and gives no records. The stream then drops every
sample until it is synchronised again. A breach of S3 by a short pulse is seen
when the next gate 0 arrives early, so that gate 0 is the offending sample. A
breach by a long pulse is seen at the first extra sample.

A gate 0 with the dwell tag arms the stream, and the next gate 0 synchronises
it. A tag error disarms the stream unless the offending sample is itself a
gate 0 with the dwell tag. While a stream is unsynchronised no rule is
checked, and the gate 0 that synchronises it is not checked against S2,
whatever its spacing from the gate 0 that armed it. A gate 0 with the dwell
tag arms the synchronisation even when it is itself dropped, unless it comes
in the cycle after another sample, whose channel beat it shares, so that its
tags are lost. A dwell is complete
once the last sample of its tagged pulse has arrived. A sample after that, and
before the next gate 0, is a tag error that does not cancel the complete dwell.
A stream is unsynchronised after the core reset, while ``CTRL.ENABLE`` is 0,
and after a tag error. Samples dropped while unsynchronised are counted, except
while ``CTRL.ENABLE`` is 0.

Record port
-----------

``rec_valid`` and ``rec_data`` follow the usual valid/ready rules. A record is
transferred in a cycle in which both ``rec_valid`` and ``rec_ready`` are high.
While ``rec_valid`` is high and ``rec_ready`` is low, ``rec_data`` and
``rec_valid`` hold. ``rec_valid`` never falls without a transfer, except by the
core reset. ``rec_ready`` may change in any cycle and need not wait for
``rec_valid``.

The record FIFO holds 512 records. The dump is credit-based, so a full FIFO
stalls the dump and loses no record. A lane whose dump has not finished when its
next dwell starts drops that dwell whole (counted in ``LANE_DWELLS_DROPPED``),
and accumulates again from the dwell after it.

Each lane that has finished a dwell is dumped whole, as 512 records in the
order bin 0 trip 1, bin 0 trip 2, bin 1 trip 1, and so on to bin 255 trip 2.
Lanes are dumped one at a time. After lane L the next lane dumped is the first
lane with a finished dwell in the order L+1, L+2, L+3, L (modulo 4). After the
core reset lane 0 is first in this order.

.. list-table:: Record format
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Content
   * - 63:62
     - ``lane``
     - lane number
   * - 61
     - ``trip``
     - 0 for the first trip, 1 for the second
   * - 60:53
     - ``bin``
     - range bin
   * - 52
     - ``sat``
     - one of the bin's sums reached its limit
   * - 51
     - ``power_invalid``
     - no power contribution, or a zero power sum; ``power`` is 0
   * - 50
     - ``velocity_invalid``
     - a lag sum (T1 or T2) has no contribution or is zero; ``velocity`` is 0
   * - 49
     - ``width_invalid``
     - power invalid, or the T1 lag sum has no contribution or is zero;
       ``width`` is 0
   * - 48:37
     - ``power``
     - mean power in units of 1/32 dB, unsigned
   * - 36:21
     - ``velocity``
     - dealiased T1 lag phase in units of 2^-12 turn, two's complement
   * - 20:10
     - ``width``
     - spectrum width statistic, unsigned, units of 2^-7
   * - 9:0
     - ``count``
     - number of power contributions to the bin (saturates at 1023)

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The host raises
``rp_req`` with ``rp_write``, ``rp_addr`` and ``rp_wdata`` stable. The block
raises ``rp_ack``, with ``rp_rdata`` valid for a read. The host then drops
``rp_req``, and the block drops ``rp_ack``. The host must keep ``rp_write``,
``rp_addr`` and ``rp_wdata`` stable while ``rp_req`` is high, and must not raise
``rp_req`` again before ``rp_ack`` has fallen. ``rp_rdata`` is 0 while
``rp_ack`` is low and after a write. ``reg_clk`` may stop while ``rp_req`` and
``rp_ack`` are low.

A request that the host drops before ``rp_ack`` rises, as a host reset does, is
finished with the core and not answered, and it may have taken effect. The
host's next request is started once the core has closed the dropped one. A
host that is reset on its own must wait for ``rp_ack`` to be low before it
raises ``rp_req``.

Outside a reset a transfer takes effect in the core exactly once. The handshake controller in
the ``reg_clk`` domain copies the address, write flag and data into its own
flops when it starts the transfer. It holds them until the core has seen the
request low again, so a change on the port, or a reset of the host, cannot reach
a transfer in progress. Those flops have no reset.

A transfer typically completes in about 5 ``reg_clk`` cycles from ``rp_req``
to ``rp_ack`` and 4 more from the fall of ``rp_req`` to the fall of ``rp_ack``.

Resets
------

.. list-table:: Outcome of a reset of one domain alone
   :header-rows: 1
   :widths: 30 35 35

   * - Step of the handshake or traffic
     - ``rst_n`` asserted (core alone)
     - ``reg_rst_n`` asserted (register port alone)
   * - Idle, ``rp_req`` low
     - ``rp_ack`` stays low. No transfer can start until the core reset has
       been released and seen in ``reg_clk``.
     - ``rp_ack`` low. The core is unaffected.
   * - ``rp_req`` high, ``rp_ack`` low (transfer in progress)
     - ``rp_ack`` stays low. The controller withdraws its request and raises
       it again, once, after the core reset ends. The transfer then takes
       effect once, in the restarted core, and is acknowledged. A write made
       before the reset is lost with the reset and made again after it.
     - The controller's request falls and ``rp_ack`` stays low. A request that
       is still high at the release is started again once the core has seen
       the old request low, and is acknowledged. If the core had taken the
       first request, a write is made twice with the same value.
   * - ``rp_req`` high, ``rp_ack`` high (waiting for the host)
     - ``rp_ack`` falls while the core is in reset. The transfer has taken
       effect before the reset.
     - ``rp_ack`` falls. The transfer has taken effect and is not made again.
       While ``rp_req`` stays high after the release, ``rp_ack`` rises again
       with the same ``rp_rdata``, and the host closes the handshake as usual.
   * - ``rp_req`` low, ``rp_ack`` high (closing)
     - ``rp_ack`` falls. The transfer has taken effect.
     - ``rp_ack`` falls.
   * - Streams in mid-dwell
     - Every lane's sums are cleared. All streams are unsynchronised, and the
       next records come from the first complete dwell whose pulse 0 arrives
       at least 508 ``clk`` cycles after ``rst_n`` rises.
     - No effect.
   * - Dump and records in the FIFO
     - Records in the FIFO and in flight are lost. ``rec_valid`` is low from
       the assertion of ``rst_n`` until the first record of a new dump.
     - No effect.
   * - Registers
     - All registers return to their reset values.
     - No effect.

The core reset is taken into the ``reg_clk`` domain asynchronously. A core reset
pulse of any width that reaches the reset synchroniser is seen by the
controller, which keeps ``rp_ack`` low and its request withdrawn until two
``reg_clk`` edges after ``rst_n`` has risen.

In the first ``clk`` cycle after the core reset is released inside the block,
the distributor drops every sample (no stream is synchronised) and
``rec_valid`` is low. The lanes then run their 512-cycle clear sweep. A dwell whose pulse 0 arrives
earlier can be dropped in the sweep and is then counted in
``LANE_DWELLS_DROPPED``.

In the first ``reg_clk`` cycle after ``reg_rst_n`` is released inside the block,
a request that is high is answered again if it was acknowledged before the
reset. Otherwise it is started if the core has seen the previous request low,
and as soon as it has if not.

Registers
---------

Addresses are register numbers. Unlisted addresses read 0 and ignore writes.
Writes to read-only registers are ignored and set no flag.
Configuration registers (``GATES`` to ``FILT1_C2``) are written only while
``CTRL.ENABLE`` is 0 and BIST is idle. A write to one of them at any other time,
or of a value outside its range, is ignored and sets ``STATUS.CFG_ERROR``.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4A505031
     - block identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``: the lanes accept streams. [1] ``CLEAR``: write 1 to
       clear every counter and sticky status bit; reads 0.
   * - 0x02
     - ``GATES``
     - RW
     - 256
     - [8:0] range gates per pulse, 1 to 256
   * - 0x03
     - ``PRT_SHORT``
     - RW
     - 200
     - [10:0] G(short), the short PRT in range gates, 1 to 2047
   * - 0x04
     - ``PRT_LONG``
     - RW
     - 300
     - [10:0] G(long), the long PRT in range gates, 1 to 2047
   * - 0x05
     - ``TRIP2_BASE``
     - RW
     - 200
     - [10:0] B, the range of trip-2 bin 0, in range gates
   * - 0x06
     - ``CODE``
     - RW
     - 8
     - [7:0] N of the SZ(N/64) phase code; 0 turns the code off
   * - 0x07
     - ``STAGGER``
     - RW
     - 2
     - [2:0] m of the PRT ratio T1/T2 = m/(m+1), 2 to 4
   * - 0x08 to 0x0A
     - ``FILT0_C0`` to ``FILT0_C2``
     - RW
     - 4096, -8192, 4096
     - [15:0] filter taps c0 to c2 for pulses of parity 0, two's complement,
       value / 2^14, read back sign-extended to 32 bits
   * - 0x0B to 0x0D
     - ``FILT1_C0`` to ``FILT1_C2``
     - RW
     - 4096, -8192, 4096
     - [15:0] filter taps for pulses of parity 1, read back sign-extended to
       32 bits
   * - 0x10
     - ``BIST_CTRL``
     - WO
     -
     - [0] ``START``: write 1 to start memory BIST; reads 0
   * - 0x11
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] ``BUSY``, [1] ``DONE`` (a run has finished since reset),
       [2] ``PASS`` (the last run found no fault)
   * - 0x12
     - ``BIST_FAIL``
     - RO
     - 0
     - [17:0] one bit a macro: bit 4L+k for lane L and macro k (0 ``u_hist``,
       1 ``u_acc_a``, 2 ``u_acc_b``, 3 ``u_acc_c``), bit 16 FIFO low word, bit
       17 FIFO high word
   * - 0x13
     - ``STATUS``
     - RO
     - 0
     - [0] ``CFG_ERROR`` (sticky), [1] ``BIST_REFUSED`` (sticky),
       [5:2] lane has a finished dwell waiting or in dump, [6] dump in
       progress, [16:7] FIFO level, 0 to 512
   * - 0x20 + 4L
     - ``LANE_SAMPLES_DROPPED``
     - RO
     - 0
     - [15:0] samples of stream L dropped by the distributor, saturating
   * - 0x21 + 4L
     - ``LANE_TAG_ERRORS``
     - RO
     - 0
     - [15:0] tag errors of stream L, saturating
   * - 0x22 + 4L
     - ``LANE_DWELLS_DROPPED``
     - RO
     - 0
     - [15:0] dwells dropped by lane L because its dump or clear sweep had not
       finished, saturating
   * - 0x23 + 4L
     - ``LANE_RANGE_DROPPED``
     - RO
     - 0
     - [15:0] trip-2 contributions of lane L outside bins 0 to 255, saturating
   * - 0x30
     - ``RECORDS``
     - RO
     - 0
     - [31:0] records written into the FIFO, wrapping

When ``CTRL.ENABLE`` falls, every stream becomes unsynchronised, and a lane in
mid-dwell abandons it and clears its sums. A dump in progress continues.

Filter taps
-----------

For pulse n (n >= 2) each lane forms y = c0 s1(n) + c1 s1(n-1) + c2 s1(n-2)
from the first-trip samples of one gate, with the taps of the parity of pulse
n, each tap read as value / 2^14, and rounds and saturates y to 16 bits before
it is re-cohered to the second trip (Jinjar-PPP specification, section Lane
arithmetic).

The reset taps (4096, -8192, 4096) remove a still first trip, but they bias
the trip-2 velocity. The term c2 s1(n-2) holds the trip-2 echo of the same
range from two pulses earlier, re-cohered with the code's phase
d(n) - d(n-2) instead of d(n). Its lag product therefore turns by 8N / 256
turn against the wanted one (N from ``CODE``). The T1 and T2 lag sums of a bin
both turn by the angle of::

    c0(0) c0(1) + c2(0) c2(1) W(8N)

where c(0) and c(1) are the taps of parity 0 and parity 1, so ``velocity`` is
off by that angle. With the reset taps this is 4N / 256 turn, 64N in units of
2^-12 turn (512 with the reset value of ``CODE``). The term c1 s1(n-1) holds
the echo of a range G(long) - G(short) gates away, which adds its power to the
bin's power but does not move the velocity. The design keeps this behaviour.

Taps for a staggered PRT pair follow from two conditions:

- c0 + c1 + c2 = 0 for each parity, so that a still first trip is removed.
- c2 = 0 in at least one parity, so that the trip-2 velocity is unbiased.
  With c2 = 0 in both, the parities have the same gain.

This gives c1 = -c0 and c2 = 0. The value c0 = 8192 is the largest for which
``sat16`` never clips, since each component of s1 lies within -23170 to 23170.
The rule holds for every PRT pair with G(short) and G(long) different. With
G(short) equal to G(long) the middle tap holds the same range, and no taps
that remove the first trip leave the velocity unbiased.

.. list-table:: Taps for the staggered PRT ratios
   :header-rows: 1
   :widths: 12 16 22 25 25

   * - ``STAGGER``
     - Ratio T1/T2
     - PRT pair checked (gates)
     - ``FILT0_C0`` to ``FILT0_C2``, ``FILT1_C0`` to ``FILT1_C2``
     - Velocity error, reset taps and these taps (2^-12 turn)
   * - 2
     - 2/3
     - 200 and 300
     - 8192, -8192, 0
     - +512 and 0 to +1
   * - 3
     - 3/4
     - 300 and 400
     - 8192, -8192, 0
     - +512 and -1 to 0
   * - 4
     - 4/5
     - 200 and 250
     - 8192, -8192, 0
     - +511 to +512 and 0 to +1

The errors were computed with the reference model at ``CODE`` = 8, for one
trip-2 target 8 dB below a still first trip in every gate, at Doppler steps of
0.1, -0.3 and 0.45 turn per unit u over a dwell of 64 pulses. The model's
self-test ``test_filter_taps`` repeats the check with codes 3 and 8 and holds
the reset taps' error to 64N.

These taps remove a first trip to first order only. A first trip whose phase
turns by phi over the PRT before a pulse is passed at ``abs(sin(phi / 2))`` of its
amplitude, where the reset taps pass about the product of the sines over the
two PRTs. A strong first trip that moves therefore leaks into the second trip
with either set. In the reference model, on the last dwell of the
``staggered`` bench run, whose first trip is 30 dB above the second and turns
by 3/256 turn per u, these taps left the trip-2 velocity of three lanes more
than 2,000 units of 2^-12 turn off and the reset taps all four lanes at least
370 units off.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Configuration write while ``CTRL.ENABLE`` is 1, during a dwell or a dump
     - Ignored. ``STATUS.CFG_ERROR`` is set. The running dwell and dump are
       unaffected.
   * - ``BIST_CTRL.START`` while ``CTRL.ENABLE`` is 1, a lane has a finished
       dwell waiting, a dump is in progress, the FIFO is not empty, or BIST is
       busy
     - Ignored. ``STATUS.BIST_REFUSED`` is set.
   * - Write of ``CTRL.ENABLE`` = 1 while BIST is busy
     - Ignored. ``STATUS.CFG_ERROR`` is set.
   * - ``CTRL.CLEAR`` in the cycle in which a counter counts or a sticky bit is
       set
     - The clear wins, and that event is not counted.
   * - Read of a counter in the cycle in which it counts
     - Either value may be returned (the order is free).
   * - A new dwell starts while the lane's dump or clear sweep is running
     - The lane drops the whole dwell and counts it in
       ``LANE_DWELLS_DROPPED``. The dump continues, and the lane accumulates
       again from the next dwell.
   * - ``STAGGER`` written while ``CTRL.ENABLE`` is 0 and a dump runs
     - Taken at once. Each record uses one value of m, and every record after
       the first with the new value uses it.
   * - Tag error (rules S1 to S4) in mid-dwell
     - The sample is dropped and counted, the tag error is counted, the lane
       abandons the dwell, clears its sums in a 512-cycle sweep and issues no
       record for it. The stream is unsynchronised until the next dwell.
   * - Tag error while the lane's dump is running
     - Counted as above. The dump of the previous dwell continues and is
       complete.
   * - Sample or pulse too close (rules S1, S2)
     - A tag error, as above.
   * - FIFO full during a dump
     - The dump stalls until the FIFO has room for every record in flight.
       No record is lost or repeated.
   * - Trip-2 bin outside 0 to 255
     - The contribution is dropped and counted in ``LANE_RANGE_DROPPED``,
       never wrapped.
   * - Sums reaching their limits
     - The sum holds its limit and the record has ``sat`` set.
