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
in scan shift. The block's constraints allow 30 ps of setup and 8 ps of hold
uncertainty for the chip's jitter and for the skew between the chip's clock
and the block's pin, and the block was signed off with ``clk`` driven by a
``BUFx4_ASAP7_75t_R``. The internal tree adds at most 646 ps from the ``clk`` pin to any
flip-flop or SRAM clock pin. The block's Liberty views, written from the routed
top at the slow, typical and fast corners (``make handoff``), carry the
insertion delay of the built tree, so that the chip's tree can balance the block
against its neighbours from them.

``rst_n`` may be asserted at any time, asynchronously. Its release is
synchronized inside, so it needs no synchronizer in the chip. From the moment
``rst_n`` falls the block accepts and offers nothing, and every held cell is
lost. A pulse of any width has this effect, even one during which ``clk`` has
no rising edge, as when the clock is stopped in reset. After reset the chip must send a configuration cell on plane 0 to set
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
mesh. The static drop limit of 3% per rail is used up inside the block, 2% from the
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

The sign-off power check of the partition gives 50.1 mW under the workload
run, 40.0 mW of it in the eight macros, read from the macro's typical view
at the run's activity (``signoff-11``). That is 5 mW a macro, above the 2 mW
that *Chimayo-RSQ specification* takes for each under Power, and the static drop below is
analysed with it. The power check of the top gives 454.7 mW for the block,
with each partition counted at its own run's figure (``top-signoff-11``). The
static drop is 0.89% inside the partition (``signoff-11``) and at most 1.74%
from the block's pins to the partitions' (``top-signoff-11``), at most 2.63% in
all against the 3% per rail. The top's grid adds one M8 strap of the far net along the
north and south edges, where the rows of output buffers lay furthest from an
M8 strap of one net (``top-route-4``).

Hand-off views
==============

``make handoff`` gathers the views of both levels in ``build/handoff/rsq_egress`` and
``build/handoff/rsq_top`` from a laid-out build, and writes ``build/handoff/manifest.txt`` with each file's
size and checksum. Every file is built from the committed sources, and none is committed. The views of
release 1.1 were built by the release run (run record ``release-2``), from the layouts of ``route-4`` and
``top-route-8``, which that run rebuilt byte for byte. The record quotes five lines of its manifest.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 16 34

   * - file
     - level
     - corner or mode
     - make target
     - how it was checked
   * - ``LEVEL.odb``, ``LEVEL.def``
     - both
     - none
     - ``final-egress``, ``final-top``
     - the DEF is what sign-off reads. The database is in the layout
       tool's own format
   * - ``LEVEL.gds``
     - both
     - none
     - ``gds-egress``, ``gds-top``
     - DRC and LVS in sign-off. The SRAM macros are empty cells
   * - ``LEVEL.v``, ``LEVEL.spef``
     - both
     - none
     - ``final-egress``, ``final-top``
     - equivalence with the RTL (``make equiv-egress``, ``make equiv-top``),
       and flat timing, whose clock report names their checksums
   * - ``rsq_egress.lef``
     - partition
     - none
     - ``abstract-egress``
     - the top is placed, routed and signed off against it
   * - ``rsq_top.lef``
     - block
     - none
     - ``views-top``
     - written from the routed top. No chip has been placed with it
   * - ``rsq_egress_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - partition
     - SS, TT, FF
     - ``abstract-egress``
     - one session a corner, without input drivers. The top's sign-off
       times every partition instance with them (``top-signoff-11``), and
       the fast view agrees with flat timing within 0.5 ps on ``out_ready``
       (``correlation-1``)
   * - ``rsq_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - block
     - SS, TT, FF
     - ``views-top``
     - one session a corner, without input drivers. Not timed against the
       flat block
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - both
     - ``func``, ``shift``
     - ``handoff``
     - written by the timer from the level's constraints on the final
       layout, with the reference pin of the port budgets named and its
       latency at SS and FF in a comment. Read back without the sign-off
       command's SDC library or any environment variable, every port's
       slack equals the original constraints' within 0.1 ps, with both
       corners loaded and with each alone. ``make handoff-sdc-selftest``
       shows the check failing on a port delay moved by 1 ps
   * - ``rsq_egress_budget.rst``
     - partition
     - ``func``, ``shift``
     - ``handoff``
     - the port budget set of the partition, read from its checked SDCs,
       the same for all eight placements in the top's netlist
   * - ``clock_report.rst``
     - partition
     - none
     - ``clock-report``
     - the clock report (*Clock report*), with the boundary slack of every
       partition instance in flat timing

The committed constraints (``constraints/``) take their mode from the environment variable ``SIGNOFF_MODE``
and set the port budgets through a procedure of the sign-off command's SDC library, so the chip should read
the stand-alone SDCs instead. Those name the register that the procedure chose with both corners loaded. The
sign-off command chooses it again at each corner, and may choose another register (the clock report gives
sign-off's), so a port's slack read with the stand-alone SDC can differ from sign-off's by a few ps. The top's
timing view leaves out the constraints' false path to ``scan_out`` in ``func``, so it times those outputs
more tightly than the block's own constraints do. The kit has no layout for ``fakeram7_128x64``, so the chip
must supply the macro's layout.

What is not checked
===================

* The SRAM macro has only a typical Liberty view, timed at every corner with 10% derates, so every figure
  that rests on a macro's timing is an estimate. The kit has no layout for it, so its instances are empty
  cells in the GDS, and LVS and DRC see only its pins and obstructions.
* Static IR drop is analysed at both levels. Dynamic drop and current density are not, since the kit gives
  no current limits.
* ASAP7 has no antenna rules, so no antenna check applies.
* The sign-off DRC judges a drawn share of each level's windows in one run (319 of the top's 1,595). On the
  released top, three draws (the release run, seeds 3 and 4) found no marker (``release-2``). Both
  levels route from M2, so M1 holds only the cells' pins, and the project's own check (``make side-patches``)
  finds no M1 patch beside a VIA12, the shape behind the ``V0.M1.AUX.3`` markers of earlier layouts, over the
  whole of each routed stage.
* Scan is checked by shifting through every chain in simulation. No ATPG patterns or fault coverage are
  produced.
* The block was timed with a ``BUFx4_ASAP7_75t_R`` on every input and 5 fF on every output. The chip's own
  drivers, loads and wires between the twelve blocks are not in any run.

Results
=======

The RTL is frozen, and both levels are laid out at the frozen outline to GDS.
The figures below are from the run records named beside them.

========================================  ============================  =================
figure                                    value                         run
========================================  ============================  =================
block outline                             543.618 by 284.310 um         ``top-route-2``
partition outline                         107.892 by 109.080 um         ``route-3``
clock insertion, block pin to any sink    463.7 ps (SS), 285.3 ps (FF)  ``flat-8``
clock skew within a level, across levels  36.4 ps, 55.8 ps (SS)         ``flat-8``
setup and hold, flat, functional mode     +23.6 ps (SS), +8.5 ps (FF)   ``flat-8``
partition power, workload run             50.2 mW, 40.0 mW in macros    ``signoff-11``
partition static IR drop                  0.89%                         ``signoff-11``
block power, workload run                 454.7 mW                      ``top-signoff-11``
hold buffers, top and partition           5.33%, 4.2% of cell area      ``release-2``
SLVT share, top and partition             5.5%, 0.7% of cells           ``release-2``
scan chains                               8 of the top, 1,681 to        ``release-2``
                                          1,682 flops, and 4 in each
                                          partition, 1,473 to 1,474
========================================  ============================  =================

Release 1.1 was signed off from a clean checkout in one ``make signoff`` under the sign-off command's release
bars (run record ``release-2``). The partition's run (``signoff-11``) and the top's (``top-signoff-11``, 30
checks) both say ``SIGNOFF PASS``, the top with setup +28.4 ps at SS on ``out_ready[3]`` and hold +6.6 ps at
FF on ``out_ready[0]``, and flat timing, the clock report, the scan shift and the four-state reset
simulations pass on the same layouts. The clock report (*Clock report*) gives each partition's and each
macro's insertion delay, the skew and the boundary slack of every partition instance from flat extracted
timing.

The ``out_ready`` inputs have the narrowest hold margin of the block (+6.6 ps at FF in ``top-signoff-11``,
about 19 ps more in flat timing, a gap taken apart in the run record ``correlation-1``), because each goes
from its input buffer straight into a partition, so the chip must hold them to the minimum input delay of 0 ps
in the port table.
