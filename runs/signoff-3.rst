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

Top
---

The first run of top-signoff-2 found the ECO stages' own faults: the placed
lane's LEF on disk had been rewritten with wider obstructions by an abandoned
rebuild (``macros``: 6 differences from the LEF the layout was made with),
and the grid ECO's empty special wires had cost the GDS its collector bars
(``lvs``: 528 shapes missing, VDD and VSS in three pieces each). Both were
fixed and the run was made again. Its verdict is SIGNOFF FAIL, with 25
checks passed::

    PASS  slack        60 of 60 items passed
    PASS  clocks       24 of 24 items passed
    PASS  ir           2 of 2 items passed
    OPEN  electrical   13 of 28 items passed
    OPEN  rtl          6 of 7 items passed
    OPEN  lvs          10 of 11 items passed
            fail macro/ppp_lane: 4 faults at the macro's edge: a wire touches its inner Metal2 at (61.92, 2132.13), a wire touches its inner Metal4 at (60.96, 1785.42), ...
    FAIL  drc          3 of 5 items passed, 3178 s
            fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1813.44, 1394.82) in jinjar_ppp
            fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 2000.00) in jinjar_ppp
    OPEN  levels       0 of 1 items passed
    SIGNOFF FAIL jinjar_ppp (not signed off): 25 passed; failed: drc; open: rtl, lvs, electrical, levels

The main decks (front end, back end, wells) found no marker. The density
deck took 34 minutes; its two misses were not on the pending list, so the
run fails, and they have a pending row now. Their cause was not traced. The
fill step gives GatPoly only as the bar beside each Activ square (8.6% of a
tile, record "Density fill of both levels"), and the Metal2 window lies over
``u_lane0``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-signoff-1
     - top-signoff-2
   * - Setup WNS, slow
     - -0.456 ns (4 endpoints)
     - +0.104 ns
   * - Hold WNS
     - -0.778 ns (slow), -0.336 ns (fast)
     - +0.024 ns
   * - Port skew
     - not read
     - 0.133 ns
   * - Nets over the antenna ratio
     - 1
     - 0
   * - Static IR drop, VDD and VSS
     - 2.22%, not read
     - 0.529%, 0.469% (limit 1.0%)
   * - Power at the workload, typical
     - not read
     - 217.8 mW
   * - Slew and capacitance misses at slow
     - 35 and 66
     - 7 and 29
   * - LVS
     - 2 faults at the lanes' edge
     - 4 faults at the lanes' edge
   * - DRC
     - not finished
     - main decks clean; GFil.g and one M2Fil.h window

The electrical misses are the FIFO macros' pins (slew limit 0.595 ns at slow
on ``A_ADDR`` and ``A_DIN``, capacitance limit 64 fF on ``B_DOUT``) and the
capture flops beside them. The LVS faults are top wires in the 4.8 um band
between a lane's core and its outer edge, which the placed lane's LEF leaves
open. The combined IR check of the project (lane and top at 1.25 times the
workload power) reads 0.749% on VDD and 0.700% on VSS against 2%, from the
top's IR figures of the same layout in a separate ``--only ir,power`` run.

Own checks
----------

On the final netlists and sign-off's parasitics of both levels: checklist
PASS (20 of 20, lane decap 3.34%, lane utilisation 53.8%), scan shift PASS
(45 chains), four-state PASS (36 outputs), flat timing FAIL (setup -0.393 ns
in ``func``, -0.906 ns in ``shift`` on the recovery of lane registers fed by
the top's reset synchroniser, hold -0.079 ns at fast), flat clocks FAIL
(insertion up to 5.264 ns, skew 2.256 ns at slow). The flat-timing check left
4,358 unloaded drivers out, and found no loaded driver unannotated.
