Top ECO for the misses of top-signoff-4
=======================================

``make layout-top`` (4 threads) at commit ``e2d5200`` ran the top's ECO stage again on the routed
database of ``top-route-4`` and rebuilt the fill, GDS and picture. Die, floorplan, placement, clock tree and
global routes are those of ``top-route-4``.

.. image:: top-route-5.png
   :width: 640

Causes and fixes
----------------

* Hold of -1.1 ps at FF on ``out_ready[4]`` into ``u_egress_4`` (``top-signoff-4``), with ``out_ready[5]``,
  ``[6]``, ``[2]`` and ``[1]`` at +0.2 to +1.5 ps. The ECO had given each port one ``HB1xp67`` against a
  budget tightened by 15 ps on the routing stage's extraction. The same port reads +7.9 ps on the final
  extraction of ``top-route-4`` in the layout tool (both corners loaded; +7.4 ps with the fast corner alone),
  so the ECO's own routes take about 7 ps. Sign-off puts ``u_egress_4/clk`` at 178.4 ps, the layout tool at
  170.8 ps, with the data arrival within 1 ps; the difference lies along the clock trunk
  (``clock_trunk_1`` to ``clock_tree_west``: 105.6 against 98.5 ps). The reference registers that the two
  choose for the budget (``g_plane[4].u_input_stage.first_beat_q[257]`` and
  ``g_plane[7].u_input_stage.port_data_q[93]``) are clocked within 0.5 ps of each other, so they are not the
  cause. The ECO now tightens the budget by 28 ps and, where one ``HB1xp67`` is not enough, adds a
  ``BUFx2`` as well, which it takes out again if setup at SS keeps less than 10 ps: 8 ``HB1xp67`` and 5
  ``BUFx2`` stayed, 3 ``BUFx2`` were taken out.
* The DRC marker V0.M1.AUX.3 at (47.60, 123.80) um on net ``net13670``: two M1 patches of 7 nm beside a
  VIA12, wholly on one side of the via, as on ``_34037_`` in ``top-signoff-2``. The ECO now routes again every
  net with such a side patch, for up to three rounds, in place of the one net that it named by hand. Before
  the ECO 218 side patches lay on 216 nets; after the three rounds 167 nets keep one (217, 181 and 171 nets
  routed again), so the router makes most of them again. ``net13670`` has none now.

Results
-------

=========================================  ===================  ===================  ========
figure                                     ``top-route-4``      this run             target
=========================================  ===================  ===================  ========
setup worst slack, SS (final report)       +30.1 ps             +21.6 ps             0
hold worst slack, FF (final report)        +7.7 ps              +7.4 ps              0
setup worst slack, SS (flat)               +23.3 ps             +20.7 ps             0
hold worst slack, FF (flat)                +6.5 ps              +7.5 ps              0
shift hold worst slack, SS / FF (flat)     +22.5 / +6.5 ps      +22.5 / +7.5 ps      0
out_ready hold at FF (flat, worst)         +20.8 ps             +27.2 ps             0
out_ready setup at SS (flat, worst)        +28.9 ps             +20.7 ps             0
router violations after the ECO            0                    0                    0
cells                                      56,398               56,403
hold buffers, share of cell area           4.58%                4.58%                7%
SLVT cells                                 4.8%                 4.8%                 32%
=========================================  ===================  ===================  ========

``make checks``, ``make gate`` (setup +21.59 ps at ``u_egress_2/out_ready``, hold +7.35 ps in both modes),
``make equiv-top`` (22 s), ``make test-scan`` (40 chains) and ``make clock-report`` (insertion 460.5 ps,
skew 33.6 and 49.6 ps at SS; boundary hold 27.2 ps at FF) passed. ``make flat-timing`` (run ``flat-5``):

.. code-block:: text

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
   func   slow         20.7          0.0       22.5          0.0
   func   fast        236.9          0.0        7.5          0.0
   shift  slow       6991.2          0.0       22.5          0.0
   shift  fast       7444.7          0.0        7.5          0.0

The layout was rebuilt from a clean checkout of commit ``afb88e6`` with ``make layout`` (4 threads) for
``top-signoff-5``; the final report came out the same (setup +21.59 ps, hold +7.35 ps), and ``make
flat-timing`` gave the table above again. ``make clock-report`` on the rebuild gave, at FF, an insertion of
285.3 ps and skew of 26.8 ps within a level and 36.2 ps across levels.
