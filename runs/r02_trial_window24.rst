r02: trial netlist at RELIABILITY_WINDOW 24
===========================================

The window was raised from 16 to 24 after r01, the cases were regenerated (the records depend on the window) and
the outline was recomputed for 53% starting utilization: core 216.864 x 135.540 um (1.6:1), die 221.184 x
139.860 um.

.. image:: img/r02_placed.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - figure
     - r01 (window 16)
     - r02 (window 24)
   * - synthesized cells (registers)
     - 38,939 (9,396)
     - 42,374 (10,324)
   * - placed cells (buffers)
     - 42,449 (1,337)
     - 46,061 (1,504)
   * - scan flops, chains
     - 9,318, 8
     - 10,246, 8 of 1,280 or 1,281
   * - utilization, start and placed
     - 53.0%, 56.4%
     - 52.9%, 56.3%
   * - worst setup slack, placed, ideal clocks
     - +82.9 ps
     - +119.8 ps
   * - worst hold slack
     - +23.2 ps
     - +23.4 ps
   * - global-route overflow
     - 13 gcell edges
     - 1 gcell edge, 1 track
   * - SLVT share
     - 2.0%
     - 3.5%

The placed count of 46,061 is the nearest to the planned 50,000 that the allowed window range reaches. The larger
core also eased the one congested spot seen in r01 near the middle of the lanes.

The first floorplan check of this run failed twice. The starting utilization came out at 55.1% on the old outline,
which the outline change above fixed. The scan-enable tree check stopped at 10,187 of 10,251 enables, because
timing repair had put a clock inverter (CKINVDCx14) into the scan-enable tree and the check followed only BUF, INV
and HB cells. The check now follows CKINV cells too, and all 10,251 enables are reached.

Not run yet: clock tree synthesis, routing, timing at the fast corner, IR drop and the sign-off decks.
