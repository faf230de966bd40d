Top implementation
==================

The top level ``jinjar_ppp`` holds the spine logic between the four
``ppp_lane`` partitions. The streams enter at the west edge and pass the input
stage, the distributor and the phase-code generator at the hub, which feed the
lanes through spine registers. The dump comes back through the same spine
registers to the moment engine, whose records go through the record FIFO to the
east edge. The register block sits behind the north pins. The ports, registers
and reset outcomes are those of the Jinjar-PPP interface document, and the
engine is described in its own implementation document.

Units
-----

Every unit is one module in one file of ``rtl/top``. The wrappers are in
``rtl/common``.

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Instance
     - Module
     - Function
   * - ``u_core_reset_sync``
     - ``ppp_reset_sync``
     - core reset for the ``clk`` domain and the lanes
   * - ``u_reg_reset_sync``
     - ``ppp_reset_sync``
     - register port reset for the ``reg_clk`` domain
   * - ``u_input_stage``
     - ``ppp_input_stage``
     - pin registers of the four streams, two beats a sample on the west
       channel
   * - ``u_distributor``
     - ``ppp_distributor``
     - one ``ppp_stream_check`` a stream (``g_stream[s].u_stream``): rules S1
       to S4, synchronisation, lane inputs, counters
   * - ``u_phase_code``
     - ``ppp_phase_code``
     - phase state of each lane and the shared ``ppp_sine_rom``
   * - ``u_spine0`` to ``u_spine3``
     - ``ppp_lane_spine``
     - spine registers of each lane port
   * - ``u_config_spine``
     - ``ppp_config_spine``
     - spine register of the lane settings, shared by the four lanes
   * - ``u_lane0`` to ``u_lane3``
     - ``ppp_lane``
     - lane partitions, lane L on scan chains 8L to 8L+7
   * - ``u_engine``
     - ``ppp_moment_engine``
     - dump arbiter and moment engine
   * - ``u_fifo``
     - ``ppp_record_fifo``
     - record FIFO with the macros ``u_fifo_lo`` and ``u_fifo_hi``, the
       capture register, ``u_skid`` (``ppp_skid_buffer``) and ``u_bist``
       (``ppp_fifo_bist``)
   * - ``u_reg_handshake``
     - ``ppp_reg_handshake``
     - handshake controller in ``reg_clk``
   * - ``u_reg_file``
     - ``ppp_reg_file``
     - registers and counters in ``clk``
   * - ``u_bist_sequencer``
     - ``ppp_bist_sequencer``
     - memory BIST of the lanes and the FIFO

All ``clk`` flops of the top are reset by the output of ``u_core_reset_sync``,
which the lanes also receive as a timed input. Flops that only carry data have
no reset. The top scan chains 32 to 44 are stitched by the flow, and
``scan_out[44:32]`` is tied low in the RTL until then.

Stream path
-----------

A sample passes these registers on its way to a lane. Cycle 0 is the ``clk``
edge that takes the sample at the pins.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Edge
     - Register
     - Content
   * - 0
     - pin registers
     - valid, I, Q and the three tags
   * - 1
     - channel word (west edge)
     - beat 0: start bit, tags and I
   * - 2
     - channel word, and its hub copy
     - beat 1: Q, and beat 0 at the hub
   * - 3
     - decision register
     - forward flag, tags, ``in_first``, I
   * - 4
     - distributor output
     - the lane sample, with Q from beat 1
   * - 5
     - spine register
     - lane port

The channel word is 20 bits a stream. Beat 0 has bit 19 set and carries pulse,
parity and dwell in bits 18 to 16 above I. Beat 1 follows in the next cycle,
with bit 19 clear and Q in bits 15 to 0. A sample that arrives in the cycle
after a sample that sent beat 0 has no beat of its own, because the channel is
busy with the Q beat. Bit 16 of that Q beat is set instead, and the stream
check treats it as a sample one cycle after the previous one. It is dropped and
counted, and it is a tag error by rule S1 while the stream is synchronised. The sample before it keeps its own Q.

Distributor
-----------

Each ``ppp_stream_check`` keeps the state below. While ``CTRL.ENABLE`` is 0
the state is held at its reset value, no sample is forwarded and nothing is
counted.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - State
     - Bits
     - Meaning
   * - ``since``
     - 7
     - cycles since the last sample of the stream, held at 64, and 64 when
       there was none since reset or enable
   * - ``pulse_known``
     - 1
     - a good gate 0 has been seen since the last tag error, so the gate count
       is valid
   * - ``gate_count``
     - 9
     - samples of the current pulse
   * - ``pulse_last``
     - 1
     - the current pulse carries the dwell tag
   * - ``next_first``
     - 1
     - the last good gate 0 carried the dwell tag, so the next gate 0 is
       pulse 0 of a dwell
   * - ``synced``
     - 1
     - the stream is synchronised
   * - ``in_dwell``
     - 1
     - pulse 0 has been forwarded and the last sample of the dwell has not
   * - ``pulse_number``
     - 10
     - pulse n of the current dwell, for rule S4

A sample is offending when one of these holds:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Rule
     - Condition
   * - S1
     - ``since`` is below 4, or the sample is flagged in a Q beat
   * - S2
     - gate 0 with ``since`` below 64
   * - S3
     - gate 0 with ``pulse_known`` and ``gate_count`` not equal to ``GATES``
       (short pulse), or another sample with ``pulse_known`` and
       ``gate_count`` equal to ``GATES`` (long pulse)
   * - S4
     - gate 0 after pulse 1022 of a synchronised dwell (its 1024th pulse)

The rules are checked only while ``synced`` is set. An offending sample counts
one tag error and one dropped sample. It clears ``synced`` and
``pulse_known``, and sets ``next_first`` only when it is itself a gate 0 with
the dwell tag, so the stream then drops every sample until a gate 0 with the
dwell tag has been followed by the next gate 0. An unsynchronised stream
checks nothing, and the gate 0 that synchronises it is taken whatever its
spacing. A good sample is forwarded while ``synced`` is set, and so is a
good gate 0 while ``next_first`` is set, which sets ``synced`` and marks the
sample with ``in_first``. Every other sample that arrives while the stream is
enabled is counted as dropped. Both counters saturate at 65535 and are cleared
by ``CTRL.CLEAR``, which wins over a count in the same cycle.

``in_abandon`` is a one-cycle strobe. It is raised for a tag error, and for the
fall of ``CTRL.ENABLE``, while ``in_dwell`` is set. It leaves one cycle later
than a forwarded sample decided in the same cycle, so the lane never sees a
sample and the strobe together. A tag error after the last sample of a dwell
does not abandon it.

Phase codes
-----------

``ppp_phase_code`` keeps for each lane the phases of the next pulse: d(n),
phi(n) and the step d(n+1) - d(n), all modulo 256. Every gate 0 with the dwell
tag, good or dropped, loads pulse 0 (d = 0, phi = 0, step = 2N). A forwarded gate 0 without it
advances the state, with ``d += step``, ``phi += d`` and ``step += 4N``. Either
event sets a request for the lane. The sequencer serves one lane at a time
with four reads of the 65-entry quarter-wave table ``ppp_sine_rom``: the cosine
and sine of -phi for ``code1`` and of d for ``code2``. A cosine is read as the
sine of the angle plus 64.

A lane's request is cleared when its service starts, so that a restart or
advance during the service is served again, and a table read made before the
lane's restart is not written. Pending lanes are served in turn, starting with
the lane after the one served last (lane 0 first after reset). A request
therefore waits for at most one service of each other lane, whatever the
other streams carry, and a stream with a tag error every few cycles cannot
hold the other lanes' codes.

After a forwarded gate 0 without the dwell tag the lane's code registers
change first six cycles after the decision, which is four cycles after the
distributor has presented that gate 0 and its codes to the spine register.
Each service takes five cycles of the sequencer. After gate 0s of all four
lanes in one cycle the last codes are written 24 cycles after the decision.
The longest wait comes when a lane asks again just after its own service has
started. It then waits for the rest of that service and one service of each
other lane, and its last code is written 28 cycles after the decision. Both
lie inside the minimum pulse gap of 64 cycles.

A gate 0 with the dwell tag writes W(0) into both codes of its lane three
cycles after the decision, one cycle after the spine register has taken that
gate 0's own codes. The gate 0 that synchronises the stream comes at least two
cycles later, since a sample in the next cycle has no beat of its own, so it
takes W(0) whatever its spacing.

Spine registers
---------------

``ppp_lane_spine`` registers every lane input and output once in the spine, in
addition to the lane's own port registers. The strobes and flags have a reset,
the data does not. The lane settings change only while ``CTRL.ENABLE`` is 0 and
BIST is idle, so one register stage in ``u_config_spine`` serves all four lanes.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Signals
     - Direction
     - Source or destination in the top
   * - ``in_*``
     - to lane
     - ``u_distributor``
   * - ``code1_*``, ``code2_*``
     - to lane
     - ``u_phase_code``
   * - ``dump_grant``
     - to lane
     - ``u_engine``
   * - ``stat_clear``
     - to lane
     - ``CTRL.CLEAR`` strobe of ``u_reg_file``
   * - ``bist_start``
     - to lane
     - ``u_bist_sequencer``
   * - ``dump_req``, ``dump_valid``, ``dump_data``
     - from lane
     - ``u_engine``
   * - ``stat_dwells_dropped``, ``stat_range_dropped``
     - from lane
     - ``u_reg_file``
   * - ``bist_busy``, ``bist_done``, ``bist_fail``
     - from lane
     - ``u_bist_sequencer``
   * - ``cfg_*``
     - to all lanes
     - ``u_config_spine``, from ``u_reg_file``

Record FIFO
-----------

The FIFO holds 512 records of 64 bits in two ``RM_IHPSG13_2P_512x32_c2_bm_bist``
macros, ``u_fifo_lo`` for bits 31 to 0 and ``u_fifo_hi`` for bits 63 to 32,
each through ``ppp_sram_2p``. Port A writes and port B reads. The engine writes
a record in every cycle with ``rec_write`` at the write pointer.

A read is issued whenever the write pointer is ahead of the read pointer and
fewer than three records are between the macros and the port. The read word
appears 6.62 ns after the clock edge and is taken at the next edge by the
capture register, which is placed next to the macro pins. The capture register
feeds the skid buffer, whose output register drives ``rec_valid`` and
``rec_data``. Because the three places (capture register, output register and
skid register) can hold every record already read, the capture register is
always free when a read word arrives. A record reaches the port three cycles
after the edge that writes it into an empty FIFO. The FIFO delivers at most three
records in five cycles.

``level`` counts the records written and not yet taken at the port (0 to 512).
It is read in ``STATUS`` and used by the BIST start check. ``fifo_free`` is
512 - ``level``, registered once more, so the engine sees a write at most two
cycles late. A transfer at the port is counted one cycle after it happens,
which only delays the return of a credit.

The core reset clears the pointers, the level and the valid flags, so records
in the FIFO are lost and ``rec_valid`` falls with the assertion of ``rst_n``
inside the block.

FIFO BIST
~~~~~~~~~

``ppp_fifo_bist`` runs March C- on both macros at once through their BIST
ports, writing through port A and reading through port B, with all-0 and
all-1 words:

    up (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up (r0)

One operation is issued in each cycle, so a run takes 5,126 cycles. The BIST
port signals come from registers, and ``A_BIST_EN`` and ``B_BIST_EN`` of both
macros come from the register ``u_fifo.u_bist.bist_enable``, which is set from
the start strobe until the last compare. A read word is compared with its
expected value two cycles after the read, from the same capture register as in
functional use. Any mismatch sets the fail bit of its macro (bit 16 of
``BIST_FAIL`` for the low word, bit 17 for the high word).

Register block
--------------

The handshake controller ``ppp_reg_handshake`` runs on ``reg_clk`` and is reset
only by the synchronised ``reg_rst_n``. It owns ``rp_ack`` and ``rp_rdata``,
which is the answer of the last acknowledged transfer (``answer``, 0 after a
write) while ``rp_ack`` is high and 0 otherwise.
When it starts a transfer it loads ``rp_write``, ``rp_addr`` and
``rp_wdata[15:0]`` into flops without reset, and raises ``request`` from its
own flop. No register uses write data above bit 15. The core reset is taken
into ``reg_clk`` by its own ``ppp_reset_sync`` (``core_ready``), which asserts
at once and releases two ``reg_clk`` edges after ``rst_n`` rises. The core's
``acknowledge`` comes back through ``ppp_sync`` (``ack_seen``).

.. list-table:: Handshake controller
   :header-rows: 1
   :widths: 12 14 74

   * - State
     - ``request``, ``rp_ack``
     - Next state
   * - IDLE
     - 0, 0
     - ACK when ``rp_req``, ``core_ready`` and ``answered``, with the same
       ``answer``. Otherwise BUSY when ``rp_req``, ``core_ready`` and not
       ``ack_seen``, loading the held flops
   * - BUSY
     - 1, 0
     - RETRY when not ``core_ready``. DROP when ``rp_req`` is low. ACK when
       ``ack_seen``, taking ``answer`` from the core (0 after a write) and
       setting ``answered``.
   * - DROP
     - 1, 0
     - CLOSE when ``ack_seen``. IDLE when not ``core_ready``.
   * - RETRY
     - 0, 0
     - IDLE when ``rp_req`` is low. BUSY when ``core_ready`` and not
       ``ack_seen``, with the same held flops
   * - ACK
     - 1, 1
     - HOLD when not ``core_ready``, clearing ``rp_ack``. CLOSE when
       ``rp_req`` is low.
   * - CLOSE
     - 0, 1
     - IDLE when ``ack_seen`` falls or ``core_ready`` is low, clearing
       ``rp_ack``
   * - HOLD
     - 0, 0
     - IDLE when ``rp_req`` is low

``reg_rst_n`` returns the controller to IDLE from every state and clears
``request`` and ``rp_ack``. The held flops, ``answer`` and ``answered`` keep
their values, so a transfer that the core is serving is not disturbed, and a
transfer that was acknowledged is answered again and not made again.
``answered`` is set when ``rp_ack`` rises from BUSY and cleared whenever
``rp_req`` is low. The controller starts
again only when ``ack_seen`` is low, which shows that the core has seen the old
request low. The release of ``reg_rst_n`` takes at least one ``reg_clk`` period,
longer than the 25 ns in which the core drops an acknowledge after the request
falls, so a stale acknowledge is always seen before the next start.

``ppp_reg_file`` serves a request on the rising edge of its synchronised copy
of ``request``, and only once it has seen that copy low since its own reset
(``armed``). The request synchroniser is not reset by the core reset, because a
reset value of 0 would pass for a low request. The register file performs the
write or captures the read data in the cycle of the serve, raises
``acknowledge`` and lowers it when the request is seen low. The held flops are
stable from the start of the transfer until the core has seen the request low,
so the core reads them without synchronisers.

A transfer takes 4 ``reg_clk`` cycles from the edge that samples ``rp_req`` to
``rp_ack`` in simulation.

Register rules
~~~~~~~~~~~~~~

A field is checked for its range on the bits of the field alone (``GATES`` 1 to
256, ``PRT_SHORT`` and ``PRT_LONG`` not 0, ``STAGGER`` 2 to 4). A write of
``CTRL`` with ``ENABLE`` = 1 while BIST is busy is ignored whole, including
``CLEAR``, and sets ``STATUS.CFG_ERROR``. ``CTRL.CLEAR`` gives a one-cycle
strobe that clears the distributor counters, the lanes' counters (through
``stat_clear``), ``RECORDS`` and both sticky bits. ``STATUS[5:2]`` and
``STATUS[6]`` are ``dump_pending`` and ``dump_busy`` of the engine.

BIST sequencer
~~~~~~~~~~~~~~

An accepted ``BIST_CTRL.START`` gives one start strobe to the four lanes and to
the FIFO BIST, and sets ``BIST_STATUS.BUSY``. The lanes answer through two
spine registers and their port registers, so the sequencer waits 15 cycles
before it reads their flags. The run ends when every lane has ``bist_busy`` low
and ``bist_done`` high and the FIFO BIST is idle. The sequencer then keeps
``BUSY`` for 528 more cycles, which cover the lanes' 512-cycle clear sweep
after BIST and the registers between, so that a stream can start once
``BUSY`` has fallen. ``BIST_FAIL`` then takes the fail bits, ``PASS`` is set
when all are 0, and ``DONE`` stays set until the core reset.

Verification
------------

The unit testbenches are in ``tests/top`` and run with ``tests/top/run.sh``
(Verilator ``--binary --timing -DFUNCTIONAL`` with the kit SRAM and cell
models). The script also lints every unit and wrapper alone and the whole top
with Verilator ``-Wall``, and reads the top with Yosys ``read_slang``. It fails
when a tool, source or the ``PASS`` line is missing.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Test
     - Cases
   * - ``rom``
     - the 65 entries of ``ppp_sine_rom`` against the table of the reference
       model
   * - ``wrappers``
     - reset synchroniser release after two edges and test-mode bypass,
       two-flop synchroniser, clock gate with an enable change while the clock
       is high and with the test enable
   * - ``reg_port``
     - reset values, configuration and BIST start rules, ``RECORDS`` and
       ``CTRL.CLEAR``. Core reset while idle, in mid-transfer, with
       ``rp_ack`` high and while closing. A 10 ns core reset between two
       ``reg_clk`` edges at each of the four steps. Host reset at each step,
       and between the core's serve and the next ``clk`` edge of a write with
       the host's port signals reset. An access in the first cycle after each
       reset. Each case checks the number of serves in the core and that
       ``rp_rdata`` is 0 while ``rp_ack`` is low.
   * - ``stream``
     - four streams in step with gate 0 in the same cycle, phasors of every
       forwarded gate 0 against W(k) computed in the testbench (N = 8, and
       N = 37 over a 1023-pulse dwell). Sample spacing of 3, pulse gap of 63
       and 64, short and long pulses, 1-gate pulses, a sample one cycle after
       the last sample of a dwell and in mid-dwell, ``CTRL.ENABLE`` falling in
       mid-dwell, the 1024th pulse, resynchronisation and counter clear
   * - ``fifo``
     - 3,000 records with ``rec_ready`` always high, low until the FIFO holds
       512, one cycle in 8, random and in long stalls, with order and the
       hold rule checked. Core reset with records queued. BIST clean, with a
       stuck bit forced on each macro's read data, and records after BIST.
   * - ``top``
     - the whole top with the lanes and the engine: identifier and status
       after reset, memory BIST of all 18 macros started and read back through
       the register port, and a start refused while enabled
