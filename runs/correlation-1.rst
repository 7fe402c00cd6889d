Hold on ``out_ready`` between sign-off and flat timing
======================================================

Sign-off of the top (``top-signoff-6``) reads hold at FF on ``out_ready[0]`` as +3.8 ps, and flat timing of the
same layout (``flat-5``, layouts of ``route-3`` and ``top-route-5``) as +27.2 ps. The two paths were taken apart
term by term: the sign-off path from ``timing/func/FF/hold.rpt`` of the top's run, and the flat path from a
session set up as ``checks/flat/timing.tcl`` sets it up (fast views, both netlists, both SPEF files, the top's
SDC), with ``report_checks -path_delay min -format full_clock_expanded`` from ``out_ready[0]`` to the
partition's flip-flop ``u_output_queue.out_first``. The partition's own path was read in a session of the routed
partition alone with the constraints of its timing views (``SDC_NO_DRIVER`` set, fast corner, extracted).

The gap has two causes, taken apart in two steps. The first is extraction. Flat timing read again with the
sign-off runs' own SPEF files (``parasitics/FF.spef`` of ``top-signoff-6`` and of ``signoff-6``) in place of
the layout tool's gives +24.0 ps, so 3.2 ps of the gap come from the parasitics. Sign-off's extraction writes
each straight run of a long wire as one resistor with its capacitance at its two ends
(``clock_trunk_2_net``: 901.9 ohm, 4.1 fF to ground and 5.9 fF of coupling on two nodes), where the layout
tool's SPEF splits the same run into 47 ohm segments. Along the clock trunk that puts the clock 7.6 to 8.6 ps
later at the taps (``clock_tap_0`` output at 168.6 ps with sign-off's SPEF in flat timing, 169.6 ps in
sign-off, 161.0 ps with the layout tool's SPEF). It delays the reference register and the partition's flip-flop
alike, so most of it cancels.

With the same parasitics the rest is the reference register of the port budget:

.. code-block:: text

   term (ps, FF, sign-off's SPEF in both)             sign-off   flat     flat less sign-off
   reference register's clock (input external delay)  240.9      260.8    +19.9
   out_ready[0] to the partition pin                   28.4       28.2     -0.2
   required time at the partition pin                 265.5      265.0     +0.5
   hold slack                                           +3.8      +24.0    +20.2

   with the layout tool's SPEF, flat timing: reference 255.7, slack +27.2

* Reference register, 19.9 ps (14.8 ps with the layout tool's SPEF). The port budgets count from the register
  whose clock arrival lies nearest the mean arrival at the registers that the timer sees (``at_mean_arrival``
  in the sign-off command's SDC library). In sign-off each partition is its Liberty view, a single register
  at its clock pin, so the mean is that of the top's 13,455 flip-flops, and the register chosen is
  ``g_plane[7].u_input_stage.first_beat_q[502]`` (240.9 ps early at FF). Flat timing sees the 47,144
  flip-flops and 64 macros of the partitions as well, whose clock arrives about 20 ps later than the top's
  (mean 279 against 260 ps at FF in the clock report of ``flat-5``), and chooses a partition flip-flop
  (``u_egress_3/u_cell_buffer.align_data[238]`` with sign-off's SPEF, ``u_egress_1/u_buffer_manager.free_map[2]``
  with the layout tool's). Every input budget of the block therefore starts later at FF in flat timing, which
  gains hold and loses setup there. It is the same SDC read on two netlists. Sign-off's figure is the one
  judged, and it is the smaller hold slack.
* The partition's fast view, 0.5 ps. Its ``hold_rising`` arc on ``out_ready`` holds the partition's clock
  latency plus the flip-flop's hold time less its data path: 119.3 + 4.2 - 43.7 = 79.8 ps at zero slew on both
  pins, and sign-off looks it up at 33.4 ps of clock slew and 14.8 ps of data slew (79.7 ps). The clock at the
  view's pin plus this arc lands within 0.5 ps of flat timing's clock at the flip-flop less its data path.
  The driving cell is not a term, because the views are written without the SDC's input drivers
  (``SDC_NO_DRIVER``), and the derates are the same 5%, applied once in each.

Neither term is a fault of the layout, so nothing was changed in it. Padding the top's ``out_ready`` paths to
raise sign-off's figure would take the same delay from setup, where flat timing has +20.7 ps at SS on
``u_egress_2/out_ready`` against sign-off's +31.0 ps, the reference term again with the opposite sign.
The correlation table of every boundary class is in the clock report,
which takes the explanation of this gap from this record.

What was not run: the setup side was not taken apart in the same way, and the other boundary classes were
compared only by their worst slack, in the clock report's correlation table.
