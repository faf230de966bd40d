Sign-off of both levels, second pass
====================================

The lane was routed again from its decap stage with a decap share of 3.4%
(lane-route-8) and repaired by the routed ECO stage (lane-eco-1). The top
kept its routed database of top-drt-1 and the FIFO clock ECO, and was
repaired by the routed ECO stage and the grid ECO (top-eco-1). Both runs used
``--record``, the lane ``-j 6`` and the top ``-j 10``.

Lane
----

The verdict is SIGNOFF OPEN, with 25 checks passed and three open::

    OPEN  slack        58 of 63 items passed
            fail setup/func/slow_1p08V_125C: -0.29849 ns (at least 0), u_schedule/term_b_high[0]$_SDFF_PP1_/Q to u_acc_a/u_macro/A_DIN[37]; 2 of 5018 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.078488 ns (at least 0), u_a_access/word[50]$_DFF_P_/Q to u_acc_a/u_macro/A_DIN[50]; 4 of 5018 endpoints miss
    OPEN  clocks       11 of 15 items passed
            fail port_skew/func/slow_1p08V_125C/clk: 0.77695 ns (at most 0.5), u_bist/count[1]$_DFFE_PN0P_/CLK at 2.789, mean 2.012; 97 of 584 port registers over
    OPEN  electrical   13 of 28 items passed
            fail slew/func/slow_1p08V_125C: 13 pins over; worst u_dump/_1062_/B_N 4.726 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 16 pins over; worst u_hist_access/addr[6]$_DFFE_PN0P_/Q 353.9 fF (at most 300)
    SIGNOFF OPEN ppp_lane (not signed off): 25 passed; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-signoff-2
     - lane-signoff-3
   * - Verdict
     - OPEN, 6 checks open
     - OPEN, 3 checks open
   * - Setup WNS, slow
     - -0.739 ns (8 endpoints)
     - -0.298 ns (2 endpoints)
   * - Hold WNS, fast
     - -0.501 ns (190 endpoints)
     - -0.078 ns (4 endpoints)
   * - Removal at fast, output hold
     - -0.158 ns (40), -0.030 ns (6)
     - met
   * - Router shorts, LVS, DRC markers
     - 2, 1 short, 21 (NW.b)
     - 0, clean, 0
   * - Port skew at slow
     - 0.936 ns (156 of 584 over)
     - 0.777 ns (97 of 584 over)
   * - Register clock skew at slow
     - 1.445 ns
     - 1.201 ns
   * - Slew and capacitance misses at slow
     - 19 and 11
     - 13 and 16
   * - Decap (own checklist)
     - 2.97%
     - 3.34%
   * - Utilisation (own checklist)
     - 53.6%
     - 53.8%
   * - Static IR drop, VDD and VSS
     - 0.095%
     - 0.071% and 0.092% (limit 0.6%)
   * - Power at the workload, typical
     - 45.7 mW
     - 45.73 mW

The remaining setup and hold misses lie on paths into the data pins of
``u_acc_a``. The hold repair, in its session with only the fast corner, put
delay cells on paths into the macros' data pins that are critical at the slow
corner (five ``sg13g2_dlygate4sd3_1`` on the worst setup path), and a second
pass of the ECO crashed the resizer (record "Routed ECO and post-route
timing"). The slew misses at slow are a long net in ``u_dump`` and the data
and address pins of ``u_acc_c``, whose limit is 0.6 ns. Gate-level simulation
(20 runs, BIST among them), equivalence, the RTL comparison, crossings,
coverage, mutants, DRC, LVS, antennas and IR drop passed.
