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

Not reported yet
----------------

When this record was written (13:05, after 100 minutes), ``grid``, ``macros``, ``placement``, ``ir``,
``routing`` and ``levels`` were still running in the full run, and the SDC audits (``sdc``,
``exceptions``, ``constrained``, ``clocks``) in both runs. None of these is judged at the top on this
layout until it reports.
