=====================
Chimayo-RSQ interface
=====================

The block has eight input links, one per plane, and eight output links, one per
output, all 256 bits wide with valid and ready. A cell is two beats. The block
checks each cell, adds its plane's skew to the timestamp to form the key, and
releases it on every output named in its mask once the key plus the
equalization delay has passed, in key order on each output. This document
gives what is seen at the ports and in the registers. The internal pipeline,
floorplan and budgets are in *Chimayo-RSQ specification*.

Every port is synchronous to the rising edge of ``clk`` except the assertion of
``rst_n``. A transfer happens on a link in cycle c when valid and ready are
both high at the edge that ends cycle c, and the beat is then said to be
accepted (on an output, taken) in cycle c. T(c) is the fabric time in cycle c,
modulo 2^16.

Ports
=====

``rsq_top``
-----------

Plane p occupies bits 256p+255 to 256p of ``in_data``, and output k bits
256k+255 to 256k of ``out_data``. Bit p or k of the one-bit-per-link ports
belongs to the same link.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - 1.05 GHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - reset, asserted low asynchronously, released synchronously inside
   * - ``time_sync``
     - in
     - 1
     - high in each cycle in which the fabric time is 0
   * - ``in_valid``
     - in
     - 8
     - a beat is offered on the plane
   * - ``in_first``
     - in
     - 8
     - the beat is the first of a cell
   * - ``in_data``
     - in
     - 2048
     - the beats of the eight planes
   * - ``in_ready``
     - out
     - 8
     - the plane's beat is accepted when valid and ready are high
   * - ``in_error``
     - out
     - 8
     - one-cycle pulse for each dropped cell of the plane
   * - ``out_valid``
     - out
     - 8
     - a beat is offered on the output
   * - ``out_first``
     - out
     - 8
     - the beat is the first of a cell
   * - ``out_data``
     - out
     - 2048
     - the beats of the eight outputs
   * - ``out_ready``
     - in
     - 8
     - the output's beat is taken when valid and ready are high
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and test enable of every clock gate, 0 in ``func``
   * - ``scan_in``
     - in
     - 40
     - scan chain inputs
   * - ``scan_out``
     - out
     - 40
     - scan chain outputs

``rsq_egress``
--------------

All eight partitions have this port list. Every input but ``out_ready`` is
captured in a flip-flop at its pin, and every output is driven straight from a
flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - clock from the top's tree
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from a register at the top, active low
   * - ``in_valid``
     - in
     - 1
     - a crossbar beat is present
   * - ``in_first``
     - in
     - 1
     - the beat is the first of a cell
   * - ``in_data``
     - in
     - 256
     - the crossbar beat
   * - ``in_key``
     - in
     - 16
     - the key, valid with the first beat
   * - ``in_credit``
     - out
     - 1
     - one-cycle pulse for each cell whose second beat has been read, whose
       buffer slot is free from the end of that cycle
   * - ``out_valid``, ``out_first``, ``out_data``
     - out
     - 1, 1, 256
     - the output link, connected to the top's ports of the same output
   * - ``out_ready``
     - in
     - 1
     - the output link's ready, not registered
   * - ``time_now``
     - in
     - 16
     - the top's time base, one register behind it
   * - ``cfg_eq_delay``
     - in
     - 16
     - the equalization delay, straight from the configuration register
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - the partition's scan chains

Cells
=====

A cell is 64 bytes in two beats, and the first carries the header.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - beat
     - bits
     - field
   * - first
     - 15:0
     - timestamp, in fabric time
   * - first
     - 19:16
     - type: 0 data, 1 configuration, 2 to 15 reserved
   * - first
     - 27:20
     - destination mask, bit k for output k
   * - first
     - 255:28
     - payload
   * - second
     - 255:0
     - payload

A link sends the two beats of a cell in order and marks the first with
``in_first`` (``out_first`` on an output). The second beat may follow after any
number of idle cycles, and nothing else is sent on the link between them. A
data cell leaves every output named in its mask with both beats exactly as they
arrived, header included. On an output, ``out_valid`` stays high with the same
beat until it is taken, except when reset asserts. The link partner must
accept idle cycles between the two beats of an output cell. On an input link,
a beat that has not been accepted may be changed or withdrawn. A plane's
``in_ready`` is low while its input queue of two cells is full, counting a beat
accepted in the cycle before, and during reset. The exact rule is given under
Input stage in *Chimayo-RSQ specification*.

Header and framing errors
=========================

Each input stage expects a first beat after reset and after every complete
cell. A cell is dropped in the cases below. A dropped cell is not forwarded,
uses no credit and writes no register. It pulses ``in_error`` of its plane
once, in the cycle after the beat that ends it has been checked. When that beat
is accepted in cycle c, the pulse is in cycle c+2.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - beat that ends the dropped cell
   * - reserved type (2 to 15)
     - its second beat
   * - data cell with an empty mask
     - its second beat
   * - configuration cell on a plane other than 0
     - its second beat
   * - a beat without ``in_first`` where a first beat is expected
     - the beat itself, which is dropped alone
   * - a beat with ``in_first`` where a second beat is expected
     - this beat, which cuts the partial cell short and starts a new cell that
       is judged on its own

A beat ends at most one cell, so every dropped cell gives exactly one pulse.
For example, plane 1 sends a first beat A with a good header, then a first beat
B with a reserved type in cycle c, then B's second beat in cycle c+1. A is cut
short by B and pulses in cycle c+2, and B fails its header check and pulses in
cycle c+3.

Configuration
=============

A configuration cell is a cell of type 1 on plane 0. Its mask and the payload
of its first beat are ignored. Its second beat holds eight write entries, entry
i in bits 32i+31 to 32i.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - entry bits
     - field
   * - 31
     - write valid
   * - 30:20
     - ignored
   * - 19:16
     - register address
   * - 15:0
     - data

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10 46

   * - address
     - register
     - width
     - reset
     - function
   * - 0 to 7
     - skew of plane 0 to 7
     - 16
     - 0
     - added modulo 2^16 to the timestamp of each data cell of that plane
   * - 8
     - equalization delay
     - 16
     - 0
     - added to the key to give the release time
   * - 9 to 15
     - none
     -
     -
     - the entry is ignored, with no error

The registers can only be written. Entries apply in order from 0 to 7, so a
later entry to the same address wins. All writes of one cell take effect
together. With the cell's second beat accepted in cycle w:

* A data cell on any plane whose first beat is accepted in cycle w or earlier
  uses the old skews, and one whose first beat is accepted in cycle w+1 or
  later uses the new ones.
* The eligibility tests in the partitions use the new equalization delay from
  cycle w+3 on.
* A held cell whose release cycle under the old value is before w may still
  leave as under the old value, even ahead of cells with smaller keys accepted
  later.

A configuration cell cut short by a framing error writes nothing and pulses
``in_error`` as a dropped cell. Complete configuration cells are never
forwarded, use no credit and do not pulse ``in_error``.

Time base
=========

``time_sync`` must be high for one cycle in every cycle in which T is 0, that
is every 2^16 cycles. The block counts the time itself between pulses, so a
missing pulse changes nothing. A pulse in any other cycle steps the count:
the block keeps the old count in that cycle and takes the next one as time 1.
Held cells keep their keys, so every release moves by the size of the step.
Order and release time are guaranteed across a step for every held cell that
stays within L1 to L4 with the new time, except that a cell whose release
cycle under the old time is not after the pulse may still leave at its old
time.

After reset the time is unknown until the first ``time_sync`` and ``in_ready``
is held low until then (see `Reset of the block alone`_). The partitions see
the fabric time three cycles late. The lag and the eligibility rule are
given under Time base in *Chimayo-RSQ specification*.

Release
=======

The key of a data cell is its timestamp plus its plane's skew, modulo 2^16,
with the skew in force for its first beat. Its release time is the key plus
the equalization delay, and its release cycle z is the cycle in which T equals
the release time. On each output:

* A cell's first beat is never shown before cycle z+6.
* Cells leave in key order, where key a is before key b when (a - b) modulo
  2^16 is at least 2^15.
* Cells with equal keys leave in either order, whichever planes they came from.

The bounds for a cell without contention are given under Latency in
*Chimayo-RSQ specification*. The comparison and the eligibility test are
exact only for traffic within the limits that follow.

Traffic limits
==============

The order and release times above are guaranteed for traffic that stays within
these limits. The following terms are used. A data cell is accepted in the
cycle a in which its second beat is accepted. Its lead is its release time
minus T(a), taken as a signed 16-bit difference, so its release cycle is
z = a + lead. The outstanding count N_k of output k in a cycle is the number
of accepted data cells with bit k set, less the number of cells whose first
beat has been taken at output k, both up to that cycle. m is the number of
bits set in a cell's mask, and m_prev is the same for the previous data cell
accepted on the same plane (0 after reset).

.. list-table::
   :header-rows: 1
   :widths: 8 22 34 18 18

   * - limit
     - quantity
     - rule
     - at 127 entries
     - at 31 entries
   * - L1
     - outstanding cells
     - N_k at most ``HEAP_ENTRIES`` - 3 on every output in every cycle
     - 124
     - 28
   * - L2
     - lead, lower bound
     - at least 14 (m_prev + m) + 16 cycles
     - 44 to 240
     - 44 to 240
   * - L3
     - lead, upper bound
     - at most 16,384 cycles
     - 16,384
     - 16,384
   * - L4
     - drain
     - ``out_ready`` of every output high in at least 2 ``HEAP_ENTRIES`` + 16
       of every 8,192 consecutive cycles
     - 270
     - 78
   * - L5
     - changes
     - for every cell held across a write of the equalization delay, L2 and L3
       hold with both the old and the new value
     -
     -

The lower bound of L2 is 44 cycles for a unicast cell behind a unicast cell and
240 cycles for a cell to all outputs behind another.

Derivation
----------

L1 keeps every credit counter above zero. Output k's counter lets at most
``HEAP_ENTRIES`` cells be in partition k without having returned their credit.
A cell takes a credit when its first beat is sent to the partition, and its
credit reaches the allocator within four cycles after its first beat is shown
at the output. An output
shows a first beat at most every two cycles, so at most two cells already
taken at the output still hold credits. Cells still in the top's queues hold
none. With N_k at most ``HEAP_ENTRIES`` - 3, at most ``HEAP_ENTRIES`` - 1
credits are in use, so no plane ever waits for a credit.

L2 makes every cell enter its partition's heap before its release cycle. With
credits always available, a plane's head cell requests each output in its mask
as soon as it is complete. Each output grants one cell every two cycles, and a
plane that keeps requesting is granted after at most seven grants to other
planes. A plane stops requesting while it sends its cell to another output and
may then lose its turn, which can happen at most m - 1 times, so the head cell
is sent to all its outputs within 14m + 2 cycles. A cell waits behind at most
one cell in its plane's queue, and from its grant reaches the heap within 6
cycles. The constant of 16 covers the two beats of each of the two cells, those
6 cycles and one cycle for the queue to advance, with five cycles to spare. A
cell that is in the heap by its release cycle is at the root before any cell
with a larger key can be found eligible, because the eligibility test sees the
time three cycles late.

L4 bounds a cell's age. When a cell becomes eligible, at most
``HEAP_ENTRIES`` - 2 other cells are in its heap (by L1) and at most three are
in the output queue or on their way to it. All of them may leave first, which
is 2 ``HEAP_ENTRIES`` + 2 beats, then the cell's own first beat. The root is
eligible by cycle z+3, so some first beat is shown by cycle z+10, and at most
the ten cycles from z to z+9 can find the output empty. Every later cycle with
``out_ready`` high takes one of these beats. So 2 ``HEAP_ENTRIES`` + 13 such
cycles are enough, and L4, which asks for three more within 8,192 cycles, has
every cell's first beat taken by cycle z + 8,192. Cells accepted later
have later release cycles, and L2 stops them from passing it.

L3 and L4 together keep the serial rules exact. Every held cell's release time
lies at most 16,384 cycles after the current time and less than 8,192 before it,
so the keys held for one output lie less than 24,576 apart, inside the 2^15 that
the serial comparison needs. The eligibility difference T - key - equalization
delay stays between -16,384 and 8,192, inside -2^15 to 2^15 - 1. The remaining
margin of 8,192 cycles absorbs a change of the equalization delay under L5.

Heap capacity ties L1 to the lead. At a sustained rate of r cells per cycle to
one output, about r times the mean lead cells are outstanding. At the link
rate of 212 Gb/s (0.394 cells per cycle) the mean lead must therefore stay
below about 314 cycles at 127 entries and 71 cycles at 31 entries, and at the
partition's full rate of 0.5 cells per cycle below 248 and 56 cycles. At 31
entries, traffic with many multicast cells at the link rate cannot meet both
L1 and L2.

Guarantees and behaviour beyond the limits
------------------------------------------

Within the limits, every accepted data cell leaves exactly once on each output
of its mask, in the order and not before the cycle given under `Release`_, and
its first beat is taken by cycle z + 8,192.

Beyond the limits no cell is lost or duplicated, but order and release time
are not guaranteed. A cell that enters its heap after its release cycle is a
late cell. It is eligible at once and leaves when it reaches the root, which
may be after cells with larger keys have left. A cell becomes late when its
lead is below L2, or when it waits in an input queue behind a cell whose output
has run out of credits because L1 was broken. In that case ``in_ready`` of the
plane falls once its queue is full, and cells of that plane for other outputs
wait too. A release time more than 2^15 cycles ahead reads as past, and the
cell is released as soon as it reaches the root. A cell held more than 2^15
cycles past its release time reads as not yet due, stays until the difference
wraps round (2^16 cycles after its release time, and again after each further
wrap while such cells are ahead of it), and later cells pass it.

The testbench's link agents check L1 to L5 on the traffic they drive, and its
order check, which is independent of the reference model, applies to traffic
within them.

Allocation and multicast
========================

Each output has a round-robin pointer P_k over the eight planes, which is 0
after reset. A plane requests output k when its head cell is complete (its
second beat is at least in the port register), is a data cell with bit k still
pending, output k's credit counter is above zero, and the plane is not partway
through a cell, which is the case only in the cycle in which the crossbar
reads the first beat of one of its cells. When output k takes a new cell, it
grants the requesting plane that comes first in the order P_k, P_k + 1, ..., P_k + 7
(modulo 8), and P_k becomes the granted plane plus one, modulo 8. With no
request P_k keeps its value. A grant holds for the two beats of the cell, sent
in consecutive cycles, so each output takes at most one cell every two cycles
and can take cells back to back.

Every output that grants a plane in the same cycle takes the first beat in the
next cycle, and the plane sends each beat once to all of them. An output that
could not take the cell then takes it in a later round, again from the first
beat. The head cell leaves its queue once its pending mask is empty. Each copy
of a multicast cell is identical and each output orders its copy among its own
cells, so copies may leave different outputs in different cycles. The exchange
is described in full in *Credit and multicast protocol*.

Credits
=======

The top keeps a credit counter per output. It is ``HEAP_ENTRIES`` after reset,
falls by one when the first beat of a cell is sent to that output and rises by
one for each
``in_credit`` pulse of the partition. The partition pulses ``in_credit`` for
one cycle per cell, in the cycle after the cell's second beat is read, and the
slot is free from the end of that cycle. A partition therefore never holds more than ``HEAP_ENTRIES``
cells, and its 128 buffer slots never run out. A pulse and a first beat sent in
the same cycle leave the counter unchanged.

Reset of the block alone
========================

The top and the partitions share ``rst_n``. A pulse of any width has the
effects below, even one during which ``clk`` has no rising edge, as when the
clock is stopped in reset. Let cycle r be the cycle at whose end ``rst_n`` is
first sampled high after a reset, and s the first cycle from r+2 on in which
``time_sync`` is high.

* From the moment ``rst_n`` falls, ``in_ready`` and ``out_valid`` are low at
  every edge, so no beat is accepted or taken.
* ``in_error`` is low from the first edge at which ``rst_n`` is low until the
  end of reset.
* No beat is accepted before cycle s+1. ``in_ready`` is high at most 8 cycles
  after the later of r and s. A beat offered in the first cycle after reset
  waits until then.
* Every cell held in the block, or partly accepted or partly sent, is lost.
  An output may therefore show a first beat whose second beat never follows,
  and a beat that was offered and not taken is withdrawn. The link partner
  must discard such a partial cell when the next beat with ``out_first``
  arrives, which is always the first beat after reset.
* A plane partner that was not reset and resumes mid-cell has its second beat
  dropped alone, with one ``in_error`` pulse by the rule above.
* The skews and the equalization delay are zero until the next configuration
  cell, and data cells accepted before it use these values.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 28 32 40

   * - resource
     - requests
     - outcome
   * - one output
     - several planes request in one cycle
     - the first in round-robin order from P_k is granted
   * - one plane's head cell
     - several outputs free in the same cycle
     - all grant together and receive each beat in the same cycle
   * - one plane's head cell
     - outputs free in different cycles
     - a later output waits until the plane has finished sending, then takes
       the cell from its first beat in a later round
   * - one output's release order
     - cells with equal keys
     - either order is correct
   * - one output's release order
     - a late cell and cells with larger keys
     - the late cell leaves when it reaches the root, after any that have
       already left
   * - one register address
     - several entries of one configuration cell
     - the highest entry number wins
   * - skew registers
     - a configuration cell and a data cell's header check in the same cycle
     - a data cell whose first beat is accepted in the same cycle as the
       configuration cell's second beat uses the old skew
   * - equalization delay
     - a write and eligibility tests
     - tests from cycle w+3 on use the new value, and held cells move with it,
       except as given under `Configuration`_
   * - time base
     - ``time_sync`` during traffic
     - a pulse at time 0 changes nothing, and any other pulse steps the time
       from the next cycle on, as under `Time base`_
   * - ``in_error`` of one plane
     - two cells ended by consecutive beats
     - two pulses in consecutive cycles
   * - a credit counter
     - an ``in_credit`` pulse and a first beat sent in the same cycle
     - the counter is unchanged
   * - any port
     - reset during a cell
     - the cell is lost, as under `Reset of the block alone`_
