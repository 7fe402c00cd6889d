Sign-off of the top after the ECO
=================================

``signoff run signoff/rsq_top.toml --record`` ran on two layouts, each from a clean checkout of the
commit named, with that commit's layouts and the partition's passing run (``signoff-4``) beside it.

==========  ===========  ================  =======  ==============================================
run         commit       layout            cores    result
==========  ===========  ================  =======  ==============================================
A           ``c2bd2fb``  ``top-route-2``   8        stopped after the SDC audits timed out
B           ``e7e95bf``  ``top-route-3``   7        see below
==========  ===========  ================  =======  ==============================================

Run A repeated ``top-signoff-2`` to its end on the same layout. It reported the same three misses
(``slack``, ``electrical``, ``drc``) and every other check that ``top-signoff-2`` had passed. Then the SDC
audit of ``func`` at SS ran for 60 minutes, the command's time-out, and was stopped:

.. code-block:: text

   ERROR sdc          0 of 1 items passed, 11054 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/rsq_top/timing/func/SS/audit.log

``exceptions``, ``constrained`` and ``clocks`` stopped with the same error. In ``top-signoff-2`` the same
audit had ended in 58 minutes. Run A was stopped then, before ``ir``, ``routing`` and ``levels``.

Run B, on the layout after the ECO
----------------------------------

The three misses of ``top-route-2`` are gone. Each of their pending rows now fails with "nothing fails under
the pending row", which is the command's way of asking for the row to go:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 1786 s
   PASS  parasitics   3 of 3 items passed, 4161 s
   FAIL  electrical   13 of 14 items passed, 4162 s
           fail pending/slew/*: nothing fails under the pending row rsq_top:electrical:slew/*: remove the row
   FAIL  slack        48 of 49 items passed, 4164 s
           fail pending/hold/*/FF: nothing fails under the pending row rsq_top:slack:hold/*/FF: remove the row
   PASS  power        3 of 3 items passed, 4774 s
   PASS  grid         7 of 7 items passed, 5257 s
   FAIL  drc          3 of 4 items passed, 5474 s
           fail pending/rule/V0.M1.AUX.3: nothing fails under the pending row rsq_top:drc:rule/V0.M1.AUX.3: remove the row

``lock``, ``size``, ``design``, ``structure``, ``bench``, ``coverage``, ``equiv``, ``rtl``, ``crossings``,
``gatesim`` (24 of 24 items), ``mutants``, ``placement`` and ``corners`` passed as well.

=====================  ===================================  =====================================
corner                 setup worst slack (func / shift)     hold worst slack (func / shift)
=====================  ===================================  =====================================
SS                     +42.6 ps / +6,998.5 ps               +21.3 ps / +5.2 ps
TT                     +170.2 ps / +7,275.7 ps              +13.5 ps / +7.2 ps
FF                     +220.9 ps / +7,435.9 ps              +0.9 ps / +0.9 ps
=====================  ===================================  =====================================

The worst hold is on ``out_ready[4]`` into ``u_egress_4`` at FF, through the new ``HB1xp67``
(``ready_hold49258``). ``out_ready[0]``, ``[5]``, ``[1]`` and ``[6]`` follow at +2.5, +2.6, +3.3 and
+4.0 ps. The layout tool's timing of the same layout, with the SDC read after the SPEF, gives these ports
+14.2 to +18.2 ps of hold at FF (+14.2 ps on ``out_ready[4]``, +15.8 ps on ``out_ready[0]``). Sign-off
reads them about 13 ps lower, and puts ``u_egress_4/clk`` 11.5 ps later (181.2 against 169.7 ps), where
the ECO had allowed for 10.7 ps from ``u_egress_2`` in ``top-signoff-2``. Every ``out_ready`` path keeps at
least +42.6 ps of setup at SS, so a larger hold margin fits there. The worst slew is 0.282 ns at ``bus1_repeater30697/A`` (limit 0.32 ns). The DRC window that had
held the marker holds none now.

Run B then audited the SDC of ``shift`` at SS for 60 minutes, until the time-out stopped it with its
second pass at input 1,862 of 4,234. The ``func`` audit followed and stopped the same way, and run B
was stopped there, before its own ``ir``, ``routing`` and ``levels``. The audits are one single-threaded session each, and the command runs them one after the other, so at the default time-out ``sdc``, ``exceptions``,
``constrained`` and ``clocks`` cannot be judged at this top. ``signoff/rsq_top.toml`` now sets
``patience = 3``. No run has used it to its end yet, because a whole run of the top then needs about five
hours.

IR drop and routing
-------------------

``ir``, ``routing``, ``levels`` and ``macros`` ran apart (``--only``, 4 cores, commit ``debcf20``, the same
layout) while run B waited on its audits. ``macros`` passed. ``ir`` failed:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 2809 s
           fail drop/VDD: 10.459 % (at most 2), 73.2 mV at u_egress_2 (369.738, 224.144)
           fail drop/VSS: 6.5571 % (at most 2), 45.9 mV at u_egress_0 (133.962, 225.552)
           note: static, with ideal supplies: VDD over its 25 pin shapes on M9; VSS over its 25 pin shapes on M9

The run's voltage files give each partition one node, which carries the partition's whole 50.14 mW. Those
eight nodes read 9.9 to 10.5% on VDD and 2.0 to 6.6% on VSS. The top's own cells read at most 1.77% on VDD
and 2.65% on VSS, the latter in the row on the north edge at (489.4, 283.5) um. Whether one node is a fair
stand-in for a partition that draws its current through 39 VDD and 40 VSS straps was not established. The
VSS figure of the top's own cells misses the limit without the partitions' nodes, so the top grid needs more
VSS feed near the north-east corner in any case. The grid was not changed in this session.

``levels`` passed. ``routing`` failed on one rule:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 3700 s
           fail rules/Lef58EolKeepOut/M5: 3056 in build/signoff/top_rest/routing/violations.txt: _13508_ and inst:u_egress_0 at 160.080 170.284 um, ...

The 3,056 markers are 382 at each partition, each where a top net meets a partition pin on M5 at the
partition's inner edge. The router's own check after the ECO found no violation, since the router sees each
partition through its routing view (M1 to M5 closed, M6 obstructed track by track), not through the
abstract that sign-off reads. The first marker lies at the pin ``in_key[0]``. In the partition's abstract that pin is an M5 shape from
0 to 0.084 um above the edge (x 80.064 to 80.088 um), and an M5 obstruction covers the same width from 0 to
0.131 um: the partition's own wire of that net, drawn as an obstruction. The top wire ends on the pin, and its
end's keep-out reaches into that obstruction, although in the layout both are one net. The other 381
markers of each partition were not read one by one. The abstract is to carry such wires as pin shapes, which
means a new abstract and a new top layout.

Another draw of DRC windows
---------------------------

``signoff run signoff/rsq_top.toml --only drc --seed 2`` on the same layout drew 319 other windows of the
1,595 and passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8244 s
           note: the deck ran on 319 of the die's 1595 windows; --seed draws others
           note: 207289 markers lie in 21 rules that stock blocks break too, and are not judged
