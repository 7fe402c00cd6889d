Reset of the partitions' outputs, and the top laid out again
=============================================================

Two faults were found in the RTL of release 1.0 and mended in commits ``75c3298`` and ``6061644``. The second
changes the top's logic, so the top was laid out again from its floorplan (``top-route-8``) and both levels
were signed off again. The partition's RTL changed only in an assertion, and its layout came out byte for byte
as ``route-4``.

A reset pulse that no edge sees
-------------------------------

The partitions leave reset two edges after ``sync_rst_n``, but the top's allocator and its ``out_valid`` gates
left reset with ``sync_rst_n``. With a reset long enough to span an edge the margin was zero and nothing
showed. With a pulse on ``rst_n`` between two rising edges, or a reset asserted and released while ``clk`` is
stopped, the top ran for one cycle while the partitions still held their state from before the pulse:

* ``out_valid`` showed a beat held before the reset, and
* the allocator took an ``in_credit`` pulse of a partition that had extracted before the pulse, so that
  output's credit counter became ``HEAP_ENTRIES`` + 1, wrapped to 0, and never granted again. Cells for it
  waited at the head of their planes' queues, and the block stopped.

The allocator's reset and the ``out_valid`` gates now take ``partitions_live``, the AND of ``sync_rst_n``
and ``egress_live_q``, the top's copy of the partitions' pin stage, which already held ``in_ready`` low.
``in_ready`` and its timing are unchanged. The net is kept whole in synthesis, so that the top's bus stage
drives each ``out_valid`` gate from it by a repeater chain as it did from ``sync_rst_n``. The first layout
without the keep stopped in that stage, because synthesis had merged the AND into the gates of the
``out_valid`` ports (one of them an ``AND3``).

The sign-off bench's ``+test=reset`` run gained such a pulse while every output releases a cell every two
cycles, then a fill of every output to exactly ``HEAP_ENTRIES`` cells, and a new unit testbench
(``make test-reset``) starts the block with the clock stopped and the partitions' registers random, and puts
pulses in both heap phases.

=====================================  ==========================================  ==================
test                                   before (``fc8699d``)                        after
=====================================  ==========================================  ==================
``+test=reset``, both simulators       BENCH FAIL, 1,553 errors                    BENCH PASS
``make test-reset``, 3 + 3 seeds       every run fails                             PASS in all six
gating only ``out_valid``              ``reset``: 1,537 errors; unit test fails    (not adopted)
gating only the allocator              ``reset``: 16 stale beats; unit test fails  (not adopted)
=====================================  ==========================================  ==================

.. code-block:: text

   ERROR cycle 132726: output 0 shows a second beat where a first beat is due
   ERROR cycle 197204: plane 0 has 878 beats accepted by cycle 197204, the model gives 1131
   cycle 1942 (pulse in phase 0 at 0.05 ns for 0.30 ns): output 0 starts with credit counter 0 and 0 cells in its heap
   cycle 1 (power-up): output 7 shows cell 1288475494, which it does not hold since the last reset

The ``reset`` run grew from 132,484 to 198,856 cycles, since the block waits for the next ``time_sync`` after
the pulse. The twelve verilated runs take 13.7 s together. The bench's credit check depends on the heap phase
of the pulse, so the unit test covers both phases. The four-state power-up runs do not show the fault,
because the top's pin stage starts unknown there and resets the partitions anyway; the two-state runs with
every register random do. A start with every register of the whole top random, tried in the four-state
simulator, fires the RTL's assertions before the first reset, because the flag that holds them off
(``checks_on``) is a variable initializer that such a start overrides; that mode is not used.

An assertion that fired on legal input
--------------------------------------

``extract_eligible`` checked the extracted root against the present time. The extraction acts on the
eligibility register, which judged the root of the cycle before. A key more than 2^15 after the root's
replaces the root in the even cycle and compares as earlier (traffic beyond the limits), and a ``time_sync``
pulse away from time 0 steps the time between the test and the extraction, so the assertion fired on input
that the interface allows. It now states what holds on every input: the root of the cycle before was due at
that cycle's time and delay (``extract_eligible``), and the root extracted is that root or a key that
precedes it (``extract_judged_root``). No other assertion in the RTL compares keys or times. The new unit
testbench ``make test-release`` plays both inputs over every offset and bank phase: before, nine failures of
``extract_eligible`` in the four-state simulator; after, ``PASS tb_release`` in both simulators.

The top on ``top-route-8``
--------------------------

``make layout`` (4 threads) rebuilt the partition byte for byte (md5 of ``final.v`` ``cb0baa35``) and laid
out the top from its floorplan in 6 minutes.

==========================================  ==================  ==================
figure                                      ``top-route-7``     ``top-route-8``
==========================================  ==================  ==================
setup / hold, final report                  +10.6 / +8.2 ps     +17.2 / +8.5 ps
cells                                       57,541              57,966
hold buffers, share of cell area            4.95%               5.33%
SLVT share of cells                         4.8%                5.5%
global route overflow under the holdback    139                 89
router violations after the ECO             0                   0
==========================================  ==================  ==================

The overflow lies as before where the crossbar's nets cross the west column (81 of the 89), and none is over
the real tracks.

.. image:: top-route-8.png
   :width: 640

Sign-off with ``--record`` (``signoff-10``, ``top-signoff-10``)
---------------------------------------------------------------

Both levels were signed off on this build with ``--record`` at 10 jobs, the partition first (525 s) and then
the top (6,531 s), to renew ``runs/signoff.csv`` before the release run. The partition said ``SIGNOFF PASS``
with the figures of ``signoff-9`` (setup +35.5 ps, hold +10.4 ps, 50.17 mW). The top passed 28 checks and
failed only ``levels``, because a comment in ``rtl/rsq_top.sv`` was edited between the two runs:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail rsq_egress: build/signoff/pre_rsq_egress/report.json says PASS, but changed since: rtl/rsq_top.sv
   figures: ... synth_cells=34675 cell_area_um2=9832.2 power_mw=454.68 setup_slack_ns=0.028401 hold_slack_ns=0.006552
   SIGNOFF FAIL rsq_top (not signed off): 28 passed; failed: levels

==================================  ==================  ==================
figure, top                         ``top-signoff-9``   ``top-signoff-10``
==================================  ==================  ==================
setup slack, func, SS               +23.7 ps            +28.4 ps
hold slack, func, FF                +3.7 ps             +6.6 ps
static IR drop, VDD and VSS         1.70%, 1.29%        1.74%, 1.38%
power, workload run                 454.40 mW           454.68 mW
cell area                           9,854.4 um2         9,832.2 um2
synthesized cells                   34,647              34,675
==================================  ==================  ==================

The mutant check kept survivor 29 only, as before. Flat timing on the same build passes (func +23.6 ps setup
at SS and +8.5 ps hold at FF, shift hold +6.9 ps at SS).
