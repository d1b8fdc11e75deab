r01: first synthesis and placement, RELIABILITY_WINDOW 16
=========================================================

The whole design, with all 17 macros, was synthesized at the slow corner with registers kept and placed on the
planned floorplan (core 212.382 x 132.840 um, sized for 53% at this synthesis).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (registers)
     - 38,939 (9,396)
   * - placed cells (buffers)
     - 42,449 (1,337)
   * - utilization, start and placed
     - 53.0%, 56.4%
   * - worst setup slack, placed, ideal clocks
     - +82.9 ps
   * - worst hold slack
     - +23.2 ps
   * - global-route overflow
     - 13 gcell edges, 13 tracks
   * - SLVT share
     - 2.0%

The worst setup path was the detector's add-compare-select loop, from a path-metric register back to itself. The
plan sizes the block at about 50,000 placed cells, and the window depth is the parameter meant to move it. From the
detector's own synthesis, each step of the window adds about 270 cells per detector, so 8 steps add about 4,300
cells to the pair. RELIABILITY_WINDOW 24, the top of the allowed range, therefore comes nearest 50,000, and r02
uses it.
