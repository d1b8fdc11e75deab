r13: release 1.2's layout, one spare flop a cluster
===================================================

With one spare flop a cluster (commit 4c0af54) we rebuilt the layout from synthesis and ran ``make signoff
SIGNOFF_BARS=`` and then ``make power-classes``. The sign-off command passed 28 checks and failed only the record
check, on release 1.1's figures, and all fourteen own scripts passed (``runs/excerpts/r13_signoff.txt``). The flow
took 3.1 minutes from synthesis to GDS and ``make signoff`` 18.1 minutes on 8 cores. ``runs/signoff.csv`` now holds
this run's figures.

.. image:: img/r13_spares.png
   :width: 600

The final layout with the 36 spare clusters in red, numbered as the flow names them (``make spare-picture``). The
clusters in the core's corners and along its edges stand where the lattice put them, over rows that the placer
left mostly empty; every cell of the block is within 23.71 um of a full cluster (``make spares``).

Release 1.1 against 1.2
-----------------------

Release 1.1's figures are those of runs r09 and r10. Power is at TT over the workload's steady-traffic window
(``runs/excerpts/r13_power.txt``), with the macros on their typical-only views, so it is an estimate. Hold buffers
are counted by the same script on both layouts (``runs/excerpts/r13_hold_classes.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 (r13)
   * - hold buffers, SRAM inputs
     - 3,026 (244.7 um2)
     - 116 (7.1 um2)
   * - hold buffers, scan links
     - 2,593 (196.6 um2)
     - 1,319 (77.0 um2)
   * - hold buffers, crossings and ports
     - 589 (49.4 um2)
     - 409 (31.0 um2)
   * - hold buffers, scheduled groups
     - 118 (10.1 um2)
     - 170 (10.0 um2)
   * - hold buffers, other
     - 114 (8.4 um2)
     - 431 (25.2 um2)
   * - hold buffers, all
     - 6,440 (509.2 um2, 6.39%)
     - 2,445 (150.3 um2, 1.96%), 70.5% less area
   * - standard-cell area
     - 7,972.0 um2
     - 7,671.1 um2
   * - cells placed (synthesis)
     - 51,479 (40,769)
     - 47,929 (40,769)
   * - spare cells
     - none
     - 36 clusters of 21, 756 cells, 92.9 um2 (1.21%)
   * - registers, mW
     - 7.517
     - 7.653
   * - clock network, mW
     - 3.398
     - 3.391
   * - logic, mW
     - 6.235
     - 5.807
   * - standard cells, mW
     - 17.150
     - 16.852 (-1.7%)
   * - of which hold buffers / spare cells, mW
     - 0.386 / none
     - 0.067 / 0.040 (0.132 with the tree's share)
   * - sign-off power_mw
     - 122.40
     - 122.14
   * - setup slack, func at SS
     - +145.7 ps
     - +125.7 ps
   * - setup slack, shift at SS
     - +4,264 ps
     - +4,229 ps
   * - hold slack at FF, both modes
     - +11.8 ps
     - +17.8 ps
   * - core_clk insertion, SS / FF
     - 333.6 / 231.6 ps
     - 332.6 / 234.7 ps
   * - skew outside the scheduled groups, SS / FF
     - 38.3 / 20.6 ps
     - 31.8 / 18.8 ps
   * - scheduled groups, worst from plan
     - 14.4 ps (lanes)
     - 11.2 ps (lanes)
   * - SLVT share
     - 2.85%
     - 4.17%
   * - static IR drop
     - 1.98%
     - 1.98%

The SRAM-input class fell by 96% at its cause, the write clock. The scan-link class halved: the chains now cross
between clock gates far less, and what is left sits mostly on links between leaves of one gate and on links within
a leaf that the 15 ps margin reaches. The "other" class grew, on short paths that met 5 ps and not 15 ps, but every
fix there is a delay cell. Hold buffers varied between layouts of nearly the same flow: r12 had 4,148 (249.7 um2)
with three flops a cluster, r13 2,445, most of the difference in the scan links that the tree's leaves happen to
split.

Worst paths
-----------

``runs/excerpts/r13_worst_paths.txt`` holds both paths in full.

* Setup, func at SS, +125.7 ps: the ACS loop of the second detector, ``path_metric[30]`` to ``path_metric[57]``,
  the loop that the specification says can't be pipelined. In r12 the ACS loop also set the worst path, at +146.1 ps.
* Hold, FF, +17.8 ps in both modes: a scan link between two ingest registers behind the store gate, on two of its
  leaves, with no hold buffer (``u_ingest.buffer_write_data[3]`` to the scan input of ``buffer_write_data[2]``).

Layout
------

Global routing ended with an overflow of 1 track on 1 gcell edge, as in release 1.1, and its congestion report
marks one edge, at (131.7, 57.6) um, the same as in r12, with 21 functional nets and no tie net on it. Detailed routing and the routed ECO left no violation. Hold repair did not run
long: the tree step with its repair took 71 s (82 s in release 1.1) and the routed ECO 26 s (35 s). Every spare is
at its recorded place and size, and every spare input on its cluster's tie net but the flops' clocks, which are on
leaves of the core tree (``make spares``). The scan chains hold 10,246 flops in 8 chains of 1,280 or 1,281, with 8
lockup latches, and the 36 spare flops on none.

Not run in this record: the hand-off views, built for the release in run r14.
