r17: release 1.4's layout, a full-layer rebuild from the new RTL
================================================================

With the bit in the RTL, the root multiplexers instantiated and the skew chains starting behind the core root
(commit 779e411, whose layout inputs are unchanged at the later commits) we ran ``make finish`` into an empty build
folder, then the sign-off command without the release bars on the layout, timing, logic and deck groups (``signoff
run signoff/vmg.toml -j 8 --only logic,layout,timing,decks``) and every own script of ``make signoff`` one by one.
The flow took 6 minutes from synthesis to GDS on 8 cores, and the sign-off command 14.4 minutes. Every group passed
(``runs/excerpts/r17_signoff.txt``), and so did every own script. The function groups ran on their own in the
function run of release 1.4 (``doc/verification.rst``), and the record run, ``make signoff SIGNOFF_BARS=--record``,
then wrote ``runs/signoff.csv`` from this layout.

.. image:: img/r17_routed.png
   :width: 460

.. image:: img/r17_spares.png
   :width: 600

The routed layout, and the same layout with the 36 spare clusters in red (``make spare-picture``). The floorplan,
macros, pins and cluster sites are release 1.2's.

Release 1.3 against release 1.4
-------------------------------

Release 1.3's figures are those of runs r15 and r16, and the clock trees of both were measured again by the same
report on both final databases (``runs/excerpts/r17_clock_trees.txt``). Power is at TT over the workload's
steady-traffic window, with the macros on their typical-only views, so it is an estimate
(``runs/excerpts/r17_power.txt``). Hold buffers are counted by the same script on both layouts
(``runs/excerpts/r17_hold_classes.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4 (r17)
     - target
   * - setup slack, func at SS
     - +125.6 ps
     - +55.7 ps
     - met
   * - hold slack at FF, both modes
     - +17.2 ps
     - +18.4 ps
     - at least 15 ps
   * - core_clk insertion, SS and FF
     - 332.6 and 234.7 ps
     - 333.0 and 230.4 ps
     - within 350 ps at SS
   * - skew outside the groups, SS and FF
     - 31.8 and 18.8 ps
     - 36.1 and 19.4 ps
     - within 80 ps
   * - scheduled groups, worst from plan at SS
     - 11.2 ps (lanes)
     - 10.0 ps (posterior read)
     - within 20 ps
   * - standard-cell power
     - 16.850 mW
     - 16.874 mW
     - at most 17.02 mW
   * - hold buffers
     - 2,445, 150.3 um2 (1.96%)
     - 2,411, 145.6 um2 (1.90%)
     - at most 157.8 um2, under 10%
   * - SLVT share
     - 4.17% (1,998 cells)
     - 2.93% (1,395 cells)
     - at most 25%
   * - cells (synthesis)
     - 47,929 (40,769)
     - 47,584 (40,817)
     - near 47,929
   * - spares
     - 722 left, 28 clusters full, reach 83.21 um
     - 756 free, 36 clusters full, reach 23.71 um
     - all free, within 25 um, at least 1%
   * - clock root cells
     - OA222x2 SLVT, chosen by synthesis
     - AO22x2 LVT and INVx1 LVT, instantiated
     - the plan's cells
   * - own equivalence run of the routed netlist
     - undecided
     - equivalent, 2,716 points in 19 s
     - decided

The register bit adds six flops (10,330 registers against 10,324), and the chains hold 1,281 or 1,282 flops each
(10,252 in all), within one flop again.

Setup slack fell by 70 ps with no change on its path. The worst path is still the second detector's ACS loop, from
path_metric[0] through ten full adders to metric_difference[29]. In release 1.2's layout the repair after the tree
resized 9,448 cells (5,952 of them to another threshold) and left the loop's adders partly in SLVT. In release 1.4 it
resized 4,904 (3,011) and left them in RVT, because fewer paths missed before repair. The flow repairs to a setup
margin of 0, so the slack that the worst path keeps beyond it follows from how far the placement left it short, not
from the plan. Nothing was changed for it, since the release makes no change for speed. The next speed grade's look
(run r18) starts from this path.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - tree
     - release 1.3, SS
     - release 1.4, SS
     - release 1.3, FF
     - release 1.4, FF
   * - core_clk, insertion and skew
     - 332.6, 31.8 ps
     - 333.0, 36.1 ps
     - 234.7, 18.8 ps
     - 230.4, 19.4 ps
   * - smp_clk, latest arrival and skew
     - 178.2, 9.1 ps
     - 205.5, 11.7 ps
     - 101.5, 4.3 ps
     - 115.1, 8.7 ps
   * - hclk, latest arrival and skew
     - 180.0, 12.0 ps
     - 187.4, 9.7 ps
     - 104.3, 5.1 ps
     - 104.6, 5.7 ps
   * - scan_clk, latest arrival and skew
     - 424.8, 68.4 ps
     - 439.2, 148.2 ps
     - 238.0, 34.5 ps
     - 244.4, 80.9 ps

core_clk's port buffer and root together take 99.4 ps at SS in release 1.4 against 99.1 ps in release 1.3. The
root cell itself takes 73.0 ps (AO22x2, 19.1 fF, ten loads) against the OA222x2's 54.7 ps (7.9 fF, one load), and
the port buffer 26.4 ps against 44.3 ps: the chains of the scheduled groups now start on the multiplexer's output, so
it drives the ten branches that the port buffer drove before. smp_clk's arrival rose by 27 ps because the tree
builder put a BUFx12 (43 ps at SS) between the sample root and the FIFO's clock gate, which release 1.3's root drove
directly. scan_clk's skew now includes the schedule's offsets of -100 to +40 ps, because the 24 macro clock pins that
took core_clk in shift up to release 1.3 now take scan_clk (30 sinks more: those pins and the six new flops). Shift
timing stays met with over 4 ns of setup slack and the same hold slack as functional mode.

Spares
------

Every spare is free again, and the reach to a complete cluster is release 1.2's 23.71 um. For each kind of spare,
the worst distance from a standard cell to the nearest free spare of that kind (``make spares``; release 1.3's with
its list of 34 used spares, on its final DEF rebuilt from commit 2478b35):

.. list-table::
   :header-rows: 1

   * - kind
     - release 1.3, free
     - release 1.3, reach
     - release 1.4, free
     - release 1.4, reach
   * - flop
     - 30
     - 62.69 um
     - 36
     - 22.65 um
   * - nand2, nor2
     - 68, 68
     - 39.96, 40.72 um
     - 72, 72
     - 22.22, 22.17 um
   * - and2, or2
     - 35, 35
     - 40.45, 39.80 um
     - 36, 36
     - 23.00, 23.03 um
   * - nand3, nor3
     - 36, 35
     - 22.52, 41.07 um
     - 36, 36
     - 22.52, 22.57 um
   * - aoi22, oai22
     - 33, 36
     - 42.44, 22.73 um
     - 36, 36
     - 22.82, 22.76 um
   * - ao22
     - 71
     - 22.19 um
     - 72
     - 22.38 um
   * - aoi21, oai21
     - 36, 36
     - 23.41, 23.00 um
     - 36, 36
     - 23.41, 23.11 um
   * - xor2, xnor2
     - 36, 36
     - 22.52, 23.63 um
     - 36, 36
     - 22.63, 23.71 um
   * - inv, buf
     - 63, 32
     - 40.93, 41.50 um
     - 72, 36
     - 23.33, 22.57 um

Not run here
------------

The sign-off command's function groups, gate-level simulation and record check ran in the record run and the
release run (run r19), not in this working run. The hold buffers that lie on no path timed for hold in functional
mode (295) were not split by mode as release 1.2's were.
