Sign-off of both levels on the layout of top-route-5, the partition's run first
==============================================================================

Both runs were made on 2026-12-22 from a checkout of commit ``b204b52`` (the flow of ``e2d5200``, with an
empty pending list), after ``make layout`` (4 threads) had rebuilt both levels into an empty build folder.
The top's final report came out as recorded for ``top-route-5`` (hold +7.35 ps at FF), and the partition's
sign-off figures came out as those of ``signoff-5``, so the layouts are those of ``route-3`` and
``top-route-5``.

The order is the one that ``top-signoff-5`` lacked: the partition's whole run first, so that the top's
``levels`` check finds a passing run of its own on the same GDS under ``build/signoff/rsq_egress``.

The partition (``signoff-6``)
-----------------------------

``signoff run signoff/rsq_egress.toml -j 12``, 18:06 to 18:12:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 87 s
   PASS  drc          3 of 3 items passed, 327 s
           note: the deck ran on 36 of the die's 121 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 349 s
           note: survivor 7 (all): rtl/rsq_clock_gate.sv:8: u_heap.g_level[0].u_level.u_clock_gate.clk inverted ...
           note: survivor 29 (all): rtl/rsq_heap_level.sv:67: '~rst_n' stuck at 1 in 'op_insert | op_extract | ~rst_n' ...
   PASS  ir           2 of 2 items passed, 395 s
   figures: bench_output_gbps=268.9 synth_cells=21052 ... power_mw=50.143 period_ns=0.952
            setup_slack_ns=0.034575 hold_slack_ns=0.011611 timed_endpoints=25294
   SIGNOFF PASS rsq_egress: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The two survivors are those of the design review's section on surviving mutants (partition 7 and 29).

The top (``top-signoff-6``)
---------------------------

``signoff run signoff/rsq_top.toml --record -j 14``, 18:12 to 19:56 (1 h 44 min), the whole run in one
session:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 39 s
   PASS  design       14 of 14 items passed, 41 s
   PASS  structure    6 of 6 items passed, 42 s
   PASS  bench        15 of 15 items passed, 60 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 107 s
   PASS  coverage     3 of 3 items passed, 128 s
   PASS  rtl          6 of 6 items passed, 131 s
   PASS  placement    4 of 4 items passed, 223 s
   PASS  gatesim      24 of 24 items passed, 331 s
   PASS  grid         7 of 7 items passed, 407 s
   PASS  mutants      2 of 2 items passed, 481 s
           note: survivor 29 (all): rtl/rsq_buffer_manager.sv:47: u_egress_3.u_buffer_manager.found[964] stuck at 0 ...
   PASS  lvs          7 of 7 items passed, 730 s
   PASS  power        3 of 3 items passed, 970 s
           note: each rsq_egress counts with the 50.14 mW of its own run
   PASS  macros       7 of 7 items passed, 1174 s
   PASS  crossings    4 of 4 items passed, 1225 s
   PASS  drc          3 of 3 items passed, 1359 s
           note: the deck ran on 319 of the die's 1595 windows; --seed draws others
           note: 206153 markers lie in 21 rules that stock blocks break too, and are not judged
   PASS  parasitics   3 of 3 items passed, 2127 s
   PASS  electrical   13 of 13 items passed, 2128 s
   PASS  slack        48 of 48 items passed, 2129 s
           note: timed by the project's Liberty views as given, not flat: rsq_egress
   PASS  corners      11 of 11 items passed, 2129 s
   PASS  ir           2 of 2 items passed, 2269 s
   PASS  exceptions   3 of 3 items passed, 5854 s
   PASS  clocks       10 of 10 items passed, 5854 s
   PASS  constrained  19 of 19 items passed, 5854 s
   PASS  sdc          20 of 20 items passed, 5856 s
   PASS  routing      6 of 6 items passed, 6204 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=453.23 period_ns=0.952 setup_slack_ns=0.031009 hold_slack_ns=0.003791
            timed_endpoints=63034 exceptions=3 excepted_endpoints=80
   SIGNOFF PASS rsq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

This is the first run of the top that says ``SIGNOFF PASS``. The worst slack of each kind, read from the
run's ``report.json`` (items of ``slack``):

=====================  ==========  ========================================================
item                   slack       path
=====================  ==========  ========================================================
setup, func, SS        +31.0 ps    ``out_ready[2]`` into ``u_egress_2``
setup, func, TT        +211.0 ps   ``out_ready[1]`` into ``u_egress_1``
hold, func, SS         +22.6 ps    ``u_crossbar.egress_data[1249]`` to ``[1236]``, scan input
hold, func, FF         +3.8 ps     ``out_ready[0]`` into ``u_egress_0``
removal, func, FF      +24.7 ps    ``rst_n`` into the reset synchronizer
output hold, func, FF  +57.5 ps    ``in_error[6]``
=====================  ==========  ========================================================

Power is 453.2 mW: the top's own 52.1 mW and, since the partition's run is now in place, each of the
eight partitions with the 50.14 mW of its own workload run. ``top-signoff-5`` recorded 52.1 mW, the top
alone, because it found no run of the partition. That figure in ``runs/signoff.csv`` is the only one that
changed.

The top's mutant survivor 29 is named here by its flattened index (``found[964]``). ``found`` is eight
levels of 128 bits; with level 0 in the highest bits, bit 964 is 7 x 128 + 68, that is ``found[0][68]``
as an operand of the pair's OR, which matches the survivor that the design review's section on surviving
mutants lists as top 29.

More draws of DRC windows
-------------------------

Three more draws ran on the same files, seed 3 beside the SDC audits of the whole run, seeds 4 and 5 side by
side after it (``signoff run signoff/rsq_top.toml --only drc --seed N --out build/signoff/drc_seedN``,
``-j 8``, ``-j 7`` and ``-j 7``):

.. code-block:: text

   seed 3   PASS  drc  3 of 3 items passed, 1549 s   205473 markers in 21 stock rules, not judged
   seed 4   PASS  drc  3 of 3 items passed, 1727 s   207646 markers in 21 stock rules, not judged
   seed 5   PASS  drc  3 of 3 items passed, 1732 s   207782 markers in 22 stock rules, not judged

Each draw judges 319 of the die's 1595 windows. With the whole run's own draw and the second draw of
``top-signoff-5`` (on ``top-route-5`` as rebuilt in an earlier build folder), six draws have passed. Windows can repeat between draws, and how much
of the die their union covers was not worked out, so the deck has still not been judged on every window
of the top.

The project's own checks on the same build
------------------------------------------

The checks that ``make signoff`` runs after the sign-off command ran one after the other on the same build
folder, 20:57 to 21:02 (``make checks gate flat-timing clock-report test-scan test-xprop``, 4 threads),
and each exited 0:

.. code-block:: text

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS      (flat timing, ps)
   func   slow         20.7          0.0       22.5          0.0
   func   fast        236.9          0.0        7.5          0.0
   shift  slow       6991.2          0.0       22.5          0.0
   shift  fast       7444.7          0.0        7.5          0.0
   FLAT PASS

     insertion, slow                             460.5  at most 646.0  met    top
     skew within a level, slow                    33.6  at most  60.0  met    u_egress_6
     skew across levels, slow                     49.6  at most 120.0  met    all sinks
     insertion, fast                             285.3  at most 646.0  met    u_egress_4
     skew within a level, fast                    26.8  at most  60.0  met    top
     skew across levels, fast                     36.2  at most 120.0  met    all sinks
   CLOCK PASS

   PASS hold_buffers: 448.10 of 9780.88 um2 (4.58%) in 5684 hold buffers, limit 7.0%
   PASS slvt: 2722 of 56403 cells SLVT (4.83%), limit 32.0%
   PASS channel_width: 6 channels, 9.996 to 9.996 um wide, limit 12.0 um
   targets rsq_top: CHECK PASS
   PASS utilization: 61.3% of the core, limit 62.0%
   targets rsq_egress: CHECK PASS
   gate rsq_top: CHECK PASS   (setup 21.59 ps slow, hold 7.35 ps fast, func)

The scan shift simulation flushed every chain of both levels, and the four-state simulation found no
unknown control output after reset. The figures are those of ``flat-5`` and ``top-route-5``.

What stays open
---------------

- Global route overflow 75 at the top against 75% of each layer's tracks (the 25% holdback), none over the
  real tracks; the design review (R7) asks for zero. The router ends clean. The congestion report of this
  build's global routes lists 71 gcells: 20 at the west column's east face (x 78 to 80 um, y 113 to 124 and
  161 to 170 um), 50 inside the column where the crossbar is (x 18 to 71 um, y 124 to 169 um) and one
  elsewhere. A probe of the same global routes (the guides of each net across x = 79.23 um, each net
  followed through buffers to its partition) counts, in the lowest 6.3 um of the spine, 87 wires to
  ``u_egress_4``, 51 to ``u_egress_5`` and 32 to ``u_egress_6`` (106 on M2, 102 on M4, 22 on M6), and in
  its highest 4 um 60 to ``u_egress_0``. A trial at global route (``top-global-route-2``, below) did not
  help. The layout was not changed.
- 167 nets keep an M1 patch wholly on one side of a VIA12 after the ECO of ``top-route-5``. No DRC marker
  stands in the six draws, which need not cover the whole die.
- ``out_ready`` hold is +3.8 ps at FF in sign-off against +27.2 ps in flat timing (``flat-5``), the
  narrowest margin of the block; sign-off times the partition through its Liberty view.

A trial at global route (``top-global-route-2``)
------------------------------------------------

In a scratch copy of the flow, the spine buses' lanes (the bus stage's repeaters under each channel) were
kept 6 um off each spine edge, to leave those bands to the near partitions' buses; the flow then ran to
global route (``make global-route-top``, 4 threads) on this build's partition. The overflow rose from 75 to
108 (24 gcells at the face, 75 inside the column), with setup still met at global route (``wns max 0.00``).
The change was not adopted. Most of the overflow lies inside the column, in the crossbar's own wiring, so
spreading the buses at the face alone can't reach zero.
