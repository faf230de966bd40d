Top grid for static IR drop
===========================

The top's static drop on VDD was 2.22% of the supply at the workload power
(26.6 mV, limit 1.0%) in top-signoff-1b. The drop was nearly the same all over
the die: 22.6 mV on average and 12.4 mV at the best-fed cell, next to a tap.
A local weakness of the spine's Metal1 rails or via stacks would show as a
spread between cells, so the drop had to lie in the global part of the grid,
between the ten taps of each rail and the TopMetal1 straps.

The cause was found with OpenROAD's power-grid analysis on the routed top of
top-signoff-1b, with each layer's resistance set near zero in turn. Ideal
TopMetal2 took the worst drop to 7.4 mV, ideal TopVia1 and TopVia2 to 11.8 mV
and ideal TopMetal1 to 13.8 mV, while ideal Metal1 and lower vias left it at
25.9 mV. The taps were 3 um wide TopMetal2 stubs, 3 um long, each carrying a
tenth of the block's current, and the straps 3 um wide.

The grid ECO stage (``top_grid_eco.tcl``) now widens every TopMetal2 strap
of the routed top about its column to 6 um where the other rail leaves the
wide-metal space of 5 um, and gives each tap pin 20 um from the die edge.
TopMetal2 carries no signal, so the stage touches no wire; it draws the
TopVia2 cuts again with pdngen. The same analysis of the old layout with 6 um
straps, 16 um bars and 20 um pins read 5.8 mV. On that layout, straps wider
than 6 um read a higher drop (up to 60 mV at 12 um), which was not traced, so
6 um was kept. Wider collector bars would need the margins' TopMetal1 free of
signal wires, so they wait for the next floorplan of the top.

.. list-table:: Worst static drop on VDD, old routed top, workload power
   :header-rows: 1

   * - Grid
     - Drop (mV)
   * - 3 um straps, 12 um bars, 3 um taps (top-signoff-1b)
     - 26.6
   * - 6 um straps
     - 14.6
   * - 6 um straps, 16 um bars
     - 13.4
   * - 6 um straps, 16 um bars, spine pitch 25.2 um
     - 12.4
   * - 6 um straps, 16 um bars, 20 um tap pins
     - 5.8

The first stream of the top after the grid ECO lost its collector bars: the
stage had left special wires without shapes, the DEF writer gave each an
empty ``ROUTED`` statement, and the stream reader took the next statement,
the bars, as via names (``Invalid via name: TopMetal1`` in the stream log).
LVS found VDD and VSS in three pieces each. The stage now removes the special
wires it empties. The sign-off figures are in the record "Sign-off of both
levels, second pass".
