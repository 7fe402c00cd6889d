Unit bench of a step of the time base
=====================================

``tests/unit/time_step`` (``make test-time-step``, in CI) drives the top at its ports. After a reset and a
first ``time_sync`` at time 0 it sends four uncontended cells on planes 0 to 3 to outputs 0 to 3, due in
cycles p-1, p, p+1 and p+40, and then pulses ``time_sync`` in cycle p, whose count P is not 0. It runs twice,
with P of 400 and 401, so that the step falls in both heap phases, in the four-state and the two-state
simulator. Each cell's first beat must be shown seven or eight cycles after its release cycle under the count
that the specification gives (the count of p is P, that of p+k is k).

Results on commit ``3b89b0c`` with the bench added, both simulators:

.. code-block:: text

   PASS tb_time_step: 1736 cycles; the cell due in the step's cycle left at its old time in 1 round(s),
   at its new time in 1

The cells due in p-1 left at their old time and those due in p+1 and p+40 moved with the step in both rounds.
The cell due in p left at its old time with P of 401 and at its new time (cycle p+P+7) with P of 400, so which
of the two it takes depends on the heap phase. The bench accepts either for that cell.

Two changes to a copy of ``rsq_time_base`` were each seen to fail the four-state run:

.. code-block:: text

   pulse's own cycle taken as time 0:
   ERROR: ... (step at count 401): cell with key 400 (due before the step, old time) shown in cycle 1682,
          expected 1281 or 1282
   step one cycle later:
   ERROR: ... (step at count 400): cell with key 401 (due after the step, new time) shown in cycle 817,
          expected 815 or 816

Not checked: steps with contended cells, cells not yet at the root, a step forward, and a step during a
write of the equalization delay.
