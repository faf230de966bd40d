Verification plan
=================

The top-level testbench ``jinjar_ppp_tb`` (``tb/jinjar_ppp_tb.sv``) places
``jinjar_ppp`` once as ``dut`` with its default parameters. It drives the four
beamformer streams, the register port and ``rec_ready``, and it compares every
record that leaves the block with the reference model, bit for bit and in
order. The testbench was written from the Jinjar-PPP specification and the
Jinjar-PPP interface document. It uses the ports only, so counters and status
are read through the register port.

Each run is selected with ``+test=NAME`` and reads its case from
``tests/cases/NAME.hex`` (stimulus and parameters) and ``tests/cases/NAME.rec``
(expected records). The cases are written by ``tests/gen_cases.py``, which runs
the reference model on the same stimulus that the testbench generates.

Testbench
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Function
   * - Clocks and resets
     - ``clk`` has the period given by ``+period_ns`` (8.333 ns). ``reg_clk``
       has a 40 ns period and starts 7.3 ns late, so its edges never line up
       with ``clk``. Both resets are asserted at time 0 and released at
       unrelated times. ``test_mode``, ``scan_en`` and ``scan_in`` are tied
       to 0.
   * - Stream generator
     - One process a stream. It expands the pulse list of the case into
       samples, one a clock when due, with ``bfN_pulse``, ``bfN_parity`` and
       ``bfN_dwell`` on gate 0. In every run but ``workload`` the stream
       ports carry pseudo-random values while ``bfN_valid`` is low, and
       ``bfN_parity`` and ``bfN_dwell`` are random on the samples after gate
       0, since the block must ignore them there. A run can also send pulses
       of its own on all four streams at once, outside the case's stimulus
       (``bist`` does so after its second BIST run).
   * - Register host
     - Four-phase handshake on ``reg_clk`` with a 64-cycle limit on each
       phase. A request can be raised in the first ``reg_clk`` cycle after a
       reset ends. The host changes ``rp_*`` 1 ns after the ``reg_clk``
       edge, because in the zero-delay gate-level simulation of the top a
       change at the edge itself was taken by some flops of the handshake and
       not by others.
   * - Record checker
     - Takes a record in every ``clk`` cycle with ``rec_valid`` and
       ``rec_ready`` high and compares it with the next expected record.
   * - ``rec_ready`` pattern
     - Segments of the case, each high, low, or high one cycle in 8.
   * - Watchdog
     - Ends the run with ``BENCH FAIL`` after the number of ``clk`` cycles
       given by the case.

A run prints ``BENCH PASS`` as its last line only when no check failed, at
least one record was checked, and every expected record arrived. Any failure
prints ``ERROR`` with the cycle and the reason (the first 20 are printed), and
the run ends with ``BENCH FAIL``. A record mismatch prints the expected and
the actual record in hex and decoded into its fields. A missing or unreadable
case file also ends the run with ``BENCH FAIL``.

Record checks
~~~~~~~~~~~~~

The checker holds the expected records in dumps of 512, one dump for every
dwell that the lane must report. The first record of a dump selects the dump.
In a run with a fixed dump order, the dump must be the next one in the file,
which checks the lane order of the interface document. In the other runs it
must be the next pending dump of the same lane. In both cases the 512 records
must arrive without a gap and in bin and trip order. A record that matches no
pending dump is an error, and a dwell that the specification drops or abandons
has no dump in the file, so any record from it fails the run.

The checker also checks the record port rules on every cycle. ``rec_valid``
must be low from the second ``clk`` edge of every core reset, the first one
included. Once the first reset has been released, ``rec_valid`` must stay high
and ``rec_data`` must hold while ``rec_ready`` is low.

On the register port, ``rp_rdata`` must be 0 while ``rp_ack`` is low and
after a write, and ``rp_ack`` must not rise while ``rp_req`` is low. Both are
sampled at the ``reg_clk`` edges. The last part of ``resets`` also checks
``rp_req`` at the instant ``rp_ack`` rises.

At the end of a traffic run the testbench reads the four counters of every
lane, ``RECORDS`` and ``STATUS``. The expected counter values come from the
case. A counter that depends on when a register write lands in the stream
(``LANE_SAMPLES_DROPPED`` after a core reset or an ``ENABLE`` change) is not
compared. ``STATUS`` must show no finished dwell, no dump and an empty FIFO.

Stimulus time
~~~~~~~~~~~~~

Pulse start cycles, ``rec_ready`` segments and event times are given in
stimulus cycles, counted from the start of the streams. A pulse may carry a
barrier, which is a count of dumps. The pulse starts only when that many dumps
have been received completely, the last of them at least 32 cycles earlier. While a barrier holds, the stimulus
time stops for all four streams. Every gap in the streams can only grow, so
the model's result does not change, and the dwell that follows a dump is never
dropped whatever the dump rate of the design. A dwell that must start during a
dump has no barrier and relies on ``rec_ready`` being held low.

Stimulus
--------

Every sample is computed from integers, in the same way in the testbench and
in ``tests/gen_cases.py``. The targets of a case each have a set of lanes, a
trip, a span of ranges, an amplitude A (up to 17 bits), a Doppler step theta
and a starting phase, both in units of 2^-8 turn. For gate g of a pulse, a
first-trip target is at range g and is lit by the pulse itself. A second-trip
target is at range g + G(prev) and is lit by the previous pulse, where G(prev)
is ``PRT_LONG`` for a pulse of parity 1 and ``PRT_SHORT`` for parity 0. A
target in range adds ``(A W(k)) >> 15`` to the sample, with W the phasor table
of the specification and::

    k = phi + phase + theta t   (mod 256)

where phi is the transmit code phase and t the transmit time (in units of
T1 / m) of the lighting pulse. Pulses of parity 0 advance t by m and pulses of
parity 1 by m + 1. The noise of a stream is a 32-bit xorshift (shifts 13, 17
and 5), stepped once for every sample. Its low and high halves, read as
signed 16-bit values and shifted right by the case's noise shift, are added to
I and Q. The sums are clamped to 16 bits. The phasor table is stored in
``tests/cases/phasor.hex`` so that both sides use the same integers. The
filter taps differ from run to run and include odd values, so that every tap
bit takes part.

With a pass-through filter (taps 16384, 0, 0) and the code on, a second-trip
target with theta = 25 and m = 2 gives a velocity of 800 (2^-12 turn) in the
model, which is m theta 16 as expected. With the default taps the velocity of
that target is biased (1311), which is a property of the three-tap filter on a
staggered signal and is the same in the model and in the design.

Case files
----------

``python3 tests/gen_cases.py`` rewrites every case. The first line of each
file says that it is generated. The generator reads ``CORDIC_STAGES`` from the
parameter list of ``rtl/top/jinjar_ppp.sv`` (12 when it is absent) because the
record values depend on it. It asserts that each case exercises what its run is
for (for example, that the overdriven dwell has ``sat`` in its record), and it
prints the dump order of each case.

.. list-table:: ``NAME.hex``, 32-bit words
   :header-rows: 1
   :widths: 20 80

   * - Words
     - Content
   * - 0
     - 0x4A505054, which marks a case file
   * - 1 to 13
     - ``GATES`` to ``FILT1_C2`` in register order, then ``CORDIC_STAGES``
   * - 14 to 32
     - target count, dump count, pulse count and first word of each stream,
       noise seed and shift of each stream, fixed dump order flag
   * - 33 to 49
     - ``rec_ready`` segments (stimulus cycle, mode)
   * - 50 to 66
     - expected counters of each lane and ``RECORDS`` (0xFFFFFFFF when not
       compared)
   * - 67 to 79
     - figure dwell, watchdog, reset segments, junk flag
   * - 80 to 255
     - values used by one run only
   * - 256 to 319
     - targets, 4 words each
   * - 512 on
     - pulses, 8 words each: start, flags (gates, sample spacing, parity,
       dwell tag, barrier), code phases and G(prev), transmit times and
       target mask, and an early sample (gate, cycles early)

``NAME.rec`` holds the expected records, 16 hex digits a line, in dumps of
512.

Runs
----

All runs use the default parameters of ``jinjar_ppp``. The review findings
are those of the Jinjar-PPP design review.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Run
     - Stimulus and checks
     - Covers
   * - ``workload``
     - Default registers, four streams of 256 gates at one sample every 4
       cycles, two dwells of 32 pulses with first- and second-trip targets.
       The second dwell of lane L starts once its own dump is out, so it
       bursts while the later lanes dump and the FIFO drains. Fixed dump
       order. Prints ``FIGURE dump_cycles``.
     - throughput, dump time, activity for power
   * - ``staggered``
     - GATES = 64, G = 200 and 250, B = 200, N = 8, m = 2. A dwell with a
       first trip 30 dB above everything else, then two dwells with a weak
       first trip and a second-trip target at a different velocity in each
       lane. Lanes 1 to 3 send their samples 5, 6 and 7 cycles apart. Every
       record against the model.
     - DR-1, DR-3
   * - ``resets``
     - Core reset while lane 0 is in mid-dwell and lanes 1 to 3 are in or
       waiting for their dump. The block is configured again from the first
       ``reg_clk`` cycle after the reset. Records up to the reset must be a
       prefix of the expected ones, nothing may come from the broken dwell,
       and the next two dwells are checked. Then ``reg_rst_n`` alone during a
       read while records flow, with a read of ``ID`` in the first cycle
       after it. A 6 ns ``rst_n`` pulse, with no ``clk`` edge inside it, cuts
       the dump of lane 0 two cycles after its 30th record is taken, while
       the words of that dump flow through the moment engine (three words a
       record, and this cycle meets a record's last word), and the dwell
       after it is checked. Then each reset
       at each of the four handshake steps (idle, request, acknowledge,
       closing) with the outcome of the reset table, a request raised while
       ``reg_rst_n`` is asserted (no ``rp_ack`` until the release, then the
       write takes effect), a 10 ns ``rst_n`` pulse between two ``reg_clk``
       edges during a read, and a 3 ns ``reg_rst_n`` pulse between two
       ``clk`` edges of a write at six points of the handshake. Whenever the
       host is reset it also changes ``rp_addr`` and ``rp_wdata``, and the
       register they point at must not change. Last, with ``rp_ack`` high and
       ``rp_req`` held: ``rst_n`` low across one ``reg_clk`` edge, after which
       ``rp_ack`` must be low when ``rst_n`` rises, and a 10 ns ``rst_n``
       pulse between two edges, after which ``rp_ack`` must be low at the
       first edge. Then a request held through ``reg_rst_n`` must get
       ``rp_ack`` exactly two ``reg_clk`` edges later than a request raised
       on the idle port, both sampled at the same ``clk`` phase (20
       ``reg_clk`` cycles apart, which is 96 ``clk`` cycles), since the
       synchronised ``reg_rst_n`` is released two edges after the pin.
       Last, resets that the host goes on through, with ``CODE`` and
       ``GATES`` at their reset values. The host is reset alone after it
       raised a read of ``CODE`` and before ``rp_ack``, and then writes
       ``GATES`` = 14. ``reg_rst_n`` is pulsed for 1.2 ns, 9 ns after the
       edge that raises ``rp_ack`` of a read of ``CODE``: the host has seen
       that acknowledge and holds ``rp_req`` four more cycles, then writes
       ``GATES`` = 0xD3. The same pulse comes before a host that reads
       ``rp_ack`` at the edges has seen it, for a read and a write, and each
       must still be acknowledged. Then a 5 ns ``rst_n`` pulse just before
       the ``reg_rst_n`` pulse, while the host holds a write of ``GATES`` it
       has seen acknowledged, after which ``GATES`` must read 256. Every
       ``rp_ack`` that the host takes there must come within 24 ``reg_clk``
       cycles (48 for the host that has not seen the first one) and carry
       its own transfer's ``rp_rdata`` (0 after a write),
       an ``rp_ack`` again during a hold must carry the held transfer's
       ``rp_rdata``, and ``rp_ack`` must not rise at any instant with
       ``rp_req`` low.
     - DR-6, DR-7, R2-4, R2-5, register port
   * - ``bist``
     - BIST started with ``ENABLE`` at 0 (``BUSY``, then ``DONE`` and
       ``PASS``, ``BIST_FAIL`` 0). While it runs, ``ENABLE``, a configuration
       write and a second start are refused. A start is refused with
       ``ENABLE`` set and again with records waiting in the FIFO. A dwell
       after BIST gives correct records. A second BIST run passes. Once its
       ``DONE`` is read, ``ENABLE`` and ``CLEAR`` are written and the
       testbench sends, on all four streams, a tagged one-sample pulse and,
       64 cycles later, pulse 0 of a two-pulse dwell, which reaches the port
       143 ``clk`` cycles after the ``rp_ack`` of the read that showed
       ``BUSY`` at 0 (checked to the cycle, with ``ENABLE`` acknowledged
       before the tagged pulse). The lanes run their clear sweep before
       ``BUSY`` falls, so every lane must take that dwell and dump it (the
       generator runs the model on the same samples), with no tag error, no
       dwell dropped and ``RECORDS`` at 2048.
     - memory BIST of the 18 macros, integration notes: ready once ``BUSY``
       has fallen
   * - ``throttle``
     - ``rec_ready`` low after the first dwell, so lane 0 fills the FIFO to
       512 (checked in ``STATUS``) and lanes 1 to 3 wait. The second dwell
       starts then and only lane 0 takes it. Then ``rec_ready`` one cycle in
       8 with stalls of 3000 and 2000 cycles. ``LANE_DWELLS_DROPPED`` is 1
       for lanes 1 to 3, and the third dwell of every lane is correct. N = 21
       and m = 3.
     - DR-4, DR-5
   * - ``tag_errors``
     - In mid-dwell: a sample one cycle early (S1) in lane 0, a pulse 60
       cycles after the previous one (S2) in lane 1, a short pulse (S3) in
       lane 2 and a long pulse (S3) in lane 3. No record comes from an
       abandoned dwell, and the next dwell of each lane matches the model, so
       no sums leak. Lanes 0 and 2 start a dwell inside the clear sweep, which
       is dropped and counted. Lane 3 also sends a long last pulse. Lane 1
       breaks a dwell that started while its dump was held. N = 3 and m = 4.
     - R2-1, R2-3, requests that meet
   * - ``short_pulses``
     - GATES = 1 and G(short) = G(long), so every pulse reaches the same
       trip-2 bin. Pulses at the minimum gap of 64 cycles in a 100-pulse
       dwell, and one pulse at 60 (lane 1) or 63 (lane 2) cycles in the next
       dwell, which is a tag error. Lane 0 sends the tagged last pulse of
       that dwell 63 cycles after the pulse before it: the tag error still
       arms the resynchronisation, so lane 0's next dwell must be reported
       with no pulse of its own to resynchronise. N = 13.
     - DR-8
   * - ``saturation``
     - GATES = 1, code off, a constant full-scale sample. Lane 0 has a
       128-pulse dwell and lane 3 a 1023-pulse dwell, neither with ``sat``.
       Lane 1 has a 600-pulse dwell of one parity, whose T1 lag sum
       saturates, and its record must show ``sat``. Lane 2 sends 1024 pulses
       without a dwell tag (S4) and then a clean dwell. Dwells of 520 pulses of
       one parity, with a quarter or half turn between pulses, then drive the
       real and imaginary parts of the T1 and T2 lag sums of both trips to
       both limits. In lane 0, pulses alternating between two phases a quarter
       turn apart leave a lag sum of a few rounding steps, which gives a width
       above 512. The filter taps are set so that ``sat16`` clips in both
       directions.
     - DR-2, S4
   * - ``registers``
     - Reset values, unmapped addresses (read 0, writes ignored), values out
       of range and at the ends of each range, ``CTRL.CLEAR``. With traffic,
       a configuration write while enabled (refused, ``CFG_ERROR``, records
       unaffected), ``CLEAR`` of counters and ``RECORDS``, and ``ENABLE``
       turned off and on in mid-dwell (that dwell gives no records, the next
       one is correct). Once that dwell is dumped the stimulus is held and
       every configuration register gets a new value (GATES = 12, N = 100,
       m = 3, other PRTs, base and taps), and two more dwells with samples 9
       cycles apart are checked.
     - register map
   * - ``single_parity``
     - G(short) = 500, G(long) = 540, B = 500. Trip-2 bins 0 to 39 are reached
       by parity 0 only and must show ``velocity_invalid``,
       ``width_invalid`` and a non-zero count, and ``LANE_RANGE_DROPPED``
       must match the model. Lanes 2 and 3 carry noise of a few LSB only, so
       their records mix invalid fields with a power clamped at 0. At the
       end ``CTRL.CLEAR`` must bring every lane counter, the non-zero
       ``LANE_RANGE_DROPPED`` among them, and ``RECORDS`` to 0.
     - R2-2
   * - ``late_tag_error``
     - GATES = 2, G(short) = G(long) = 10, B = 0, N = 7, filter taps at
       their reset values. Each lane sends pulses 0 to 3 of a dwell without
       its tag and gate 0 of pulse 4, which is forwarded. A gate 0 with the
       dwell tag follows 2, 3, 4 or 5 cycles later and breaks S1 or S2: the
       dwell is abandoned and the tag arms the stream. The three-pulse dwell
       that comes 1,000 cycles later carries a steady echo in both trips and
       must match the model, with its pulse 0 cohered with W(0). The lanes
       are 400 cycles apart in the first round and one cycle apart in the
       second, which takes the spacings in another order. Then one stream
       restarts or advances its code with every sample, 2 to 4 cycles apart,
       while other lanes send a five-pulse dwell inside that burst. Lane 0
       sends a tagged gate 0 two cycles after each gate 0 that synchronises
       it, with lanes 1 to 3 beside it, and then lane 2 has its tags stuck at
       1, with lanes 1 and 3 beside it. Every dwell beside a burst must match
       the model, each pulse cohered with its own p1(n) and p2(n), and the
       erring lane counts a dropped dwell for each gate 0 that synchronises
       it in its clear sweep.
     - phase code after a tag error, code writes of the other lanes while
       one stream errs every few cycles
   * - ``quick_sync``
     - GATES = 4, G = 12 and 14, B = 8, N = 13, m = 3. A gate 0 with the dwell
       tag comes alone, and the gate 0 that synchronises the stream follows it
       2 to 24 cycles later, within the time that the sequencer may take to
       write a lane's codes after a gate 0. It starts a dwell of two or three
       pulses, which must match the model with pulse 0 cohered with W(0). First
       on each lane's first dwell after the reset, on code registers that have
       no reset, with the lanes 200 cycles apart. Then twice after a dwell
       abandoned in mid-dwell by S2, a short pulse, S1 or a long pulse, none of
       them a tagged gate 0, so that the code registers hold the codes of the
       pulse after the last forwarded gate 0: once with all four lanes armed in
       one cycle, once with synchronising gate 0s in the cycles of other lanes'
       arming and synchronising gate 0s.
     - phase code at synchronisation, S2 not checked on the synchronising
       gate 0

Figure
------

The ``workload`` run prints ``FIGURE dump_cycles N``, which sign-off reports
as ``bench_dump_cycles``. N counts ``clk`` cycles from the cycle after the
last sample of the first dwell on the last of the four streams to finish it,
to the cycle in which the last of the 2,048 records of that dwell is taken
with ``rec_ready`` high. ``rec_ready`` is held high throughout. The goal of
the specification is at most 48,000 cycles, the 400 us re-steer gap at
120 MHz.

Running
-------

From the repository root::

    python3 tests/gen_cases.py
    verilator --binary --timing -DFUNCTIONAL -Wno-fatal --top-module jinjar_ppp_tb \
        -Mdir build/bench/obj tb/jinjar_ppp_tb.sv rtl/*/*.sv \
        $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
        $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
    build/bench/obj/Vjinjar_ppp_tb +test=workload +period_ns=8.333

where ``$SRAM`` is ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog``. The
clock gate cell ``sg13g2_slgcp_1`` needs a model that Verilator can read,
because the cell file of the PDK uses primitives that Verilator rejects.
``+errors=N`` raises the number of failures printed in full from 20 to N.

The gate-level runs start from random state. The same start can be tried on
the RTL by building with ``--x-initial unique`` and running with
``+verilator+rand+reset+2 +verilator+seed+N``, which fills every flop, memory
and uninitialised testbench variable with random values. Every run must pass
for any seed, so the testbench judges no output before the first reset has
acted, and every variable that two processes share at time 0 has a
declaration initialiser.

Readings of the specification
-----------------------------

The testbench takes these readings where the documents leave a choice.

- A dwell ends with the last sample of the pulse that carries the dwell tag.
  A sample after it (a long last pulse) is a tag error outside any dwell, so
  the finished dwell is still reported, and the stream needs a new dwell tag
  to resynchronise.
- A gate 0 that is itself the offending sample of a tag error still carries
  its dwell tag, so the stream resynchronises at the next pulse. This follows
  the interface rule that a stream is synchronised at the first pulse after a
  pulse carrying the dwell tag.
- A value out of range is judged on the whole written word, so 257 is refused
  for ``GATES`` even though its low 9 bits are 1.
- The filter taps are compared in bits 15:0 only, since the map does not say
  whether a read sign-extends them.
- Sums can reach their limits only through a lag sum of one parity. A power
  term is at most 4,194,407, so 1,023 pulses stay below 2^32 - 1, and a
  staggered dwell sends at most 511 terms to each lag sum.

Not checked
-----------

- Saturation of the 16-bit lane counters and the wrap of ``RECORDS``, which
  need more than 65,535 events.
- ``LANE_SAMPLES_DROPPED`` after a core reset and after ``ENABLE`` is turned
  on again, because it depends on when the register write lands.
- The order of dumps in runs where lanes finish within one dump time of each
  other. Only the order within each lane is checked there.
- ``CORDIC_STAGES`` other than the default, because the testbench does not
  override parameters.
- Scan, which has its own shift simulation.
- Memory faults. The BIST runs are checked for a pass only, so the fail paths
  and the choice of data backgrounds are not exercised.
- Flops without reset that the synchronised core reset reloads before the core
  runs again. No port sequence can tell them from reset flops.
- An erring stream on lane 3, and a lane 0 dwell beside an erring stream.
  ``late_tag_error`` has lane 0 and lane 2 err, with lanes 1 to 3 and lanes 1
  and 3 beside them.
- Dump orders that wait on the record barrier. The case generator predicts
  the dump order without the barrier's waits, so a case must keep a lane's
  later dwell from coming due ahead of other lanes' earlier ones.

Mutant check
------------

The sign-off command's mutant check draws 30 mutants over all modules and 20
in control logic, at the top (``jinjar_ppp``) and in the lane
(``ppp_lane``), and runs every run above on each. These are the mutants
that the runs did not catch at the last full check before the tests of this
section, or at the check of the RTL with the phase code, BIST and handshake
changes (the mutant run of commit 792dbf6), and what answers each.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Mutant
     - Outcome
   * - Top: ``u_reg_reset_sync.meta`` stuck at 1
       (``ppp_reset_sync``, line 11)
     - Caught by ``resets``: the request held through ``reg_rst_n`` gets
       ``rp_ack`` one edge early.
   * - Top: ``u_reg_handshake.u_core_reset_sync.stable`` never reset
     - Caught by ``resets``: ``rp_ack`` is still high when a core reset
       across one ``reg_clk`` edge ends, and at the first edge after a
       10 ns core reset.
   * - Top: ``u_lane0.u_bist.background`` stuck at 1 after a start
       (``ppp_lane_bist``, line 83)
     - Still surviving. Lane 0 runs one background only and finishes early,
       but ``BUSY`` now waits for the last lane and its clear sweep, so the
       dwell after BIST is taken by every lane as in the design. With the
       kit's fault-free SRAM models the result is the same. Only a cell fault
       that the skipped background finds would show it, and the bench injects
       no memory fault.
   * - Top: ``beat_start`` stuck at 0 in the ``next_first`` logic of
       stream 0 (``ppp_stream_check``, line 119)
     - Caught by ``short_pulses``: the tagged gate 0 that breaks S2 no
       longer arms the resynchronisation, so lane 0's last dwell never
       comes and the watchdog ends the run.
   * - Lane: ``u_status.clear`` stuck at 0 for ``ranges_dropped``
       (``ppp_lane_status``, line 16)
     - Caught by ``single_parity``: ``LANE_RANGE_DROPPED`` is not 0 after
       ``CTRL.CLEAR``.
   * - Lane: bit 11 of ``u_input.launch_i`` inverted while no sample is
       launched (``ppp_lane_input``, line 174)
     - Equivalent, shown by reasoning over the RTL (the mutant check's own
       proof did not replace it). The bit then toggles in every cycle
       without a launch. A launch happens only at the end of frame phase 3,
       so in phases 0 and 2 the bit has toggled an even number of times
       since the last launch and equals the launched value. Its only reader,
       the cohere multiplier of ``u_cohere``, reads ``launch_i`` in steps 0
       and 2 (phases 0 and 2) and ``launch_q`` in steps 1 and 3. After a
       core reset mid-frame the parity can be off, but only until the next
       launch, and ``launch_valid`` is low for every frame in between, so
       no sum or record takes the product.
   * - Top: ``u_spine0.dump_req`` never reset
       (``ppp_lane_spine``, line 55)
     - Equivalent in functional use (``test_mode`` at 0), shown by
       reasoning over the RTL; not in scan mode, where ``test_mode``
       bypasses the reset synchroniser. With ``test_mode`` at 0 the
       synchronised core reset is low across at least two ``clk`` edges,
       and at the first of them the flop takes lane 0's ``dump_req``, which
       the reset holds at 0. Until then its only readers, the dump arbiter
       (and through it ``STATUS``) and the register file, are held in reset
       too.
   * - Lane: bit 5 of the constant in ``dwells_dropped != 16'hffff``
       inverted (``ppp_lane_status``, line 20)
     - Still surviving. ``LANE_DWELLS_DROPPED`` would stop at 65,503
       instead of 65,535, which needs 65,503 dropped dwells, each at least
       one pulse and a 64-cycle gap: over 4 million ``clk`` cycles, far
       beyond the 40 seconds that all runs share (see Not checked).
   * - Lane: bit 0 of the constant that a start loads into
       ``u_bist.drain`` inverted (``ppp_lane_bist``, line 159)
     - Still surviving. It ends each lane's BIST run one cycle early, after
       its last compare, so only the cycle in which ``BIST_STATUS`` shows
       ``DONE`` and the clear sweep begin moves. The Lane implementation
       document gives the run length only as about 10,250 cycles, so no
       run can tell the two cycles apart.
   * - Top: ``u_engine.capture_valid`` never reset
       (``ppp_moment_engine``, line 65)
     - Caught by ``resets``: the short core reset now falls while the words
       of lane 0's dump flow. The flop runs on the engine's gated clock, so
       its stale value outlives the reset, and the next dump gives records
       that no dump expects.
   * - Top: ``u_phase_code.look_valid`` never reset
       (``ppp_phase_code``, line 139), and ``u_phase_code.restart_late``
       never reset (line 163)
     - Equivalent, shown by reasoning over the RTL. Either flop differs only
       at the first ``clk`` edge of a core reset (or of the first edge after
       it, with ``test_mode`` at 1), where it writes one more code register
       of one lane, or W(0) into one lane's codes. After a core reset every
       stream is unsynchronised, so no sample reaches a lane until a gate 0
       with the dwell tag has been followed by another gate 0. That tagged
       gate 0 comes after the reset and writes W(0) into all four code
       registers of its lane before the next gate 0 reaches the lane.
   * - Top: ``state == BUSY && core_ready`` stuck at 1 in the logic of
       ``u_reg_handshake.answer`` (``ppp_reg_handshake``, line 155)
     - Equivalent, shown by reasoning over the RTL. ``answer`` then also
       loads in ACK, HOLD, RETRY and IDLE whenever ``rp_req`` and
       ``ack_seen`` are high. The core holds ``read_data`` while its
       acknowledge is high, so in ACK and HOLD it loads the value it has.
       In RETRY and in IDLE without ``answered`` the value is not shown,
       because ``rp_ack`` rises only from BUSY, which loads it again, and in
       IDLE with ``answered`` the core still answers the same transfer.
   * - Top: ``element == LAST_ELEMENT`` inverted in the logic of
       ``u_fifo.u_bist.cursor`` (``ppp_fifo_bist``, line 67)
     - Still surviving, and equivalent for fault-free memories. The inverted
       compare feeds the whole end-of-run condition, so the FIFO BIST stops
       after its first element (w0 up) and does no read. With memories
       without faults the BIST result is the same (pass), the FIFO holds
       zeros at the end in both cases, and the shorter run is hidden behind
       the lanes' runs of about 10,250 cycles, which start with the same
       strobe. Only a faulty FIFO macro shows it, and the testbench uses the
       kit's fault-free models through the ports; the unit test ``fifo`` of
       the Top implementation document, section Verification, forces such
       faults but is not part of sign-off.
