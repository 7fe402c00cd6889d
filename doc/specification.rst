=========================
Chimayo-RSQ specification
=========================

Chimayo-RSQ is the delay-equalizing resequencer of one fabric element. Eight
middle-stage planes deliver 64-byte cells to it, each as two 256-bit beats. The
block adds each plane's programmed skew to the cell's timestamp, switches the
cell to the outputs named in its destination mask, holds it until the adjusted
timestamp plus a programmed equalization delay has passed, and then releases
each output's cells in timestamp order on a 256-bit output link. A fabric
element carries twelve of these blocks, each serving eight 212 Gb/s links.

The block is built in ASAP7 for 1.05 GHz (a period of 952 ps) at the SS corner
(0.63 V, 100 C). It consists of a top level, ``rsq_top``, and one hardened
partition, ``rsq_egress``, placed eight times as ``u_egress_0`` to
``u_egress_7``, where ``u_egress_k`` serves output k. What is seen at the ports,
the register map and the traffic limits are specified in *Chimayo-RSQ
interface*. The heap is described in *Pipelined heap* and the exchange of
credits and multicast copies between the top and the partitions in *Credit and
multicast protocol*.

Names
=====

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - name
   * - top level, module and sign-off name
     - ``rsq_top``
   * - partition, module and sign-off name
     - ``rsq_egress``
   * - partition instances
     - ``u_egress_0`` to ``u_egress_7``
   * - clock port and SDC clock
     - ``clk``
   * - modes
     - ``func``, ``shift``
   * - reset
     - ``rst_n``, active low
   * - sizing parameter
     - ``HEAP_ENTRIES`` in package ``rsq_pkg``
   * - SRAM macro and its wrapper
     - ``fakeram7_128x64`` behind ``rsq_sram``
   * - clock gate wrapper
     - ``rsq_clock_gate`` (the kit's ICG cell)
   * - reset synchronizer wrapper
     - ``rsq_reset_sync``

Function
========

The top contains one input stage per plane, the allocator and crossbar, the
configuration decoder, the time base and the reset synchronizer. Each input
stage captures the plane's beats in a port register, checks the framing and the
header, computes the key (timestamp plus the plane's skew, modulo 2^16) and
holds up to two cells in its input queue. The allocator has one round-robin
arbiter per output. The 256-bit 8x8 crossbar copies a multicast cell to every
partition whose mask bit is set, and each output's credit counter ensures that
a partition is never sent a cell that it cannot store. Configuration cells
arrive in band on plane 0 and write the plane skews and the equalization delay.
They are not forwarded.

Each partition contains the input pin registers and an alignment register, the
buffer manager with its 128-bit free-list bitmap, the cell buffer, the
pipelined min heap of keys and buffer pointers, the release stage and a
six-beat output queue. The cell buffer has two banks of four ``fakeram7_128x64``
macros each (256 bits by 128 cells). Bank 0 holds first beats and bank 1 second
beats. A phase bit gives bank 0 to writes and bank 1 to reads in even cycles,
and the reverse in odd cycles, so one write and one read proceed every cycle.
The heap accepts an insertion in even cycles and an extraction in odd cycles.

A partition therefore accepts and releases one cell every two cycles, which is
512 bits in 1.904 ns or 268.9 Gb/s against the 212 Gb/s link. The sustained
workload gives 268.9 Gb/s on its slowest output (sign-off bench run,
``+test=workload``).

Input stage
-----------

The port register captures every accepted beat. In the next cycle the header
check judges the beat, adds the plane's skew to the timestamp of a first beat,
and writes the beats of a data cell into the input queue. The queue has two
slots of one cell each, and a slot holds the first beat with its key, the
second beat, the pending mask and a flag that the second beat has been written.
Dropped cells and configuration cells are never written.

``in_ready`` comes from a register. The stage counts the beats held in its
queue after each edge, and ``in_ready`` is high in the next cycle when that
count is at most two, or three when ``in_ready`` was low in the cycle that the
edge ends, because a beat accepted in that cycle is written one cycle later.
The queue therefore never holds more than two cells, counting a first beat
that is still in the port register. A partial data cell that is cut short
leaves the count at the edge that ends the cycle in which the header check
judges the first beat that cuts it. A cell whose last pending bit
is granted in cycle g leaves the queue at the edge that ends g but stops
counting only at the edge that ends g+1, which keeps the grant off the path to
``in_ready``. This admits less than rule 5 below allows, and so stays inside
what the model checked.

Allocator and credits
---------------------

Each output has a round-robin arbiter over the eight planes and a credit
counter. The rules below were settled by the models described in *Credit and
multicast protocol* (section Findings). The RTL follows them as written, with
the one difference on rule 5 given under `Input stage`_.

#. A plane is partway through a cell only in the cycle in which the crossbar
   reads that cell's first beat. No output grants the plane in that cycle, and
   in the cycle of the second beat it may be granted again, for the same cell
   or the next.
#. An output may grant a new cell in the cycle in which the crossbar reads the
   second beat of its current cell, so an output can take cells back to back.
#. A pending bit clears at the edge that ends the cycle of its grant. The head
   cell leaves its queue at that edge when no pending bit is left, and its two
   beats are read from its slot in the next two cycles.
#. A plane requests output k when the first beat of its head cell is in the
   queue, the second beat is in the port register or the queue, bit k is
   pending, the credit counter of output k is above zero, and the plane is not
   partway through a cell.
#. ``in_ready`` admits a new first beat only while the queue holds at most one
   cell, counting a first beat in the port register, and a leaving cell stops
   counting at the edge at which it leaves.
#. The credit counter starts at ``HEAP_ENTRIES`` after reset and takes the
   first beat read for its output and the registered ``in_credit`` pulse at the
   same edge, as counter - first + pulse. A request sees the counter as it
   stood in its own cycle, so a returning pulse never reaches a request in the
   cycle in which it arrives.

A grant is registered at the edge that ends the request cycle, and the
round-robin pointer moves to the plane after the one granted. Every output
that grants a plane in one cycle takes its first beat through the crossbar in
the next cycle, and the plane reads each beat once for all of them. An output
that could not take a multicast cell takes it in a later round, again from the
first beat.

Pipeline
========

The tables below count clock edges for one cell in an otherwise idle block
whose second beat follows its first in the next cycle. Edge 1 is the edge that
samples the first beat at the top's input port. The second beat runs one edge
behind the first throughout.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - edge
     - stage
     - work
   * - 1
     - port register
     - captures ``in_valid``, ``in_first`` and ``in_data`` of the plane
   * - 2
     - header check
     - framing and header check, key addition, configuration writes, the
       ``in_error`` register, and the write of the beat into the input queue
   * - 3
     - allocation
     - the plane requests once the second beat is in its port register, and
       the output's arbiter grants
   * - 4
     - crossbar register
     - the first beat and its key are registered onto the partition bus, and
       the output's credit counter falls by one

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - edge
     - stage
     - work
   * - 5
     - input register
     - captures ``in_valid``, ``in_first``, ``in_data`` and ``in_key`` at the
       pins
   * - 6
     - alignment
     - only for a first beat that would otherwise be written in an odd cycle
   * - 6 or 7
     - write
     - the first beat is written to bank 0 at the first free slot in an even
       cycle, and the key and slot pointer enter the heap in that same cycle
   * - 7 or 8
     - write
     - the second beat is written to bank 1 at the same slot

A key that is smaller than every key held is at the heap root in the cycle
after it enters the heap. The release side counts edges from the edge that
sets the eligibility register.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - edge
     - stage
     - work
   * - 1
     - eligibility register
     - the root is eligible by the test under `Time base`_
   * - 2 or 3
     - extraction
     - in the next odd cycle in which the output queue has room for two beats,
       counting beats in flight, the root is extracted and its pointer
       addresses bank 0 in the same cycle
   * - 3 or 4
     - second read
     - bank 1 is read at the same pointer, the first beat is written into the
       output queue, and ``in_credit`` is raised for the next cycle
   * - 4 or 5
     - output register
     - ``out_valid`` with ``out_first`` shows the first beat, the second beat
       is written into the output queue and the slot is marked free

The SRAM read data goes straight into the output queue, with no register
between them. An extraction is allowed while the beats reserved, queued and in
the output register fill at most five of the seven places (six queue entries
and the output register), so that the two beats of the extraction always fit.
``out_ready`` is the one partition input that is not captured at its pin,
because it drives the output queue's pop and the output register's load enable
in the same cycle.

Latency
-------

The architecture fixes two bounds on the internal paths, in the counting above,
and the RTL meets both with room to spare.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - path
     - limit
     - RTL
   * - input port to the write of the first beat into bank 0
     - edge 7
     - edge 6 or 7
   * - eligibility register to ``out_valid`` with ``out_first``
     - edge 7
     - edge 4 or 5

The testbench sees only the ports, so it asserts port bounds that follow from
the two limits, from the one-cycle step from heap entry to root and from the
time base lag. Cycle a is the cycle in which the first beat of a cell is
accepted, and b the cycle in which its second beat is accepted (a+1 without a
pause). The release cycle z of a cell is the cycle in which the fabric time
equals its key plus the equalization delay. An uncontended cell is one whose
plane and output have been idle for the three cycles before its first beat is
accepted, that meets no other cell on either until it is shown, and whose
output holds ``out_ready`` high throughout. The RTL column is exact for every
uncontended cell. Cycles below are those in which ``out_valid`` and
``out_first`` show the first beat.

.. list-table::
   :header-rows: 1
   :widths: 34 18 22 26

   * - first output beat
     - asserted bound
     - RTL
     - measured
   * - uncontended cell, eligible on arrival
     - b+13 at the latest
     - a+11 or a+12
     - 11 to 12 cycles after a
   * - uncontended cell whose key is at the root by cycle z+3
     - z+10 at the latest
     - z+7 or z+8
     - 7 to 8 cycles after z
   * - any cell
     - z+6 at the earliest
     - z+7 at the earliest
     -
   * - uncontended cell in general
     - max(b+13, z+10) at the latest
     -
     -

The measured figures are the least and greatest over the uncontended cells of
the sign-off bench run, ``+test=latency``, which offers its cells at both bank
phases.

The RTL figures follow from the tables above. A first beat is written in an
even cycle, a+5 or a+6, and its key is at the root in the odd cycle after. The
eligibility register that the test of that odd cycle sets is read in an even
cycle, in which no extraction takes place, so an old key is extracted in the
next odd cycle, a+8 or a+9, and shown three cycles later. For a cell that is
already at the root, the test first passes in cycle z+3, because it sees the
fabric time three cycles late, and the extraction follows in z+4 or z+5.

Time base
=========

The fabric time T(c) counts cycles modulo 2^16. ``time_sync`` is high in cycle
c exactly when T(c) is 0. It is captured in a port register, and the counter
in ``rsq_time_base`` is set to 1 in the cycle after that register is high and
otherwise advances by one. A pulse in a cycle p whose count is not 0 therefore
leaves the count of p as it was, and the count of p+1 is 1; the table and the
eligibility rule below read T as that count. The count is registered to every partition's
``time_now`` pin, and captured there once more.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - signal
     - value in cycle c
   * - ``time_sync`` port
     - 1 when T(c) = 0
   * - ``time_sync`` port register
     - ``time_sync`` of cycle c-1
   * - counter in ``rsq_time_base``
     - T(c-1)
   * - ``time_now`` partition pin
     - T(c-2)
   * - ``time_now`` pin register
     - T(c-3)

The eligibility test in cycle c therefore uses T(c-3). The root is eligible
when (T(c-3) - key - eq_delay) modulo 2^16 is below 2^15, where eq_delay is the
value in the partition's ``cfg_eq_delay`` pin register. Across a step in cycle
p the tests of p+2 and p+3 still see the old counts. A root due in p-1 or
earlier therefore passes both, and a root due in p passes only the test of p+3,
which an extraction reads in one of the two heap phases only. The configuration
register drives the ``cfg_eq_delay`` pins directly. A write whose second beat
is accepted in cycle w is in the header check stage in w+1 and in the
configuration register from w+2, so the pin register holds it and the tests
use it from cycle w+3. Keys compare as serial numbers, so a is before b when
(a - b) modulo 2^16 is at least 2^15. Both rules are exact only inside the
window that *Chimayo-RSQ interface* sets out under its traffic limits. Before the first ``time_sync`` after reset the count is
unknown, and ``in_ready`` is held low until it has been seen.

Reset
=====

There is one clock domain. ``rst_n`` enters ``rsq_reset_sync``, which asserts
its output ``sync_rst_n`` asynchronously and releases it at the second edge
after ``rst_n`` rises. The top's registers use ``sync_rst_n`` directly, except
the allocator's. Each partition's ``rst_n`` pin is driven by a register of its
own at the top, and the partition captures it once more at the pin, so a
partition leaves reset two cycles after the top. ``egress_live_q`` copies those
two stages. Until it rises, the partitions' outputs may still hold state from
before the reset, so the allocator is held in reset by ``partitions_live``, the
AND of ``sync_rst_n`` and ``egress_live_q``. Every register other than the
synchronizer's two has a synchronous reset or none, because the kit's scan
flip-flops have no asynchronous reset. The synchronizer is kept off the scan
chains.

``in_ready`` at the top's ports is the AND of its register with ``sync_rst_n``,
and ``out_valid`` the AND of the partition's register with ``partitions_live``,
so neither a transfer in nor a transfer out can happen at any edge from the
moment ``rst_n`` falls. After the release, ``in_ready`` and ``out_valid`` stay
low until every partition is out of reset, and ``in_ready`` until the first
``time_sync`` has been seen as well. The top knows the fixed delay to the
partitions and needs no handshake from them. A pulse on ``rst_n`` of any width,
even one that no rising edge of ``clk`` sees, resets the whole block in this
way, because the synchronizer clears asynchronously and every later stage
follows it.

A reset of the block alone, with the planes, the output link partners and the
fabric time base running, has these effects:

* Every cell held in the block, including one partly accepted or partly sent,
  is lost.
* The plane skews and the equalization delay return to zero.
* Every credit counter restarts at ``HEAP_ENTRIES``, every buffer slot is
  free, every heap is empty and every round-robin pointer returns to plane 0.
* The time base is unknown until the next ``time_sync``.
* Every input stage expects a first beat, so a partner that resumes mid-cell
  costs one ``in_error`` pulse and no misframing.
* The first beat on every output after reset carries ``out_first``.

The port-level sequence, with its cycle rules, is given in *Chimayo-RSQ
interface* under its reset section.

Modes and scan
==============

.. list-table::
   :header-rows: 1
   :widths: 15 20 15 50

   * - mode
     - ``clk`` period
     - ``scan_en``
     - port budgets
   * - ``func``
     - 952 ps
     - 0
     - as in `Timing budgets`_, with the top's scan ports not timed (see
       `Timing exceptions`_)
   * - ``shift``
     - 10 ns
     - 1
     - 2.0 ns input and output delay on every port

``scan_en`` is held by case analysis in each mode. In ``shift`` it opens every
clock gate and selects the scan input of every scan flip-flop. The top's
``scan_in`` and ``scan_out`` are ``SCAN_CHAINS`` = 40 bits wide and carry the
chains below. Every partition has ``EGRESS_CHAINS`` = 4 chains, and the top's
own registers form ``TOP_CHAINS`` = 8.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``scan_in`` and ``scan_out`` bits
     - chain
   * - 7 to 0
     - the top's own chains 7 to 0
   * - 8 + 4k + j
     - chain j of ``u_egress_k``

The RTL leaves the chains unstitched. ``rsq_egress`` drives its ``scan_out`` to
zero, and the top drives its own eight bits to zero and connects each
partition's chains to its bits. The flip-flops are replaced by scan flip-flops
after the floorplan, and each level's chains are stitched by location after the
first global placement into chains of nearly equal length. Every register but
the two of ``rsq_reset_sync`` is on a chain, and the SRAM macros are not. The
chain lengths are to be measured from a recorded layout run.

Clock gating
============

Every clock gate is an ``rsq_clock_gate`` whose test enable is ``scan_en``.
The gates and their enables are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - registers
     - gates
     - enable
   * - nodes, free counts and operation fields of one heap level
     - 7 per partition
     - an operation on that level, or reset, so that the synchronous clear
       reaches the nodes
   * - one output queue entry
     - 6 per partition
     - a beat written to that entry
   * - output data register
     - 1 per partition
     - a pop of the output queue
   * - first beat and key of one input queue slot
     - 2 per plane
     - a first beat written to that slot
   * - second beat of one input queue slot
     - 2 per plane
     - a second beat written to that slot

This gives 14 gates in each partition and 32 in the top, as the first
synthesis counted them (``synthesis-1``). No other register is gated, so the
phase bit, the time base, the control bits of the queues and every pin register
run on the ungated clock.

Floorplan
=========

The block is a rectangle of 543.618 by 284.310 um. A west column holds the
top's logic, a horizontal spine carries the partition buses east from it, and
the partitions stand in two rows of four on either side of the spine. The plan
below was sized from the cell estimates. Global routing of the top's first
floorplan (``top-global-route-1``) confirmed the 56 um spine, and the partition
outline was fixed at RTL freeze (section RTL freeze).

Die
---

.. list-table::
   :header-rows: 1
   :widths: 14 16 50 20

   * - direction
     - planned (um)
     - made of
     - frozen (um)
   * - width
     - about 532
     - west column 80, four partitions of 105, three channels of 10, and a
       small margin at the east edge
     - 543.618
   * - height
     - 276
     - two port strips of 5, two partitions of 105 and a spine of 56
     - 284.310

The frozen column gives the top's floorplan in ``top-route-2``, built around
partitions of 107.892 by 109.080 um, with a spine of 56.1 um and channels of
9.996 um. The first top floorplan (``top-global-route-1``), around partitions of
104.112 by 105.300 um, measured 528.498 by 276.750 um.

The west column runs the full height. It contains the input pins, interleaved
so that each plane's pins face its input stage, the eight input stages in plane
order from north to south, the allocator, the crossbar next to the spine, the
configuration decoder, the time base and the reset synchronizer, with the pins
for ``clk``, ``time_sync``, ``rst_n`` and scan. The west edge carries the 2,080
input link pins (``in_valid``, ``in_first``, ``in_data``, ``in_ready`` and
``in_error``) and 84 clock, reset, ``time_sync`` and scan pins on about 5,400 M4
tracks.

``u_egress_0`` to ``u_egress_3`` form the north row from west to east and are
placed R0. ``u_egress_4`` to ``u_egress_7`` form the south row in the same
order and are placed MX. Every partition thus has its output edge on the die
edge side and its input edge on the spine. The channels of 10 um between
partitions contain only repeaters and clock buffers, within the 12 um limit for
plain channels. Strips of 5 um along the north and south die edges hold the
output port buffers, and each output link's pins lie on the die edge beside its
partition.

Partition layout
----------------

The partition is 107.892 by 109.080 um. The two banks stand as columns of four
macros of 16.72 by 21.6 um on the west and east edges. The macros of a column
are 0.54 um (two rows) apart, because the lowest pin of each macro lies 48 nm
above its edge and the router found no way into it while the macros abutted.
A column is then 88.0 um tall in the core of 106.920 um. The macro pins are
all on one edge (M4), so the east column (bank 1) is placed R0 and the west
column (bank 0) is mirrored about the y axis, and both face their pins inward. The logic between the columns is about 71.6 um
wide and runs from the input pins on the inner edge through the input register,
buffer manager and heap to the read data, the output queue and the output pins
on the outer edge. The pins for the crossbar bus, ``in_credit``, ``time_now``,
``cfg_eq_delay``, ``rst_n``, ``clk`` and scan are on the inner edge, and the
output link's on the outer edge.

The macros take 2,889 of the 11,420 um2 of the core. The outline is set so that
cells, taps and macros fill at most 62% of the core on the routed partition
(section RTL freeze).

Buses and reserved tracks
-------------------------

Each partition bus carries 275 wires (``in_valid``, ``in_first``, 256 data
bits, a 16-bit key and ``in_credit``). The buses to ``u_egress_0`` and
``u_egress_4`` leave the crossbar straight into their inner edges. Every
partition leaves every third horizontal M6 track free over its whole area,
which is 568 of the 1,704 tracks at 64 nm pitch in the frozen outline. The plan
puts the buses to ``u_egress_3`` and ``u_egress_7`` and the data of half of
each bus to ``u_egress_2`` and ``u_egress_6`` on these tracks over the nearer
partitions of their row, 403 wires in each row, with repeaters in each channel.
They drop to the spine in the channel before their partition.

The rest run in the spine. At the east face of the west column it carries the
buses to partitions 0, 1, 4 and 5, the other halves of the buses to 2 and 6,
and the time base, delay, credit, reset and scan wires, about 1,500 in all. A
56 um spine has about 1,166 M4 tracks (48 nm pitch) and 875 M6 tracks, so the
plan estimated about 73% use and left the height to global routing.

The global route of the top (``top-global-route-1``) gave the figures below. The
router placed far fewer wires on the reserved tracks than planned, because the
spine had room for them, and a 60 um spine routed no better, so the spine stays
at 56 um.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - cut
     - layer
     - wires
     - tracks
     - use
   * - spine, east face of the west column
     - M4
     - 754
     - 1,168
     - 64.6%
   * - spine, east face of the west column
     - M6
     - 474
     - 876
     - 54.1%
   * - over ``u_egress_0``, middle
     - M6
     - 57
     - 548
     - 10.4%
   * - over ``u_egress_4``, middle
     - M6
     - 42
     - 548
     - 7.7%

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - layer
     - partition
     - top
   * - M1 to M5
     - signals
     - signals
   * - M6
     - signals on two tracks in three, supply pins
     - signals, and buses over the partitions on the reserved tracks
   * - M7
     - not used
     - signals and supply straps
   * - M8, M9
     - not used
     - power mesh

Clocking
========

One tree runs from the ``clk`` pin on the west edge. A trunk runs east along
the spine centre to the midpoint of the partition columns, and a two-level H
tree from there ends in four taps, one between each north and south pair. Each
tap feeds both partitions' clock pins over equal lengths, which the R0 and MX
placements make symmetric. The top's own registers hang on a branch of the
trunk that is balanced to the latency given by the partition's timing views.

Inside the partition the tree starts at the clock pin on the inner edge. The 8
SRAM clock pins have a branch of their own, scheduled up to 40 ps ahead of the
flip-flops. This shortens the read path and eases hold into the macro inputs,
and it stays within the 60 ps skew of the level.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - quantity
     - budget
     - limit
   * - insertion, ``clk`` pin to partition clock pins
     - 350 ps
     -
   * - insertion, partition clock pin to any flip-flop or SRAM clock pin
     - 250 ps
     -
   * - insertion, ``clk`` pin to any flip-flop or SRAM clock pin
     - 600 ps
     - 646 ps
   * - skew within a level, SRAM pins included
     - 60 ps, of which up to 40 ps is the early SRAM branch
     - 60 ps
   * - skew across levels
     - top registers balanced to the partitions' flip-flops
     - 120 ps

The clock report (``make clock-report``) gives the insertion delay to each
partition and to each macro, with the skew within and across levels, from flat
extracted timing. On the routed levels (``flat-8``) the insertion delay is at
most 463.7 ps at SS, and the skew is 36.4 ps within a level and 55.8 ps across
levels.

Power
=====

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - grid
   * - partition
     - M1 and M2 rails, M5 straps that also cross the macros' M4 supply
       stripes, and pairs of one-track M6 straps (VDD and VSS side by side)
       every 2.688 um between the reserved tracks, which are the partition's
       supply pins
   * - top
     - M1 and M2 rails with M3 and M6 straps in its own areas, M7 straps that
       land on the partitions' M6 supply pins, and an M8 and M9 mesh that
       carries the block's supply pins on M9

Only one-track straps fit between two reserved M6 tracks, and the grid
generator makes no via onto a strap of that width, so the partition's
floorplan script draws the M6 pairs and their cuts itself (``floorplan-1``).

Each SRAM macro is taken at 2 mW, which is 16 mW per partition and 128 mW for
the block. The static drop of 3% per rail is shared between the levels because
their drops add. At most 1% is allowed inside the partition and at most 2% in
the top, each as a share of the supply.

The top's analysis must load each partition instance with that instance's own
power, taken from the partition's power under the sustained workload with its
16 mW of SRAM included, and drawn at the partition's supply pins. An analysis
that loads the top's mesh with the top's own cells alone leaves out the current
of eight partitions and 64 macros, and is not accepted. The sign-off command
loads a hardened block at the top with the power of that block's own sign-off
run, so the top's configuration sets no power figure of its own for
``rsq_egress``. The partition's power and the drop at both levels are to be
measured by the sign-off power and IR checks on the routed databases, and
neither has run yet.

Timing budgets
==============

Top ports have 380 ps of input delay and 430 ps of output delay, measured from
the mean clock arrival at the level's registers, with 30 ps of setup and 8 ps
of hold uncertainty and 5% OCV on cells and wires. The SRAM views are typical
only, so their arcs are derated by 10% instead and figures on SRAM paths are
estimates. The partition has one budget set, used in all eight placements,
which follows from its pin-level registers. Each port class below adds up to
the period.

.. list-table::
   :header-rows: 1
   :widths: 26 14 20 20 10 10

   * - partition ports
     - budget
     - inside the partition
     - outside the partition
     - setup uncertainty
     - sum
   * - ``in_valid``, ``in_first``, ``in_data``, ``in_key``, ``time_now``,
       ``cfg_eq_delay``, ``rst_n``
     - 600 ps input delay
     - 322 ps, pin to flip-flop
     - 600 ps, crossbar or top register to pin
     - 30 ps
     - 952 ps
   * - ``in_credit``
     - 600 ps output delay
     - 322 ps, flip-flop to pin
     - 600 ps, pin to allocator register
     - 30 ps
     - 952 ps
   * - ``out_valid``, ``out_first``, ``out_data``
     - 530 ps output delay
     - 392 ps, flip-flop to pin
     - 100 ps pin to port, 430 ps outside the block
     - 30 ps
     - 952 ps
   * - ``out_ready``
     - 470 ps input delay
     - 452 ps, pin to queue pop and load enables
     - 380 ps outside the block, 90 ps port to pin
     - 30 ps
     - 952 ps

The top's own port paths have 542 ps from an input port to its port register
(952 - 380 - 30) and 492 ps from a register to ``in_ready`` or ``in_error``
(952 - 430 - 30).

The output link has a 530 ps budget because a 500 ps budget left the top only
70 ps from partition pin to port (952 - 30 - 430 - 422). The spine-side inputs
are captured at the pin, so their budget is 600 ps. The farthest bus, from the
crossbar register to ``u_egress_3`` or ``u_egress_7``, is about 600 um long and
is planned at about 430 ps with repeaters at SS and 5% OCV, which leaves 170 ps
of the 600 ps for clock-to-output delay and skew between the levels.

Minimum delays into and out of the partition are zero. Hold on the short
buses, whose launch and capture registers sit on different branches of the
tree, is checked in flat timing at the fast corner with extracted parasitics at
both levels (``make flat-timing``), which waits for the top's routing.

The top's global route (``top-global-route-1``, ideal clocks, SS) met setup on
the buses to ``u_egress_3`` and ``u_egress_7`` by 44 ps and 56 ps against the
partition's timing view. The bus to ``u_egress_3`` then reached its pin about
800 ps after its register, more than the 600 ps that the budget leaves the top,
because the repair buffers on the bus were gathered in the channels.

Timing exceptions
-----------------

The top's constraints hold one exception, on its scan ports. In ``func`` every
path from ``scan_in`` and every path to ``scan_out`` is false. ``scan_en`` is held at 0 in that mode, so no
register selects its scan input and the scan outputs carry no functional data.
The equivalence proofs show this for the netlists. They prove each level's
synthesized and layout netlists equal to the RTL with ``scan_en`` at 0 and the
scan outputs left out (``make equiv-egress`` and ``make equiv-top``), and in
the RTL no register reads ``scan_in``, so no register of the netlists depends
on it in ``func``. Both ports keep their 2.0 ns budgets in ``shift``, where the
chains are timed. The partition has no exception and times its scan ports with
the 600 ps spine-side budget in ``func``.

Sizing
======

``HEAP_ENTRIES`` in ``rsq_pkg`` sets the heap entries, and the credits, per
output. It may lie between 31 and 127 and is planned at 127. The heap has
ceil(log2(``HEAP_ENTRIES`` + 1)) levels, 7 at 127 and 5 at 31, and the last
level may be partly used. The buffer always has 128 slots, one more than the
largest heap, because a slot is freed only after its second beat is read.

The plan estimated 31,000 cells per partition, about half of it the heap at
127 entries, and 35,000 at the top, mostly the input queues and the crossbar,
which is about 283,000 for the block. ``HEAP_ENTRIES`` was to be set in its
range to the value whose partition comes nearest 31,000 cells. The locked
ceilings are 62,000 cells for the partition and 70,000 for the top.

The first synthesis of both levels (``synthesis-1``) gave 21,060 cells for the
partition at 127 entries and 34,641 for the top with the partitions as black
boxes, so the block holds about 203,000 cells (34,641 plus eight times 21,060).
The block is smaller than the estimate because the estimate took the rest of
the partition to be as large as the heap. The heap came to about 15,000 of the
partition's 21,000 cells, so the buffer manager, the buffer control, the
release stage and the output queue together take about 6,000.

``HEAP_ENTRIES`` stays at 127. Even the top of its range gives a partition
below the 31,000-cell target, and a smaller heap would move it further away.
No logic is added to reach a size.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - figure
     - estimate
     - measured
   * - partition cells at ``HEAP_ENTRIES`` = 127
     - 31,000
     - 21,060 (``synthesis-1``)
   * - heap cells at 127, synthesized alone
     - about 15,500
     - 15,280 (*Pipelined heap*, section Timing and size)
   * - top cells, its own logic
     - 35,000
     - 34,641 (``synthesis-1``)
   * - block cells
     - 283,000
     - about 203,000 (``synthesis-1``)
   * - ``HEAP_ENTRIES``
     - 127
     - 127
   * - partition outline
     - 105 by 105 um
     - 107.892 by 109.080 um, frozen (``route-3``)
   * - partition utilization
     - 62%
     - 59.2% after placement, 61.2% routed (``route-3``)
   * - spine height
     - 56 um
     - 56.1 um (``top-global-route-1``)
   * - die
     - about 532 by 276 um
     - 543.618 by 284.310 um, frozen (``top-route-2``)

RTL freeze
==========

The RTL was frozen at commit ``3414d7a``. Later RTL changes need a reason from a
report, a review or a failing test. Since the freeze, three assertions have
been added for the mutant survivors of *Design review* (run record
``mutants-1``), and the extraction assertion of the release stage has been
restated to hold beyond the limits. None of these changes logic. One change of
logic followed a failing test: the top's allocator and ``out_valid`` gates wait
for the partitions' reset (`Reset`_, run record ``top-route-8``), which changes
the top's netlist and not the partition's.

The partition's outline follows from the routed partition of ``route-1``, whose
cells, taps and macros took 7,014 um2, 66.0% of its core of 103.032 by 103.140
um. The frozen core of 106.812 by 106.920 um (11,420 um2) holds that area at
61.4%, inside the 62% target at every stage. Laid out at the frozen outline
(``route-3``), the partition fills 59.2% of the core after placement and 61.2%
when routed. Its die is 107.892 by 109.080 um (11,769 um2). Placement alone at
62% would have given a core of about 104.4 by 104.4 um, which the routed
partition would have filled to about 64%.

The block's die follows from the partition. A west column of 80 um, four
partitions, three channels of 10 um and a margin of 2 um give 543.568 um, which
the site grid rounds up to 543.618 um. Two port strips of 5 um, two partitions
and a spine of 56 um give 284.160 um, which the row grid rounds up to 284.310
um. The die is 154,556 um2 (``top-route-2``).

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - target
     - value
   * - functional clock
     - 1.05 GHz at SS, 0.63 V, 100 C, signed off flat at the slow and fast
       corners
   * - scan shift
     - 100 MHz, as a second mode
   * - test and power structures
     - full scan and clock gating
   * - clock uncertainty
     - 30 ps setup, 8 ps hold
   * - port delays
     - 380 ps input delay on input links and ``time_sync``, 430 ps output
       delay on outputs
   * - partition budgets
     - one set, valid in all eight placements
   * - timing across levels
     - flat, with extracted parasitics at both levels
   * - clock insertion delay
     - at most 646 ps to any flip-flop or SRAM clock pin
   * - clock skew
     - at most 60 ps within a level, 120 ps across levels
   * - hold buffers
     - under 7% of cell area
   * - SLVT cells
     - at most 32% of cells
   * - partition utilization
     - 62% at RTL freeze
   * - plain channels between partitions
     - at most 12 um wide
   * - static IR drop
     - at most 3% per rail, with 2 mW per SRAM macro
   * - input port to buffer write, without contention
     - at most 7 cycles
   * - heap-root eligibility to first output beat, without contention
     - at most 7 cycles
   * - throughput per output
     - one cell every two cycles, at least 268 Gb/s in the sustained workload
   * - sizing
     - ``HEAP_ENTRIES`` between 31 and 127

Verification
============

A cycle-level reference model (``model/rsq_model.py``) predicts every output
beat. The top-level testbench compares every output with it, and checks
timestamp order on each output independently of the model for traffic within
the limits of *Chimayo-RSQ interface*. Its link agents check that the traffic
they drive stays within those limits, or breaks exactly those that a run
declares. It asserts the port bounds of `Latency`_ and the ``in_error`` timing.
The runs that cover each review finding are listed in *Design review*.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - check
     - entry
   * - top-level testbench, twelve runs
     - ``make bench``, and the sign-off bench run
   * - heap unit testbench at 127, 100, 63, 31 and 7 entries
     - ``make test-heap``
   * - partition and top unit testbenches
     - ``make test-egress``, ``make test-top``
   * - reset unit testbench, a start with ``clk`` stopped and pulses between two edges
     - ``make test-reset``
   * - release assertions on traffic beyond the limits and across a time step
     - ``make test-release``
   * - heap model
     - ``make model-heap``
   * - credit and multicast models
     - ``make model-credit``
   * - equivalence of each level's netlists with the RTL
     - ``make equiv-egress``, ``make equiv-top``
   * - scan shift through every chain
     - ``make test-scan``
   * - no unknown control output after reset
     - ``make test-xprop``
   * - flat timing and clock report
     - ``make flat-timing``, ``make clock-report``

Every run of the top-level testbench passes in the sign-off bench run. The
models found no error and every seeded fault, as their documents record. Flat
timing and the clock report read the routed netlists and extracted parasitics
of both levels. They meet setup and hold in both modes at both corners
(``flat-8``), and *Clock report* gives the figures. Figures that involve the
SRAM macros rest on the macro's typical view, timed with 10% derates at every
corner, and are estimates.

The sustained-workload run prints the lowest output's released rate and gives
the activity for power. The models check the heap and the credit and multicast
protocol at the smallest size at which operations collide, and what they leave
out is stated in *Pipelined heap* (section Protocol model) and in *Credit and
multicast protocol* (section What the models leave out).
