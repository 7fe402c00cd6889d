=================
Integration notes
=================

``rsq_top`` is delivered as one hard block of 543.618 by 284.310 um, with its
eight ``rsq_egress`` partitions inside it. A fabric element places twelve of
them. The port behaviour is specified in *Chimayo-RSQ interface* and the
internal plan in *Chimayo-RSQ specification*.

Placement and connection
========================

The input links, ``clk``, ``rst_n``, ``time_sync`` and the scan pins are on the
west edge, with each plane's pins grouped in plane order from north to south.
Output k leaves on the north edge beside ``u_egress_k`` for k from 0 to 3, and
on the south edge beside it for k from 4 to 7, in the same west to east order.
The block uses every layer up to M9, so no chip wiring may cross it. The west
edge carries about 2,160 pins, so the planes' link wiring should arrive from
the west over the full height of the block.

Each output link's ``out_ready`` is used without a register inside the block,
so the link partner's ready must be timed against the 380 ps input delay like
every other input. The outline was fixed at RTL freeze, and the exact pin
positions are taken from the block's LEF view (``make handoff``).

Clock and reset
===============

The block has one clock. ``clk`` must be 952 ps in functional use and 10 ns
in scan shift. The internal tree adds at most 646 ps from the ``clk`` pin to any
flip-flop or SRAM clock pin. The block's Liberty views, written from the routed
top at the slow, typical and fast corners (``make handoff``), carry the
insertion delay of the built tree, so that the chip's tree can balance the block
against its neighbours from them.

``rst_n`` may be asserted at any time, asynchronously. Its release is
synchronized inside, so it needs no synchronizer in the chip. From the moment
``rst_n`` falls the block accepts and offers nothing, and every held cell is
lost. After reset the chip must send a configuration cell on plane 0 to set
the eight plane skews and the equalization delay, which reset to zero.
``time_sync`` must be a one-cycle pulse, synchronous to ``clk``, in every cycle
in which the fabric time is 0. ``in_ready`` stays low after reset until the
first ``time_sync`` has been seen.

Port timing
===========

All budgets are measured from the mean clock arrival at the block's registers,
with 30 ps of setup and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ports
     - ``func``
     - ``shift``
     - minimum
   * - ``in_valid``, ``in_first``, ``in_data``, ``time_sync``, ``out_ready``,
       ``rst_n``, ``scan_en``
     - 380 ps input delay
     - 2.0 ns input delay
     - 0
   * - ``scan_in``
     - not timed
     - 2.0 ns input delay
     - 0
   * - ``in_ready``, ``in_error``, ``out_valid``, ``out_first``,
       ``out_data``
     - 430 ps output delay
     - 2.0 ns output delay
     - 0
   * - ``scan_out``
     - not timed
     - 2.0 ns output delay
     - 0

``scan_in`` and ``scan_out`` carry no functional data while ``scan_en`` is 0,
so the block's constraints make them false paths in ``func``. The reason and
its proof are given under Timing exceptions in *Chimayo-RSQ specification*.

Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF in
the block's own sign-off. A stronger load or a weaker driver in the chip must
be checked against the Liberty view.

Scan
====

The block has 40 scan chains on ``scan_in`` and ``scan_out``. Bits 7 to 0 are
the top's own chains, and bit 8 + 4k + j is chain j of ``u_egress_k``.
``scan_en`` must be held at 0 in functional use. In shift it is 1, selects every
scan input and opens every clock gate. Shift runs at 100 MHz. The chains are
stitched by location after placement: the top's 8 chains hold 1,681 to 1,682
flops and each partition's 4 chains 1,473 to 1,474 (``make test-scan`` on the
layout of ``top-route-4`` flushed all 40).

Power
=====

The block's supply pins are ``VDD`` and ``VSS`` on M9, on the top's M8 and M9
mesh. The
static drop limit of 3% per rail is used up inside the block, 2% from the
block's pins to the partitions' supply pins and 1% inside each partition. Any
drop in the chip's grid up to the block's pins comes on top of it and belongs
to the chip's own budget.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - drop share
     - supply pins
   * - top, block pins to partition pins
     - 2% per rail
     - M9
   * - partition, pins to cells and macros
     - 1% per rail
     - M6

Each of the 64 SRAM macros is taken at 2 mW. The sign-off power check of the
partition gives 50.1 mW under the workload run, 40.0 mW of it in the macros
(``signoff-4``). The top's grid adds one M8 strap of the far net along the
north and south edges, where the rows of output buffers lay furthest from an
M8 strap of one net (``top-route-4``).

Hand-off views
==============

``make handoff`` lays out both levels if needed, writes the top's own LEF and Liberty views (``make
views-top``) and gathers every view in ``build/handoff/rsq_egress`` and ``build/handoff/rsq_top``. Each
level's views come from the stage that ends its layout.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - view
     - partition (``rsq_egress``)
     - block (``rsq_top``)
   * - GDS
     - ``build/rsq_egress/final.gds``, the kit's cell layouts merged under
       the routed DEF, with the SRAM macros as empty cells
     - ``build/rsq_top/final.gds``, the top's cells merged under its routed
       DEF, with the partition's GDS placed eight times
   * - DEF
     - ``build/rsq_egress/final.def``
     - ``build/rsq_top/final.def``
   * - LEF
     - ``build/rsq_egress/rsq_egress.lef``, the abstract with pins and
       obstructions, without the M6 obstruction so that the top can use the
       free tracks; the partition's own wire behind each signal pin is part
       of the pin, and each M6 supply strap is written as one piece around
       each of its V5 cuts
     - ``build/rsq_top/views/rsq_top.lef``
   * - Liberty
     - ``build/rsq_egress/rsq_egress_slow.lib``, ``_fast.lib`` and
       ``_typical.lib``, each written in a session of its own from the routed
       database with extracted parasitics and without the input drivers,
       which the top supplies
     - ``build/rsq_top/views/rsq_top_slow.lib``, ``_fast.lib`` and
       ``_typical.lib``
   * - netlist
     - ``build/rsq_egress/final.v``, the routed netlist without fill and tap
       cells
     - ``build/rsq_top/final.v``
   * - SPEF
     - ``build/rsq_egress/final.spef``, one file for both corners, since the
       kit has one set of extraction rules
     - ``build/rsq_top/final.spef``
   * - SDC
     - ``constraints/rsq_egress.sdc``
     - ``constraints/rsq_top.sdc``

The partition's views are also copied into ``build/rsq_egress/views/``, where
the top's sign-off configuration reads them. Each SDC takes its mode (``func``
or ``shift``) from the environment variable ``SIGNOFF_MODE`` and sets its port
budgets from the mean clock arrival through a procedure of the sign-off
command's SDC library, so a chip flow that reads it must provide that
procedure or replace those lines with a fixed clock latency. The kit has no
layout for ``fakeram7_128x64``, so its instances stay empty cells in the GDS
and the chip must supply the macro's layout.

Results
=======

The RTL is frozen, and both levels are laid out at the frozen outline to GDS.
The figures below are from the run records named beside them.

===========================================  ==========================  ==============
figure                                       value                       run
===========================================  ==========================  ==============
block outline                                543.618 by 284.310 um       ``top-route-2``
partition outline                            107.892 by 109.080 um       ``route-3``
clock insertion, block pin to any sink       460.5 ps (SS), 285.3 (FF)   ``top-route-5``
clock skew within a level, across levels     33.6 ps, 49.6 ps (SS)       ``top-route-5``
setup and hold, flat, functional mode        +20.7 ps (SS), +7.5 ps (FF) ``flat-5``
partition power, workload run                50.1 mW, 40.0 mW in macros  ``signoff-4``
partition static IR drop                     0.89%                       ``signoff-4``
block power, workload run                    453.2 mW                    ``top-signoff-6``
hold buffers, top and partition              4.6%, 4.1% of cell area     ``top-route-5``
SLVT share, top and partition                4.8%, 0.7% of cells         ``top-route-5``
scan chains                                  8 of the top, 1,681 to      ``top-route-2``
                                             1,682 flops, and 4 in each
                                             partition, 1,473 to 1,474
===========================================  ==========================  ==============

Both levels are signed off. The partition's whole run (``signoff-6``) says ``SIGNOFF PASS``, and the top's
whole run on the layout of ``top-route-5``, made after it (``top-signoff-6``), says ``SIGNOFF PASS`` with 29
checks: setup +31.0 ps at SS and hold +3.8 ps at FF on ``out_ready[0]``, the SDC audits, DRC, LVS, static IR
drop (1.65% on VDD, 1.27% on VSS against the top's 2% share), routing and ``levels``. The block's power in
that run is 453.2 mW, with each partition counted at the 50.1 mW of its own workload run.

The ``out_ready`` inputs have the narrowest hold margin of the block (+3.8 ps at FF in ``top-signoff-6``, +27.2 ps in flat timing), because each goes
from its input buffer straight into a partition, so the chip must hold them to the minimum input delay of
0 ps in the port table.
