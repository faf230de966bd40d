Density fill of both levels
===========================

The fill step (``flow/scripts/fill.py``, rules in ``fill.mk``) reads a level's
unfilled stream and writes a copy with fill shapes in the level's top cell, on
datatype 22 of each layer, which the kit's density deck counts together with
the drawn shapes. The lane gets Activ, GatPoly, Metal1 to Metal5 and TopMetal1
fill. The top gets TopMetal2 fill as well.

Every existing shape is kept out, grown by the kit's filler spacing for that
layer (MFil.c, TM1Fil.c and TM2Fil.c for the metals, AFil.c, AFil.c1 and
AFil.d for Activ, GFil.d and GFil.e for GatPoly). Activ and GatPoly fill stay
off every cell outline. A macro (the lane SRAMs, and at the top the FIFO SRAMs
and the four lanes) is kept out whole on each layer it holds, grown by the
largest spacing of that layer, so Metal5 fill may cross the lane SRAMs and
TopMetal2 fill may cross the lanes.

.. list-table:: Fill patterns
   :header-rows: 1

   * - Layers
     - Shape (um)
     - Space (um)
     - Pattern density
   * - Activ and GatPoly
     - tile of a 5.0 x 5.0 Activ square and a 0.8 x 5.0 GatPoly bar, pitch 8.0 x 5.8
     - 1.1 between square and bar
     - 53.9 % Activ, 8.6 % GatPoly
   * - Activ, second pass
     - 1.6 x 1.6
     - 0.6
     - 53 %
   * - Metal1 to Metal5
     - 3.0 x 3.0, then 1.6 x 1.6, then 1.0 x 1.0
     - 1.0, 0.6, 0.42
     - 56 %, 53 %, 50 %
   * - TopMetal1, TopMetal2
     - 5.0 x 10.0, then 5.0 x 5.0
     - 3.0
     - 48 %, 39 %

Metal and Activ fill lie on one grid anchored at the die corner. Top metal
fill is aligned to each free strip instead, because on a fixed 8 um grid most
gaps between the TopMetal2 straps of the top stayed empty (5.2 % fill against
11.6 %). Two runs on the same input gave identical files.

Lane
----

The input was the routed lane stream of commit ``aa638dc``. Densities are from
the kit's density deck (global) and from 800 x 800 um windows at a 400 um step
(local).

.. list-table:: Lane density (%)
   :header-rows: 1

   * - Layer
     - Global before
     - Global after
     - Local after, min
     - Local after, max
     - Limits, global
   * - Activ
     - 32.91
     - 33.36
     - 32.69
     - 35.99
     - 35 to 55
   * - GatPoly
     - 25.12
     - 25.12
     - 20.41
     - 26.05
     - 15 or more
   * - Metal1
     - 25.95
     - 36.63
     - 36.00
     - 37.65
     - 35 to 60
   * - Metal2
     - 16.64
     - 35.49
     - 28.61
     - 39.54
     - 35 to 60
   * - Metal3
     - 19.34
     - 37.29
     - 32.09
     - 41.31
     - 35 to 60
   * - Metal4
     - 16.19
     - 46.69
     - 42.33
     - 47.81
     - 35 to 60
   * - Metal5
     - 8.31
     - 49.16
     - 47.48
     - 50.31
     - 35 to 60
   * - TopMetal1
     - 11.70
     - 41.91
     - 41.82
     - 42.36
     - 25 to 70

Before the fill the deck flagged AFil.g, M1.j to M5.j, TM1.c, TM2.c and 32
local windows (M1Fil.h to M5Fil.h). After it only AFil.g and TM2.c remain,
and TopMetal2 is filled at the top. The fill run took 135 to 176 s and
0.88 GB with 4 threads on a loaded machine, the density deck 349 s.

Top
---

No routed top existed, so a stand-in was streamed from the top's database
after decap and spare placement, with filler cells placed as in the final
stage, the FIFO SRAMs and the filled lane. It has every cell and the power
grid but no signal wires. The streamer needed ``GDS_ALLOW_EMPTY`` for the
empty bit-cell kit cells of both SRAM types.

.. list-table:: Top stand-in, global density (%)
   :header-rows: 1

   * - Layer
     - Before top fill
     - After
     - Limits
   * - Activ
     - 32.42
     - 33.80
     - 35 to 55
   * - GatPoly
     - 24.10
     - 24.28
     - 15 or more
   * - Metal1
     - 33.57
     - 36.98
     - 35 to 60
   * - Metal2
     - 29.45
     - 38.38
     - 35 to 60
   * - Metal3
     - 31.02
     - 39.97
     - 35 to 60
   * - Metal4
     - 38.54
     - 47.47
     - 35 to 60
   * - Metal5
     - 39.23
     - 49.70
     - 35 to 60
   * - TopMetal1
     - 36.97
     - 41.57
     - 25 to 70
   * - TopMetal2
     - 21.63
     - 33.26
     - 25 to 70

The deck passed every rule on the filled stand-in except one::

    AFil.g: Min. global Activ density [%]: 35.00
    Activ      Density % = 33.80%  [Min = 35.00%,  Max = 55.00%]

No local window failed. The fill run took 362 s and 0.95 GB, the density deck
1,403 s.

Activ density
-------------

The Activ shortfall cannot be closed by fill. Cell outlines cover 96.8 % of
the lane, and fill may not cross them. Of the lane's area, filler cells take
43.9 % at about 35 % Activ, the SRAMs 29.9 % at 35.1 %, and logic 22.3 %. The
spine's rows are closed with filler cells in the same way. Leaving the wide
gaps of the lane's rows free of filler cells would let the Activ tile reach
them at 53.9 %. With the stand-in's spine, a lane at 34.9 % brings the top
to 35 %, and a lane at 36 % to 35.9 %.

DRC
---

The kit's main deck ran on the filled lane in 43 minutes, three tables at a
time. No fill rule and no fill layer has a marker. It reported these::

    M2.b 56, M4.b 234, M4.e 33, M5.b 96, V4.b 25, metal1_pin_Offgrid 4096

The same Metal and Via counts come from the unfilled stream, so they belong
to the routing. The off-grid Metal1 pins lie inside the SRAM layouts. The
extra rules were started on the same file and had not finished after
67 minutes, so they are not part of this record.

Not checked
-----------

The real top, with its signal wires, was not filled, and no DRC ran on the
filled stand-in. LVS with fill and the sign-off run were not run.

NWell notches
-------------

Filler gaps opened in two rows that share a well end at different places. In
lane-signoff-2 that left 21 NW.b markers, each a 0.48 um space between the
NWell of a cell in one row and that of a cell in the next row, over the
0.78 um where the two wells overlap. The fill step now finds every NWell
space under 0.62 um in the standard cells' wells (macros left out) and closes
it with an NWell shape in the level's top cell, before the Activ fill keeps
its 1 um from the wells. On the lane stream of lane-signoff-2 it closed 21
notches, and a check of the merged wells afterwards found none. The step
fails if any notch is left.

Second fill pattern
-------------------

The top's density deck in top-signoff-2 found global GatPoly at 13.65%
(GFil.g, at least 15%) and one 800 um window, (800, 1600) to (1600, 2400)
over ``u_lane0``, at 24.92% Metal2 (M2Fil.h, at least 25%). Measured on the
lane's filled stream of that state with KLayout (merged shapes over the
lane's outline, not the kit's deck), the lane held 14.18% GatPoly (11.69%
drawn, 2.49% fill) and 35.59% Metal2 (15.57% drawn, 20.02% fill).

The fill step now uses a 2.0 um GatPoly bar in the Activ tile (pitch 9.2 x
5.8 um, 46.9% Activ, 18.7% GatPoly) and, on Metal1 to Metal3, a first pass of
3 um squares 0.6 um apart (69%) instead of 1.0 um. Metal4 and Metal5 keep the
sparser pass, since the top's Metal5 stood at 48.5% against the maximum of
60%. On the same routed lane (the stream of e0d5d17) the new fill gave, by
the same measure:

.. list-table:: Lane, new fill pattern (%)
   :header-rows: 1

   * - Layer
     - Drawn
     - Fill
     - Total
   * - Activ
     - 22.66
     - 14.85
     - 37.51
   * - GatPoly
     - 11.69
     - 5.37
     - 17.06
   * - Metal2
     - 15.57
     - 22.94
     - 38.51

The fill run took 140 s with 3 threads. Sign-off's DRC on the lane passed
with it (lane-signoff-4). At the top, the kit's density deck in top-snap-1
(the rebuild's first routed layout, filled and merged with this lane) read
global Activ 37.34%, GatPoly 16.47% and Metal1 to Metal3 37.35, 38.00 and
39.63%, and no 800 um window under its limit (top-signoff-2: GatPoly 13.65%,
one Metal2 window 24.92%).
