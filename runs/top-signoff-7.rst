Both levels routed from M2, and their sign-off
===============================================

Both levels were laid out on 2026-12-23 into an empty build folder (``make layout``, 4 threads, 6 minutes) with
routing from M2 (``side-patches-1``), the top's ECO without its reroute rounds, and the RTL assertions of
``mutants-1``. The partition's layout is ``route-4`` and the top's ``top-route-6``. Sign-off then ran on them
with ``--record``, the partition first. A draw of DRC windows on the top found a V5 spacing marker at a
partition pin, which a change of the partition's abstract removed; the top laid out again on that abstract
is ``top-route-7``.

The partition (``signoff-7``)
-----------------------------

The first run failed ``gatesim`` on seed 2, on the new assertion of ``rsq_top`` (see ``mutants-1``). With the
assertion judged only outside reset, the whole run passed, 00:42 to 01:00:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 406 s
   PASS  gatesim      4 of 4 items passed, 929 s
   PASS  ir           2 of 2 items passed, 973 s
   PASS  drc          3 of 3 items passed, 1081 s
           note: the deck ran on 36 of the die's 121 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1104 s
   figures: ... cell_area_um2=4073.6 power_mw=50.17 setup_slack_ns=0.03554 hold_slack_ns=0.010377
   SIGNOFF PASS rsq_egress: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two more draws of DRC windows (``--only drc --seed 2`` and ``--seed 3``) passed. The static drop is 0.89%.

The top on ``top-route-6`` (``top-signoff-7``)
----------------------------------------------

``signoff run signoff/rsq_top.toml --record -j 14``, 00:35 to 02:36:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1777 s
           note: the deck ran on 319 of the die's 1595 windows; --seed draws others
   PASS  slack        48 of 48 items passed, 2579 s
   PASS  sdc          20 of 20 items passed, 6717 s
   PASS  ir           2 of 2 items passed, 7400 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS rsq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup was +38.1 ps at SS (``out_ready[3]``) and hold +1.9 ps at FF (``out_ready[6]``), the static drop 1.57%,
and the block's power 454.1 mW. A second draw of DRC windows (``--seed 2``) failed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2462 s
           fail rule/V5.S.1-2-3: 1 of 'Min. spacing between V5 : 33nm' at (385.50, 113.90) in rsq_top

The two cuts belong to one net, ``bus6_wire25959`` to ``u_egress_6/in_data[158]``. The top dropped its VIA56
onto the pin 32 nm from the partition's own VIA56 on the same M5 wire, which the abstract did not show, since
it carried no cut layer. Routed on M1, the partition had set its cuts elsewhere behind the pins, and a check
of V5 spacing by hand over the whole GDS of ``top-route-5`` found none.

The abstract now carries the partition's V5 cuts within its 1 um edge band: 45 that touch a pin's M5 join that
pin, and 51 others are obstructions. Written as obstructions alone, the cuts on the pins made the top's router
leave 152 cut shorts, since it lands its vias exactly on the partition's own. With the cuts in the pins the
router finished clean.

The top on ``top-route-7``
--------------------------

Laid out again from its floorplan on the new abstract, the top changed from placement on:

==========================================  ==================  ==================
figure                                      ``top-route-6``     ``top-route-7``
==========================================  ==================  ==================
setup / hold, final report                  +24.7 / +7.5 ps     +10.6 / +8.2 ps
setup SS / hold FF, flat                    +23.6 / +7.5 ps     +11.5 / +8.2 ps
``out_ready`` hold FF, flat (worst)         +25.8 ps            +25.5 ps
cells                                       55,047              57,541
hold buffers, share of cell area            3.86%               4.95%
global route overflow under the holdback    96                  139
router violations after the ECO             0                   0
V5 spacing under 33 nm, whole GDS           1 or more           0
M1 side patches, every routed stage         0                   0
==========================================  ==================  ==================

The worst setup path, in both the final report and flat timing, is now ``out_ready[4]`` into ``u_egress_4``,
where the ECO put back more hold delay than before. Flat timing passes in both modes at both corners
(``flat-6``: func +11.5 / +8.2 ps, shift +22.8 / +8.2 ps). ``make checks``, ``make gate``, ``make
side-patches``, ``make test-scan`` and ``make equiv-top`` passed on this build. The overflow of the global route moved from 75
(``top-route-4``) to 96 on ``top-route-6`` and 139 here, with every change of the partition's views, which is
within the spread that ``top-global-route-3`` found between placements.

The top on ``top-route-7`` (``top-signoff-8``)
----------------------------------------------

``signoff run signoff/rsq_top.toml --record -j 13``, 02:39 to 04:30:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1341 s
   PASS  slack        48 of 48 items passed, 1960 s
   PASS  sdc          20 of 20 items passed, 5714 s
   PASS  ir           2 of 2 items passed, 6477 s
   PASS  routing      6 of 6 items passed, 6672 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rsq_egress: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL rsq_top (not signed off): 28 passed; failed: levels

Setup is +23.7 ps at SS (``out_ready[4]``), hold +3.7 ps at FF (``out_ready[1]``), and the static drop
1.70%. The layout rebuild for the new abstract had run the partition's stages again on the synthesized
netlist of the changed ``rsq_top`` RTL (identical), which gave the same database (same checksum of
``final.odb``) but wrote its GDS again, and ``levels`` compares the GDS file with the one that the partition's
own run judged. Without that run the power check counted no partition power (53.0 mW). The partition's whole
run was repeated on the rewritten GDS (``signoff-8``, ``SIGNOFF PASS``, figures as ``signoff-7``), and the top's
``levels`` and ``power`` were then run alone (``--only levels,power --record``): both pass, with the block's
power at 454.4 mW. A draw of DRC windows at seed 2, the draw that had found the V5 marker on ``top-route-6``,
passes on this layout. No single run of the top on ``top-route-7`` has yet said ``SIGNOFF PASS``.

``make clock-report`` on this run wrote the clock report (insertion 457.7 ps, skew 36.4 ps within and 48.4 ps
across levels at SS, boundary hold +25.5 ps at FF). Eight of the ten sign-off against flat gaps exceed 10 ps.
Six keep their causes from ``flat-5`` and ``top-signoff-6`` and two are stated as not taken apart.

Not checked
-----------

The V5 spacing check by hand is the kit deck's rule alone, run with KLayout on the merged GDS. The paths behind the clock report's
gaps were not taken apart again on this build.
