Lane channel width
==================

The first global routing of the lane (lane-route-1) started from the placed
lane with 60 um channels between facing macros. It did not converge. With
layer adjustments of 0.4, 0.25, 0.15 and 0.15 on Metal2 to Metal5 the router
ran its extra iterations twice, dropping the non-default rule of the clock
root between them, and ended with overflow::

    Metal2          209581         66745           31.85%             1 /  3 / 2826
    Metal3          323963         94543           29.18%             4 /  1 / 1012
    Metal4          287231         27762            9.67%             0 /  3 / 2001
    Metal5          362500         26141            7.21%             6 /  0 / 124
    Total          1183275        215191           18.19%            11 /  7 / 5963

Total usage was only 18%. Of the 5,963 overflowing edges, 5,560 lay inside
the four macros, almost all vertical edges of capacity 0, where the macros
block Metal1 to Metal4. The nets were those of the dump, schedule, BIST and
slice logic between the two channels and the region south of the macro
column. The worst setup path at global routing read -4.69 ns, on a
``sg13g2_nor2_1`` in the south channel that drove 0.36 pF with a 4.6 ns slew
along such a detour.

The column stands on the west core edge, so the east mouth of a channel is
its only way out, on Metal3 and Metal5. Counted on the placed lane, 304 nets
left the north channel and 401 the south one, against about 290 horizontal
tracks in a 62 um mouth. Lower adjustments (0.25, 0.1, 0.1, 0.05) only
brought the overflow down to 3,474, with -6.13 ns.

The channels were widened to 120 um (122.40 um in whole rows). The column
still fits the core, and the core, the utilisation and the pins are
unchanged. Placement put more logic into the wider channels (474 nets then
left the south channel), and global routing at adjustments of 0.3, 0.15, 0.1
and 0.1 (lane-route-2) ended with::

    Metal2          240272         63188           26.30%             0 /  1 /  2
    Metal3          371100         93348           25.15%             3 /  0 /  8
    Metal4          310648         17992            5.79%             0 /  1 / 477
    Metal5          389702         25153            6.45%             3 /  0 / 19
    Total          1311722        199681           15.22%             6 /  2 / 506

Nine nets make up nearly all of the rest. Each runs from the north channel
(read data of ``u_acc_a`` and its slice) to dump, BIST or schedule cells that
placement put into the south channel, and the router takes them straight
through ``u_acc_a`` and ``u_acc_b`` rather than round the column.

.. list-table::
   :header-rows: 1

   * - Figure
     - 60 um channels
     - 120 um channels
   * - Global route overflow
     - 5,963
     - 506
   * - Overflow inside macros
     - 5,560
     - 463
   * - WNS at global route, before repair (ns)
     - -4.69
     - -0.67
   * - Nets leaving the north, south channel
     - 304, 401
     - 299, 474

Not done: the nine nets were left to the detailed router. Keeping the dump
and BIST cells that read ``u_acc_a`` out of the south channel (a region or
a soft blockage at placement) would remove them.
