Release 1.0: one ``make signoff`` from a clean checkout
=======================================================

The checkout at commit ``7f0cb36`` (working tree clean) was built into an empty build folder with
``make signoff SIGNOFF_JOBS=14``, which lays out both levels at 4 threads, runs the sign-off command with its
release bars at both levels, partition first, and then the project's own checks. The run took 2 h 9 min.
``make handoff`` followed on the same build folder.

The layouts came out byte for byte as those of ``route-4`` and ``top-route-7``: the md5 of ``final.odb``,
``final.v`` and ``final.spef`` of both levels equal those of the earlier build. The runs below are named
``signoff-9`` (partition), ``top-signoff-9`` (top) and ``flat-7`` (flat timing and the clock report).

Sign-off
--------

Both levels say ``SIGNOFF PASS`` under the release bars, which fail any open item and compare the run's main
figures with ``runs/signoff.csv`` (``record``, 15 and 19 figures within 2%).

.. code-block:: text

   signoff 1.6d: rsq_egress (block, asap7)
   PASS  slack        36 of 36 items passed, 81 s
   PASS  drc          3 of 3 items passed, 280 s
           note: the deck ran on 36 of the die's 121 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 436 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS rsq_egress: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: rsq_top (block, asap7)
   PASS  mutants      2 of 2 items passed, 535 s
           note: survivor 29 (all): rtl/rsq_buffer_manager.sv:47: u_egress_3.u_buffer_manager.found[964] stuck at 0 ...
   PASS  drc          3 of 3 items passed, 1311 s
           note: the deck ran on 319 of the die's 1595 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 2482 s
   PASS  slack        48 of 48 items passed, 2746 s
           note: timed by the project's Liberty views as given, not flat: rsq_egress
   PASS  sdc          20 of 20 items passed, 6429 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rsq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=====================================  =====================  =====================
figure                                 partition (signoff-9)  top (top-signoff-9)
=====================================  =====================  =====================
setup slack, func, SS                  +35.5 ps               +23.7 ps
hold slack, func, FF                   +10.4 ps               +3.7 ps
setup slack, shift, SS                 +7,566.7 ps            +7,043.4 ps
static IR drop, VDD and VSS            0.89%                  1.70%, 1.29%
power, workload run                    50.17 mW               454.40 mW
placed cells                           24,638                 57,541
DRC and router violations              0 and 0                0 and 0
=====================================  =====================  =====================

The top's worst setup path ends at ``out_ready[4]`` and its worst hold path at ``out_ready[1]``, both inputs
timed against the partition's views. The top's deck ran on 319 of its 1,595 windows. Two more draws on the
same GDS (``signoff run signoff/rsq_top.toml --only drc --seed 3`` and ``--seed 4``, each in its own folder)
passed as well, so that with seed 2 on ``top-route-7`` four draws of 319 windows have found no marker.

Project checks
--------------

.. code-block:: text

   floorplan rsq_egress: CHECK PASS      floorplan rsq_top: CHECK PASS
   PASS hold_buffers: 171.18 of 4073.56 um2 (4.20%) in 2107 hold buffers, limit 7.0%
   PASS hold_buffers: 487.58 of 9854.39 um2 (4.95%) in 6780 hold buffers, limit 7.0%
   PASS slvt: 2772 of 57541 cells SLVT (4.82%), limit 32.0%
   PASS final: 0 side patches on 0 nets, of 0 patches on M1          (both levels, every stage)

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
   func   slow         11.5          0.0       22.8          0.0
   func   fast        204.9          0.0        8.2          0.0
   shift  slow       6973.6          0.0       22.8          0.0
   shift  fast       7447.3          0.0        8.2          0.0

   insertion, slow                             457.7  at most 646.0  met    top
   skew within a level, slow                    36.4  at most  60.0  met    u_egress_4
   skew across levels, slow                     48.4  at most 120.0  met    all sinks
   boundary hold, fast                          25.5  at least 0.0  met    out_ready u_egress_1
   CLOCK PASS

   scan shift: 4 chains pass
   scan shift: 40 chains pass
   xprop top: no unknown control output over 44 edges from reset
   xprop partition: no unknown control output over 57 edges from reset

Flat timing, the clock report and the scan and reset simulations give the same figures as ``flat-6`` on the
same layouts, and the clock report written by the run differs from the committed one only in the commit that
it names.

Hand-off views
--------------

``make handoff`` on the same build folder took 56 s, since the layouts, views and checked SDCs were already
built, and wrote 24 files with their manifest: for each level the database, DEF, GDS, netlist, SPEF, LEF,
Liberty at SS, TT and FF, and an SDC for each mode, then the partition's budget set and the clock report. Each
written SDC was read back and gave every port's slack within 0.1 ps of the original constraints, with both
corners and with each alone. ``make handoff-sdc-selftest`` showed that check failing on a port delay moved by
1 ps and on the constraints that source the sign-off command's library. It did not rewrite any layout file.

.. code-block:: text

   file                               level      view               bytes  md5
   rsq_egress/rsq_egress.gds          rsq_egress -               45791414  2f864f29946279a9f72643d7d2cc738d
   rsq_egress/rsq_egress.v            rsq_egress -                3256459  cb0baa35cef4ff9f75d4ea43e2eceab4
   rsq_egress/rsq_egress_fast.lib     rsq_egress fast             1603690  b82c464201c04385bc49448dc2171c9f
   rsq_top/rsq_top_func.sdc           rsq_top    func             1931782  88b4e781cef489f4b91d0870dedfc9ad
   rsq_egress/rsq_egress_budget.rst   rsq_egress func,shift         37339  b334f749506bd8c5cc9a60975696da68

What was not run
----------------

The run judges a fifth of each level's DRC windows, as every run does. The typical corner was not timed flat.
The SRAM figures rest on the macro's typical view with derates. The open items of the README stand as they
were: the top's global route overflow (design review R7), the narrow ``out_ready`` hold margin at the top and
mutant survivor 29 in the mutant check's report.
