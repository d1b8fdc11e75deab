r06: release bars on the signed-off layout, worst paths and hold buffers by class
==================================================================================

The limits now hold the frozen outline as a goal (die area at most 30,935 um2). We ran the sign-off command with
``--release`` on the final layout of r05 (commit fd9c221), which allows no pending item and compares the run's
figures with ``runs/signoff.csv``. It gave SIGNOFF PASS with 29 checks, the die-area goal and the record check
among them, in 19.5 minutes. ``make signoff`` now runs the command this way.

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... die_area_um2=30935 ... setup_slack_ns=0.078184 hold_slack_ns=0.010689 ...
   SIGNOFF PASS vmg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The die area is 30,934.79 um2, under the bound before rounding. Nothing failed, so nothing was burned down and
``signoff/pending`` stays absent.

Worst paths
-----------

The excerpts are in ``runs/excerpts/r06_worst_paths.txt``.

.. list-table::
   :header-rows: 1

   * - mode, corner, check
     - slack
     - path
     - what limits it
     - what we would try next
   * - func, SS, setup
     - +78.2 ps
     - ``path_metric[10]`` to ``metric_difference[5]`` in the add-compare-select unit of half 1
     - the ACS loop: the metric add and compare run through a ripple of eight FAx1 stages (0.58 ns of the
       0.97 ns data path)
     - map the compare to a carry-lookahead form, or move the carry chain to SLVT (SLVT is 2.9% of cells against
       a 25% limit)
   * - shift, SS, setup
     - +4,155 ps
     - input port ``hresetn`` to ``tap1[0]`` of the register slave
     - the test ports' 5.0 ns budget and the fan-out of the synchronous reset (40 loads on one buffer)
     - nothing is needed at this margin
   * - func and shift, FF, hold
     - +10.7 ps
     - ``u_fifo.beat_data[44]`` to the sample FIFO's ``wdata_in[44]``
     - the SRAM's 50 ps hold time from its typical-only view, against a write clock that arrives 16 ps after the
       launching flop's
     - give macro inputs a larger hold margin in repair, since the typical view is all the timing we have

Hold buffers by class
---------------------

The final database holds 5,463 hold buffers, 5.51% of the standard-cell area against the limit of 10%. The new
``make hold-classes`` traces each buffer forward through buffers and logic to its endpoint pins and back to the
cells that launch its chain, and gives it the first class that fits, in this order: crossings and ports (from an
input, to an output, into a synchronizer's first stage, or between functional clocks), macro inputs, scan links
(into SI or a lockup latch alone), scheduled groups, and other paths by clock. It fails when a buffer fits no
class. The worst slack is the worst hold slack through the class's buffers at FF, with the sign-off FF
parasitics of this run, in functional mode. ``make signoff`` runs it after the command.

.. list-table::
   :header-rows: 1

   * - class
     - buffers after the clock tree
     - buffers, final
     - area (um2)
     - of cell area
     - worst hold, FF
   * - crossings and ports
     - 384
     - 501
     - 43.3
     - 0.54%
     - +26.3 ps
   * - macro inputs
     - 2,455
     - 2,529
     - 207.2
     - 2.58%
     - +10.7 ps
   * - scan links
     - 1,321
     - 2,278
     - 179.1
     - 2.23%
     - +13.4 ps
   * - scheduled groups
     - 7
     - 112
     - 9.1
     - 0.11%
     - +58.8 ps
   * - other core_clk paths
     - 8
     - 43
     - 3.1
     - 0.04%
     - +14.5 ps
   * - total
     - 4,175
     - 5,463
     - 441.8
     - 5.51%
     - +10.7 ps

Macro inputs are the largest class. 2,491 of their 2,529 buffers stand in front of the write pins of the eight
posterior macros. The schedule clocks those writes 40 ps late at SS (31 ps at FF) for the add-write setup, and the
macro's typical-only view asks 50 ps of hold on every corner, with 8 ps of uncertainty on top. Over the 552
buffered chains a write must arrive a median 109 ps after its launching clock, while the unbuffered path from the
write lanes takes 89 ps. About 25 ps of buffering would meet the 5 ps repair margin, but the chains add a median
63 ps in five buffers and end at a median +44 ps. The surplus was already there after the clock-tree step, whose
repair put in 1,968 buffers in its first pass. One chain at FF:

.. code-block:: text

   0.3  150.7 ^ u_decoder.write_lane_q[178]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  37.7  188.4 ^ u_decoder.write_lane_q[178]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  11.3  223.5 v hold6747/Y (BUFx3_ASAP7_75t_L)
  ...
  20.7  302.5 v hold6754/Y (BUFx2_ASAP7_75t_R)
   3.5  305.9 v u_decoder.u_posterior.g_set[0].g_macro[2].u_ram.u_macro/wdata_in[50] (fakeregfile_128x64)
   4.3  208.7 ^ u_decoder.u_posterior.g_set[0].g_macro[2].u_ram.u_macro/wclk (fakeregfile_128x64)
  50.0  262.9   library hold time
        43.0   slack (MET)

Scan links come second in area. The chains are stitched by location and by functional clock, so 2,350 of the
10,246 links join flops behind different clock gates. 1,731 of those carry a buffer, against 105 of the 2,150
links between leaf buffers of one branch and none of the 5,732 links within one leaf. Such a link shares its
clock path only down to the first buffer after the root multiplexer, and the 5% derate on about 100 ps of clock
path on each side puts it near the 5 ps margin (a median +6.3 ps without its buffer). One buffer of 13 to 22 ps
then lifts it to about +25 ps. The repair after global routing added 957 scan-link buffers while its worst slack
stayed at +3.9 ps.

Margin left to a top
--------------------

The block's worst hold at FF is +10.7 ps, on a macro input. Flat timing at a top has read hold inside a block 4 to
6 ps worse than the block alone, so the block leaves a top +4.7 to +6.7 ps, with the 8 ps hold uncertainty still in
every check. Scan links and other register paths keep at least +13.4 ps here (+7.4 ps at a top). Neither that
margin nor the 10% target is at risk, so the flow stays as it is. If the area is needed later, stitching the
chains within each clock gate would remove most scan-link buffers, and a smaller repair margin on the posterior
write pins about half of theirs.

Not run or not checked: the TT corner, flat timing at an actual top (the 4 to 6 ps is taken from earlier tops, not
measured here), and timing with the surplus buffers removed. Every slack that touches an SRAM rests on its
typical-only view and is an estimate.
