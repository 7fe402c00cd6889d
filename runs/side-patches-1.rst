M1 side patches beside VIA12
============================

Both levels were routed again with their wires starting on M2, so that M1 holds only the cells' pins and the
VIA12 that land inside them. The router then draws no M1 patch at all, and none beside a VIA12 in particular,
at either level and in every routed stage. The top's ECO no longer routes patched nets again.

The runs used the build folder ``/var/cache/rsq-m1``, 4 threads (2 for the last ECO), with the flow of
commit ``08a28c3`` and the changes below. "Before" is a copy of the layout from which ``top-route-5`` was
recorded (rebuilt from ``b204b52``, whose flow is that of ``08a28c3``).

Cause
-----

The platform's M2 tracks lie 45 nm + 36k nm above each row's edge, on the edge of the cells' horizontal pin
stubs rather than on their centre line (the output stub of ``OA331x2_ASAP7_75t_R`` spans 27 to 45 nm). The
kit has one VIA12, whose M1 enclosure is 18 by 22 nm, and the router makes no other. With M1 open to
routing, the router sets a VIA12 on such a track, joined to the stub by a short M1 jog or straddling its
edge, so that the via's M1 stands up to 11 nm beyond the stub. Where the pin's vertical bar, or a second stub
of the same pin, lies 4 to 14 nm from it, the gap is a same-net notch below the M1 spacing, and the router
fills it with a patch that lies wholly on one side of the via. Every patch counted below sits at such a via.
On a pin's V0, a patch or a via enclosure that spreads M1 past the V0 on both sides breaks V0.M1.AUX.3. On
small test shapes the deck's rule did not flag M1 widened on one side only, which is why few patches became
markers (``_34037_`` and ``net13670``, each with two 7 nm patches). The rule, run by hand on windows of 1.2 um
around the 171 patches of the top's final GDS and on the whole partition GDS, both of "before", gave no
marker.

The patches fall on pins whose M1 has a stub next to a bar: the outputs of ``OA331x2``, ``OR3x1``, ``AND3x1``,
``OA222x2``, ``AO32x2`` and ``OA33x2``, input ``A2`` of ``OAI21x1`` and input ``A`` of ``CKINVDCx16`` and
``CKINVDCx20``. Before this change the top's routed stage held these, with the notch filled on the side facing
the bar:

===================================  ==========================  =====================================
pin                                  side patches (top, route)   patch (width x height)
===================================  ==========================  =====================================
``OA331x2`` Y                        58                          9 x 11 nm
``OR3x1`` Y                          28                          9 x 34 nm, 9 x 6 nm
``OAI21x1`` A2                       26                          7 x 19 nm, 7 x 21 nm
``AND3x1`` Y                         26                          9 x 34 nm, 9 x 6 nm
``CKINVDCx20`` A, ``CKINVDCx16`` A   25                          14 x 20 nm, 4 x 20 nm
``OA222x2`` Y                        19                          9 x 11 nm
13 other pins                        40                          8 to 18 nm wide
===================================  ==========================  =====================================

Via-in-pin settings do not reach the cause: a VIA12 cannot lie inside an 18 nm stub, whose height is less
than the via's 22 nm of M1, so the router still falls back to an off-pin via where a bar is not at hand.
Routing from M2 up leaves the router no M1 to jog with, so every VIA12 is set inside its pin's shapes.

Fix
---

The lowest routing layer of both levels (``route_bottom_layer``) is M2, as in the platform's own flow
settings. The global routes were already on M2 and up. The top's ECO lost its three rounds of routing again,
and ``make side-patches`` (``checks/side_patches.tcl``) now counts the shape on the route, ECO and final
DEFs of both levels and fails on any. It lists each patch with its net, cell, pin, via and geometry.

The new partition views moved the top's earlier hold repair to size all eight ``out_ready`` port buffers
into ``HB2xp67``, which the ECO kept under its own ``HB1xp67``. The final report then read setup -1.1 ps at
SS on ``out_ready[0]``. The ECO now sizes such a port buffer back to a ``BUFx2``, which the placer may move
where it is the wider cell, before it puts back the delay that the port's hold budget asks for.

Results
-------

Route stage of each attempt, the top on the clock tree and partition views of "before":

=========================================  ==================  ==================  ==================
figure                                     before              via in pin on M1    routing from M2
=========================================  ==================  ==================  ==================
side patches, partition                    156 on 148 nets     1                   0
side patches, top                          222 on 217 nets     0                   0
VIA12 reaching outside their pin,          9,776 / 25,676      882 / 5,034         0 / 0
partition / top
M1 wire, partition / top                   157 / 1,397 um      36 / 1,012 um       0 / 0
router violations, partition / top         0 / 0               0 / 0               0 / 0
setup SS / hold FF, partition              +23.3 / +8.6 ps     +25.0 / +10.9 ps    +23.7 / +10.8 ps
setup SS / hold FF, top                    +17.4 / +7.9 ps     +12.0 / +7.9 ps     +16.0 / +8.0 ps
detailed route, top (wall)                 66 s                59 s                33 s
=========================================  ==================  ==================  ==================

Attempt 1 used ``detailed_route -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1``. It left one patch on
``OR3x1_ASAP7_75t_R`` Y in the partition (a VIA12 6 nm below the end of the pin's bar, 9 x 6 nm patch), and
the top's ``out_ready`` setup read 5.4 ps less through the clock arrivals at the partition pins. Attempt 2 was
carried through the ECO and fill: on the old partition views the top's final report read setup +19.6 ps and
hold +7.7 ps, with no side patch after the ECO.

Both levels from the new settings, the partition first and the top from its floorplan on the partition's
new views:

=========================================  ==================  ==================
figure                                     before              this run
=========================================  ==================  ==================
side patches, partition route / eco /      156 / 156 / 156     0 / 0 / 0
final
side patches, top route / eco / final      222 / 171 / 171     0 / 0 / 0
M1 patches of any kind, final,             156 / 9,429         0 / 0
partition / top
router violations after the ECO            0 / 0               0 / 0
setup SS / hold FF, partition final        +23.3 / +12.6 ps    +23.7 / +12.6 ps
setup SS / hold FF, top route              +17.4 / +7.9 ps     +27.0 / +7.5 ps
setup SS / hold FF, top final              +21.6 / +7.4 ps     +24.3 / +7.5 ps
``out_ready`` setup SS / hold FF, top      +18.7 / +16.1 ps    +25.7 / +14.8 ps
final (worst of eight)
cells, top final                           56,403              55,047
hold buffers, top, share of cell area      4.58%               3.86%
=========================================  ==================  ==================

The partition's clock insertion at SS rose from 200.7 to 203.9 ps and its skew from 33.5 to 36.3 ps. The
top's cell count differs from placement on, where the new partition views first enter. The same top on M1,
on the new partition views, with neither the ECO's rounds of routing again nor its sizing back of the port
buffers, read setup -9.1 ps on ``out_ready`` in its final report and kept 248 side patches. The
``out_ready`` figures come from a session of the layout tool on the final database with the final
extraction at both corners.

``make gate`` passed on both levels of this run: setup +23.7 ps and hold +10.1 ps in the partition (+23.3 and
+11.4 ps before), and setup +24.3 ps and hold +7.5 ps at the top (+21.6 and +7.4 ps before).

The deck's rules for V0, M1, V1 and M2, run by hand in KLayout on the whole partition GDS (the sign-off draws
a fifth of the windows), gave these markers, counted over the whole flattened layout. The other rules of
those layers gave none in either, but the V1 enclosure rules (V1.M1.EN.1 to V1.M2.AUX.2) were stopped
unfinished on "before" after 47 minutes; on this run they gave none.

=============  ===========  ===========
rule           before       this run
=============  ===========  ===========
V0.M1.AUX.3    0            0
M1.S.4-5       15           0
M1.S.6         19           0
V1.S.4         163          0
M1.S.2         5,962        5,955
V0.S.1         14           14
=============  ===========  ===========

M1 of this run is the cells' own, so its M1.S.2 and V0.S.1 markers are those that the cells make among
themselves.

``make side-patches`` on the copy of "before" failed on every stage of both levels, as counted above, and
passed on every stage of this run:

.. code-block:: text

   FAIL route: 222 side patches on 217 nets
   side_patches rsq_top: CHECK FAIL
   ...
   PASS final: 0 side patches on 0 nets
   side_patches rsq_top: CHECK PASS

DRC by hand
-----------

The M1, V0 and V1 rules of the kit's KLayout deck were run by hand on the whole partition GDS, before and
after:

==================  ======  ========
rule                before  this run
==================  ======  ========
V0.M1.AUX.3         0       0
M1.S.4-5            15      0
M1.S.6              19      0
V1.S.4              163     0
M1.S.2              5,962   5,955
V0.S.1              14      14
==================  ======  ========

The M1.S.2 and V0.S.1 markers that remain lie between cells, since M1 carries no routing now. The sign-off
deck does not judge them (they are among the rules that stock blocks break too). The V1 enclosure rules
passed on this run; on "before" they had not finished after 47 minutes and were stopped.

Not checked
-----------

Sign-off was not run on this build folder. The integrated layout, built again from a clean build folder
with the same settings, was signed off in ``signoff-7`` and ``top-signoff-7``. The top's GDS was not checked
by hand. Attempts 1 and 3 were run only as far as the table shows.
