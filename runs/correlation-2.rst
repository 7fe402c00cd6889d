Setup at SS between sign-off and flat timing: ``spine_inputs`` and ``credit``
=============================================================================

The clock report of ``flat-6`` and ``top-signoff-8`` left two setup gaps over 10 ps not taken apart, both at
``u_egress_7``: ``spine_inputs`` (sign-off +151.1 ps, flat +134.9 ps, gap -16.3 ps) and ``credit`` (sign-off
+242.8 ps, flat +256.2 ps, gap +13.3 ps). Both were taken apart on the paths, and the terms add up to each gap
within 0.1 ps.

Four sessions were run. A session of the top as sign-off times it (``timing/func/SS/sta.tcl`` of
``top-signoff-8``: the kit's SS views, the partition's slow view, the run's own ``SS.spef`` and the top's func
SDC) gave sign-off's slack lines again exactly (+151.148, +159.110 and +242.818 ps). A session set up as flat
timing sets it up gave flat-6's +134.876 and +256.155 ps. The same flat session with the sign-off runs' own SPEF
files of both levels separates the extraction from the rest. Sign-off's session in the layout tool's timer came
within 0.2 ps of OpenSTA, so the timer is not a term. Each session ran ``report_checks -path_delay max
-through`` the partition pin with ``-format full_clock_expanded``.

Neither class has a port budget. Both are paths from a register to a register across a partition pin, so the
reference register of the port budgets, which explains the ``out_ready`` gap (``correlation-1``), plays no
part here.

``spine_inputs``
----------------

The two timers take their worst path from different registers. Flat timing's is
``u_config_decoder.register_q[8][7]`` through ``cfg_eq_delay[7]`` to ``u_egress_7/eq_delay_q[7]``, and
sign-off's is ``u_crossbar.egress_data[199]`` through ``in_data[199]``. Terms on the ``cfg_eq_delay[7]``
path, in ps, the last column being the slack that flat timing gains from each:

.. code-block:: text

   term                                              sign-off  flat, sign-off's SPEF  flat    effect
   launch clock at register_q[8][7]/CLK               471.5     471.6                 472.8    -1.3
   register to rebuffer34465/Y (top's data path)      549.0     548.7                 565.5   -16.5
   capture clock at clock_tap_3/A (trunk)             198.7     198.8                 192.5    -6.2
   clock_tap_3 and the partition (view or netlist)     54.2      52.2                  53.9    -0.3
   slack of this path                                +159.1    +157.5                +134.9   -24.2
   choice of path (in_data[199] in sign-off)         +151.1    +149.2                +134.9    +8.0
   class figure                                      +151.1    +149.2                +134.9   -16.3

Nearly all of it is extraction. The layout tool's SPEF gives the nets of ``rebuffer31705`` and
``rebuffer10833`` 10.2 and 11.2 fF, against 7.8 and 8.3 fF in sign-off's, at the same resistance, and it holds no
coupling capacitance on the nets that were read. Sign-off's extraction makes the wires between the
``bus7_repeater`` buffers slower, so that ``in_data[199]`` is 16.0 ps slower on the top, and with sign-off's
SPEF files flat timing also ranks it worst (+149.2 ps).

``credit``
----------

Both timers take the same path, ``u_egress_7/u_release.release_valid`` through ``in_credit`` to
``u_allocator.credit_pulse_q[7]``.

.. code-block:: text

   term                                              sign-off  flat, sign-off's SPEF  flat    effect
   launch clock at clock_tap_3/A (trunk)              227.3     227.4                 220.5    +6.8
   clock_tap_3 and the partition (view or netlist)    434.2     427.2                 433.5    +0.8
   rebuffer5628/A to credit_pulse_q[7]/D (top)        378.5     378.3                 375.2    +3.4
   capture clock at credit_pulse_q[7]/CLK             404.4     404.4                 406.0    +1.6
   setup time                                          48.2      48.2                  47.5    +0.8
   slack                                             +242.8    +250.2                +256.2   +13.3

Half of the gap is the clock trunk, which sign-off's extraction makes later, as it does for every class
(``correlation-1``). ``rebuffer5628`` is 8.5 ps slower in flat timing (9.9 against 7.7 fF on its net), while the
long wires after ``load_slew18528`` are slower with sign-off's SPEF. The sharper data slew at the capturing
flip-flop takes 0.8 ps off its setup time.

Outcome
-------

Neither gap points at the layout or the partition's view: the view agrees with the netlist within 0.3 and 0.8
ps. Nothing was changed. The clock report's explanations of both classes now give these terms.

Not traced: why the two extractions differ on these nets (how the capacitance is spread along the
``bus7_repeater`` wires, each 2 to 8 ps slower with sign-off's file while the totals agree within 4%); the
1.9 and 7.1 ps by which the partition term moves when the partition's own sign-off SPEF replaces the layout
tool's, which is not part of either gap; and the 0.2 ps between the two timers.
