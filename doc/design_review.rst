=============
Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Every finding below was
shown with a failing case, and the plan was changed as stated. Runs of the
top-level testbench are named by their plusargs and pass in the sign-off bench
run. Models and unit testbenches are named by their make targets, and flow
runs by their records in ``runs/``. A row says so where its covering run has
not yet given a passing result.

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``out_ready`` was captured at the partition pin. After beat A is taken in
       cycle c the next beat must be loaded at the end of c, but the captured
       ready is known only in c+1, so a beat is lost or repeated, or the link
       runs at 134 Gb/s.
     - serious
     - ``out_ready`` is not registered in the partition. It drives the queue
       pop and the output register's load enable, with a 470 ps budget of its
       own.
     - ``+test=ready`` (ready patterns 1010, 1100 and random against the
       model), ``+test=workload``; ``flat-8`` (``out_ready`` setup +26.7 ps
       at SS), ``top-signoff-11`` (hold +6.6 ps at FF), ``correlation-1``
   * - R2
     - With a four-beat output queue, room for the next cell came back six
       cycles after an extraction (two cells in six cycles, 179 Gb/s).
       Counting only queued beats let three extractions under a stall send six
       beats into four entries.
     - serious
     - Bank 0 is read in the extraction cycle itself, the queue holds six
       beats, and an extraction reserves two beats counting beats in flight.
     - ``+test=workload`` (``output_gbps`` 268.9 against at least 268),
       ``+test=ready`` (a 200-cycle stall with six or more eligible cells
       and the output queue's overflow assertion)
   * - R3
     - A multicast cell to outputs 1 and 5, with output 5 free one cycle after
       output 1, needed beat 0 for output 5 and beat 1 for output 1 from one
       plane in the same cycle.
     - serious
     - A plane is not requested while partway through a cell. Outputs that
       grant it in one cycle start beat 0 together, and the others take the
       cell later from beat 0.
     - ``+test=multicast`` (outputs freed one cycle apart), ``make
       test-top`` (a staggered copy two cycles after the first), ``make
       model-credit`` (beat index of each transfer, and the seeded fault)
   * - R4
     - A reset of the block alone after beat 0 of a cell made the unreset
       sender's beat 1 look like a header (type 1 wrote configuration), and the
       beat count never recovered. The output link failed the same way.
     - serious
     - ``in_first`` and ``out_first`` mark first beats. After reset each input
       stage waits for a first beat and drops a stray beat with one
       ``in_error`` pulse.
     - ``+test=reset`` (mid-cell reset on plane 0 whose stray second beat
       has bits 19:16 at 1, and mid-cell reset with ``out_ready`` of output 3
       low)
   * - R5
     - Reset cleared the time base. A reset at fabric time 50,000 made every
       cell eligible at once, and one at 20,000 held every cell 20,000 cycles
       too long until credits ran out and every plane stalled.
     - serious
     - ``time_sync`` comes at every fabric time 0, and ``in_ready`` stays low
       after reset until the first one.
     - ``+test=reset`` (resets at fabric times 50,000 and 600 with periodic
       ``time_sync``, order and release cycles against the model),
       ``make test-top``
   * - R6
     - With a request on the first beat alone, a pause of six cycles before
       beat 1 made the grant send a stale queue entry, and the real beat 1
       was then taken as a first beat.
     - serious
     - A plane requests once the second beat is in its port register, which
       keeps the 7-cycle input latency.
     - ``+test=pauses`` (pauses of 1, 2 and 5 cycles, unicast and multicast
       to all, with the latency assertion), ``make model-credit`` (the
       seeded fault)
   * - R7
     - A 40 um spine had 833 M4 and 625 M6 tracks for about 1,700 wires, and
       the reserved M6 tracks over one partition could not take two full
       buses.
     - serious
     - The spine is about 56 um and the west column about 80 um. The buses to
       partitions 3 and 7 and half of the data to 2 and 6 run on the reserved
       tracks over the nearer partitions.
     - Open. ``top-global-route-1``: the spine carries its buses within
       its M4 and M6 tracks. ``top-route-4``: overflow 75 under the 25%
       holdback, none over the real tracks, router clean; most of it lies
       inside the west column, where about 2,800 crossbar nets cross its
       middle. Padding the crossbar's gates stayed within the spread of
       placer seeds (``top-global-route-3``, not adopted). On
       ``top-route-8`` the overflow is 89, router clean. A west column of
       90 um halved it over three seeds but not to zero, and its die exceeds
       the die area; routability-driven placement and narrower channels did
       not lower it (``top-global-route-4``, not adopted).
   * - R8
     - A 500 ps output budget on the partition's output link left the top
       70 ps from partition pin to port, not the 462 ps stated.
     - minor
     - The output link's budget is 530 ps, 392 ps inside and 100 ps to the
       port.
     - the budget table of the specification, in which every port class adds
       up to 952 ps. ``top-global-route-1`` missed by 5 ps on
       ``out_valid[3]`` with ideal clocks. ``flat-8`` (both routed levels,
       extracted) meets setup at SS on every path, by +23.6 ps at worst and
       +211.1 ps on the output links.
   * - R9
     - With an equalization delay of 1,000 and ``out_ready`` low for 40,000
       cycles, the root's age passed 2^15, it read as not yet due and waited
       about 26,000 cycles more.
     - minor
     - The interface limits the lead of every cell and the rate at which each
       output drains (limits L3 and L4), and the link agents check them.
     - ``+test=window`` (output 2 stalled for 7,922 of 8,192 cycles, and
       leads of 16,384 next to cells due now)
   * - R10
     - The farthest bus, about 600 um, needs about 430 ps at SS with 5% OCV,
       and about 500 ps spread over the partition, against a 500 ps top share.
     - minor
     - The spine-side partition inputs are captured at the pin, so their
       budget is 600 ps and the top keeps 600 ps.
     - ``flat-8``: the spine inputs of every partition instance meet setup
       at SS, by +180.4 ps at worst (``u_egress_7``)

The review also checked and found sound the even and odd bank schedule at every
arrival phase, the heap's forwarding between an insertion and the extraction
above it, 127 credits against 128 slots at 31 and 127 entries, the die and
macro column arithmetic, the west-edge pin density, the clock insertion budget,
the derated SRAM read and the division of the IR drop.

Later cases
===========

A later review worked five more cases through the plan. Each held for the
plan, and the outcome column gives where each stands in the repository.

.. list-table::
   :header-rows: 1
   :widths: 5 33 12 30 20

   * - id
     - case
     - outcome
     - fix or rule
     - covered by
   * - S1
     - Output 1 stalls for 2,000 cycles and its credits run out. A cell for
       output 0 behind a cell for output 1 in one plane's queue reaches output
       0 after keys up to about 1,800 have left, and a model with the same
       queues predicts the same wrong order.
     - fixed
     - Limit L1 keeps each output's outstanding cells at ``HEAP_ENTRIES`` - 3
       or fewer, so credits never run out. A cell that reaches its heap after
       its release time is a late cell with a stated behaviour. The testbench
       checks order on each output without the model.
     - ``+test=stall``, which breaks L1 and L2 on purpose
   * - S2
     - Keys 10,000 and 46,000 both lie within 2^15 of a time of 30,000 but are
       36,000 apart, so the heap puts 46,000 first. A lead of 34,000 reads as
       past and the cell leaves at once.
     - fixed
     - Limits L3 and L4 keep release times within 16,384 cycles ahead and
       8,192 behind the current time, so held keys are less than 24,576 apart
       and the eligibility difference stays within -2^15 to 2^15 - 1.
     - ``+test=window``
   * - S3
     - With ``out_ready`` high one cycle in 200, no stall exceeds 199 cycles,
       yet a full heap takes 50,800 cycles to drain and cells pass 2^15 of age.
     - fixed
     - Limit L4 asks each output for at least 2 ``HEAP_ENTRIES`` + 16 cycles
       of ``out_ready`` in every 8,192. Waiting in input queues is bounded by
       L1 and L2. The testbench checks that every cell within the limits is
       taken by its release cycle plus 8,192.
     - ``+test=window`` (drain at the edge of L4), ``+test=stall``
   * - S4
     - The top's IR analysis had no stated load for the eight partitions, so
       it could pass with the top's own cells while eight partitions and their
       64 macros draw through its mesh.
     - already handled
     - The sign-off command loads a hardened block at the top with the power
       of its own sign-off run, including its 16 mW of SRAM, so the top's
       configuration sets no power of its own for ``rsq_egress``. The rule is
       stated under Power in the specification.
     - ``top-signoff-11`` (static drop 1.74% on VDD, 1.38% on VSS, with the
       partitions loaded)
   * - S5
     - A good partial cell cut short by a first beat with a reserved type gave
       two drops that could pulse ``in_error`` in the same cycle.
     - fixed
     - ``in_error`` pulses when a dropped cell ends, two cycles after the beat
       that ends it is accepted, and a beat ends at most one cell.
     - ``+test=errors`` (a cut-short cell followed by a header error),
       ``make test-top``

Counterexample cases
====================

Each counterexample of the models is kept as a case in ``tests/cases``. The
heap cases are read and replayed by the heap unit testbench. No run reads the
credit cases, which describe their traffic in words, and none of them is
replayed as written. The table names the runs that make the same collision.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - replayed by
   * - ``heap_forward_root.txt``
     - ``make test-heap``, at 127, 100, 63, 31 and 7 entries
   * - ``heap_forward_tie.txt``
     - ``make test-heap``, at 127, 100, 63, 31 and 7 entries
   * - ``heap_free_count.txt``
     - ``make test-heap``, at 127, 100, 63, 31 and 7 entries
   * - ``credit_multicast_stagger.txt``
     - ``+test=multicast``, at the end of the run, with pauses of 0 to 3
       cycles before plane 1's second beat and with and without plane 0's
       second cell
   * - ``credit_pause_second_beat.txt``
     - ``+test=pauses``, at the end of the run, with pauses of 1, 2 and 5
       cycles and plane 1's cell for outputs 0 and 1 and for every output
   * - ``credit_full_heap.txt``
     - ``+test=stall``, which also checks the cycle in which plane 1 accepts
       its last beat and that it accepts none in the next 50 cycles
   * - ``credit_queue_full.txt``
     - ``+test=stall``, which also checks that plane 5 accepts exactly four
       beats while its head cell waits for output 6
   * - ``credit_return_with_first_beat.txt``
     - ``+test=stall``, with the first phase at both alignments to the
       partition's bank phase, and the beats that plane 0 accepts in the
       second phase checked against a block that skips the first

Mutants that survive
====================

The mutant checks draw their mutants from the RTL alone, so the same survivors
come back on every run until the RTL changes. The partition's check runs
``+test=workload`` and ``+test=reset``, and the workload ends with a tail of
deep heaps and late cells for the heap mutants. The survivors below change nothing that a port
can show. Numbers are those of each level's check. The top's check proves 9
and 18 equivalent when its proof ends within its time limit, and lists them as
survivors when it does not.

.. list-table::
   :header-rows: 1
   :widths: 11 24 43 22

   * - survivor
     - mutation
     - why no port shows it
     - what would show it
   * - top 9
     - ``egress_release_q`` stuck at 1
     - ``time_set`` is cleared at every edge with ``sync_rst_n`` low and rises
       two edges after the release at the earliest, which is when
       ``egress_live_q`` rises. ``accept_enable`` is therefore the same
       without its second term.
     - the RTL assertion ``live_follows_partitions`` in ``rsq_top``
       (``egress_live_q`` equals the partitions' pin stage one edge later),
       which fails under the mutation in ``+test=workload``
   * - top 18
     - bit 10 of ``next_key`` of heap level 4 in ``u_egress_4`` inverted
       while it holds
     - The key changes only at the end of a cycle without an insertion at
       level 4, so ``next_insert`` is low in the next cycle, and level 5 and
       the forwarding comparisons use ``next_key`` only while it is high. The
       next insertion loads the key again.
     - the RTL assertion ``next_key_held`` in ``rsq_heap_level``
       (``next_key`` changes only at an edge with an insertion), which
       fails under the mutation in ``+test=workload``
   * - top 29
     - ``found[0][68]`` stuck at 0 in the free-slot search of ``u_egress_3``
     - Slot 68 then looks taken whenever slot 69 is taken, and the search
       returns another free slot. With 127 credits for 128 slots at least two
       slots are free at every allocation, so a free slot is always found, and
       no port shows which slot holds a cell.
     - the RTL assertion ``lowest_free_slot`` in ``rsq_buffer_manager``
       (``free_pointer`` is the lowest slot free in the cycle before), which
       fails under the mutation in ``+test=workload``
   * - partition 7
     - clock inverted at the clock gate of heap level 6, the leaves
     - The leaves then load at the falling edge, from inputs that are already
       stable in a simulation without delays. Level 5 reads a leaf in that
       cycle only while the insertion one level ahead fills an empty leaf, and
       it then takes from the leaf the key and pointer that it would take from
       the forwarded insertion.
     - static timing, as a half-cycle path from level 5
   * - partition 29
     - the ``~rst_n`` term of the clock gate enable of heap level 3 stuck at 1
     - The level then loads at every edge. In a cycle without an operation
       only ``next_node`` changes, and ``next_insert`` and ``next_extract`` are
       low in the next cycle, so level 4 never uses it.
     - power, from the clock activity of the level

The three assertions of the top's survivors are evaluated by every RTL run of the testbench, as the
RTL's other assertions are, and not by netlist runs. Each was seen to fail with its survivor's mutation
applied by hand to a copy of the RTL (run record ``mutants-1``). The mutant check cannot show it, because it
simulates a flattened netlist of each mutant, which keeps no assertion, so these survivors stay in its
report as before.

Partition survivor 99, the ``~rst_n`` term of the clock gate enable of heap
level 5 stuck at 0, does show at the ports. A reset that comes while level 5
holds cells and level 4 is idle leaves those cells valid, and they come out
after later insertions reach them. ``+test=reset`` catches it on every output,
so the partition's check runs that test beside the workload, which can't take
a reset after traffic, because the next ``time_sync`` comes 65,536 cycles after
the first.
