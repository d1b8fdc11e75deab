r03: first routed layout and first whole sign-off run
=====================================================

The placed design of r02 went through the clock tree with the first skew schedule, timing repair at the slow and
fast corners, routing, the ECO stage and finishing. A snapshot of the routed layout (commit 1647289, layout of
18:16) was given to a whole run of the sign-off command in both modes at every corner. The run took 18 minutes.

.. image:: img/r03_routed.png
   :width: 460

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (after tree, hold repair and routing)
     - 51,662
   * - setup slack, func, SS / TT / FF
     - +84.7 / +286.5 / +376.2 ps
   * - hold slack, func, SS / TT / FF
     - -7.4 / +14.2 / +8.9 ps
   * - worst slack in shift
     - -515 ps setup, -78 ps removal (reset paths)
   * - router violations, DRC markers beyond stock blocks
     - 0, 0
   * - LVS
     - pass
   * - clock latency, skew, clock-pin slew at TT
     - 343 ps, 93 ps, 73.2 ps
   * - mutants, coverage
     - 27 of 30 and 17 of 20; 99.7% of lines, 98.6% of branches

What passed: lock, design, bench, coverage, mutants, size, placement, grid, macros, routing, drc, lvs, corners,
constrained, exceptions and goals (2,048 cycles per pair).

What failed, with its cause:

* gatesim, equiv, rtl, structure, crossings, power and ir could not run. The skew-schedule buffers and their output
  nets had the same names, and Yosys refuses such a netlist (``Cannot add cell \skew_decoder_macros_0_0 because a
  signal with the same name was already created``). The same clash left 39 clock nets without parasitics in the
  timer (parasitics). The clock scripts now give each buffer's net a name of its own.
* slack in shift mode: both asynchronous resets were timed as shift inputs. With scan_mode high the reset
  synchronizers pass the raw reset through, so core_rst_n reached smp_ready combinationally (-515 ps) and the
  synchronizers' clears missed removal (-78 ps). Shift now holds both resets released by case analysis.
* slack, func hold at SS: -7.4 ps on two posterior read paths into ``read_lane_q``, left for the next repair.
* sdc: the blocked clock inputs (scan_clk in func, the functional clocks in shift) had plain input delays, which
  the port budget check reads against the mean clock arrival. They are now held low by case analysis, which also
  removes a clock-gating check on the scan clock's root multiplexer.
* clocks: clock-pin slew of 73 ps at TT (limit 60) on 181 lane registers behind the decoder's lane clock gate.
* electrical: core_clk and hclk reach the root multiplexers with no buffer at the port.
* record: there was no row in ``runs/signoff.csv`` yet.

Excerpts of the report are in ``runs/excerpts/r03_signoff.txt``. Not checked in this run: the project's own
scripts (skew schedule, insertion and skew, hold-buffer share) on this snapshot.
