r15: release 1.3, the second-pass bit made in metal
===================================================

Release 1.3 adds THRESH.second_pass_marginal on release 1.2's routed layout with spare cells only. Each layout of the
change below started from release 1.2's final database as ``make`` rebuilds it, whose DEF equals run r13's by its
checksum (``make base-layout``). The change itself takes under half a minute: ``make eco1`` connected the spares,
routed the touched nets with every other wire held, and ran the flow's final report and GDS steps. The first
layouts were judged with ``signoff run signoff/vmg_eco1.toml --only`` on the checks that they could fail, and the
last one with the whole command and every own script of the level (commit 426e7cc).

.. image:: img/r15_change.png
   :width: 600

The changed layout (``make change-picture``): the wires of the 70 nets routed anew, and the spares, in cyan where
free and numbered by cluster where used. The change sits in the north middle of the core, between the register
slave, the settings crossing, the slot control and the grade unit, with long wires to the two slot copies in
clusters 15 and 2, and to the scan links that keep the chains even.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - layout
     - what sign-off or our checks said
     - cause and fix
   * - first
     - equiv: hrdata[31] and rec_data[0] differ from the synthesized netlist; crossings: spare_c16_flop_0 (hclk) to
       spare_c09_flop_0 (core_clk) has no entry
     - The patched copy's file list still named ``rtl/``, so its synthesis was release 1.2's. The copy's list is
       now rewritten, and the held bit's flop has a crossing entry of its own, beside settings_held.
   * - first
     - hold -12.3 ps at FF (func) and -16.1 ps (shift), hwdata[31] to the staged flop; electrical: hrdata[31] and
       hwdata[31] meet logic with no buffer; frozen: cells_removed 1
     - The staged flop is clocked late through the THRESH gate, and the port budgets count from the mean register
       arrival. Both ports got a spare BUFx4, and hwdata[31] an inverter pair and a buffer at the flop. The tie cell
       that drove hrdata[31] had lost its only connection, which the frozen check counts as a removed cell: it now
       drives a net of its own, as one more spare.
   * - second
     - everything passed; hold +10.7 ps at FF in shift on hresetn to the staged flop (+9.2 ps in ``make
       change-paths``)
     - Below the flow's 15 ps margin and the margin that the integration notes give a top. hresetn took a NAND2
       pair as well, and hwdata[31] another.
   * - third
     - the design review: the chains ran from 1,280 to 1,284 flops, which the scan trace and the floorplan check
       refuse
     - The six flops are now placed together on the links whose chain lengths spread least. The hclk flops can
       only join the two chains of the hclk registers, so the chains end at 1,281 to 1,283, and both checks hold the
       block's own flops within one and report the stitched spares apart.
   * - fourth
     - ``make handoff``: the model's hold check of hresetn lay 10.7 ps below flat timing at SS, over the exit
       test's 10 ps (FAIL exit test in func mode at slow)
     - The staged flop had become hresetn's earliest hold endpoint, and the model did not follow that path. A NOR2
       pair more in front of it, and the committed flop's reset taken from the first stage of that delay, put the
       difference at -0.9 ps. This is the final layout.

Two more faults were in our own scripts, not in the layout. The spare check took a used buffer that drives a port
for one that drives nothing, and counted it a fault; it now counts the port. The change-paths report first took a
driver without parasitics for a sign of another layout, but unused spare outputs have none in any layout; it now
checks the change's own drivers. And a run of ``make change-paths`` beside another make rebuilt release 1.2's layout
from synthesis, because the two runs wrote the same checksum file at once. The rebuilt DEF again equalled r13's,
and each run now writes its own file.

Release 1.2 against 1.3
-----------------------

Release 1.2's figures are those of runs r13 and r14. Power is at TT over the workload's steady-traffic window, on
the macros' typical-only views, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r13)
     - release 1.3 (r15)
   * - spares used and left
     - none used, 756 in 36 full clusters
     - 34 used (6 flops, 28 gates) from 8 clusters; 722 left, 28 clusters full
   * - reach to a full cluster
     - 23.71 um
     - 83.21 um
   * - nets routed anew, layers changed
     - none
     - 70 nets; M1 (via pads only), V1 to V6, M2 to M7
   * - cells added, removed, resized, moved
     - none
     - 0, 0, 0, 0
   * - setup slack, func at SS
     - +125.7 ps
     - +125.6 ps; new paths +160.8 ps
   * - hold slack at FF, both modes
     - +17.8 ps
     - +17.2 ps (committed[41] to held[41], on the transfer leaf that gained the held bit's flop); new paths
       +19.5 ps
   * - scan chains
     - 1,280 and 1,281 flops
     - 1,281 to 1,283 flops, six spare flops stitched in
   * - standard-cell power
     - 16.852 mW
     - 16.850 mW
   * - sign-off power_mw
     - 122.14
     - 122.11
   * - cells placed, hold buffers
     - 47,929; 2,445 (150.3 um2)
     - 47,929; 2,445 (150.3 um2)
   * - wire length
     - 359,973 um
     - 360,967 um

Excerpts: ``runs/excerpts/r15_signoff.txt`` (the sign-off command at ``vmg_eco1``, the own scripts, the change's
paths and the changed masks).

Not run here: ``make handoff`` and the release bars, which run r16 ran from a clean checkout.
