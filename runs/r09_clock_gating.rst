r09: clock gating throughout, the first sign-off of release 1.1's layout
=======================================================================

Release 1.1 puts 118 clock gates in front of the block's enabled register banks, as the plan's section on clock
gating describes, where release 1.0 had five. We rebuilt the block from the gated RTL and ran ``make signoff
SIGNOFF_BARS=`` at commit f558b0d, whose RTL and flow are those of ee28d8c. Every check of the sign-off command
passed except the record check, which compares the figures with ``runs/signoff.csv`` and still found release 1.0's
there, and all eleven own scripts passed (``runs/excerpts/r09_signoff.txt``). The flow took 3.9 minutes from
synthesis to GDS and ``make signoff`` 21 minutes on 8 cores.

Two earlier layouts led here. A trial with gates inferred by synthesis (possible only in a scratch copy with the
root multiplexers taken out) placed 184 gates and gave 323 ps of insertion and 36 ps of skew after the tree. The
first layout of the written gates put the packers' gates behind the detectors' gates, and its packer lanes came out
351.4 ps after the port at the slow corner, past the 350 ps limit. The packers now run on the root clock with the
detector's enable in their gates, which gave the 333.6 ps below. We judged gate placement at global placement: 22
gates then stood more than 10 um outside the registers they drive (up to 78 um from their mean, with the placer
weighing the gated clock net like any other). By the end of the tree step every gate stood within 1 um of its
registers' bounding box, and ``make clock-gates`` now holds that on the final layout.

Release 1.0 against 1.1
-----------------------

Release 1.0's figures are those of run r07 and, for power, of ``make power-classes`` on r07's layout. Power is at
TT on the workload's steady-traffic window (``runs/excerpts/r09_power.txt``), and rests on the SRAMs' typical-only
views for the macros, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r07)
     - release 1.1 (r09)
   * - registers, mW
     - 9.292
     - 7.517
   * - clock network, mW
     - 3.891
     - 3.398
   * - logic, mW
     - 6.538
     - 6.235
   * - standard cells, mW
     - 19.721
     - 17.150 (-13.0%)
   * - sign-off power_mw (macros' stated power included)
     - 124.86
     - 122.40
   * - clock gates
     - 5
     - 118
   * - registers behind a gate
     - 8,614 of 10,324
     - 10,065 of 10,324
   * - cells placed (synthesis)
     - 52,196 (42,360)
     - 51,479 (40,769)
   * - standard-cell area, um2
     - 8,023.3
     - 7,972.0
   * - hold buffers
     - 5,463, 5.51% of cell area
     - 6,440, 6.39%
   * - setup slack, func at SS
     - +78.2 ps
     - +145.7 ps
   * - setup slack, shift at SS
     - +4,155 ps
     - +4,264 ps
   * - hold slack at FF, both modes
     - +10.7 ps
     - +11.8 ps
   * - core_clk insertion, SS / FF
     - 306.2 / 219.8 ps
     - 333.6 / 231.6 ps
   * - skew outside the scheduled groups, SS / FF
     - 25.8 / 16.5 ps
     - 38.3 / 20.6 ps
   * - scheduled groups, worst from plan
     - 10.5 ps
     - 14.4 ps (lanes)
   * - static IR drop
     - 1.98%
     - 1.98%

Standard-cell power fell 2.57 mW, or 13.0%, against the target of at least 10%. By unit, slot control went from
0.92 to 0.42 mW, the grade unit from 0.65 to 0.12, vmg_config from 0.28 to 0.05 and the decoder from 5.85 to 5.30.
The detectors, which run in 92% of the window's cycles, went from 5.55 to 5.27 mW each, only through their packers.
The clock network lost less than the registers, because each of the 118 gates loads the tree in every cycle.

Worst paths
-----------

``runs/excerpts/r09_worst_paths.txt`` holds the paths. In func at SS the worst setup path (+145.7 ps) runs from the
syndrome's parity, behind the A2 stage gate, through eight full-adder stages into the layer count, behind the count
gate. The add-compare-select loop that limited release 1.0 now reads +158.7 ps. In shift at SS the worst is the
haddr input at its 5.0 ns test budget (+4,264 ps). The worst hold at FF (+11.8 ps) is a scan link in the hclk
domain, from the committed settings into the status request flop's scan input.

The gates' enables are far from limiting. ``make clock-gates`` on the router's extraction gives the tightest
enable +303.0 ps at the slow corner (the slot controller's setting copies, whose gates drive 91 registers spread
over 125 um) and +52.4 ps of hold at the fast corner.

smp_clk's insertion rose from 144 to 265 ps at SS (sign-off's figure). The FIFO's write side now hangs behind three
gates with two buffer levels behind each, and the builder delays the free registers of that small tree to match.
No limit applies to it; the read channel's ports still meet their budgets in the hand-off exit test, and the
integration notes give the new latency.

Hold buffers rose by 977, mostly on SRAM inputs (2,529 to 3,026) and scan links (2,278 to 2,593): the decoder's
stage registers that feed the posterior and difference macros now hang on gated branches, and more scan links join
flops behind different gates (``runs/excerpts/r09_hold_classes.txt``). At 6.39% of cell area they stay well under
the 10% limit.

Layout
------

.. image:: img/r09_routed.png
   :width: 461

The routed block. The floorplan is that of release 1.0, and the README's picture is redrawn from this layout.
