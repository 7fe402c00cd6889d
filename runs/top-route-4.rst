Top layout with the new partition abstract and edge straps
==========================================================

``make abstract-egress layout-top`` (4 threads) at commit ``5908f43`` wrote the partition's views again
from its routed database (the partition itself was not laid out again) and laid out the top from its
floorplan to the GDS. It answers three findings of ``top-signoff-3``.

.. image:: top-route-4.png
   :width: 640

Causes and fixes
----------------

* Routing markers at the partition pins (3,056 ``Lef58EolKeepOut`` on M5). In the abstract that the
  layout tool writes, every one of the partition's 577 signal pins has the partition's own wire of its net
  drawn over it as an M5 obstruction (for ``in_key[0]``, 80.064 to 80.088 by 0 to 0.131 um over the pin's 0
  to 0.084). The abstract's post-processing now moves each obstruction that overlaps a pin on its layer into
  that pin's port (the partition's layout has no short, so it is the pin's net), with any obstruction of the
  edge band that touches it. 577 shapes joined 577 pins. The timing views written in the same sessions are
  byte for byte those of before.
* IR drop at the partitions' nodes (10.46% VDD, 6.56% VSS). The grid analysis takes a partition's power at
  the middle of each shape of its supply pins. Each pin shape was a whole M6 strap, 107 um long and 0.032 um
  wide (12 ohm per um), so each strap's share of 50.14 mW was drawn at its middle and had to run several um
  along the strap to the nearest via of the top's M7. The partition takes its current from these straps
  through the V5 cuts onto its M5 columns, every 5.4 um. The abstract now writes each strap as one piece
  around each of its cuts (20 pieces a strap, 1,580 in all), so the current is drawn where the cuts are. The
  straps' outline is unchanged; the top's grid makes the same 3,120 VDD and 3,040 VSS vias onto them.
* IR drop of the top's own cells on the north edge (2.65% VSS at (489.4, 283.5) um). The M8 pairs lie 21.6
  um apart, and the rows of output buffers along the north edge were 19 um from the nearest VSS M8 strap
  (6 um from a VDD one); along the south edge the same held for VDD (11 um). One more M8 strap of the far
  net now runs along each edge (VSS at y 281.1 to 282.7 um, VDD at 0.6 to 2.2 um). A VDD strap at 1.6 to
  3.2 um was not drawn by the grid generator, without a message, so it sits lower.

The new placement also showed two faults of the bus stage, which stopped it:

* For ``out_valid[7]``, repair had put an inverter pair between the output-valid gate and the port's buffer.
  The stage followed buffers only, took the second inverter for the gate, and then traced a second reset
  root, whose buffer name clashed with the first. It now follows inverters as well; with an even count it
  takes the chain out and joins the gate to the port's buffer (2 cells, 2 inverters).
* An idle cell of the old reset tree whose output had no net stopped the clean-up; such a cell is now
  removed too (11 idle cells removed).

Results
-------

=========================================  ===================  ===================  ========
figure                                     ``top-route-3``      this run             target
=========================================  ===================  ===================  ========
global route overflow under the holdback   100 tracks           75 tracks            0
setup worst slack, SS (final report)       +31.8 ps             +30.1 ps             0
hold worst slack, FF (final report)        +7.4 ps              +7.7 ps              0
setup worst slack, SS (flat)               +11.0 ps             +23.3 ps             0
hold worst slack, FF (flat)                +7.4 ps              +6.5 ps              0
shift hold worst slack, SS / FF (flat)     +1.2 / +7.4 ps       +22.5 / +6.5 ps      0
out_ready hold at FF (flat, worst)         +22.4 ps             +20.8 ps             0
router violations after the ECO            0                    0                    0
cells                                      57,327               56,398
hold buffers, share of cell area           4.76%                4.58%                7%
SLVT cells                                 5.7%                 4.8%                 32%
=========================================  ===================  ===================  ========

The global routes overflow by 75 tracks on 73 gcell edges under the 25% holdback, none beyond the real
tracks (``GRT-9010``: all have free tracks). 71 of them lie at the west column's east face, x 78.7 to
79.8 um, beside the spine's mouth (y 114 to 118 and 170 um), where the buses leave the column. R7 of the
design review asks for none; this stays open.

Correction: the flow's overflow table counts 71 in the west column as a whole, not at its east face. The
congestion report of the same global routes, read for ``top-signoff-6``, puts 20 of its 71 gcells at the
face and 50 inside the column, where the crossbar is.

``make checks`` passed (floorplan and target checks of both levels: top hold buffers 4.58%, SLVT 4.83%,
channels 9.996 um; partition utilization 61.3%). ``make gate`` passed (setup +30.09 ps at
``u_egress_0/out_ready``, hold +7.67 ps in both modes). ``make equiv-top`` proved the synthesized and final
netlists equivalent to the RTL (21 s each). ``make test-scan`` flushed all 40 chains. ``make clock-report``
passed: insertion 460.5 ps, skew 33.6 ps within a level and 49.6 ps across levels at SS; boundary hold
20.8 ps at FF on ``out_ready`` of ``u_egress_4``. ``make flat-timing`` (run ``flat-4``) passed:

.. code-block:: text

   mode   corner  setup WNS    setup TNS   hold WNS     hold TNS
   func   slow         23.3          0.0       22.5          0.0
   func   fast        236.2          0.0        6.5          0.0
   shift  slow       6973.3          0.0       22.5          0.0
   shift  fast       7447.6          0.0        6.5          0.0

The ECO gave each ``out_ready`` input the same ``HB1xp67`` against the same budget as in ``top-route-3``
(8 cells). Sign-off's timing of this layout is in ``top-signoff-4``.
