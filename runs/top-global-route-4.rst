Top global route: routability-driven placement and a wider west column (not adopted)
====================================================================================

The top's global route of ``top-route-8`` overflows 89 tracks under the 25% holdback, and the design review
(R7) asks for none. On 2026-12-24 the top was placed and routed globally again from commit ``f447e6f`` in a
build folder of its own, with the partition's layout and views rebuilt byte for byte (same checksums of the
LEF and the three Liberty views). Each trial changed one setting in a scratch copy of the scripts and ran
``make global-route-top`` on 4 threads, about one minute from the floorplan. Setup is the slow corner and
hold the fast one, both from the global route stage report with ideal clocks. Seeds 2 and 3 are
``global_placement -random_seed``; seed 1 is the flow's own.

Cause
-----

The congestion report of ``top-route-8`` puts 44 tracks on vertical gcell edges inside the west column, at
x 21 to 49 um and y 115 to 164 um, and 35 on horizontal edges in its east 2 um, beside the spine's lowest and
highest 6 um. Each of these edges carries one or two tracks over its adjusted capacity (27 vertical, 18 to 21
horizontal). The vertical part is the crossbar's crossing of the column's middle, already counted in
``top-global-route-3``; the horizontal part is the near partitions' buses along the spine's edges.

Trials
------

The placer's own routing estimate showed the vertical excess (top 5% of gcells at 1.12 of its target), but
it judged routes against the full track count, since the layer adjustments were set only in the global route
stage. The first trial set the same adjustments ahead of ``global_placement`` and added
``-routability_driven``. The second and third widened the west column from 80 to 90 and 100 um, which adds
vertical tracks where the crossbar's nets cross and moves every partition east by the same amount. The die
is then 553.608 and 563.598 um wide (157,399 and 160,240 um2), over the specification's die area of
154,560 um2, against which the frozen die of 154,556 um2 was drawn. The last trial kept the die by taking the
10 um from the three channels (90 um column, channels of 6.667 um).

.. list-table::
   :header-rows: 1
   :widths: 30 6 14 12 12 13 13

   * - Trial
     - Seed
     - Overflow
     - Vertical in the column
     - East 10 um of the column
     - Setup (SS)
     - Hold (FF)
   * - column 80 um (``top-route-8``)
     - 1
     - 89
     - 44
     - 35
     - -17.22 ps
     - +1.68 ps
   * - column 80 um
     - 2
     - 119
     - 73
     - 34
     - -194.69 ps
     - +2.20 ps
   * - column 80 um
     - 3
     - 177
     - 138
     - 33
     - +9.41 ps
     - +1.20 ps
   * - routability-driven, adjusted capacity
     - 1
     - 93
     -
     -
     - -101.00 ps
     - +2.19 ps
   * - column 90 um
     - 1
     - 67
     - 28
     - 21
     - +25.99 ps
     - +2.12 ps
   * - column 90 um
     - 2
     - 43
     - 17
     - 17
     - +11.31 ps
     - +2.42 ps
   * - column 90 um
     - 3
     - 59
     - 27
     - 17
     - +23.32 ps
     - +1.20 ps
   * - column 100 um
     - 1
     - 92
     -
     -
     - -67.94 ps
     - +3.14 ps
   * - column 90 um, channels 6.667 um
     - 1
     - failed in detailed placement
     -
     -
     -
     -
   * - column 90 um, channels 6.667 um
     - 2
     - 98
     - 67
     - 22
     - -36.30 ps
     - +2.20 ps
   * - column 90 um, channels 6.667 um
     - 3
     - failed in the bus repeater stage
     -
     -
     -
     -

The routability-driven placement left the overflow where it was (84 of 93 tracks in the column) and lost
84 ps of setup. A column of 90 um lowered the overflow at all three seeds, from a mean of 128 to 56, both
inside the column and at its east edge, and gave better setup at each. The column of 100 um did not go
further at seed 1. With the channels narrowed to keep the die, three crossbar registers found no legal site in
the strips beside the narrower channel at seed 1, the bus stage stopped on a query that found
nothing at seed 3, and seed 2 overflowed by 98 tracks with setup at -36.30 ps.

The 90 um column at seed 1 was then laid out through detailed routing, ECO, fill and GDS
(``make layout-top``, 6 minutes). The router ended with no violation and no antenna fault.

=====================================  =================  =================
Final report of the flow               column 80 um       column 90 um
                                       (``top-route-8``)
=====================================  =================  =================
setup worst slack (SS)                 +17.21 ps          +12.27 ps
hold worst slack (FF)                  +8.51 ps           +9.33 ps
cells                                  57,950             57,906
SLVT                                   5.5%               4.1%
hold buffers                           5.33%              5.33%
insertion delay (SS)                   463.7 ps           472.8 ps
=====================================  =================  =================

Decision
--------

No trial reached zero overflow, so R7 stays open. The wider column halves the overflow over three draws and
closes in the flow, but its die exceeds the die area of the specification, and within that area the column
can widen only at the channels' expense, which failed. Nothing is adopted, and the scripts are as they were.

Not checked
-----------

Sign-off, flat timing and the power grid's drop were not run on any trial, and the routed trial's figures
are those of the flow. The first row reproduces the global route of ``top-route-8``, and every other trial
was run only from copies of the scripts. The failures with narrow channels were not traced further. The split
of the overflow by area comes from the router's congestion report, which names no layer.
