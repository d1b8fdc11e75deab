Integration notes
=================

VMG is delivered as one hard block with top module ``vmg_top``, in two outlines: level ``vmg_1ghz`` for the
full-width slot (release 2.1) and level ``vmg_compact`` for the narrower slot (release 3.0, section Release 3.0).
Release 3.1 rebuilds both levels with the SRAM macros' clocks gated (section Release 3.1), release 3.2 lays them
out again with three fixes of the sample side (section Release 3.2), and release 3.3 with one more (next section). Each level's abstract stays a drop-in for its release.
Both levels name their views ``vmg``. All 266 signal pins sit on the north edge, so the three neighbours (read
channel, rewrite controller and fabric) abut along that edge only. Beyond the interface specification, a top needs
the views, the pin order and the port budgets below, and it must clock, supply and test the block as described here.

Release 2.1 is release 2.0, the block's 1.0 GHz speed grade, signed off in a third mode, stuck-at capture, with the
same masks (next section). Figures here come from run r22 unless another run is named. Run r22 is release 2.1's
release run from a clean checkout, and its layout equals release 2.0's (runs r20 and r21). Its sign-off passes at
level ``vmg_1ghz`` in modes func, shift and capture (29 checks, and the project's own 18 scripts), and the
hand-off's exit test fails on one reset arc, which is release 2.0's open item below. Every timing and power figure
that involves an SRAM rests on the macros' typical-only views (timing derated by 10%), so such figures are
estimates.

Release 3.3: ring occupancy after a FIFO reset
----------------------------------------------

Release 3.3 mends one rule of the sample side, stated in the interface specification (sections Reset and Slots):
after a reset of the sample side alone, a half whose codeword the reset dropped no longer holds back the other
half's lone slot while smp_clk stands still, and with smp_clk running the 4,096-cycle count starts at that half's
last beat, not at the reset. A top may stop the sample clock between records and reset the sample side alone at
any time, as before. The ports, the pin positions, the outlines, the modes, the clocks, the register map, the port
budgets and the supply pins are unchanged, and each level's abstract passed its comparison with its release's pins
and outline. Figures in this section come from run r38, release 3.3's release run from a clean checkout, unless
another run is named. Every macro figure rests on the macros' typical-only views and is an estimate.

A top that takes release 3.3 in place of release 3.2 keeps its floorplan, the block's place, its pin connections
and its supply straps, and takes again every view of the layout, as for release 3.2: the GDS, the netlist and SPEF
of each corner, the Liberty models and their latency files, the stand-alone constraints, the skew schedule file,
the scan chain description with every scan pattern, and the spare list. The skew schedule's groups and offsets are
release 3.2's. core_clk's root buffer now stands beside the root multiplexer at both levels, with a second buffer
beside it that drives the macro clock chains alone, and the ECO adds hold buffers only where an end misses its
margin, so each level carries about half of release 3.2's hold buffers. The mean insertion delays change as
follows.

.. list-table::
   :header-rows: 1

   * - mean insertion delay in the latency files, SS / TT / FF
     - release 3.2, ``vmg_1ghz``
     - release 3.3, ``vmg_1ghz``
     - release 3.2, ``vmg_compact``
     - release 3.3, ``vmg_compact``
   * - core_clk
     - 311.1 / 224.5 / 176.1 ps
     - 301.4 / 220.6 / 174.9 ps
     - 313.9 / 229.8 / 182.1 ps
     - 300.0 / 219.0 / 172.6 ps
   * - smp_clk
     - 203.0 / 149.0 / 118.1 ps
     - 211.9 / 150.8 / 116.9 ps
     - 222.9 / 162.5 / 127.4 ps
     - 230.2 / 163.6 / 126.0 ps
   * - hclk
     - 168.4 / 122.0 / 95.8 ps
     - 174.6 / 126.2 / 98.6 ps
     - 167.8 / 121.6 / 95.4 ps
     - 170.2 / 121.4 / 93.6 ps
   * - scan_clk (shift)
     - 361.4 / 263.8 / 208.5 ps
     - 355.3 / 257.8 / 202.8 ps
     - 341.0 / 251.7 / 200.3 ps
     - 350.5 / 253.7 / 198.9 ps

Every scheduled group lies within 9.5 ps of plan at ``vmg_1ghz`` (a posterior read pin) and within 9.4 ps at
``vmg_compact`` (a lane register), against the 20 ps that the report allows. The hand-off's exit test passed in all
nine runs at both levels, with every reset arc within 2.6 ps of flat timing. hresetn's setup arc against hclk in
func at SS lies 1.0 ps from flat timing at ``vmg_1ghz`` and 0.5 ps at ``vmg_compact``. Hold at FF, +16.1 ps at
``vmg_1ghz`` and +15.5 ps at ``vmg_compact``, lies closer to the flow's 15 ps margin than release 3.2's (+17.4 and
+17.9 ps).

.. list-table::
   :header-rows: 1

   * - figure (release 3.3)
     - ``vmg_1ghz``
     - ``vmg_compact``
   * - macros on the workload at TT (estimate)
     - 17.733 mW
     - 17.698 mW
   * - standard cells on the workload at TT (estimate), clock network
     - 18.320 mW, 3.382 mW
     - 18.754 mW, 3.389 mW
   * - sign-off power_mw (macros in it)
     - 82.20 (65.36) mW
     - 82.56 (65.33) mW
   * - static IR drop, VDD and VSS
     - 1.15%, 1.10%
     - 1.15%, 1.09%

Release 3.2: sample-side fixes
------------------------------

Release 3.2 changes three rules of the sample side, each stated in the interface specification. After a FIFO
reset the read side takes a state of the write side only when two successive samples agree, so smp_ready can no
longer rise for one sample cycle before the handshake ends and lose a waiting first beat (section Reset). A lone
slot no longer waits for a partial codeword of the other half whose beats have stopped (section Slots). A beat with
smp_sof and smp_eof while its half has a codeword in progress counts two framing errors (section Samples). The
ports, the pin positions, the outlines, the modes, the clocks, the register map, the port budgets and the supply
pins are unchanged, and each level's abstract passed its comparison with its release's pins and outline. Figures in
this section come from run r33, release 3.2's release run from a clean checkout, unless another run is named.
Every macro figure rests on the macros' typical-only views and is an estimate.

A top that takes release 3.2 in place of release 3.1 keeps its floorplan, the block's place, its pin connections
and its supply straps, and takes again every view of the layout, as listed for release 3.1 below: the GDS, the
netlist and SPEF of each corner, the Liberty models and their latency files, the stand-alone constraints, the skew
schedule file, the scan chain description with every scan pattern, and the spare list. The skew schedule's groups
and offsets are release 3.1's. At level ``vmg_compact`` the block's clock tree is now built balanced, without
regard to the data paths, which takes hold buffers off the layout. The mean insertion delays change as follows.

.. list-table::
   :header-rows: 1

   * - mean insertion delay in the latency files, SS / TT / FF
     - release 3.1, ``vmg_1ghz``
     - release 3.2, ``vmg_1ghz``
     - release 3.1, ``vmg_compact``
     - release 3.2, ``vmg_compact``
   * - core_clk
     - 305.6 / 220.2 / 172.6 ps
     - 311.1 / 224.5 / 176.1 ps
     - 309.2 / 222.4 / 173.7 ps
     - 313.9 / 229.8 / 182.1 ps
   * - smp_clk
     - 196.5 / 142.5 / 111.5 ps
     - 203.0 / 149.0 / 118.1 ps
     - 196.2 / 143.7 / 113.5 ps
     - 222.9 / 162.5 / 127.4 ps
   * - hclk
     - 169.1 / 122.4 / 96.0 ps
     - 168.4 / 122.0 / 95.8 ps
     - 171.9 / 124.6 / 97.7 ps
     - 167.8 / 121.6 / 95.4 ps
   * - scan_clk (shift)
     - 333.8 / 243.0 / 191.8 ps
     - 361.4 / 263.8 / 208.5 ps
     - 337.1 / 244.6 / 192.2 ps
     - 341.0 / 251.7 / 200.3 ps

Every scheduled group lies within 6.5 ps of plan at ``vmg_1ghz`` (an ACS register) and within 11.3 ps at
``vmg_compact`` (a posterior read pin), against the 20 ps that the report allows. The hand-off's exit test passed
in all nine runs at both levels, with every reset arc within 2.7 ps of flat timing. hresetn's setup arc against
hclk in func at SS lies 1.0 ps from flat timing at ``vmg_1ghz`` and 1.2 ps at ``vmg_compact``. The views time a
gate whose inputs carry one signal one input at a time, as flat timing does. The layout tool's own timer takes such
inputs as switching together, and on this ``vmg_1ghz`` layout it reads the AO32x1 on hresetn's path to the
settings commit's clock gate 10.8 ps slower at SS, which flat timing does not count either.

.. list-table::
   :header-rows: 1

   * - figure (release 3.2)
     - ``vmg_1ghz``
     - ``vmg_compact``
   * - macros on the workload at TT (estimate)
     - 17.736 mW
     - 17.705 mW
   * - standard cells on the workload at TT (estimate), clock network
     - 18.437 mW, 3.395 mW
     - 19.095 mW, 3.697 mW
   * - sign-off power_mw (macros in it)
     - 82.31 (65.36) mW
     - 82.89 (65.34) mW
   * - static IR drop, VDD and VSS
     - 1.15%, 1.10%
     - 1.15%, 1.09%

Release 3.1: gated macro clocks
-------------------------------

Release 3.1 puts a clock gate in front of every SRAM macro clock pin but the sample FIFO's write clock, enabled by
the macro's own enable, and lays out both levels again from one commit with the same scripts: level ``vmg_1ghz``
replaces release 2.1 and level ``vmg_compact`` replaces release 3.0. The function, the register map, the ports,
the pin positions, the outlines, the modes, the clocks and every port budget are unchanged, and so are the supply
pins. ``make handoff`` holds each level's abstract to its release's pins and outline (``vmg_1ghz`` to release 2.1's,
which equal release 1.4's, and ``vmg_compact`` to release 3.0's), and both passed. Figures in this section come
from run r31, release 3.1's release run from a clean checkout, unless another run is named. Every macro figure
rests on the macros' typical-only views and is an estimate.

The gated macro clocks
~~~~~~~~~~~~~~~~~~~~~~

The 25 macro gates (ICGx5 to ICGx8DC, one a pin, sized for the pin) stand beside their pins, at the ends of the
skew schedule's chains, so the block now holds 143 clock gates: release 2.1's 118 in front of the register banks,
and these. Like the others, each takes scan_en as its test enable. In shift every macro pin therefore takes every
scan_clk edge, as in releases 2.1 and 3.0; in capture each gate follows its macro's enable, so a macro is clocked
only where the captured state enables it, which is what its own enable did before. A top's test rules do not
change. The sample FIFO's write clock stays free on the sample clock: at full rate a beat is written on every
sample clock edge.

The skew schedule file changes in two groups: the posterior macros' read clocks move from -100 to -80 ps, and the
FIFO's read clock becomes a group of its own (``fifo_read``) at 0 ps, on a chain of its own. The other groups keep
their offsets. As before, the offsets are the block's own business, and a top must not retime the block's clock
pins relative to each other.

.. list-table::
   :header-rows: 1

   * - group
     - members
     - plan (SS), release 2.1 and 3.0
     - plan (SS), release 3.1
     - routed mean at SS, ``vmg_1ghz``
     - routed mean at SS, ``vmg_compact``
   * - posterior read
     - rclk of the 8 posterior macros
     - -100 ps
     - -80 ps
     - -80.4 ps
     - -75.7 ps
   * - posterior write
     - wclk of the 8 posterior macros
     - -80 ps
     - -80 ps
     - -81.2 ps
     - -84.0 ps
   * - decoder macros
     - clk of the 2 difference and 2 sign macros
     - -80 ps
     - -80 ps
     - -82.2 ps
     - -85.0 ps
   * - sample buffers
     - clk of the 4 sample buffers
     - -60 ps
     - -60 ps
     - -60.0 ps
     - -58.0 ps
   * - ACS
     - path-metric, decision and metric-difference registers of both detectors (272)
     - 0 ps
     - 0 ps
     - -3.1 ps
     - -4.0 ps
   * - lanes
     - decoder registers that capture posterior read data (256)
     - 0 ps
     - 0 ps
     - +2.5 ps
     - +8.5 ps
   * - FIFO read
     - rclk of the sample FIFO
     - none (on the tree)
     - 0 ps
     - -2.5 ps
     - +0.7 ps

The mean arrival outside the groups at the slow corner is 311.0 ps at ``vmg_1ghz`` and 314.8 ps at ``vmg_compact``.
Every pin of every group lies within 6.7 ps of plan at ``vmg_1ghz`` and within 11.9 ps at ``vmg_compact`` (a lane
register; the macro pins within 9.2 ps), against the 20 ps that the report allows.

Power for each level
~~~~~~~~~~~~~~~~~~~~

``make power-classes`` simulates the routed netlist on the testbench's workload and gives the power at TT over
its steady-traffic window (24,576 ns, both halves streaming, 13 of 24 codewords taking a second pass). Release
2.1's and 3.0's figures by macro group were measured by the same script on their layouts rebuilt at commit
75e1c4a, with the kit's extraction rules (run r31's record); their totals agree with runs r22 and r26 within
0.02 mW.

.. list-table::
   :header-rows: 1

   * - power at TT on the workload (``make power-classes``), mW
     - release 2.1
     - release 3.1, ``vmg_1ghz``
     - release 3.0
     - release 3.1, ``vmg_compact``
   * - sample buffers (4 macros)
     - 11.316
     - 1.899
     - 11.302
     - 1.886
   * - sample FIFO, write clock (free)
     - 0.739
     - 0.742
     - 0.739
     - 0.742
   * - sample FIFO, read clock
     - 2.762
     - 0.742
     - 2.762
     - 0.742
   * - posterior macros, write clocks (8)
     - 22.080
     - 5.380
     - 22.074
     - 5.373
   * - posterior macros, read clocks (8)
     - 22.080
     - 5.013
     - 22.074
     - 5.006
   * - difference macros (2)
     - 5.816
     - 2.575
     - 5.817
     - 2.574
   * - sign macros (2)
     - 5.655
     - 1.388
     - 5.643
     - 1.379
   * - all 17 macros
     - 70.448 (run r22: 70.436)
     - 17.737
     - 70.411 (run r26: 70.401)
     - 17.702
   * - standard cells (clock network in it)
     - 18.821 (run r22)
     - 18.484 (3.468)
     - 18.897 (run r26)
     - 18.738 (3.440)
   * - sign-off's power_mw over the whole workload run (its macros)
     - 136.7 (119.4)
     - 82.35 (65.36)
     - 136.8 (119.4)
     - 82.54 (65.33)
   * - the block's own static drop, VDD and VSS (sign-off)
     - 2.21%, 2.12%
     - 1.15%, 1.10%
     - 2.22%, 2.13%
     - 1.15%, 1.09%
   * - drop left to the top within 3%, VDD and VSS
     - 0.79%, 0.88%
     - 1.85%, 1.90%
     - 0.78%, 0.87%
     - 1.85%, 1.91%

The macro groups of releases 2.1 and 3.0 come from this release's script run on their rebuilt layouts; their
standard-cell figures are those of runs r22 and r26, since the rebuilt layouts' own extraction is not sign-off's.
The worst drop of release 3.1 lies at a posterior macro at both levels (8.06 mV on VDD).

For a power budget, the workload's figure is not the bound. With a second pass on every codeword the decoder's
macros take more edges: the plan's count of the schedule gives 20.35 mW for the 17 macros (with leakage, before
the read data's switching of about 0.3 mW), against 17.4 mW counted on the workload. That bound is derived from the
decoder's schedule and the counted edges, not simulated. Three more points for the budget:

* The FIFO's write clock takes 0.67 mW at the sample clock's full rate whether samples arrive or not. A top that
  stops the sample clock between records saves it. The clock must then give at least one rising edge after the edge
  that takes a burst's last beat, or that beat never reaches the FIFO and its codeword is not graded while the
  clock stands still. The specification gives the sample clock no idle duty, so no figure here counts it down.
* The saving rests on the macros' views, which charge 1.345 pJ for every clock edge, enabled or not. A compiled
  SRAM that gates its own clock behind its enable already spends less on a disabled edge, so on silicon with such
  macros the gates save less: the tree's last branch, the macro's clock input and what its datasheet gives for a
  disabled cycle.
* Sign-off's power is another sum. It covers the whole workload run and adds the limits' fixed 2.3 mW for each
  single-port and 3.4 mW for each two-port macro (49.0 mW in all) for the drop analysis. That fixed part does not
  fall with the gates; the views' part does. The drop analysis loads the grid with the same total, so the block's
  own drop fell with it.

What a top takes again
~~~~~~~~~~~~~~~~~~~~~~

A top that takes release 3.1 in place of release 2.1 (level ``vmg_1ghz``) or release 3.0 (level ``vmg_compact``)
keeps its floorplan, the block's place, its pin connections and its supply straps: the abstract has the same
outline, pins and obstructed layers. It takes again every view of the layout: the GDS, the netlist and SPEF of
each corner, the Liberty models and their latency files in the three modes at three corners, the stand-alone
constraints, the skew schedule file, the scan chain description (the chains keep their flops, but their order
follows the new placement) with every scan pattern, and the spare list. The mean insertion delays in the latency
files change (table below), so a top's tree targets for the block's clock pins move with them. Its power budget
takes the figures above, and its drop budget the block's new drop. The neighbours' budgets, the port drivers and
loads, the pin order and the clock and reset rules do not change.

.. list-table::
   :header-rows: 1

   * - mean insertion delay in the latency files, SS / TT / FF
     - release 2.1
     - release 3.1, ``vmg_1ghz``
     - release 3.1, ``vmg_compact``
   * - core_clk
     - 325.6 / 234.8 / 183.4 ps
     - 305.6 / 220.2 / 172.6 ps
     - 309.2 / 222.4 / 173.7 ps
   * - smp_clk
     - 195.2 / 142.3 / 111.8 ps
     - 196.5 / 142.5 / 111.5 ps
     - 196.2 / 143.7 / 113.5 ps
   * - hclk
     - 173.9 / 125.7 / 98.3 ps
     - 169.1 / 122.4 / 96.0 ps
     - 171.9 / 124.6 / 97.7 ps
   * - scan_clk (shift)
     - 353.4 / 257.3 / 202.4 ps
     - 333.8 / 243.0 / 191.8 ps
     - 337.1 / 244.6 / 192.2 ps

Release 3.0's figures at SS were 328.2 ps (core_clk), 191.6 ps (smp_clk) and 169.7 ps (hclk). core_clk's mean
arrives about 20 ps earlier than in releases 2.1 and 3.0: the flow takes the scheduled macros' gates off the clock
net before the tree is built, so the tree builder no longer balances the registers against them (run r27).

The hand-off's exit test passed in all nine runs at both levels. hresetn's setup arc against hclk in func at SS
lies within 1.0 ps of flat timing at ``vmg_1ghz`` and within 1.2 ps at ``vmg_compact``, so release 2.1's open
item (10.3 ps) does not recur in release 3.1's ``vmg_1ghz``. The layout moved the arc; no change aimed at it.

Release 3.0: the compact derivative
-----------------------------------

Release 3.0 is the same block in an outline of 187.920 x 139.860 um, 85% of release 2.1's die, for a slot of that
size whose north edge still faces the fabric channel. It is built as level ``vmg_compact``
(``make signoff LEVEL=vmg_compact``, then ``make handoff LEVEL=vmg_compact``), and its views are written to
``build/vmg_compact/handoff/`` under the same names as release 2.1's. Figures in this section come from run r25,
release 3.0's release run from a clean checkout, unless another run is named.

The function, the register map, the clocks and their budgets, the three modes and every rule for the test
controller are release 2.1's, and every section below holds for both levels unless it names a figure of one. The
pins keep their names, order, layer (M5), shapes and north edge, and the supply pins stay on M9, but the outline
and every pin's position change, so release 3.0 does not drop in for release 2.1. ``make handoff`` holds the
abstract to release 2.1's pins in everything but position: it fails on another size than the level's, on a pin that
changes its direction, use, layers, shape size or edge, on another west-to-east order, and on other obstructed
layers.

Each pin group keeps its place in the order but moves west with the narrower edge. The floorplan spreads the west
groups from 4 um inside the west edge to core_clk at the middle of the edge, and the east groups from there to 4 um
inside the east edge, so the pitch is 0.528 um in place of 0.624 um in the west and 0.816 um in place of 0.960 um
in the east.

.. list-table::
   :header-rows: 1

   * - pins (centres, um from the west edge)
     - release 2.1
     - release 3.0
   * - smp_clk, smp_rst_n
     - 3.996, 4.620
     - 3.996, 4.524
   * - read channel, smp_valid to smp_data[47] (57 pins)
     - 5.244 to 40.188
     - 5.052 to 34.620
   * - records, rec_valid to rec_data[95] (98 pins)
     - 40.812 to 101.340
     - 35.148 to 86.364
   * - core_clk, core_rst_n
     - 110.604, 111.612
     - 93.948, 94.956
   * - hclk, hresetn
     - 112.572, 113.532
     - 95.964, 96.780
   * - fabric, hsel to hresp (86 pins)
     - 114.492 to 196.092
     - 97.596 to 166.956
   * - scan_clk, scan_mode, scan_en
     - 197.052 to 198.972
     - 167.772 to 169.404
   * - scan_in[7:0], scan_out[7:0] (16 pins)
     - 199.932 to 214.332
     - 170.220 to 182.460

Inside, the sample buffers stand under the pin band, one pair at each end, with the posterior macros along the
south edge and the difference and sign macros at the east (the plan's section Release 3.0). Nothing of this is seen
at the ports, but it moves the clock tree and every path, so the latency files and models are new.

.. list-table::
   :header-rows: 1

   * - item
     - release 2.1
     - release 3.0
   * - die, core
     - 221.184 x 139.860 um, 216.864 x 135.540 um
     - 187.920 x 139.860 um, 183.600 x 135.540 um
   * - setup slack, func at SS
     - +54.7 ps
     - +23.0 ps
   * - hold slack at FF, every mode
     - +17.5 ps
     - +17.3 ps
   * - core_clk insertion and skew at SS
     - 341.8 ps, 29.6 ps
     - 349.7 ps, 31.7 ps
   * - core_clk mean insertion at SS in the latency file
     - 325.6 ps
     - 328.2 ps
   * - smp_clk and hclk mean insertion at SS in the latency file
     - 195.2 ps, 173.9 ps
     - 191.6 ps, 169.7 ps
   * - static IR drop, VDD and VSS
     - 2.21%, 2.12%
     - 2.22%, 2.13%
   * - cells, hold buffers
     - 48,284, 2,400
     - 48,660, 2,166
   * - spare clusters, cells, reach to a full cluster
     - 36, 756, 23.65 um
     - 33, 693, 22.17 um
   * - hand-off exit test
     - 8 of 9 runs; func at SS fails on hresetn's setup arc (10.3 ps)
     - 9 of 9 runs; hresetn's setup arc within 0.5 ps of flat timing

A top that takes release 3.0 in place of release 2.1 takes every view again: the abstract with its outline and pin
positions, the GDS, netlist and SPEF, the Liberty models and their latency files in the three modes at three
corners, the stand-alone constraints, the scan chain description and with it every scan pattern, and the spare
list. The chains keep their length and flops (1,281 and 1,282 flops in eight chains), but the order along each
chain follows the new placement and two more lockup latches stand where chains cross between clock trees. The pin
order file and the skew schedule file are release 2.1's. The neighbours move their pins to the positions above;
their budgets, the port drivers and loads, and the clock and reset rules do not change.

The supply pins are 17 VDD and 17 VSS straps on M9 in place of 20 each, at the same width, pitch and offsets
(VSS from x = 3.36 um, VDD from x = 8.76 um, the last at 176.16 and 181.56 um). Fed at every one of them, the
block's own static drop is 2.22% on VDD (15.5 mV) and 2.13% on VSS (14.9 mV), worst at the posterior macros
``g_set[0].g_macro[2]`` and ``g_set[1].g_macro[2]``, so the block leaves the top 0.78% (5.5 mV) on VDD and
0.87% (6.1 mV) on VSS.

Release 2.1
-----------

Release 2.1 changes no mask, no view of the layout and no budget of the functional neighbours. It adds mode
``capture`` to the sign-off and the hand-off: scan_mode high, scan_en low, every register clocked by scan_clk and
taking its functional input. A top that took release 2.0 keeps its GDS, LEF, netlist, SPEF, functional and shift
models, constraints and latency files, which are written again from the same layout. It takes these, new or
changed:

* ``vmg_capture_<corner>.lib``, ``constraints/vmg_capture_<corner>.sdc`` and
  ``constraints/vmg_model_capture_<corner>.sdc`` at the slow, fast and typical corners;
* the scan chain description, which gains the test setup and the flops and latches on no chain (section Modes and
  scan). Its chains, flops and order are release 2.0's;
* the rules for the test controller in section Modes and scan: scan_en timed at both edges of the switch, the
  resets held released through shift and capture and asserted after test.

Release 2.0
-----------

Release 2.0 runs core_clk at 1.0 GHz and takes smp_clk at up to 250 MHz, at the same slow corner (SS, 0.63 V,
100 C). It has release 1.4's function, outline, pins and register map, and every mask changes. Two codewords are
still graded every 2,048 core cycles (the workload run measures 2,048 cycles a pair), so throughput rises with the
clock.

The abstract is release 1.4's, which in turn equals release 1.3's. ``make handoff`` compares the LEF's outline,
every pin's direction, use and shapes, and the obstructed layers with that abstract (``flow/release_1_4_pins.json``)
and fails on any difference. In run r21 the 221.184 x 139.86 um outline and all 268 pins (266 signal pins, VDD and
VSS) matched.

A top that took release 1.4 takes every view of release 2.0 again: GDS, netlist and SPEF, the timing models with
the 1.0 GHz budgets and their clock latencies, the constraint files, the scan chain description and with it every
scan pattern, and the spare list, in which every spare is free. The chains hold three more flops than before,
because the posterior set select now has four copies, one for each macro pair. The pin order file is unchanged.
The skew schedule file changes only in the lanes group, which is at 0 ps instead of +40 ps, while the four macro
groups keep -100, -80, -80 and -60 ps and ACS stays at 0 ps.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4
     - release 2.0
   * - core_clk, smp_clk at most
     - 900 MHz, 225 MHz
     - 1.0 GHz, 250 MHz
   * - read channel budget (samples, smp_ready)
     - 2.0 ns
     - 1.8 ns
   * - records budget (rec_*), and the scan ports in func
     - 0.445 ns
     - 0.400 ns
   * - bound on crossings and asynchronous resets
     - 1.111 ns
     - 1.0 ns
   * - setup slack, func at SS
     - +55.7 ps
     - +54.7 ps
   * - hold slack at FF, both modes
     - +18.4 ps
     - +17.5 ps
   * - core_clk insertion and skew at SS
     - 333.0 ps, 36.1 ps
     - 341.8 ps, 29.6 ps
   * - core_clk mean insertion at SS in the latency file
     - 315.3 ps
     - 325.6 ps
   * - standard-cell power at TT, workload
     - 16.874 mW
     - 18.821 mW
   * - static IR drop, VDD and VSS
     - 1.98%, 1.90%
     - 2.21%, 2.12%
   * - cells, hold buffers
     - 47,584, 2,411
     - 48,284, 2,400
   * - flops on the scan chains
     - 10,252
     - 10,255
   * - spares free, reach to a full cluster
     - 756, 23.71 um
     - 756, 23.65 um

The fabric's budget (2.5 ns) and every budget in scan shift (5.0 ns) stay as they were.

scan_en is now timed against scan_clk alone and cut from the functional clocks, so a top must keep scan_en low
whenever scan_mode is low and time it against scan_clk at the test budget (section Modes and scan). The block has
no at-speed capture from the functional clocks.

One item of the hand-off is open. The exit test fails in functional mode at the slow corner on one reset arc. The
model reads hresetn's setup check against hclk 10.3 ps lower than flat timing does, and the test allows 10 ps.
Because the model is the pessimistic side, a top that times hresetn by the model loses up to about 10 ps of that
input's 2.5 ns budget. Flat timing of the top with the block's netlist and SPEF gives the exact figure. Every port
meets its budget in all nine runs of the test (three modes at three corners), and every other reset arc lies within
10 ps. The cause and what was tried are given under Exit test.

Hand-off views
--------------

``make handoff`` writes the views of the final layout into ``build/handoff/`` and then runs the exit test below. The
slow, typical and fast corners are SS (0.63 V, 100 C), TT and FF of the kit's libraries.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - use
   * - ``vmg.gds``
     - the final layout
     - the top's GDS merge
   * - ``vmg.lef``
     - abstract: 221.184 x 139.860 um, signal pins on M5 at the north edge, supply pins on M9, obstructions
     - placement and routing of the top
   * - ``vmg_slow.lib``, ``vmg_typical.lib``, ``vmg_fast.lib``
     - timing model of functional mode, one per corner (library ``vmg_top_func_<corner>``)
     - the top's timing with the block as one cell
   * - ``vmg_shift_<corner>.lib``
     - timing model of scan shift, one per corner
     - the top's timing of the test ports
   * - ``constraints/vmg_model_<mode>_<corner>.sdc``
     - the clock latency of each of the model's clock pins
     - read with the model, see below
   * - ``vmg.v``, ``vmg_<corner>.spef``
     - netlist of the final layout and its extracted parasitics (one RC set, so the three files agree)
     - flat timing, gate-level simulation and equivalence at the top
   * - ``constraints/vmg_<mode>_<corner>.sdc``
     - the block's own constraints of one mode at one corner: clocks and uncertainties, case analysis, drivers and
       loads, derates, port budgets and crossings
     - flat timing of ``vmg.v`` at that corner
   * - ``pin_order.tcl``
     - the pin order of the north edge
     - the neighbours' pin placement
   * - ``skew_schedule.tcl``
     - the scheduled clock groups, offsets and reasons
     - reference only, the offsets are inside the block
   * - ``vmg_scan_chains.txt``
     - the scan chains, in shift order with parity and lockup latches, and the unused spare flops, which are on none
     - the test controller's patterns
   * - ``vmg_spare_cells.txt``
     - every spare cell with its kind, place, whether it is used, and its input nets
     - metal-only changes, see below

The project's own constraints in ``constraints/`` source a procedure file of the sign-off command and measure the
mean register arrival in the session, so a top should not read them. The hand-off constraints state that arrival
as a number instead, measured on the final layout at their corner, so each is read only at its own corner.

The SRAM macros have typical views only, for timing and power, and serve every corner with a 10% timing derate.
Every figure of these views that involves an SRAM is an estimate.

Pin order
---------

The pins run from west to east in five groups, in the order written in ``constraints/pin_order.tcl``. That file is
the single source of the order, and the floorplan places the pins from it. Pins are on M5. Signals use M2 to M7
inside the block, and M8 and M9 carry only the supply mesh.

.. list-table::
   :header-rows: 1

   * - group
     - neighbour
     - pins
   * - read channel
     - read channel
     - smp_clk, smp_rst_n, smp_valid, smp_ready, smp_sof, smp_eof, smp_track[4:0], smp_data[47:0]
   * - records
     - rewrite controller
     - rec_valid, rec_ready, rec_data[95:0]
   * - core
     - controller
     - core_clk, core_rst_n (near the middle of the edge)
   * - registers
     - fabric
     - hclk, hresetn, hsel, htrans, hwrite, hsize, hready, haddr, hwdata, hrdata, hreadyout, hresp
   * - test
     - test controller
     - scan_clk, scan_mode, scan_en, scan_in[7:0], scan_out[7:0] (east end)

Timing budgets
--------------

Each neighbour owns the part of the period outside the block. Port delays count from the mean clock arrival at the
block's registers of that clock, so a neighbour's budget does not depend on the block's insertion delay. Inputs are
driven by BUFx2_ASAP7_75t_R (clocks by BUFx4_ASAP7_75t_R) and outputs drive 5 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget outside the block
   * - samples, smp_ready
     - smp_clk, 4.0 ns at 250 MHz
     - 1.8 ns both ways (45%)
   * - records
     - core_clk, 1.0 ns
     - 0.400 ns both ways (40%)
   * - scan_in, scan_out in functional mode
     - core_clk, 1.0 ns
     - 0.400 ns both ways (40%)
   * - AHB-Lite
     - hclk, 5.0 ns
     - 2.5 ns both ways (50%)
   * - every port in scan shift and capture, scan_en included
     - scan_clk, 10.0 ns
     - 5.0 ns both ways (50%)

core_rst_n and smp_rst_n are asynchronous inputs. They are released inside the block through reset synchronizers,
and their paths are bounded to one core period. hresetn must be asserted and released synchronously to hclk.
AHB-Lite requires the synchronous release, because the slave takes an address phase in the first hclk cycle after
it, and allows an asynchronous assertion, but the block samples hresetn like any other input of the fabric, on its
2.5 ns budget at both edges.

A top bounds the two asynchronous resets as the block does, with clock latency left out, and cuts their removal and
their asynchronous edge on smp_ready. With the block's port names, as in the exit test:

.. code-block:: tcl

   set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n smp_rst_n}]
   set_false_path -hold -from [get_ports {core_rst_n smp_rst_n}]
   set_false_path -from [get_ports {core_rst_n smp_rst_n}] -to [get_ports smp_ready]

The model's recovery arcs at core_rst_n and smp_rst_n are written for this bound. Each holds the path delay to the
synchronizers' asynchronous pins plus their recovery margin, without the clock latency to those registers, so it
does not change with the slew at the clock pin (100.3 to 195.8 ps at SS over the table's input slews). A top that
times the resets against its clocks instead reads them pessimistic by the synchronizers' insertion delay. The model
has no removal arc, because the block has no removal check. hresetn has ordinary setup and hold arcs against hclk,
and against scan_clk in shift.

The exit test holds every reset arc of the model to flat timing of ``vmg.v`` and its SPEF at the same corner. In
run r21 all six runs of the test (two modes at three corners) ran, and the differences of each kind, in slack
terms, were as below. A negative figure means that the model is pessimistic. The one figure outside the test's
10 ps is hresetn's setup check in functional mode at SS.

.. list-table::
   :header-rows: 1

   * - reset arc
     - SS
     - TT
     - FF
   * - recovery at core_rst_n and smp_rst_n, against core_clk and smp_clk
     - -0.1 to 0.0 ps
     - -0.1 to 0.0 ps
     - -0.2 to -0.1 ps
   * - core_rst_n and smp_rst_n to smp_ready, late and early delay
     - -6.8 to -5.3 ps
     - -4.9 to -3.8 ps
     - -3.9 to -2.8 ps
   * - smp_clk to smp_ready, from the sample-side synchronizer
     - -2.1 to +1.5 ps
     - -6.7 to +0.7 ps
     - -5.2 to +0.6 ps
   * - hresetn setup, functional mode
     - -10.3 ps
     - -7.0 ps
     - -5.0 ps
   * - hresetn hold, functional mode
     - +1.1 ps
     - +0.7 ps
     - +0.5 ps
   * - hresetn setup, scan shift
     - -9.5 ps
     - -6.5 ps
     - -4.8 ps
   * - hresetn hold, scan shift
     - +2.5 ps
     - +1.5 ps
     - +1.0 ps

In release 1.4 (run r19) hresetn's checks were within +0.1 to +2.5 ps of flat timing.

Clocking the block
------------------

Each clock pin drives a tree inside the block. The latency files give the insertion delay from the pin to the mean
arrival at the block's registers of that clock (macros and clock gates left out), measured on the final layout
with one corner loaded at a time and no driver at the pin. The stand-alone constraints state the same mean arrival
in their header, measured behind the BUFx4_ASAP7_75t_R clock driver that they set, so it reads later.

.. list-table::
   :header-rows: 1

   * - clock
     - SS, latency file
     - SS, constraints
     - TT, latency file
     - TT, constraints
     - FF, latency file
     - FF, constraints
   * - core_clk
     - 325.6 ps
     - 331.1 ps
     - 234.8 ps
     - 238.5 ps
     - 183.4 ps
     - 185.9 ps
   * - smp_clk
     - 195.2 ps
     - 218.8 ps
     - 142.3 ps
     - 156.1 ps
     - 111.8 ps
     - 121.0 ps
   * - hclk
     - 173.9 ps
     - 180.2 ps
     - 125.7 ps
     - 129.9 ps
     - 98.3 ps
     - 101.1 ps
   * - scan_clk (shift)
     - 353.4 ps
     - 383.8 ps
     - 257.3 ps
     - 275.0 ps
     - 202.4 ps
     - 213.5 ps

A top's clock tree must reach each of the block's clock pins earlier than its own registers by that delay, so that
the block's registers and the neighbours' registers see the same edge on average and the budgets above hold as
written. The latency files give this for every clock pin of the model. In functional mode at the slow corner:

.. code-block:: tcl

   set vmg_instance u_vmg
   set_clock_latency -325.6 [get_pins $vmg_instance/core_clk]
   set_clock_latency -195.2 [get_pins $vmg_instance/smp_clk]
   set_clock_latency -173.9 [get_pins $vmg_instance/hclk]

These lines serve a top's timing before its tree is built and give the tree builder its target for the pins. Once
the top's clocks are propagated through a built tree, they are taken out. Note that the model's clock-tree arcs run
from the earliest to the latest register of each clock, so a tree builder that takes its target from those arcs
must be given the mean above instead.

A top that times the block by its model reads the latency file of the same mode and corner. Every arc of the model
carries the block's on-chip derate, as flat timing of the block applies it (5% early and late, 10% on the SRAMs):
the setup, hold and recovery checks, the clock-to-output and input-to-output delays and the clock-tree arcs. A top
therefore applies no derate to the model. A top whose own derate is global sets it back to 1.0 on the block's
instance with ``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on ``[get_cells $vmg_instance]``. A top
that times the block flat, from ``vmg.v`` and ``vmg_<corner>.spef``, reads ``constraints/vmg_<mode>_<corner>.sdc``
of that corner instead.

The block's clock pins feed 118 clock gates inside the block, which stand in front of 10,071 of its 10,333
registers (release 3.1 adds 25 in front of the macro clock pins, section Release 3.1). Every gate takes scan_en on its test enable, so shift needs scan_en high to open every gate. In capture
scan_en is low and each gate follows its functional enable. func and shift hold scan_en constant, and only the
capture views give it arcs, against scan_clk (section Modes and scan). The insertion delays above include the
gates.

In scan shift the clock gates' test enables are held high. With the kit's sequential views OpenSTA then leaves every
register behind a clock gate unclocked, because of a condition on the gate's falling clock arc. ``make handoff``
measures and checks the shift constraints with a run-time copy of those views without that condition, and a top
that times shift in OpenSTA must do the same.

Exit test
~~~~~~~~~

``make handoff`` ends with the exit test, ``make exit-test``. It reads the LEF back (size equal to the die, every
signal pin on the north edge on M5 in the written order, the same pins as the model, VDD and VSS on M9), then puts
the model into a small top at each corner in each of the three modes and times setup and hold on every port. The top
applies exactly what this note asks of a top: every neighbour at its budget, driving with BUFx2_ASAP7_75t_R and
loaded with 5 fF, the latency file, the reset constraints above and no derate. The test then compares every reset
arc of the model with flat timing of ``vmg.v`` and its SPEF at the same corner: the checks of core_rst_n, smp_rst_n
and hresetn against every clock, their delays to the outputs that they reach, and the clock-to-output arcs of the
outputs that the reset synchronizers drive. It fails when any port misses or a reset arc differs from flat timing by
more than 10 ps. At 900 MHz it was seen to fail with the records budget raised from 445 to 800 ps, with a LEF in
which smp_data[3] and smp_data[4] were swapped, with the model of release 1.0 (recovery arcs up to 263 ps
optimistic) and with one recovery arc raised by 11 ps.

In run r22 the LEF passed its read-back. In all nine runs every timed port met its budget, 257 ports in functional
mode, 255 in shift and 256 in capture, where scan_en is timed too. The test leaves out scan_mode, which every mode
holds constant, scan_en in func and shift, and htrans[0], hwdata[15] and hwdata[30], which the block does not read.
In shift and capture the two asynchronous resets are held released, so they are left out too. Eight runs passed.
The functional run at SS failed on one reset arc:

.. code-block:: text

   reset arc                                    model      flat  model - flat
   check hresetn hclk hold                       79.0      77.9           1.1
   check hresetn hclk setup                    1922.3    1932.6         -10.3
   FAIL the reset arc 'check hresetn hclk setup' differs from flat timing by -10.3 ps

This is the open item of release 2.0, unchanged in release 2.1. The worst end of hresetn's setup check is the enable
of the settings commit's clock gate (``u_config.u_settings_cdc.u_commit_clock_gate``), which stands near hclk's
root. Its clock arrives 86.7 ps after the edge at SS, where hclk's registers average about 180 ps. The model's views
are timed from an ideal edge at each clock pin, with the latency measured without a driver, while the stand-alone
constraints carry the specification's BUFx4 clock driver. On an end that close to the root the two disagree by that
much. In release 1.4 the worst end was a register. Three attempts in run r20 did not close it: keeping the reset
ports' input buffers through the repairs, timing the model's hresetn checks again from its views, and driving the
exit test's clocks with BUFx4. The model stays pessimistic on this arc, so a top that uses it for hresetn loses up
to about 10 ps of the 2.5 ns budget on that input, and flat timing of the top with ``vmg.v`` and its SPEF gives the
exact figure.

Because of the failure, ``make -k handoff`` did not remake the ``handoff`` target itself. Its own last step, which
checks that the hand-off constraint files stand alone and then lists the views, did not run in runs r21 and r22.
Every view and every other check was made.

In capture hresetn's checks against scan_clk came within -9.5 to +2.5 ps of flat timing (setup -9.5, -6.5 and
-4.8 ps, hold +2.5, +1.5 and +1.0 ps at SS, TT and FF), the same figures as in shift, where the same registers
take hresetn on the same clock.

``make handoff`` also times ``vmg.v`` and its SPEF flat with each ``constraints/vmg_<mode>_<corner>.sdc`` and fails
when anything is left unconstrained or a slack is negative. All nine passed in run r22. Their worst slacks, against
those of sign-off, were:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, hand-off
     - setup, sign-off
     - hold, hand-off
     - hold, sign-off
   * - func, SS
     - +47.2 ps
     - +54.7 ps
     - +41.9 ps
     - +41.2 ps
   * - func, TT
     - +313.6 ps
     - +314.5 ps
     - +27.1 ps
     - +26.7 ps
   * - func, FF
     - +382.7 ps
     - +391.8 ps
     - +17.7 ps
     - +17.5 ps
   * - shift, SS
     - +4,309.7 ps
     - +4,300.9 ps
     - +41.9 ps
     - +41.2 ps
   * - shift, TT
     - +4,486.1 ps
     - +4,490.5 ps
     - +27.1 ps
     - +26.7 ps
   * - shift, FF
     - +4,586.5 ps
     - +4,591.9 ps
     - +17.7 ps
     - +17.5 ps
   * - capture, SS
     - +3,816.9 ps
     - +3,801.8 ps
     - +41.9 ps
     - +41.2 ps
   * - capture, TT
     - +4,149.3 ps
     - +4,137.5 ps
     - +27.1 ps
     - +26.7 ps
   * - capture, FF
     - +4,337.5 ps
     - +4,328.2 ps
     - +17.7 ps
     - +17.5 ps

In shift the worst setup paths are fabric ports, whose budgets sign-off counts from a reference register rather
than from the mean register arrival. Run r10 compared the exit test's port slacks with this flat timing and found
them within 4.1 ps. Later runs, r21 and r22 among them, did not compare them. In capture the worst setup path is
scan_en into a scan enable, timed on the same budget.

The skew schedule
-----------------

Inside the block, core_clk arrives at six groups of clock pins on a schedule (seven from release 3.1, whose
offsets and figures are in section Release 3.1; this section gives release 2.1's). The four macro groups are early on
purpose, and the ACS and lane registers are held at the mean arrival. The offsets count from the mean arrival at
the other core_clk registers, are set by the clock scripts from the table in ``flow/skew_schedule.tcl`` (handed off
as ``skew_schedule.tcl``), and are checked on the routed design by ``scripts/report_skew_schedule.tcl``. They are
the block's own business. A top must not retime, rebuffer or move the block's clock pins relative to each other,
because there is only one pin per clock and the offsets lie entirely inside the block.

.. list-table::
   :header-rows: 1

   * - group
     - members
     - plan (SS)
     - routed mean, SS
     - routed mean, FF
     - reason
   * - posterior read
     - rclk of the 8 posterior macros
     - -100 ps
     - -101.7 ps
     - -55.0 ps
     - the macro's 240 ps clock-to-output starts the read path into the lane registers
   * - posterior write
     - wclk of the 8 posterior macros
     - -80 ps
     - -82.0 ps
     - -43.6 ps
     - the write data leaves flops one gate before the pins, against the macro's 50 ps hold
   * - decoder macros
     - clk of the 2 difference and 2 sign macros
     - -80 ps
     - -81.4 ps
     - -46.0 ps
     - difference and sign read data feed the subtract and add stages
   * - sample buffers
     - clk of the 4 sample buffers
     - -60 ps
     - -61.4 ps
     - -33.7 ps
     - sample read data feeds the branch metrics
   * - ACS
     - path-metric, decision and metric-difference registers of both detectors (272)
     - 0 ps
     - -2.7 ps
     - -1.9 ps
     - the loop can't borrow time, and the paths into and out of it keep slack
   * - lanes
     - decoder registers that capture posterior read data (256)
     - 0 ps
     - +3.5 ps
     - +2.2 ps
     - the rotate-and-subtract stage behind them keeps its time (+40 ps in release 1.4)

At the slow corner the mean arrival outside the groups is 330.7 ps, and every group lies within 20 ps of plan
(worst 9.0 ps, a sample buffer clock). At the fast corner the mean arrival is 185.6 ps and buffer delay roughly
halves, so the offsets shrink with it. The report lists them against the plan scaled by the ratio of the two mean
arrivals, for reference only, and holds them to nothing.

Supply
------

The block has one supply, VDD at 0.7 V, with ground VSS. Its supply pins are its M9 straps: 20 VDD and 20 VSS
straps, each 1.6 um wide, running north to south over the core from y = 2.151 um to 137.709 um. Each net repeats
every 10.8 um, VSS from x = 3.36 um and VDD from x = 8.76 um (left edges), so the two alternate every 5.4 um. An M8
mesh of the same width and pitch lies under them, and M7, M6 and M5 straps and the M1 and M2 rails complete the
grid. A top joins the block by landing its own supply on these M9 straps. Its signal routing must not cross the
block on M8 or M9.

On the workload run of the testbench the block takes 136.7 mW at TT, of which the macros take 119.4 mW (release
2.1; release 3.1's lower figures and drop are in section Release 3.1). This is an
estimate, since the macros' power is only what their views and the sign-off configuration state. The drop analysis
takes 2.3 mW per single-port macro and 3.4 mW per two-port macro. Fed at every one of its M9 straps, the block's own
static drop is 2.21% on VDD (15.5 mV) and 2.12% on VSS (14.8 mV), both worst at the posterior macro
``u_decoder.u_posterior.g_set[0].g_macro[3]``. The limit of 3% per rail is shared between the levels, because their
drops add, so the block leaves the top 0.79% (5.5 mV) on VDD and 0.88% (6.2 mV) on VSS from the bumps to the block's
M9 straps.

Hold margin
-----------

At the fast corner the block's worst hold slack is +17.5 ps in both modes, on a scan link inside the decoder's
sequencer (``count_layer[0]`` to the scan input of ``count_layer[1]``). Release 1.4 had +18.4 ps. The 8 ps hold
uncertainty is still in every check. The flow repairs hold to 15 ps. The 2,400 hold buffers take 145.2 um2, 1.88%
of the standard-cell area, and every path through them that functional mode times for hold keeps at least +19.3 ps
(``make hold-classes``):

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - of cell area
     - worst hold at FF through its buffers
   * - crossings and ports
     - 503
     - 0.44%
     - +19.3 ps
   * - macro inputs
     - 73
     - 0.06%
     - +27.4 ps
   * - scan links
     - 1,251
     - 0.94%
     - +20.5 ps
   * - scheduled groups
     - 2
     - 0.00%
     - +37.4 ps
   * - other core_clk paths
     - 561
     - 0.42%
     - +23.0 ps
   * - other hclk paths
     - 1
     - 0.00%
     - +30.6 ps
   * - other smp_clk paths
     - 9
     - 0.01%
     - +24.0 ps

227 of the 2,400 lie on no path that functional mode times for hold. 224 sit on paths between clock domains, which
functional mode cuts for hold and scan shift times (+32.4 ps at worst). The other 3 sit on scan_en's tree to scan
enables of core_clk registers, which func and shift hold constant and capture times (+34.2 ps at worst, +33.6 ps
under the flow's own constraints). No hold buffer lies on a path that no sign-off mode times.

Modes and scan
--------------

core_clk, smp_clk and hclk are asynchronous to each other, and every crossing between them is inside the block. The
block is tested by full scan on scan_clk in two states, shift and capture, and has three modes:

.. list-table::
   :header-rows: 1

   * - port
     - func
     - shift
     - capture
   * - scan_mode
     - 0
     - 1
     - 1
   * - scan_en
     - 0
     - 1
     - 0, switching under scan_clk
   * - core_clk, smp_clk, hclk
     - running
     - 0
     - 0
   * - scan_clk
     - 0
     - running, 10.0 ns
     - running, 10.0 ns
   * - core_rst_n, smp_rst_n
     - free (asynchronous)
     - 1
     - 1
   * - hresetn and every other input
     - on its interface's budget
     - on the test budget
     - on the test budget

With scan_mode high a multiplexer at each clock root passes scan_clk to every register, and each reset
synchronizer passes its raw reset straight through. In shift every clock gate is held open and each scan flop takes
its scan input. In capture each scan flop takes its functional input and each clock gate follows its functional
enable, so a capture edge clocks only the registers whose gate is enabled. Capture is on scan_clk at 100 MHz, so
the block has no at-speed capture: no launch-on-capture or launch-on-shift test at 1.0 GHz and no transition-fault
test.

The test controller must keep to these rules:

* Before test, stop core_clk, smp_clk and hclk low, drive core_rst_n and smp_rst_n high, and only then raise
  scan_mode, with scan_clk low too. scan_mode changes only while all four clocks are low, because each root's AO22
  can pass a runt pulse if it changes while a root's two clocks are high.
* Keep core_rst_n and smp_rst_n high through every shift and capture. With scan_mode high the raw reset reaches
  smp_ready combinationally and clears the reset synchronizers, which are on no chain, so the sign-off does not
  time a reset edge in test. A pattern generator must hold both at 1.
* Keep scan_en low whenever scan_mode is low, because the block times scan_en against scan_clk only.
* Every budget of the test controller counts from scan_clk's mean arrival at the block's registers, which the
  stand-alone constraints of shift and capture state at each corner (213.5 ps after the pin at FF and 383.8 ps
  at SS in run r22, with the pin driven by BUFx4).
  Inputs, scan_en included, change no earlier than an edge's mean arrival and settle within 5.0 ns after it.
  Outputs are strobed no later than 5.0 ns before the next edge's mean arrival.
* To capture, let scan_en fall after the last shift edge, within that budget, give one or more capture edges a
  period apart, and raise scan_en again after the last capture edge, within the same budget, before the next
  shift edge.
* After scan_mode falls, assert core_rst_n, smp_rst_n and hresetn before the block is used. The reset
  synchronizers were clocked during test and are already released, and every register holds what the last
  pattern left.

At both edges of the switch the block's own timing of scan_en, from the port to the worst scan enable and the worst
clock-gate test enable, was (run r22, from the hand-off constraints of capture, with scan_en at the budget's edge):

.. list-table::
   :header-rows: 1

   * - scan_en edge and end
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - falling, into capture, scan enables
     - +3,816.9 ps
     - +4,337.5 ps
     - +99.6 ps
     - +49.2 ps
   * - rising, back to shift, scan enables
     - +3,871.3 ps
     - +4,348.4 ps
     - +108.6 ps
     - +50.5 ps
   * - falling, into capture, clock-gate test enables
     - +3,912.9 ps
     - +4,387.1 ps
     - +245.2 ps
     - +124.5 ps
   * - rising, back to shift, clock-gate test enables
     - +3,926.4 ps
     - +4,384.4 ps
     - +250.8 ps
     - +125.6 ps

The setup figures already spend the whole 5.0 ns input budget outside. The sign-off command, which counts the same
budget from one register's clock arrival near the mean, reads scan_en's worst hold as +31.1 ps at FF, +42.0 ps at
TT and +64.2 ps at SS, into the scan enable of a decoder sequencer register. A controller that changes scan_en at
scan_clk's edge at the block's pin, ahead of the mean arrival, misses hold by about the insertion delay.

There are eight chains, from scan_in[i] to scan_out[i], 10,255 flops in all. Chains 0 to 6 have 1,282 flops and
chain 7 has 1,281. Chains 0 to 3 each hold 2 lockup latches where they pass from one clock tree to another, and
chains 4 to 7 hold none. ASAP7's scan flop has only an inverted output, so a chain may invert what it carries.
Chains 0 to 6 do not invert, and chain 7 does. The 36 spare flops are on no chain, with their scan inputs and
enables tied low.

``make handoff`` writes the scan definition for the test controller as ``vmg_scan_chains.txt``, traced from the
hand-off netlist. Lines that begin with ``#`` are comments, and every other line is a row of fields separated by
spaces, whose first field gives its kind. A ``chain`` row gives the chain, its scan_in and scan_out ports, its
length in flops, its number of lockup latches and its parity. ``flop`` and ``latch`` rows list every flop and latch
in shift order from scan_in, with chain, position, parity, cell and instance. A parity of 1 means the complement of
the bit shifted in at scan_in, taken at scan_out for a chain and at the data input for a flop or latch. A latch row
carries the position of the flop it follows. A ``spare`` row gives the cell and instance of a spare flop, which is
on no chain. A ``nonscan`` row gives the cell and instance of a flop that no chain passes through: the 72
synchronizer stages and the 6 reset synchronizer stages. ``port`` rows give the test setup, read from the
constraints of shift and capture: each port that both hold, with its value in shift and in capture, and scan_en,
at 1 in shift and 0 in capture. A ``clock`` row gives the scan clock, its active edge and its period in ns. The
scan shift simulation of the final netlist builds its testbench from the same kind of file, traced from that
netlist, and reads every flop and latch it lists, so the file and the netlist can't disagree.

Chain 0, for example, has 1,282 flops, 2 lockup latches and parity 0, so scan_out[0] gives what went in at
scan_in[0] 1,282 shift cycles earlier. It begins:

.. code-block:: text

   chain  0      scan_in[0]   scan_out[0]  1282   2        0
   flop   0      1         0       SDFHx1_ASAP7_75t_R   u_config.u_settings_cdc.core_settings[3]$_DFF_P_
   latch  0      1         1       DLLx1_ASAP7_75t_R    scan_lockup_0_1
   flop   0      2         1       SDFHx1_ASAP7_75t_R   u_config.u_ahb_regs.error_second$_SDFF_PP0_
   flop   0      3         0       SDFHx1_ASAP7_75t_R   u_config.u_ahb_regs.error_first$_SDFF_PP0_

and its test setup reads:

.. code-block:: text

   port   core_clk     0      0
   port   core_rst_n   1      1
   port   hclk         0      0
   port   scan_mode    1      1
   port   smp_clk      0      0
   port   smp_rst_n    1      1
   port   scan_en      1      0
   clock  scan_clk     rise   10

Pattern generation
~~~~~~~~~~~~~~~~~~

The project has no test-pattern generator, so no stuck-at coverage figure exists for the block. The scan chain
description is what a pattern generator needs from the block, together with the hand-off netlist and the rules
above. The project gives no pattern-generator models of the kit's cells: the test team models the scan flop
(SDFHx1, with an inverted output only and no reset), the clock gate (ICGx1, whose test enable is scan_en), the
lockup latch (DLLx1, transparent while its clock is low), the AO22 clock-root multiplexers and the SRAMs.

Known limits of the test, read from the netlist and not measured by any pattern run:

* The resets are held at 1, so the faults that need core_rst_n or smp_rst_n low are not tested by scan. The core
  reset's bypass output alone reaches 1,560 gate inputs through 83 buffers, the reset terms of the core's
  registers. hresetn is a data input in capture and covers the fabric side's reset terms.
* The 17 SRAMs are clocked by scan_clk in shift and capture with enables that change on every shift edge, so their
  contents are undefined after a load and their registered read data is unknown in a one-edge capture. The logic
  fed only by read data is not tested, and the logic that only feeds SRAM inputs is not observed, unless the
  pattern generator models the macros over several capture edges. The block has no SRAM bypass or built-in
  self-test.
* The synchronizer stages on no chain follow the load one or two edges behind the registers that feed them. Eight
  clock gates take an enable through one of them (the settings take and transfer gates, the status snapshot and
  graded gates, the slot control's two empty gates and the FIFO's two read-pointer gates), so a generator that
  treats these stages as unknown also loses the registers behind those gates.
* The functional clock inputs and scan_mode of the root multiplexers are held by the test setup.

Metal-only changes
------------------

The block carries spare cells, so that a late functional fix, or a fix after first silicon, can be made in metal
alone and a top keeps the block's base layers. The plan's Spare cells section gives the contents of a cluster and
why. There are 36 clusters of 21 cells, 756 spares in all, taking 92.90 um2 (1.20% of the standard-cell area).

Release 2.0 uses none of them. All 756 spares are free, and every standard cell lies within 23.65 um of a full
cluster, counted as the distance along x plus along y between cell centres. The spare list also gives, for each
kind of spare, the worst distance from a standard cell to the nearest free spare of that kind, which is what a
change needs to know once a few spares are used. In release 2.0 every kind is within 23.65 um. As an example of
how fast that grows, release 1.3's change took 34 spares from eight clusters in the north middle of the core, and
the reach to a full cluster then rose to 83.21 um, while the nearest free flop lay within 62.69 um and every other
kind within 42.44 um.

``make handoff`` writes the spare list, ``vmg_spare_cells.txt``, from the final DEF once the spare check passes. A
line gives the instance, its kind, cell, cluster, the lower left corner in um, the DEF orientation, ``used`` or
``free``, and the net on each input pin. Its header gives the reach by kind.

.. code-block:: text

   spare_c14_flop_0       flop   SDFHx1_ASAP7_75t_R   spare_c14     39.960    95.580 N  free CLK=clknet_leaf_52__11759_ D=spare_c14_tie_lo SE=spare_c14_tie_lo SI=spare_c14_tie_lo
   spare_c03_and2_0       and2   AND2x2_ASAP7_75t_L   spare_c03    128.574   137.430 FS free A=spare_c03_tie_lo B=spare_c03_tie_lo

A change may add, cut and reroute signal wires on M2 to M7 and the vias V1 to V6 between them and onto the cells'
M1 pins, whose landing pads change the M1 mask too. It leaves alone every cell, V0, the supply grid (the M1 and M2
rails, the straps on M5 to M7 and the M8 and M9 mesh), the macros and the north pins on M5. The change's sign-off
level held this with a ``[frozen]`` table that kept the base layers, the clock tree and the pins of the released
layout and the shapes on V7 to M9 (``signoff/vmg_eco1.limits.toml`` keeps that level's limits).

Release 1.3 was made so, by ``make eco1`` on release 1.2's routed database. Its scripts left the tree with
release 1.4, and a further change can start from them at commit 2478b35:

1. ``flow/eco1_change.tcl`` picks the spares of each function in the cluster nearest the logic, cuts the inputs
   it uses off the cluster's tie net and connects them, and connects the outputs. Inputs it does not use stay tied.
2. A spare flop's clock pin is already on a leaf net of the core_clk tree. The three flops on hclk had their clock
   pins moved to the nearest leaf of their registers' clock gates. The three on core_clk stay on their leaves, with
   the load enable as a multiplexer in front of D.
3. Each used flop is stitched into a chain between two registers of its clock domain: the previous register's QN
   goes to its SI, its QN to the next register's SI, and SE moves from the tie net to that register's scan enable
   net, keeping the chains as even as the clock domains allow. A new link that missed hold took the cluster's BUFx4.
   The chain description is written again from the new netlist.
4. The nets whose pins changed lose their wires. ``flow/eco1_route.tcl`` routes them in a design read from DEF in
   which every other wire is a special wire, which the router can neither move nor rip up, and
   ``flow/eco1_splice.py`` puts their new wires into the changed DEF, whose every other line stays as it was.

Resets
------

Each clock domain has its own reset, and a reset of one domain alone is safe at any time. The interface
specification gives the outcome of each. smp_ready stays low until both sides of the sample FIFO are out of reset,
and rec_valid falls within two core cycles of core_rst_n.
