Jinjar-PPP specification
========================

Jinjar-PPP is the pulse-pair moment processor of a phased-array weather radar
ASIC. It takes four receive beams from the digital beamformer, one a lane, and
estimates power, radial velocity and spectrum width for 256 range bins of the
first and second trip of every dwell. The PRT alternates between a short and a
long interval (staggered PRT), and the transmitted pulses carry an SZ(N/64)
phase code so that the two trips can be separated.

Each lane coheres every sample to the first trip, strips the first trip with a
three-tap slow-time filter, re-coheres the result to the second trip and
accumulates power and the lag products at both PRTs per range bin in its own
SRAMs. In the re-steer gap after the dwell the moment engine reads the sums out,
lane by lane, computes the moments and queues one 64-bit record per bin and trip
in the record FIFO. The ports, registers and record format are given in the
Jinjar-PPP interface document.

The block is built in IHP SG13G2 at 120 MHz (``clk``, 8.333 ns). It has two
levels. ``ppp_lane`` is a hardened partition placed four times, and
``jinjar_ppp`` is the top with the spine logic, the record FIFO and the power
grid.

Notation
--------

Complex values are pairs (i, q) of two's complement integers. ``a >> k`` is an
arithmetic shift right, which rounds toward minus infinity. ``rnd(a, k)`` is
``(a + 2^(k-1)) >> k``, rounding half up. ``conj`` negates q. Phases are in
units of 2^-8 turn for the code and 2^-16 turn in the engine, and wrap.

Phase code
----------

Pulse n of a dwell (n = 0 for the first) is transmitted with phase
``phi(n)`` in units of 2^-8 turn, where ``phi(0) = 0`` and

    phi(n) = phi(n-1) + d(n) mod 256,   d(n) = 2 N n^2 mod 256

with N from register ``CODE``. This is the SZ(N/64) code. The phasor of a phase
k is

    W(k) = ( round(32767 cos(2 pi k / 256)), round(32767 sin(2 pi k / 256)) )

with round to the nearest integer, halves away from zero. For each pulse of
each lane the phase-code generator gives two phasors:

- ``p1(n) = W(-phi(n) mod 256)``, the conjugate of the transmit code, which
  coheres the sample to the first trip;
- ``p2(n) = W(d(n))``, which equals ``code(n) conj(code(n-1))`` and re-coheres
  to the second trip. For n = 0 it is W(0) and is not used.

Lane arithmetic
---------------

Sample x of pulse n at gate g (0 to GATES-1) of a lane is processed as below.
Every quantity is exact integer arithmetic. A complex product (a, b)(c, d) has
the components ``ac - bd`` and ``ad + bc``, formed in full width before any
rounding.

1. Cohere to the first trip, scaled by one half::

       s1 = ( rnd(xi p1i - xq p1q, 16), rnd(xi p1q + xq p1i, 16) )

   Both components lie within -23170 to 23170, so s1 fits 16 bits without
   saturation.

2. Trip-1 products. The power term is ``P1 = rnd(s1i^2 + s1q^2, 7)``. For
   n >= 1 the lag term is ``L1 = s1(n) conj(s1(n-1))``, whose components are
   ``s1i(n) s1i(n-1) + s1q(n) s1q(n-1)`` and
   ``s1q(n) s1i(n-1) - s1i(n) s1q(n-1)``, each rounded with ``rnd(., 7)``.
   The lag term goes to the T1 sum when pulse n has parity 0 (it followed the
   short PRT) and to the T2 sum when it has parity 1.

3. Filter, for n >= 2, with the taps c0, c1, c2 of the parity of pulse n::

       y = sat16( rnd(c0 s1(n) + c1 s1(n-1) + c2 s1(n-2), 14) )

   per component, where sat16 clamps to -32768 to 32767.

4. Re-cohere to the second trip, for n >= 2::

       s2 = ( rnd(yi p2i - yq p2q, 16), rnd(yi p2q + yq p2i, 16) )

   Both components lie within -23170 to 23170.

5. Trip-2 bin. The echo at gate g of pulse n, lit by pulse n-1, comes from
   range ``g + G(prev)``, where G(prev) is ``PRT_LONG`` when pulse n has
   parity 1 and ``PRT_SHORT`` when it has parity 0. Its bin is::

       g2 = g + G(prev) - B

   with B from ``TRIP2_BASE``. When g2 lies outside 0 to 255 the trip-2
   contribution of the sample is dropped and counted in
   ``LANE_RANGE_DROPPED``. This is checked only for n >= 2.

6. Trip-2 products, for n >= 2 and g2 in range. The power term is
   ``P2 = rnd(s2i^2 + s2q^2, 7)``. The s2 history of bin g2 holds s2 of the
   last pulse of this dwell that reached bin g2, with its pulse number. When
   that pulse is n-1, the lag term ``L2 = s2(n) conj(s2_hist)`` is formed as
   in step 2 and goes to the T1 sum when pulse n-1 has parity 0 and to the T2
   sum when it has parity 1, because the two echoes were lit by pulses n-2 and
   n-1. In every case s2(n) and n are then written to the history of bin g2.

7. Accumulate into trip-1 bin g and, where step 6 applies, trip-2 bin g2.

Trip-1 power starts at pulse 0 and the trip-1 lag at pulse 1. Trip-2 power
starts at pulse 2, the first with a filled filter, and the trip-2 lag at pulse
3. Only s2 of pulses 2 and later enters the history.

Sums and their limits
---------------------

Each bin and trip has a power word and two lag words of 64 bits.

.. list-table:: Power word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - 31:0
     - power sum, unsigned, saturating at 2^32 - 1
   * - 41:32
     - number of power contributions, saturating at 1023
   * - 51:42
     - number of T1 lag contributions, saturating at 1023
   * - 61:52
     - number of T2 lag contributions, saturating at 1023
   * - 63:62
     - 0

.. list-table:: Lag word
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Content
   * - 63:32
     - real sum, two's complement, saturating at -2^31 and 2^31 - 1
   * - 31:0
     - imaginary sum, saturating likewise

The contribution counts are kept in the power word. A power update adds 1 to
the power count and, when a lag term of the same sample goes to the T1 or T2
sum of the same bin and trip, 1 to that count. A bin that only one PRT parity
reaches (trip 2 with unequal PRTs) therefore keeps its true count, and the
engine normalises by it and marks a lag that has no contribution.

Each power or lag term is at most 4,194,407 (just above 2^22) in magnitude,
because ``|s| <= 23170 sqrt(2)`` and the terms are rounded by 2^7. A dwell of 128
pulses adds at most 2^29, so a full-scale dwell of up to 511 pulses cannot reach
a limit, and a power sum cannot reach its limit within 1023 pulses. A sum that
reaches its limit keeps that value for the rest of the dwell, whatever the sign
of later terms, and the record shows ``sat``.

Memories and frame
------------------

Each lane has four ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros. A bin b has the
two words at addresses ``{b, 0}`` and ``{b, 1}`` of each.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Macro
     - Word 0
     - Word 1
     - Accesses in a frame
   * - ``u_hist``
     - s1 of pulses n-1 and n-2 at gate b: {i(n-1), q(n-1), i(n-2), q(n-2)},
       16 bits each, most significant first
     - s2 history of trip-2 bin b: [63:48] i, [47:32] q, [31] valid,
       [9:0] pulse number, others 0
     - read and write of word 0 for one sample, read and write of word 1 for
       another
   * - ``u_acc_a``
     - trip-1 power word
     - trip-1 lag T1 word
     - power update, and lag update on parity 0
   * - ``u_acc_b``
     - trip-1 lag T2 word
     - trip-2 power word
     - lag update on parity 1, and trip-2 power update
   * - ``u_acc_c``
     - trip-2 lag T1 word
     - trip-2 lag T2 word
     - one lag update, by the parity of pulse n-1

A lane takes at most one sample every 4 cycles. The lane's schedule runs in
frames of 4 cycles, and a sample enters the pipeline at the first frame start
after it arrives. In each frame each macro has a fixed pattern of at most four
accesses. Every update of a word (a read, the add, and the write of the sum)
starts and ends inside one frame of its macro: the read is issued in one cycle,
the read word and the term are registered in the next, and the saturated sum is
written in the cycle after, straight from the adder into the macro's write
data. No update of a word can therefore overlap another update of the same word,
and no bypass is needed. The lane's implementation section gives the cycle of
each access.

The s2 history of bin g2 is read early in the pipeline of a sample and written
some frames later, once s2 has come out of the filter and the re-cohere. The
minimum pulse gap keeps every later read of that bin behind the write. The read
of a pulse's first sample happens at least 64 cycles after the last sample of
the previous pulse arrived, and the history write of that last sample completes
within 60 cycles of its arrival (the lane's pipeline length, at most 15
frames). A sample of the same pulse never reads a bin that an earlier sample of
the pulse wrote, since g2 rises with g.

At the start of every dwell that a lane accumulates, all four macros hold zero.
The clear sweep, which writes zero to all 512 addresses of all four macros in
512 cycles, runs after the core reset, after BIST and after a lane abandons a
dwell. The dump writes zero behind every word that it reads, in all four
macros, so a dumped lane is clear too. The history's valid bit and pulse number
therefore never carry over from an earlier dwell.

Lane control
------------

The distributor gives each lane only clean dwells. It marks pulse 0 of a dwell
(``in_first``), the last pulse (``in_dwell``) and a dwell that it abandons
(``in_abandon``).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Behaviour
   * - CLEAR
     - Clear sweep, 512 cycles. Then IDLE.
   * - IDLE
     - Waits for pulse 0 of a dwell, then ACCUMULATE. Other samples are
       ignored.
   * - ACCUMULATE
     - Processes every sample. After the last sample of the pulse that carries
       the dwell tag has left the pipeline, DUMP. On ``in_abandon``, CLEAR.
   * - DUMP
     - Raises ``dump_req`` and answers grants. After the last grant's words,
       IDLE.
   * - Any but ACCUMULATE
     - A pulse 0 that arrives in CLEAR or DUMP drops its whole dwell: the lane
       ignores samples up to the end of that dwell's last pulse and counts one
       dropped dwell. A pulse 0 in IDLE starts ACCUMULATE.


Lane ports
----------

Every lane port is registered inside the lane, and every lane input and output
is registered again in the spine, so a lane boundary path is one register to
the next across the channel.

.. list-table::
   :header-rows: 1
   :widths: 26 6 6 62

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock and the synchronised core reset, active low, timed
   * - ``in_valid``, ``in_i``, ``in_q``
     - in
     - 1, 16, 16
     - sample
   * - ``in_pulse``, ``in_parity``, ``in_first``, ``in_dwell``
     - in
     - 1 each
     - gate 0, its parity, pulse 0 of a dwell, last pulse of a dwell; the last
       three are read only with ``in_pulse``
   * - ``in_abandon``
     - in
     - 1
     - one-cycle strobe: the dwell in progress is abandoned
   * - ``code1_i``, ``code1_q``, ``code2_i``, ``code2_q``
     - in
     - 16 each
     - p1(n) and p2(n), valid with gate 0 of pulse n, taken by the lane then
   * - ``cfg_gates``
     - in
     - 9
     - GATES
   * - ``cfg_prt_short``, ``cfg_prt_long``, ``cfg_trip2_base``
     - in
     - 11 each
     - G(short), G(long), B
   * - ``cfg_coef0_0`` to ``cfg_coef0_2``, ``cfg_coef1_0`` to ``cfg_coef1_2``
     - in
     - 16 each
     - filter taps for parity 0 and parity 1
   * - ``dump_req``
     - out
     - 1
     - a finished dwell waits for its dump, or is being dumped
   * - ``dump_grant``
     - in
     - 1
     - one-cycle strobe: send the next bin and trip
   * - ``dump_valid``, ``dump_data``
     - out
     - 1, 64
     - dump words
   * - ``stat_clear``
     - in
     - 1
     - clears the lane's counters
   * - ``stat_dwells_dropped``, ``stat_range_dropped``
     - out
     - 16 each
     - the lane's saturating counters
   * - ``bist_start``
     - in
     - 1
     - one-cycle strobe: run the march test on the four macros
   * - ``bist_busy``, ``bist_done``, ``bist_fail``
     - out
     - 1, 1, 4
     - BIST state, and a fail bit for each macro (0 ``u_hist`` to 3
       ``u_acc_c``), valid once ``bist_done`` has risen
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - test control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - the lane's scan chains

Dump
----

A lane with a finished dwell raises ``dump_req``. The engine serves one lane at
a time, in the order given in the interface document, with 512 grants, one for
each bin and trip in the order bin 0 trip 1, bin 0 trip 2, bin 1 trip 1, up to
bin 255 trip 2. For each grant the lane sends three words on ``dump_data`` with
``dump_valid``: the power word, the T1 lag word and the T2 lag word, in that
order, and writes zero behind each. It clears both ``u_hist`` words of the bin
with the trip-2 grant of that bin.

The lane must accept a grant every 3 cycles and sends the words of a grant
within 16 cycles of it. The engine never grants more often than every 3 cycles
and grants the next bin and trip only while the FIFO's free entries exceed the
records already in flight between the lanes and the FIFO (granted but not yet
written). A record that has been read and cleared therefore always finds room,
and a stalled aggregator slows the dump without losing a record. ``dump_req``
falls within 4 cycles of the last grant, and the engine ignores a lane's
request for 16 cycles after its last grant.

Moment engine
-------------

For each bin and trip the engine takes the power word (sum S, counts nP, n1,
n2) and the lag words R1 (T1) and R2 (T2). It runs three CORDIC operations,
one for each word: (R1i, R1q), (R2i, R2q) and (S, 0).

Normaliser
~~~~~~~~~~

The input pair (x, y) is signed and up to 33 bits wide. Let M = max(|x|, |y|).
For M > 0, let ``b`` be the bit length of M (``floor(log2 M) + 1``) and
``s = b - 18``. The normalised pair is ``(x >> s, y >> s)`` when s > 0 and
``(x << -s, y << -s)`` when s <= 0, so the larger magnitude lies in
2^17 to 2^18 - 1 (or is exactly 2^17 after the shift of a negative value). For
M = 0 the operation is marked zero and its results are not used.

CORDIC
~~~~~~

The CORDIC runs in vectoring mode on X and Y of 21 bits and the angle Z of
16 bits in units of 2^-16 turn, all wrapping two's complement. It has
``CORDIC_STAGES`` (6 to 16, default 12) unrolled stages, and an operation takes
``ceil(12 / CORDIC_STAGES)`` passes, so it runs
``I = CORDIC_STAGES * ceil(12 / CORDIC_STAGES)`` iterations.

- Start: if x < 0, ``X = -x, Y = -y, Z = 32768``; else ``X = x, Y = y, Z = 0``.
- Iteration i (0 to I-1): if Y >= 0, ``X = X + (Y >> i)``,
  ``Y = Y - (X >> i)``, ``Z = Z + A[i]``; else ``X = X - (Y >> i)``,
  ``Y = Y + (X >> i)``, ``Z = Z - A[i]``, all from the values before the
  iteration.
- ``A[i] = round(2^16 atan(2^-i) / (2 pi))``: 8192, 4836, 2555, 1297, 651,
  326, 163, 81, 41, 20, 10, 5, 3, 1, 1, and 0 from i = 15 on.

The results are the phase ``Z``, read as a signed 16-bit value, and the
magnitude ``X``, which is about 1.6468 times the normalised magnitude.

Logarithm
~~~~~~~~~

``lg(v)`` is a base-2 logarithm with 12 fractional bits, for an unsigned v > 0.
Let e be the bit length of v less one, and f the 10 bits that follow the
leading one (zeros beyond the end of v). With ``j = f >> 5`` and
``r = f & 31``::

    lg(v) = 4096 e + T[j] + (((T[j+1] - T[j]) r) >> 5)

with ``T[k] = round(4096 log2(1 + k/32))``: 0, 182, 358, 530, 696, 858, 1016,
1169, 1319, 1465, 1607, 1746, 1882, 2015, 2145, 2272, 2396, 2518, 2637, 2754,
2869, 2982, 3092, 3200, 3307, 3412, 3514, 3615, 3715, 3812, 3908, 4003, 4096.

The log magnitude of an operation is ``lm = lg(X) + 4096 s - 2948``, where
2948 is ``round(4096 log2 1.6467602)``, the CORDIC gain, for every I of 12 or
more. ``lm`` is signed.

Moments
~~~~~~~

Let ``D = lm(S) - lg(nP)``, the log mean power.

- ``power_invalid`` when nP = 0 or S = 0. Otherwise
  ``power = clamp(rnd(24660 D, 20), 0, 4095)``, in units of 1/32 dB, since
  24660 / 2^20 is 10 log10(2) 32 / 4096 within 16 ppm. The power in dB of the
  mean |s|^2 is ``power / 32 + 21.07``, since each term was rounded by 2^7.
- ``velocity_invalid`` when n1 = 0, n2 = 0, R1 = 0 or R2 = 0. Otherwise, with
  the phases z1 of R1 and z2 of R2 and m from ``STAGGER``::

      d   = (z2 - z1) wrapped to -32768 .. 32767
      k   = (m d - z1 + 32768) >> 16
      phi = z1 + 65536 k
      velocity = (phi + 8) >> 4

  With T1 = m u and T2 = (m+1) u, the lag phases are m theta and (m+1) theta
  for the phase change theta over u, so their difference d is theta, and k
  chooses the fold of z1 nearest m d. ``velocity`` is the unfolded T1 phase in
  units of 2^-12 turn, within plus or minus (m + 1) / 2 turn. The radial
  velocity is ``-lambda velocity / (2^12 2 T1)``, in the sign convention that
  a receding target has a negative lag phase.
- ``width_invalid`` when power is invalid, n1 = 0 or R1 = 0. Otherwise
  ``W = D - (lm(R1) - lg(n1))`` clamped below at 0, and
  ``width = min(isqrt(4 W), 2047)``, where isqrt is the integer square root,
  rounded down. For a Gaussian spectrum |R(T1)| / S = exp(-8 (pi sigma T1 /
  lambda)^2), so sigma is ``lambda sqrt(ln(2) W / 4096) / (2 sqrt(2) pi T1)``,
  and width / 128 is ``sqrt(W / 4096)``.
- ``sat`` when S = 2^32 - 1, or any component of R1 or R2 is -2^31 or
  2^31 - 1.
- ``count`` is nP.

The engine issues one CORDIC operation a cycle and so formats one record every
3 cycles with 12 to 16 stages, and every 7 cycles with 6 to 11. A full dump
takes about 6,200 cycles from the last sample with 12 stages and about 14,450
cycles with 6, both inside the 48,000-cycle gap.

Distributor and phase-code generator
------------------------------------

The input stage registers the four streams at the west edge and carries each
sample through the west channel in two beats, I with the tags and then Q. The
distributor rebuilds the samples and keeps for each stream the state of the
rules S1 to S4 of the interface document. It forwards a sample to its lane only
while the stream is synchronised.

The phase-code generator keeps each lane's pulse number n and phase phi(n),
which restart at pulse 0 of every dwell, and gives p1(n) and p2(n) with gate 0
of each pulse. One shared sine table of 65 entries (a quarter wave) serves all
four lanes, because a lane needs new phasors at most once every 64 cycles.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Cells, estimate
     - Macros
   * - ``ppp_lane``
     - 16,000
     - 4 x 512x64 single-port
   * - ``jinjar_ppp``
     - 13,000
     - 2 x 512x32 two-port, 4 lanes

``CORDIC_STAGES`` is set after the first synthesis to bring the placed total of
four lanes and the top nearest 77,000 cells.

Floorplan
---------

The die is a rectangle 1.3 times as wide as it is tall. The four lanes stand
two by two about a north to south spine: ``u_lane0`` (NW) is R0, ``u_lane2``
(NE) is mirrored about the spine (MY), and the south pair are the north pair
mirrored about the centre line (``u_lane1`` MX, ``u_lane3`` R180). Every lane
has its ports on its spine edge near the centre line, so the four port regions
meet at the centre of the die beside the hub. The channels between the north
and south lanes are at most 40 um wide. The beamformer inputs are on the west
edge, the record port on the east edge, clocks, resets and the register port
on the north edge at the spine, and the test ports on the south edge.

A lane's utilisation is 52%, counted as standard cells (decap and spares
included, filler excluded) plus the four macros, over the lane's core. Inside a
lane the macros form a column on the outer edge in two facing pairs, with the
read capture flops and accumulate slices in the channel between each pair. The
two FIFO macros are turned by 90 degrees and stand north and south of the hub,
with their pins facing west into the open spine.

The lane's core follows from its measured cell area, and the die from the lane.

Die outline
~~~~~~~~~~~

The areas below are measured on the routed databases of the frozen RTL
(lane-route-7 and top-drt-1), without filler cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Area (um\ :sup:`2`)
     - ``ppp_lane``
     - ``jinjar_ppp``, own cells
   * - Logic and repair cells
     - 438,989
     - 573,993
   * - Spare cells
     - 8,996
     - 15,682
   * - Antenna diodes
     - 1,399
     - 9,047
   * - Decap
     - 13,084
     - 18,046
   * - Standard cells in all
     - 462,468
     - 616,768
   * - Macros
     - 600,410 (4 x 784.48 x 191.34)
     - 2 FIFO SRAMs and 4 lanes

A lane's core at 52% utilisation is therefore
(462,468 + 600,410) / 0.52 = 2,043,994 um\ :sup:`2`. The core keeps 4.80 um
on the east and west sides and 3.78 um on the north and south sides, so a lane
of width w and height h has a core of (w - 9.60) x (h - 7.56). The die is made
of a west margin of 60 um, two lanes, the spine and an east margin of 50 um
across, and a south margin, two lanes, a 40 um channel and a north margin of
40 um up, so with a spine of 500 um the 1.3 : 1 aspect gives
w = 1.3 h - 227 um. Solving both for the core area and rounding the core up to
whole sites (0.48 um) and rows (3.78 um) gives:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Outline
     - Width (um)
     - Height (um)
   * - Lane core
     - 1521.12
     - 1345.68
   * - Lane
     - 1530.72
     - 1353.24
   * - Die, 1.3 times as wide as tall (spine 502.98 um after rounding)
     - 3674.42
     - 2826.48

Both outlines are set in the flow's settings. The lane's width is 3189
tracks of 0.48 um and its height 3222 tracks of 0.42 um, so its mirrored
copies keep their pins on the top's tracks.

Clocks
------

``clk`` enters at the north edge of the spine, and a trunk runs down the spine
to the centre, where one balanced branch drives the four lane clock pins. The
insertion delay to every flop and macro clock pin, through the hierarchy, is at
most 5.1 ns, and the skew between them within 0.7 ns, so that the block matches
the beamformer and the aggregator on the shared tree. The plan is about 1.5 ns
from the clock port to a lane's clock pin and at most 2.5 ns inside a lane.
Macro clock pins lead the registers by about 0.4 ns, which gives the read data
more time and covers the macros' input hold of 0.85 to 1.05 ns at the slow
corner. ``reg_clk`` has its own small tree in the register block. A path
between ``clk`` and ``reg_clk`` is bounded by a maximum delay of one ``clk``
period and is safe through the handshake, which holds the data stable while
the qualifying level crosses.

Power
-----

Both rails enter at five TopMetal2 taps each on the north and on the south
edge. The top grid therefore runs north to south: TopMetal2 straps from the
north to the south margin over the lanes' TopMetal1 straps, and TopMetal1
collector bars in the north and south margins that join each tap to every
strap of its rail. A lane's grid is Metal1 rails, Metal5 straps across the
macros' Metal4 supply pins, and TopMetal1 straps, which are the lane's supply
pins. The static IR-drop limit of 2% at 1.25 times the peak-workload power is
1.6% at the workload power, which is shared as 0.6% in a lane and 1.0% at the
top, since the drops of the two levels add.

Decap is at least 3% of the standard-cell area in each lane and at the top,
placed before detailed routing. Spare-cell groups make up 2% of the cell area,
with their inputs tied, and every flop lies within 150 um of one.

Test
----

Every flop is on a scan chain of at most 400 flops. A chain stays in one clock
domain and one level, and the lanes' chains go straight to top-level scan
ports: chains 8L to 8L+7 are lane L's, 32 to 43 the top's ``clk`` domain and
44 the ``reg_clk`` domain. ``test_mode`` bypasses the reset synchronisers, so
that scan controls every reset from the pins, and enables the clock gate.

Memory BIST runs a March C- test with both solid backgrounds over all 18
macros at 120 MHz through their BIST ports: every lane's four macros in
parallel, and both FIFO macros. It is started from the register port while
``CTRL.ENABLE`` is 0 and no dump is pending, and its pass and fail bits are
read back there. The lanes run their clear sweep after BIST.
