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

TOP_RECORD
