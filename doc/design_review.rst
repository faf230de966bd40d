Design review
=============

The plan of Jinjar-PPP was reviewed against the requirements before design work
started, by reviewers who had no part in it, and again by a second reading of
the plan. Each finding below gives the case that failed, its severity, the fix
that the specification now carries, and the testbench run or flow run that
covers it. Runs are named as in the verification plan (``test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The s2 history was kept by gate, so with PRTs of 200 and 250 gates the
       trip-2 lag paired range 290 with range 240, and the lag went by the
       parity of pulse n instead of n-1.
     - serious
     - s2 history kept by trip-2 bin with its pulse number. The trip-2 lag
       goes by the parity of pulse n-1.
     - ``test=staggered`` (trip-2 target at a known velocity, every record
       against the model); model self-test of the second-trip target
   * - DR-2
     - 16-bit s1 and 32-bit sums saturated a 32-pulse dwell 12 dB below full
       scale and moved a 20 degree lag phase to 34 degrees. A cohered sample
       of (30000, 30000) overflowed the history field.
     - serious
     - s1 and s2 scaled by one half, every term rounded by 2^7, at most
       2^30 from a 128-pulse dwell, saturation flagged in the record.
     - ``test=saturation`` (full-scale 128-pulse dwell without ``sat``,
       overdriven 600-pulse dwell with it)
   * - DR-3
     - The trip-2 lag at the third pulse used s2 of the second pulse, whose
       filter held the previous dwell's sample, so one unfiltered first-trip
       product outweighed the whole trip-2 lag sum.
     - serious
     - Trip-2 power starts at pulse 2 and the trip-2 lag at pulse 3. The
       history holds s2 of pulses 2 and later only.
     - ``test=staggered`` (previous dwell with a first trip 30 dB above the
       second)
   * - DR-4
     - Stopping the dump at FIFO full lost about 8 records that were read and
       cleared but still in flight.
     - serious
     - Credit-based dump: a grant only while the FIFO's free entries exceed
       the records in flight.
     - ``test=throttle`` (``rec_ready`` one cycle in 8, long stalls, every
       record checked)
   * - DR-5
     - A dwell that started before its lane's dump had finished added onto
       the old sums, without a flag.
     - serious
     - The lane drops and counts that dwell and accumulates again from the
       next one.
     - ``test=throttle`` (stalled aggregator across a dwell boundary,
       ``LANE_DWELLS_DROPPED`` and the next dwell checked)
   * - DR-6
     - With ``reg_rst_n`` alone asserted, a request went straight into the
       running core. A short core reset after a read made the core serve the
       read again, one transfer behind.
     - serious
     - Handshake controller in ``reg_clk``, reset by ``reg_rst_n`` only,
       owning ``rp_ack`` and the read data. The core serves a request only
       after it has seen it low, and an interrupted transfer is raised again
       once.
     - ``test=resets`` (each reset alone at each handshake step, an access in
       the first cycle after each reset)
   * - DR-7
     - A core reset in mid-dwell restarted the pulse and code counts while
       the beamformer was at pulse k, and the partial dwell was dumped.
     - serious
     - After reset, BIST or a tag error the stream is unsynchronised until the
       first pulse after a dwell tag.
     - ``test=resets`` (core reset with traffic running, next full dwell
       checked, nothing from the broken one)
   * - DR-8
     - With 1-gate pulses 4 cycles apart the s2 history was read before the
       previous pulse had written it.
     - serious
     - Minimum pulse gap of 64 cycles after the last sample of the previous
       pulse, checked by the distributor as a tag error.
     - ``test=short_pulses`` (at the gap and one frame below it)
   * - DR-9
     - Two turned FIFO macros side by side left a 40 to 60 um channel for 752
       pins.
     - serious
     - One FIFO macro north of the hub and one south, pins facing the open
       spine, read data captured at the pins.
     - top floorplan and global route, no overflow around the FIFO
   * - DR-10
     - The read margins were overstated (1.0 ns for a lane macro and 0.85 ns
       for the FIFO with the scan flop's setup), and the macros' input hold
       of 0.85 to 1.05 ns would need hold buffers on about 300 pins a lane.
     - minor
     - Macro clock pins lead the registers by about 0.4 ns, and read data is
       captured at the pins.
     - placed and routed timing at both corners, macro lead from the skew
       script
   * - DR-11
     - The grid ran against the preferred directions of TopMetal1 and
       TopMetal2, which pdngen does not draw.
     - minor
     - The grid script draws the straps and collector bars as special wires
       and lets pdngen add the vias.
     - top grid, IR drop, floorplan check of strap direction and count
   * - DR-12
     - The ``cells`` setting was read as the size bar.
     - not a fault
     - The setting is twice the estimate, and the size check allows 1.5 times
       the setting. Cells are counted without ABC's buffers.
     - sign-off size check

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - After a tag error the abandoned dwell's sums stayed in the macros and
       the next dwell added to them (2.1 dB high for 40 of 64 pulses).
     - serious
     - A lane that abandons a dwell runs the 512-cycle clear sweep and issues
       no records for it.
     - ``test=tag_errors``
   * - R2-2
     - Trip-2 bins reached by one PRT parity only got half the power
       contributions and no lag product, yet reported a full-scale power and a
       velocity.
     - serious
     - Contribution counts in the power word. Power and width are normalised
       by them, and a lag without contribution marks the velocity invalid.
     - ``test=single_parity``; model self-test with G(short) = 500,
       G(long) = 540, B = 500
   * - R2-3
     - One dropped early sample shifted the following gates by one bin, or
       left a stale s1 history entry that put a wrong-interval product into
       a lag sum.
     - serious
     - Every sample or pulse that the distributor drops in a dwell is a tag
       error, so the lane abandons the dwell.
     - ``test=tag_errors``
   * - R2-4
     - ``reg_rst_n`` asserted between the core's two edges of a write let a
       host reset change address and data under the core.
     - serious
     - Address, write flag and data are held in ``reg_clk`` flops without
       reset from the start of a transfer until the core has seen the request
       low.
     - ``test=resets``; unit test of the handshake controller
   * - R2-5
     - A core reset shorter than a ``reg_clk`` period was never sampled in
       ``reg_clk``, so the controller and the restarted core waited for each
       other for ever.
     - serious
     - The core reset is captured asynchronously in the ``reg_clk`` domain and
       released two ``reg_clk`` edges after ``rst_n`` rises.
     - ``test=resets``; unit test of the handshake controller
