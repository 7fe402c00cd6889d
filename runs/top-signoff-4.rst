Sign-off of the top on the layout of top-route-4 (cut off)
==========================================================

``signoff run signoff/rsq_top.toml --record -j 8`` ran on a clean checkout of commit ``5908f43`` with the
layout of ``top-route-4`` and the partition of ``signoff-4`` beside it. It started at 05:25 on 2026-12-22.
The machine was shut down before the run ended, and the run's folder (``report.json`` and the tools'
logs) was lost with the build folder, so no report excerpt can be given here. The figures below were read
from the run's console output while it ran; the run wrote no row to ``runs/signoff.csv``.

Checks that had reported
------------------------

====================  =======  =====================================================================
check                 result   figures
====================  =======  =====================================================================
lock, size, design,   PASS
structure, bench,
equiv, coverage, rtl,
placement, crossings,
mutants, corners
gatesim               PASS     24 of 24 items
lvs, grid, macros,    PASS
power, parasitics,
electrical
drc                   FAIL     one V0.M1.AUX.3 marker at (47.60, 123.80) um on ``net13670``: two M1
                               patches of 7 nm beside a VIA12, wholly on one side of the via
slack                 FAIL     hold -1.07 ps at FF in ``func`` and ``shift`` on ``out_ready[4]`` into
                               ``u_egress_4``; setup at SS met, ``out_ready`` paths +40.2 ps or more
ir                    FAIL     only on the pending rows ``ir:drop/VDD`` and ``ir:drop/VSS``, which
                               nothing failed under any more ("remove the row"): VDD 1.65% at the
                               top's cells at (0.70, 79.11) um, VSS 1.27%; the partitions' nodes
                               0.85% (VDD) and 0.91% (VSS), against the top's 2% share
====================  =======  =====================================================================

Not reported when the run stopped: the SDC audits (``sdc``, ``exceptions``, ``constrained`` and
``clocks``; the audit of ``shift`` at SS had run from 06:50), ``routing`` and ``levels``.

What followed
-------------

The two misses led to the ECO of ``top-route-5``: a hold budget on ``out_ready`` tightened by 28 ps, and
every net with an M1 patch wholly on one side of a VIA12 routed again. The IR figures show that the
partition abstract of commit ``5908f43`` (supply pins split at each V5 cut) and the M8 edge straps brought
the static drop under the top's share; the pending rows for it were taken out with that layout.
