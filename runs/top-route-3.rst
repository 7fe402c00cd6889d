Top ECO after the first sign-off at the frozen outline
=====================================================

The top's ECO stage and its final report were changed for the misses of ``top-signoff-2`` and run again
on the routed database of ``top-route-2`` (``make layout-top``, 4 threads), which rebuilt only the ECO,
fill, GDS and picture. The layout is that of commit ``e7e95bf``, with the same die, floorplan and global
routes as ``top-route-2``.

.. image:: top-route-3.png
   :width: 640

Causes and fixes
----------------

* Slew of 0.394 ns at ``rebuffer10807/A``. The inverter had no load. Placement had moved its load to
  another driver, and the bus stage then hung ``rebuffer10807`` on net ``_14028_`` beside a bus repeater, so
  a ``CKINVDCx20`` at (66, 138) um drove a wire to (263, 281) um that ended in nothing. Eight such repair
  cells were left in the design. The ECO now removes every repair cell whose output drives nothing, and
  routes its input net again.

  .. code-block:: text

     8 unloaded repair cells removed: rebuffer10807 rebuffer3698 rebuffer3932 rebuffer4119 rebuffer4122
     rebuffer4736 rebuffer4737 rebuffer5529

* Hold of -8.5 ps at FF on ``out_ready[2]`` into ``u_egress_2``. The sign-off report gives the partition's
  clock pin at 175.9 ps, and the layout tool's own timing of the same extracted routes gives 167.0 ps. The gap
  grows along the trunk (``clock_tree_east`` alone takes 36.5 ps in sign-off and 31.8 ps here). The sign-off
  reference register was 1.7 ps earlier too. The ECO had chosen its reference register before reading the
  extracted routes, which read out_ready 3.5 ps better still. It now reads the SDC again after the SPEF. It
  then gives each ``out_ready`` input whose hold misses a budget tightened by 15 ps one ``HB1xp67`` at the
  partition pin (8 cells). Hold repair alone had chosen two such cells, or one ``HB2xp67`` (60 ps at SS),
  which broke setup on these paths by 6.5 and 2.5 ps.
* The DRC marker (V0.M1.AUX.3) on net ``_34037_``. The ECO routes the net again. Its pin access moved to
  a VIA12 at (24.021, 86.823) um, and the two 7 nm M1 patches at (24.057, 86.787) um are gone.
* Flat setup margin of 0.7 ps (``flat-2``), -0.4 ps after the out_ready change moved the flat reference
  register. ``reset_chain_root`` drove the eight output-valid reset chains with 37 fF at 118 ps of slew.
  The ECO puts a ``BUFx12f`` in place of the ``BUFx4f`` and routes both of its nets again.

The final report reads the SDC again after extraction as well, so its port budgets use the same reference
register as sign-off's on one corner.

Results
-------

=========================================  ===================  ===================  ========
figure                                     ``top-route-2``      this run             target
=========================================  ===================  ===================  ========
setup worst slack, SS (final report)       +24.9 ps             +31.8 ps             0
hold worst slack, FF (final report)        +5.7 ps              +7.4 ps              0
setup worst slack, SS (flat)               +0.7 ps              +11.0 ps             0
hold worst slack, FF (flat)                +7.4 ps              +7.4 ps              0
shift hold worst slack, SS / FF (flat)     +2.4 / +7.4 ps       +1.2 / +7.4 ps       0
out_ready hold at FF (flat, worst)         +10.3 ps             +22.4 ps             0
router violations after the ECO            0                    0                    0
cells                                      57,333               57,327
hold buffers, share of cell area           4.76%                4.76%                7%
SLVT cells                                 5.7%                 5.7%                 32%
=========================================  ===================  ===================  ========

``make gate-top`` passed all its items (setup +31.8 ps at ``u_egress_3/out_ready``, hold +7.4 ps at
``u_config_decoder.register_q[3][14]`` SI in both modes). ``make check-floorplan-top check-targets-top``,
whose reserved-track item now reads the partition's routed M6 shapes, passed.
``make equiv-top`` proved the synthesized and final netlists equivalent to the RTL (19 s and 22 s).
``make clock-report`` passed with the figures of ``flat-2``: insertion 462.0 ps, skew 33.7 ps within a
level and 54.0 ps across levels at SS. Its boundary hold on ``out_ready`` is 22.4 ps at FF.

.. code-block:: text

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
   func   slow         11.0          0.0       21.4          0.0
   func   fast        212.6          0.0        7.4          0.0
   shift  slow       6929.5          0.0        1.2          0.0
   shift  fast       7410.6          0.0        7.4          0.0

The global routes were not run again, so their overflow stays at 100 tracks under the holdback, as in
``top-route-2``. The 15 ps by which the ``out_ready`` budget is tightened comes from one path of one
sign-off run (``u_egress_2``). The ECO does not apply it to the partitions' other inputs, to which flat
timing gives at least 61.4 ps of hold at FF (the spine inputs of ``u_egress_0``).
