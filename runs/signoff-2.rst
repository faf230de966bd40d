Sign-off of both levels, first full pass
========================================

The lane was judged first (lane-signoff-2), on ``6_final.odb`` and the filled
``6_final.gds`` of lane-route-7, then the top (top-signoff-1) on its own
routed database of top-drt-1, the lane's views written from lane-route-7 and
the merged, filled GDS. Neither level has its post-route repair, because the
routed ECO stage did not serve (Jinjar-PPP physical design, section Top level,
Open items). Both runs used ``-j 6`` or ``-j 8`` and ``--record``.

Lane
----

The verdict is SIGNOFF OPEN, with 22 checks passed and every miss on the
pending list::

    OPEN  routing      4 of 6 items passed
            fail shorts: 2 shorts: VDD to bist_addr[2] on Metal5 at 557.960 634.920 um, VSS to bist_addr[2] on Metal5 at 681.080 624.920 um
    OPEN  lvs          9 of 10 items passed
    OPEN  clocks       9 of 15 items passed
            fail port_skew/func/slow_1p08V_125C/clk: 0.9362 ns (at most 0.5), u_bist/count[1]$_DFFE_PN0P_/CLK at 3.048, mean 2.111; 156 of 584 port registers over
    OPEN  drc          3 of 4 items passed
            fail rule/NW.b: 21 of '5.1.NW.b : Min. NWell space or notch (same net)'
    OPEN  slack        46 of 63 items passed
            fail setup/func/slow_1p08V_125C: -0.73881 ns (at least 0), u_bist/expected[1]$_DFF_PN0_/Q to u_bist/fail[1]$_DFFE_PN0P_/D; 8 of 5018 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.50084 ns (at least 0), u_bist/read_pending[1]$_DFF_PN0_/Q to u_c_access/zero$_DFF_PN0_/SCD; 190 of 5018 endpoints miss
    SIGNOFF OPEN ppp_lane (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-1 (58f2022)
     - lane-signoff-2
   * - Verdict
     - FAIL, 8 checks failing
     - OPEN, 6 checks open
   * - Setup WNS, slow
     - -1.040 ns (3 endpoints)
     - -0.739 ns (8 endpoints)
   * - Hold WNS, fast
     - -0.046 ns (15 endpoints)
     - -0.501 ns (190 endpoints)
   * - Router markers, shorts
     - 1,297, 44 shorts
     - 2 Metal5 shorts
   * - LVS shorts
     - 12
     - 1
   * - DRC markers
     - 217
     - 21 (NW.b)
   * - Nets over the antenna ratio
     - 127
     - 0
   * - Port skew at slow
     - 0.636 ns
     - 0.936 ns
   * - Register clock skew at slow
     - not read
     - 1.445 ns
   * - Power at the workload, typical
     - 45.7 mW
     - 45.7 mW
   * - Static IR drop
     - 0.09%
     - 0.095% (limit 0.6%)

The hold misses are the price of moving hold repair out of global routing:
the ECO stage that should repair them after detailed routing did not run to
its end. The 21 NW.b markers are NWell notches at the filler gaps that the
final stage opens for the Activ fill. In lane-signoff-1, without the gaps, the
deck found no NWell marker. Gate-level simulation (20 runs on the synthesised
and the final netlist, the BIST run among them), equivalence, the RTL
comparison, crossings, coverage (100% of lines and branches) and IR drop
passed. The scan shift simulation of the project's own checks passes on all
eight chains of the final netlist.

Top
---

The first top run (top-signoff-0, on ``07ab074``'s configuration) failed the
gate-level bench on every run of the synthesised netlist::

    fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 3107000 ns cycle 373: register port: rp_ack does not fall after rp_req

A trace of the handshake showed its one-hot state two-hot for one cycle when
``rp_req`` fell: some flops took the new value at the same ``reg_clk`` edge
and others the old one. A bounded proof of the synthesised handshake against
its RTL (yosys ``sat -seq 12`` from reset) found no difference, so the race
was the testbench's, which changed ``rp_req`` at the edge itself. The host now
drives the register port 1 ns after the edge, and the synthesised netlist
passes all ten runs.

The final netlist then failed on records of the south FIFO and on the FIFO
BIST, and ``equiv`` reported its four clock pins as different from the
synthesised netlist. The clock tree stage had hung the south FIFO's clock
buffers on a tree net below the engine's clock gate, because it chose tap
nets by arrival alone. The stage now leaves gated nets out, and a scripted
ECO (``top_eco_fifo_clock.tcl``) moved the two buffers of the routed top to
``clknet_leaf_338_clk_regs`` and ``clknet_6_16_0_clk_regs`` and routed the
three touched clock nets alone, with no marker left, in 9.5 minutes.

The run on that database (top-signoff-1) was made with ``--record``; ``drc``,
``lvs``, ``power``, ``ir`` and ``levels`` stopped because the lane's
``report.json`` was missing at that moment: a sign-off process of the lane,
left over from a stopped top run, was rewriting its folder. They were made
again with ``--only`` into their own folder (top-signoff-1b).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-1
   * - Gate-level bench, synthesised and final netlists
     - 20 of 20 runs, BIST of both FIFO macros included
   * - Setup WNS, slow
     - -0.456 ns (4 endpoints, ``bf3_q[3]`` into the input stage)
   * - Hold WNS
     - -0.778 ns at slow, -0.336 ns at fast (33 endpoints into the south
       FIFO's ``A_DIN``, whose clock the ECO moved)
   * - Port skew, register skew at the top's registers
     - 0.142 ns, 0.774 ns (lanes by their views)
   * - Coverage, lines and branches
     - 96.6%, 93.5%
   * - Mutants
     - 86.7% of all, 80% of control
   * - Router markers
     - 0
   * - Nets over the antenna ratio
     - 1 (213.9 against 200)

The decks run (top-signoff-1b) gave::

    PASS  power        4 of 4 items passed, 480 s
    FAIL  ir           1 of 2 items passed, 984 s
            fail drop/VDD: 2.2196 % (at most 1), 26.6 mV at clkbuf_6_45_0_clk_regs (1735.92, 2309.07)
    FAIL  lvs          10 of 12 items passed, 1264 s
            fail macro/ppp_lane: 2 faults at the macro's edge: a wire touches its inner Metal3 at (61.68, 1653.96), a wire touches its inner Metal4 at (61.44, 1122.87)
            error inside/ppp_lane: nothing shows that this macro is clean

The spine's grid has only Metal1 rails and TopMetal1 straps on the lane's
pitch, under logic at high density, so the top's drop on VDD is 2.2% against
its share of 1.0%. The DRC with the density deck was still running after 18
minutes when this record was written (the density deck had reached M1Fil.k),
so the top's DRC and density figures were not read. The project's combined IR
check needs that run's report and was not run.

Flat timing and clocks
----------------------

The project's own flat timing (both final netlists, the lane's parasitics read
for each of the four lanes) gives setup -1.086 ns at slow in ``func`` and
``bist``, hold -0.778 ns at slow and -0.501 ns at fast. It also fails each
session on 4,358 drivers without parasitics, which are outputs without wire
(spare cells, dummy clock loads, unread input bits). Flat insertion reaches
5.512 ns at ``u_lane2/u_a_access/word[38]`` against 5.1 ns, and the flat skew
is 2.507 ns at slow and 1.330 ns at fast, against 0.7 ns. The lane's late
registers south of its macro column (record "Lane routing round the macro
column") are the largest part of both. The scan shift simulation passes on
all 45 chains of the final netlists, the four-state run finds no control
output unknown after reset, and the checklist fails only on the lane's decap
(2.97% of the logic cells after repair, against 3%).

