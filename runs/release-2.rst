Release 1.1: one ``make signoff`` from a clean checkout
=======================================================

The checkout at commit ``14d726e`` (working tree clean) was built into an empty build folder with
``make signoff SIGNOFF_JOBS=12``, which lays out both levels at 4 threads, runs the sign-off command with its
release bars at both levels, partition first, and then the project's own checks. ``make handoff`` followed on
the same build folder. The runs below are named ``signoff-11`` (partition), ``top-signoff-11`` (top) and
``flat-8`` (flat timing and the clock report).

The layouts came out byte for byte as those of ``route-4`` and ``top-route-8``: the md5 of ``final.odb``,
``final.v`` and ``final.spef`` of both levels equal those of the earlier build, and the top's GDS differs
only in the dates that its records carry.

The checkout lay outside the folder that holds the specification's locked limits, so the ``lock`` check of
both levels said N/A in this run. ``signoff run --only lock`` on the same checkout, with those limits beside
it, passed at both levels (2 of 2 items each). Every other check ran.

Sign-off
--------

Both levels say ``SIGNOFF PASS`` under the release bars, which fail any open item and compare the run's main
figures with ``runs/signoff.csv`` (``record``, 15 and 19 figures within 2%). The whole run took 2 h 16 min.

.. code-block:: text

   signoff 1.6d: rsq_egress (block, asap7)
   PASS  slack        36 of 36 items passed, 131 s
   PASS  drc          3 of 3 items passed, 468 s
   PASS  ir           2 of 2 items passed, 549 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS rsq_egress: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff 1.6d: rsq_top (block, asap7)
   PASS  mutants      2 of 2 items passed, 721 s
   PASS  drc          3 of 3 items passed, 1654 s
   PASS  slack        48 of 48 items passed, 2225 s
   PASS  sdc          20 of 20 items passed, 6360 s
   PASS  ir           2 of 2 items passed, 6533 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rsq_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

=====================================  ======================  ======================
figure                                 partition (signoff-11)  top (top-signoff-11)
=====================================  ======================  ======================
setup slack, func, SS                  +35.5 ps                +28.4 ps
hold slack, func, FF                   +10.4 ps                +6.6 ps
setup slack, shift, SS                 +7,566.7 ps             +7,036.9 ps
static IR drop, VDD and VSS            0.89%                   1.74%, 1.38%
power, workload run                    50.17 mW                454.68 mW
placed cells                           24,638                  57,950
DRC and router violations              0 and 0                 0 and 0
=====================================  ======================  ======================

The top's worst setup path ends at ``out_ready[3]`` and its worst hold path at ``out_ready[0]``, both inputs
timed against the partition's views. The mutant check kept survivor 29 only. The top's deck ran on 319 of its
1,595 windows. Two more draws on the same layout (``--only drc --seed 3`` and ``--seed 4``, each in its own
folder, on the GDS of ``top-route-8`` before the release run) passed as well.

Project checks
--------------

.. code-block:: text

   floorplan rsq_egress: CHECK PASS      floorplan rsq_top: CHECK PASS
   PASS hold_buffers: 171.18 of 4073.56 um2 (4.20%) in 2107 hold buffers, limit 7.0%
   PASS hold_buffers: 524.31 of 9832.20 um2 (5.33%) in 7448 hold buffers, limit 7.0%
   PASS slvt: 3186 of 57950 cells SLVT (5.50%), limit 32.0%
   PASS final: 0 side patches on 0 nets, of 0 patches on M1          (both levels, every stage)

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
   func   slow         23.6          0.0       23.0          0.0
   func   fast        210.6          0.0        8.5          0.0
   shift  slow       6946.8          0.0        6.9          0.0
   shift  fast       7427.9          0.0        8.5          0.0

   insertion, slow                             463.7  at most 646.0  met    top
   skew within a level, slow                    36.4  at most  60.0  met    u_egress_7
   skew across levels, slow                     55.8  at most 120.0  met    all sinks
   boundary hold, fast                          25.9  at least 0.0  met    out_ready u_egress_0
   CLOCK PASS

   scan shift: 4 chains pass
   scan shift: 40 chains pass
   xprop top: no unknown control output over 44 edges from reset
   xprop partition: no unknown control output over 57 edges from reset

The clock report written by the run is committed with it. Of the boundary gaps between flat timing and
sign-off, six exceed 10 ps and keep their explanations; the four within 10 ps lost theirs before the run.

Hand-off views
--------------

``make handoff`` on the same build folder took 49 s and wrote 24 files with their manifest, each written SDC
read back against the original constraints.

.. code-block:: text

   file                               level      view               bytes  md5
   rsq_egress/rsq_egress.v            rsq_egress -                3256459  cb0baa35cef4ff9f75d4ea43e2eceab4
   rsq_top/rsq_top.gds                rsq_top    -              253372738  5791cc3c81484cbdd4ecb2ae7f3ca7a4
   rsq_top/rsq_top.v                  rsq_top    -                7673760  ba1dd40dcc7087a8fdf135cf372c7c6b
   rsq_top/rsq_top_func.sdc           rsq_top    func             1906369  ce0205f8aadf0311625015c7d5bf7703

What was not run
----------------

``lock`` was not compared inside the release run (see above). The run judges a fifth of each level's DRC
windows, as every run does. The typical corner was not timed flat. The SRAM figures rest on the macro's
typical view with derates. The open items of the README stand: the top's global route overflow (89, design
review R7), the narrow ``out_ready`` hold margin at the top and mutant survivor 29.
