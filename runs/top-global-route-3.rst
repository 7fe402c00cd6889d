Top global route with the crossbar's gates padded (not adopted)
===============================================================

The top was placed and routed globally again on 2026-12-22 (``make global-route-top``, 4 threads) from
commit ``08a28c3``, in a build folder of its own that started as a copy of the build of ``top-route-5``
(final report setup +21.59 ps, hold +7.35 ps). The partition's views were not written again. With the
scripts unchanged, the global route came out as in ``top-route-4``, with an overflow of 75 tracks on 73
gcell edges under the 25% holdback and a congestion report identical to that build's. The trial below asks
whether the crossbar's placement density inside the west column is what overflows there.

Cause
-----

The congestion report puts 51 of the 75 tracks inside the west column, on 50 gcells at x 18 to 71 um and
y 124 to 169 um. There the crossbar's AND-OR gates (``OA332x1``, ``OA331x1``, ``OA222x2``, ``NAND2x1``) and
its output registers form one patch around the spine's mouth, about x 15 to 75 um by y 95 to 185 um, at a
cell density of 25 to 40% inside the input stages' 55 to 70%. Of the 50 gcells, 36 overflow on the vertical
layers, on a band at y 124 to 148 um. The nets through them are mostly plane data bits with a fanout of 8,
whose four loads in the north row's muxes stand near y 165 um and the other four in the south row's near
y 100 um. Each data bit therefore crosses the column's middle at least once.

Counted from the guides, 2,700 to 2,870 nets cross each gcell row between y 124 and 158 um on M3, M5 and
M7 within the column. In x 20 to 70 um that is 370 to 455 nets per 10 um of width, against about 480
tracks under the holdback (27 to 28 a gcell, 20 under an M7 strap). The strips x 0 to 10 um (input stages
at their pins) and x 70 to 80 um carry only 60 to 150 and 170 to 230. Of the 14 horizontal overflows
inside the column, 13 lie under M6 straps (y 126.9, 137.7, 148.5 and 159.3 um), where a gcell keeps 11 to
12 tracks.

Change tried
------------

In ``flow/rsq_top/place.tcl``, every gate in the fan-in of the crossbar's registers, traced back to the
registers that feed it (13,241 gates), got ``set_placement_padding`` of one site on each side before global
placement. The placer counted it, because its movable area rose from 7,039 to 7,425 um2. The aim was a
lower pin density in the crossbar, so that its wires spread over more tracks.

Results
-------

Figures from the global route stage of each run, with ideal clocks. Setup is the slow corner and hold the
fast one, both from the stage report. The overflow is in tracks, split by the congestion report into the
column's east face (x 78 to 80 um) and the inside of the column.

==============================  ===========  ===========
Figure                          unchanged    padded
==============================  ===========  ===========
overflow, total                 75           63
at the east face                23           40
inside the column               51           23
M3, M5 and M7, whole die        39           14
M6, whole die                   20           36
setup worst slack, SS           +11.01 ps    +10.77 ps
hold worst slack, FF            +2.07 ps     +0.48 ps
cells                           49,157       49,082
utilization                     67%          67%
==============================  ===========  ===========

The overflow inside the column fell by 28 tracks, most of it on the vertical layers, and the horizontal
overflow at the face rose by 17. Two more draws of the placer's seed (``-random_seed`` 2 and 3, in scratch
copies of the flow, the rest unchanged) were run to see how far that goes beyond the spread of one
placement.

====  ============================  ============================  ==============  ==============
Seed  overflow unchanged            overflow padded               setup           setup
      (face / inside)               (face / inside)               unchanged       padded
====  ============================  ============================  ==============  ==============
1     75 (23 / 51)                  63 (40 / 23)                  +11.01 ps       +10.77 ps
2     64 (39 / 24)                  78 (25 / 52)                  +14.35 ps       -6.95 ps
3     60 (29 / 31)                  103 (38 / 60)                 +11.10 ps       -4.54 ps
====  ============================  ============================  ==============  ==============

The padding left the crossing demand as it was, with a mean of 2,770 to 2,860 nets across the gcell rows at
y 124 to 158 um in all six runs. It made the crossbar's patch larger (now y 100 to 185 um) and its wires
longer. Over the three seeds the overflow averaged 66 unchanged and 81 padded, and setup at global route
was 21 and 16 ps worse at seeds 2 and 3. The drop at the flow's own seed lies within the spread of the
seeds, and from one draw to the next the overflow moves between the inside of the column and its face.

The change was not adopted, and ``place.tcl`` is as it was. The global route stage now loads both corners
and writes the top's stage report (cells, area, setup at SS, hold at FF), from which the figures above
come. With the unchanged placement it routes exactly as before (same congestion report).

The overflow inside the column is set by the crossbar's own crossing of the column's middle, about 2,800
nets on the vertical tracks of 80 um, most of them on the 60 um where the muxes stand. Padding leaves that
crossing as it is, so it does not reach this overflow.

Not checked
-----------

The clock tree, detailed routing and the final report were not run for the padded placement, since it was
not adopted. Seeds 2 and 3 were run only to global route, and only from copies of the scripts. Hold at
global route is read with ideal clocks before hold repair. The crossing counts come from the guides, not
from the router's own edge usage.
