r24: the first layout of level vmg_compact
==========================================

Run r24 built level ``vmg_compact`` from synthesis to GDS at commit 085c59d, with the arrangement of run r23's
trial B8, and ran ``make signoff LEVEL=vmg_compact CORES=8 SIGNOFF_BARS=`` (a working run, without the release
bars), then ``make -k -j 4 handoff LEVEL=vmg_compact``. The flow repeats trial B8 exactly up to global route (the
same stage slack and wire length).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage (SS)
     - setup ps
     - hold ps
   * - placed
     - +55.3
     - +0.8
   * - tree
     - +9.2
     - -34.9
   * - tree repaired
     - +40.2
     - +15.0
   * - global route (no overflow)
     - +25.1
     - +15.0
   * - routed (0 violations)
     - +26.8
     - +6.8
   * - ECO
     - +18.4
     - +17.6

Sign-off
--------

The command passed 28 checks in func, shift and capture at every corner and failed one, ``record``, because
``runs/signoff.csv`` had no row for the level yet. A second run of the command on the same layout with
``--record`` (into its own folder) wrote the level's rows. All 18 own scripts passed.

.. code-block:: text

   SIGNOFF FAIL vmg_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna,
   rebuilt, levels, faults
   signoff scripts: 18 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (run r22)
     - run r24
   * - setup, func at SS; hold at FF (every mode)
     - +54.7 ps; +17.5 ps
     - +23.0 ps; +17.3 ps
   * - capture setup at SS, TT, FF
     - +3,801.8, +4,137.5, +4,328.2 ps
     - +3,525.8, +3,941.9, +4,176.1 ps
   * - wire length (sign-off)
     - 366.6 mm
     - 374.9 mm
   * - core_clk insertion and skew at SS
     - 341.8 ps, 29.6 ps
     - 349.7 ps, 31.7 ps
   * - scheduled groups, worst from plan at SS
     - 9.0 ps
     - 11.3 ps (ACS)
   * - clock gates' slowest clock edge
     - 39.5 ps
     - 50.3 ps
   * - standard-cell power (``make power-classes``, TT, workload)
     - 18.821 mW
     - 18.897 mW
   * - sign-off power, IR drop VDD and VSS
     - 136.7 mW, 2.21%, 2.12%
     - 136.8 mW, 2.22%, 2.13%
   * - cells (synthesis), hold buffers, SLVT share
     - 48,284 (41,127), 2,400 (145.2 um2), 3.33%
     - 48,660 (41,127), 2,166 (132.2 um2), 3.18%
   * - spares, reach
     - 36 clusters, 756 cells, 1.20%, 23.65 um
     - 33 clusters, 693 cells, 1.10%, 22.17 um
   * - DRC, LVS, equivalence of the routed netlist
     - clean, clean, equivalent
     - clean, clean, equivalent

The worst setup path is new. ``make speed-look LEVEL=vmg_compact SPEED_CORNERS=SS`` on sign-off's parasitics puts
it in the SRAM paths, from the difference macros' read data through the subtract stage into
``u_decoder.posterior_new_q`` (+23.1 ps), where release 2.0's worst SRAM path kept +188.2 ps. The decoder's
registers keep +66.3 ps, the ACS loops +85.6 ps and the ports +198.1 ps. The difference macros' read pins face a
12 um channel whose west mouth half 1's sample buffers narrow to 20.6 um (design review row 70), and the subtract
stage's registers sit west of it, above the posterior row. Trial B9 of run r23 opened that mouth and gained 8.7 ps
at global route, at the cost of a first route that overflowed again; with +23.0 ps at sign-off the layout was
kept.

The core_clk tree reaches 349.7 ps at SS, 0.3 ps inside the 350 ps limit. Its latest sinks are the slot control's
feed registers of half 1, beside the east sample pair, the farthest register group from the root at the middle of
the north edge. The cells stand at 68% of the core in the sign-off's count, and the detectors sit in the pin band
above the sample buffers (2,935 of their 3,224 scan flops), as the plan now says.

Hand-off
--------

Every view was written, and every check passed, the exit test in all nine runs (three modes at three corners)
among them. Release 2.1's open reset arc, hresetn's setup check against hclk in func at SS, reads 1,913.3 ps in the
model and 1,912.9 ps in flat timing on this layout, 0.5 ps apart, against 10.3 ps in release 2.1. The abstract
passed the comparison with release 2.1's pins on the new outline (268 pins, the same obstructed layers).

.. image:: img/r26_routed.png

The release runs r25 and r26 rebuilt this layout byte for byte, so the picture is drawn from run r26's build.

Not checked
-----------

The run was not a release run: the release bars were off, and it ran in a working checkout. Run r25 is the release
run from a clean checkout. Timing and power figures rest on the macros' typical-only views and are estimates.
