Sign-off of the top on the layout of top-route-5
================================================

``signoff run signoff/rsq_top.toml --record -j 11`` ran on a clean checkout of commit ``afb88e6`` (the
flow of ``e2d5200``, with an empty pending list), with the layouts that ``make layout`` (4 threads) rebuilt
from that checkout beside it: the partition of ``signoff-4`` and the top of ``top-route-5``, whose final
report came out the same (setup +21.59 ps at SS, hold +7.35 ps at FF). It started at 11:25 on 2026-12-22.
The SDC audits ran at the same time in a run of their own on the same files
(``--only sdc,exceptions,constrained,clocks --out build/signoff/audits -j 3``), since the full run takes
them one after the other at its end.

Checks that have reported
-------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 92 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  structure    6 of 6 items passed, 101 s
   PASS  bench        15 of 15 items passed, 151 s
   PASS  coverage     3 of 3 items passed, 226 s
   PASS  equiv        6 of 6 items passed, 240 s
   PASS  rtl          6 of 6 items passed, 293 s
   PASS  crossings    4 of 4 items passed, 528 s
   N/A   antenna      the kit has no antenna rules
   PASS  gatesim      24 of 24 items passed, 769 s
   PASS  mutants      2 of 2 items passed, 921 s
   PASS  lvs          7 of 7 items passed, 1221 s
   PASS  drc          3 of 3 items passed, 2772 s
           note: the deck ran on 319 of the die's 1595 windows; --seed draws others
           note: 206153 markers lie in 21 rules that stock blocks break too, and are not judged
   PASS  power        3 of 3 items passed, 3379 s
   PASS  electrical   13 of 13 items passed, 3703 s
   PASS  parasitics   3 of 3 items passed, 3707 s
   PASS  slack        48 of 48 items passed, 3709 s
           note: timed by the project's Liberty views as given, not flat: rsq_egress
   PASS  corners      11 of 11 items passed, 3709 s

The worst slack of each mode and corner, read from the run's ``setup.rpt`` and ``hold.rpt``:

=====  ======  ==============================================  ==============================================
mode   corner  setup worst slack                               hold worst slack
=====  ======  ==============================================  ==============================================
func   SS      +31.0 ps, ``out_ready[2]`` into ``u_egress_2``  +22.6 ps, ``u_crossbar.egress_data[1236]``
func   TT      +187.4 ps, ``out_valid[7]``                     +14.2 ps, ``u_crossbar.egress_data[1236]``
func   FF      +235.1 ps, ``out_valid[7]``                     +3.8 ps, ``out_ready[0]`` into ``u_egress_0``
shift  SS      +7,047.6 ps, ``scan_out[23]``                   +22.6 ps, ``u_crossbar.egress_data[1236]``
shift  TT      +7,319.0 ps, ``scan_out[23]``                   +14.2 ps, ``u_crossbar.egress_data[1236]``
shift  FF      +7,458.7 ps, ``scan_out[23]``                   +3.8 ps, ``out_ready[0]`` into ``u_egress_0``
=====  ======  ==============================================  ==============================================

Both misses of ``top-signoff-4`` are gone: the DRC windows hold no marker, and ``out_ready[4]`` no longer
binds hold. The narrowest hold is still an ``out_ready`` input, at +3.8 ps. The project's flat timing of
the same layout (``make clock-report``, both netlists with extracted parasitics) reads that port class at
+27.2 ps at FF; sign-off times the partition through its Liberty view, which reads about 23 ps lower here.

Checks run apart on the same layout
-----------------------------------

The full run reached ``grid`` (``PASS  grid  7 of 7 items passed, 6894 s``) and then waited on its SDC
audits, which it runs one after the other in one single-threaded session each. So the rest was run apart on
the same files, from the same checkout:

.. code-block:: text

   --only sdc,exceptions,constrained,clocks --out build/signoff/audits -j 3
   PASS  exceptions   3 of 3 items passed, 7960 s
   PASS  clocks       10 of 10 items passed, 7961 s
   PASS  constrained  19 of 19 items passed, 7961 s
   PASS  sdc          20 of 20 items passed, 7966 s
   figures: timed_endpoints=63034 exceptions=3 excepted_endpoints=80

   --only grid,ir,routing,levels,macros,placement --out build/signoff/rest -j 8
   PASS  placement    4 of 4 items passed, 258 s
   PASS  grid         7 of 7 items passed, 684 s
   PASS  macros       7 of 7 items passed, 754 s
   PASS  ir           2 of 2 items passed, 2242 s
           pass drop/VDD: 1.6547 % (at most 2), 11.6 mV at hold37081 (1.026, 79.11)
           pass drop/VSS: 1.2674 % (at most 2), 8.87 mV at clkbuf_leaf_0_clock_top_registers_net (3.24, 73.44)
   PASS  routing      6 of 6 items passed, 2519 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   FAIL  levels       0 of 1 items passed, 0 s
           fail rsq_egress: no run of its own has judged this GDS; see 'signoff help levels'

These are the first SDC audits of the top to run to their end: the SDC, its three exceptions and the
clock checks pass in both modes. ``routing`` passes, so the 3,056 M5 end-of-line markers of
``top-signoff-3`` are gone with the partition abstract of ``top-route-4``. ``levels`` failed only because
the partition's own passing run (``signoff-4``) had been made on an earlier build folder, and this one holds
no run of the partition: the partition's layout was rebuilt with it. A whole run of the partition on the
rebuilt GDS (``signoff run signoff/rsq_egress.toml -j 8``) was started at 14:05, so that the full run of the
top finds it when it reaches ``levels``.

End of the full run
-------------------

The full run ended at 14:23, after 3 hours, with every check but one passed:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 9345 s
   PASS  clocks       10 of 10 items passed, 9346 s
   PASS  constrained  19 of 19 items passed, 9346 s
   PASS  sdc          20 of 20 items passed, 9350 s
   PASS  placement    4 of 4 items passed, 9358 s
   PASS  macros       7 of 7 items passed, 9467 s
   PASS  ir           2 of 2 items passed, 10197 s
   PASS  routing      6 of 6 items passed, 10721 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail rsq_egress: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL rsq_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Its figures went to ``runs/signoff.csv`` (setup +31.0 ps, hold +3.8 ps, 52.1 mW, 63,034 timed endpoints).
The partition's whole run on the rebuilt GDS (``signoff-5``) ended eleven minutes later with
``SIGNOFF PASS rsq_egress: 28 passed``. Then ``--only levels --out build/signoff/levels`` passed
(``PASS  levels  1 of 1 items passed, 49 s``). The second draw of DRC windows (``--only drc --seed 2``)
passed as well (``PASS  drc  3 of 3 items passed, 4226 s``).

So every check of the top passes on this layout, but no one run of the top says ``SIGNOFF PASS``: the full
run has to be made again with the partition's run in the build folder before it starts. The top is not
signed off until then.
