r20: closing at 1.0 GHz
=======================

Run r18 timed release 1.4's layout at 1.0 GHz and missed setup by 55.4 ps on 15 endpoints. This run built the
layout of the 1.0 GHz grade, level ``vmg_1ghz``, one cause at a time, each layout from synthesis to GDS with ``make
finish``, and timed every one in mode func on the flow's own extraction (``make speed-look`` with the final SPEF
given for both corners). The last one, L, is the release layout, signed off by the working run below.

The layouts
-----------

Each row adds its change to the row above, except where the row says otherwise. Setup is in mode func at SS, hold at
FF, both on the flow's extraction. Power is ``make power-classes`` on the workload at TT with the flow's SPEF, an
estimate, since the macros have typical views only. Seven threads unless given.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 7 12 9 7 8 8

   * - layout
     - change
     - setup
     - hold
     - insertion, skew at SS
     - hold buffers
     - SLVT
     - cells
     - power
   * - A
     - constraints, flow and synthesis at 1.0 GHz (commit ea96330), 8 threads
     - +93.8 ps
     - +18.5 ps
     - 352.0, 33.5 ps (over 350)
     - 130.1 um2
     - 5.57%
     - 48,507
     - 19.140 mW
   * - B
     - scan_en cut from the functional clocks in the flow, four select copies, lanes off the schedule, stage margins
       of 0 ps
     - +46.8 ps
     - +17.4 ps
     - 336.0, 34.2 ps
     - 139.0 um2
     - 2.51%
     - 47,863
     - 19.123 mW
   * - C
     - margins 25, 15 and 10 ps in place of B's
     - +81.1 ps
     - +17.1 ps
     - 335.2, 34.4 ps
     - 150.2 um2
     - 3.62%
     - 48,019
     - 19.214 mW
   * - D
     - margins 20, 10 and 10 ps (commit 90f5c9a)
     - +48.0 ps
     - +17.4 ps
     - 336.8, 34.4 ps
     - 146.0 um2
     - 2.52%
     - 48,025
     - 19.119 mW
   * - E
     - D with the flow's power recovery after global route
     - stopped
     -
     -
     -
     -
     -
     -
   * - F
     - D with the leaves aimed at 50 ps of slew (commit f5d2825); the same layout at 8 threads
     - +51.3 ps
     - +18.0 ps
     - 344.5, 42.5 ps
     - 127.7 um2
     - 2.65%
     - 47,374
     - 18.674 mW
   * - G
     - F with the lanes a group at 0 ps and slow gates put behind a buffer of their own
     - not timed
     -
     - 352.1, 78.3 ps (over 350)
     -
     -
     -
     -
   * - H
     - G without the gates' buffer, leaves at 45 ps, 5 threads
     - +108.2 ps
     - +17.7 ps
     - 340.2, 34.2 ps
     - 123.9 um2
     - 4.15%
     - 48,286
     - 18.946 mW
   * - I
     - G without the gates' buffer, leaves at 50 ps (commit fddff17), 5 and 8 threads
     - +107.5 ps
     - +18.3 ps
     - 324.5, 40.1 ps
     - 150.5 um2
     - 4.05%
     - 48,303
     - 18.653 mW
   * - K
     - I with all skew bounded to 20 ps
     - not timed
     -
     - 355.5, 34.3 ps (over 350)
     -
     -
     -
     -
   * - L
     - I with the builder's default aim of 37.5 ps (commit ec109c8): the release layout, 5 and 8 threads
     - +47.2 ps
     - +17.7 ps
     - 341.8, 29.6 ps
     - 145.2 um2
     - 3.33%
     - 48,284
     - 19.047 mW
   * - M
     - L with the reset ports' input buffers kept from the repairs (commit a3acee3, taken back in 5cf5092)
     - +48.3 ps
     - +17.7 ps
     - 341.8, 29.7 ps
     -
     -
     -
     -

A is the first cause. Synthesis and repair at 1.0 ns alone closed every class of run r18 (the ACS loops at +97.3 ps),
but the flow's worst path was scan_en's tree into every scan-enable pin, timed on core_clk's 400 ps port budget
(-75.3 ps after the tree, TNS -9.8 ns on 362 endpoints). Neither sign-off mode has that path, and the tree came out
at 352.0 ps. B cut it, and its tree came out at 336.0 ps.

B, C and D set the stage margins (``make stage-slack``, below). E stopped in the global route stage, where the
flow's power recovery reports power with both corners loaded and the timer asks for one. F aimed the tree's leaves
at 50 ps of slew and took the clock network from 3.93 to 3.53 mW, but the decoder's stage gates, which the leaves'
aim does not reach, saw 77.0 ps at SS and 59.9 ps at TT. G put them behind a buffer of their own, which delayed
their branches against the balanced tree, so its insertion and skew failed and it was not timed further. H and I
leave the gates' drivers and check the gates instead (63.4 ps at SS in I, within the 70 ps that ``make clock-tree``
now holds). The placement moved between F and G because the lanes group changes the scan stitching's costs, and
the final slack moved with it.

I passed sign-off (below), but its hand-off failed the exit test: the 50 ps aim had also spread the small trees,
smp_clk to 36.6 ps of skew and hclk to 27.6 ps at SS, and with hclk that far apart the model's one clock latency put
hresetn's setup check 11.9 ps from flat timing, against the test's 10 ps. H's aim of 45 ps left hclk at 28.7 ps,
turning the builder's useful skew off (J) changed nothing, and K's bound on all skew took insertion over 350 ps. L
goes back to the builder's default aim, where the small trees keep 13.2 and 10.0 ps, the gates 39.5 ps at SS, and
the standard cells 19.05 mW on the flow's extraction, within the 19.3 mW target. L is the release layout.

L's hand-off failed the same exit test by less: hresetn's setup check read 10.3 ps from flat timing (model 1922.3 ps,
flat 1932.6 ps). Its worst end is the enable of the settings commit's clock gate, which stands near hclk's root
(86.7 ps of clock arrival at SS, where the registers average 180.0 ps), and the model is the pessimistic side. In L
hold repair had put an HB1xp67 between the port and its input buffer. M kept the buffers of the three reset ports
from the repairs, which put the buffer back at the port, and gave -10.3 ps again, so M's change was taken back. Two
trials on M's hand-off, not committed, found the same: the model's hresetn checks timed again from its own views,
end by end with the clock gates included, gave -10.4 ps, so the writer is true to its views. Driving the exit
test's clock ports with the specification's BUFx4 brought hresetn to -6.5 ps but took smp_ready's arcs to -11.9 and
+10.9 ps. The gap lies between the views, timed from an ideal edge at each clock pin with the latency measured
without a driver, and the stand-alone constraints, which carry the driver, on an end that stands near the root.
It stays open (README).

Runs at 7 and 8 threads gave the same layout (F), and so did runs at 5 and 8 threads (I and L). The release builds
at the Makefile's default of 8.

.. image:: img/r20_routed.png
   :width: 460

.. image:: img/r20_spares.png
   :width: 600

The release layout, routed, and with the 36 spare clusters in red. Floorplan, macros, pins and cluster sites are
release 1.4's.

Slack at each stage
-------------------

``make stage-slack`` on the release layout, and on B, C and D for the margins' choice. Setup at SS and hold at FF
on the flow's constraints, on placement estimates up to the tree, global-route estimates, and then extracted wires:

.. list-table::
   :header-rows: 1

   * - stage
     - B, margins 0, 0, 0 ps
     - C, margins 25, 15, 10 ps
     - D, margins 20, 10, 10 ps
     - L, release
   * - placed (ideal clocks)
     - not reported
     - not reported
     - +41.9 ps
     - +56.3 ps
   * - tree built
     - +3.2 ps
     - +3.2 ps
     - +2.2 ps
     - +41.7 ps
   * - tree repaired
     - +35.2 ps
     - +48.8 ps
     - +41.0 ps
     - +41.7 ps
   * - global route, repaired
     - +35.1 ps
     - +76.7 ps
     - +39.3 ps
     - +44.8 ps
   * - routed
     - +46.9 ps
     - +81.1 ps
     - +48.0 ps
     - +47.2 ps
   * - ECO
     - +46.9 ps
     - +81.2 ps
     - +48.0 ps
     - +47.2 ps
   * - sign-off, func at SS
     -
     -
     -
     - +54.7 ps

B and C ran before the stages reported themselves, and their figures come from the repair's own tables in the logs.
In L the tree already met its 20 ps margin, so the repair after it changed nothing. Hold at the ECO is +17.7 ps on
the flow's extraction and +17.5 ps at sign-off.

Sign-off working runs
---------------------

``make signoff SIGNOFF_BARS=--record`` on I and on L: the sign-off command without the release bars, which wrote the
level's figures to ``runs/signoff.csv``, then the own scripts (16 on I, 17 on L with ``make stage-slack``). Both
gave ``SIGNOFF PASS`` (28 checks) with every own script passed (``runs/excerpts/r20_signoff.txt``). I's hand-off then
failed its exit test, as above, and L's record is the one kept. F had been signed off by the same command too
(``SIGNOFF PASS``, setup +56.4 ps, hold +17.5 ps), but its own scripts ran while the flow's scripts were being
changed, rebuilt part of the layout under them, and are not counted.

.. list-table::
   :header-rows: 1

   * - figure
     - I (hand-off failed)
     - L, release
     - target
   * - setup, func at SS
     - +111.3 ps
     - +54.7 ps
     - met
   * - hold at FF, both modes
     - +17.8 ps
     - +17.5 ps
     - at least 15 ps
   * - shift setup at SS
     - +4,308.9 ps
     - +4,300.9 ps
     - met
   * - core_clk insertion and skew at SS
     - 324.5 ps, 40.1 ps
     - 341.8 ps, 29.6 ps
     - 350 ps, 80 ps
   * - core_clk insertion and skew at FF
     - 226.0 ps, 24.7 ps
     - 231.7 ps, 18.7 ps
     -
   * - smp_clk and hclk skew at SS
     - 36.6 ps, 27.6 ps
     - 13.2 ps, 10.0 ps
     -
   * - scheduled groups, worst from plan at SS
     - 8.7 ps
     - 9.0 ps (sample buffers)
     - 20 ps
   * - clock gates' slowest clock edge at SS
     - 63.4 ps
     - 39.5 ps
     - 70 ps
   * - standard-cell power, sign-off SPEF
     - 18.424 mW
     - 18.821 mW (registers 8.562, clock network 3.775, logic 6.484)
     - 19.3 mW
   * - sign-off power_mw
     - 136.35
     - 136.73
     -
   * - static IR drop, VDD and VSS
     - 2.21%, 2.12%
     - 2.21% (15.5 mV), 2.12% (14.8 mV)
     - 3%
   * - hold buffers
     - 2,486, 150.5 um2
     - 2,400, 145.2 um2, 1.88% of standard-cell area
     - 157.8 um2, under 10%
   * - SLVT share
     - 4.05%
     - 3.33%
     - 25%
   * - cells placed (synthesis)
     - 48,303 (41,127)
     - 48,284 (41,127)
     - near 47,584
   * - spares
     - all 756 free, reach 23.65 um
     - all 756 free in 36 clusters, 1.20%, reach 23.65 um
     - 25 um, 1%
   * - equivalence of the routed netlist
     - equivalent
     - equivalent
     - decided
   * - throughput at 1.0 ns
     - 2,048 cycles a pair
     - 2,048 cycles a pair
     - 2,048

Run r18's classes
-----------------

``make speed-look`` on the release layout (L) with sign-off's parasitics, setup in mode func at SS. Hold at FF kept
+17.5 ps.

.. list-table::
   :header-rows: 1

   * - class
     - r18 (release 1.4 at 1.0 GHz)
     - release 2.0
   * - ACS loops of the detectors
     - -55.4 ps
     - +54.6 ps
   * - LDPC decoder
     - -9.3 ps
     - +56.9 ps
   * - other registers (the grade unit's bin counts in r18)
     - +15.6 ps
     - +136.1 ps (bin counts +136.1 ps)
   * - SRAM paths
     - +81.0 ps
     - +188.2 ps
   * - ports
     - +107.9 ps
     - +195.8 ps
   * - crossings and asynchronous inputs
     - +675.4 ps
     - +695.4 ps

Not checked
-----------

Layouts A to E, G, H, K and M were not signed off, only timed by the flow's extraction, and G and K not even that.
E stopped before any figure. F's, I's and L's own scripts are counted only for I and L. The gate-level simulation of the release runs at 1.0 ns only. The
hand-off of the release layout is in run r21.
