Assertions for the top's mutant survivors 9, 18 and 29
======================================================

The mutant check of the top leaves three survivors whose mutation no port shows (design review, section
Mutants that survive): 9 holds ``egress_release_q`` at 1, 18 inverts bit 10 of level 4's ``next_key`` in
``u_egress_4`` while it holds, and 29 holds ``found[0][68]`` of ``u_egress_3``'s free-slot search at 0. Each
now has an assertion in the RTL, beside the RTL's other assertions and in their style, with no change to the
logic:

========  ===========================  ======================  =======================================================================
survivor  assertion                    module                  property
========  ===========================  ======================  =======================================================================
top 9     ``live_follows_partitions``  ``rsq_top``             ``egress_live_q`` equals the partitions' reset pin stage one edge later
top 18    ``next_key_held``            ``rsq_heap_level``      ``next_key`` changes only at an edge with ``op_insert`` high
top 29    ``lowest_free_slot``         ``rsq_buffer_manager``  ``free_pointer`` is the lowest slot that was free in the cycle before
========  ===========================  ======================  =======================================================================

The design review had named ``time_set`` implies ``egress_live_q`` for 9, and a read of ``next_key`` only while
``next_insert`` is high for 18. Both hold under their mutations too (with 9, ``egress_live_q`` is then always
1), so they could not show them. The properties above are the ones that fail.

Each assertion was seen to fail with its survivor's mutation applied by hand to a copy of the RTL, in the
two-state simulator with the testbench's ``+test=workload`` (and ``+test=load`` for 29):

.. code-block:: text

   [2000] %Error: rsq_top.sv:309: Assertion failed in rsq_tb.dut.live_follows_partitions: 'assert' failed.
   [2000] %Error: rsq_heap_level.sv:314: Assertion failed in
          rsq_tb.dut.u_egress_4.u_heap.g_level[4].u_level.next_key_held: 'assert' failed.
   [505000] %Error: rsq_buffer_manager.sv:82: Assertion failed in
          rsq_tb.dut.u_egress_3.u_buffer_manager.lowest_free_slot: 'assert' failed.

On the RTL as committed, ``make bench-verilator`` and ``make bench`` pass all twelve runs, and synthesis of
both levels gives netlists identical to those before the assertions (same checksum of each level's
``synth.v``), so the layout is unchanged by them. The sign-off command's function checks (lock, design,
bench, coverage, mutants) pass at both levels.

The mutant check itself cannot show these assertions catching their survivors. It simulates a flattened
netlist of each mutant, in which no assertion is kept, the RTL's earlier ones included, so its notes list
the survivors as before (top 29 as a survivor, 9 and 18 proved equivalent when the proof ends within its time
limit). A second bench of the top (``[[extra_bench]]``) with the same properties bound into the design and a
checker at the buffer macros' pins did catch 29 in the mutant check, but a bench may not reach inside the
design, so it was not kept. The partition's survivors 7 and 29 are unchanged.

The first whole sign-off run of the partition after the change failed ``gatesim`` on seed 2: its gate-level
runs keep the top as RTL, and with random power-up values ``live_follows_partitions`` compared the two reset
stages in the first cycles of reset, before either had taken it. The assertion is now judged only while
``sync_rst_n`` is high, like the RTL's other assertions, and the partition's ``gatesim`` then passed its four
items (``--only gatesim``).
