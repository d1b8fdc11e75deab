Integration notes
=================

VMG is delivered as one hard block, ``vmg``, with top module ``vmg_top``. All 266 signal pins sit on the north
edge, so the three neighbours abut along that edge only. This note gives what chip integration needs beyond the
interface specification.

Pin order
---------

The pins run from west to east in four groups, in the order written in ``constraints/pin_order.tcl``. That file is
the single source of the order, and the floorplan places the pins from it.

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

Pins are on M5. Signals use M2 to M7 inside the block, and M8 and M9 carry only the supply mesh. The block's
supply pins are its M9 straps.

Timing budgets
--------------

Port delays count from the mean clock arrival at the block's registers, so a neighbour's budget does not depend on
the block's insertion delay. Inputs are driven by BUFx2_ASAP7_75t_R (clocks by BUFx4_ASAP7_75t_R) and outputs
drive 5 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget outside the block
   * - samples, smp_ready
     - smp_clk, 4.444 ns at 225 MHz
     - 2.0 ns both ways (45%)
   * - records
     - core_clk, 1.111 ns
     - 0.445 ns both ways (40%)
   * - AHB-Lite
     - hclk, 5.0 ns
     - 2.5 ns both ways (50%)
   * - test ports in shift mode
     - scan_clk, 10.0 ns
     - 5.0 ns both ways (50%)

core_rst_n and smp_rst_n are asynchronous inputs. They are released inside the block through reset synchronizers,
and their paths are bounded to one core period. hresetn must be asserted and released synchronously to hclk, as
AHB-Lite requires, because the slave takes an address phase in the first hclk cycle after its release.

Clocks and modes
----------------

core_clk, smp_clk and hclk are asynchronous to each other, and every crossing between them is inside the block. In
functional mode scan_mode and scan_en must be held low. For scan shift both are high, scan_clk then clocks every
scanned register through a multiplexer at each clock root, and every clock gate is held open. The eight scan chains
run from scan_in[i] to scan_out[i]. ASAP7's scan flop has only an inverted output, so a chain may invert the data it
carries: the test controller must take the chain's inversion parity from the scan definition.

Resets
------

Each clock domain has its own reset, and a reset of one domain alone is safe at any time. The interface
specification gives the outcome of each. smp_ready stays low until both sides of the sample FIFO are out of reset,
and rec_valid falls within two core cycles of core_rst_n.
