r18: release 1.4 at 1.0 GHz, a timing look
==========================================

We timed release 1.4's final layout (run r17, commit 779e411) at the next speed grade: core_clk at
1.000 ns and smp_clk at 4.000 ns. Nothing was repaired or rebuilt, so these are figures for planning and not a
target of the release. The constraints in ``constraints/speed_1000/`` are the sign-off mode ``func`` with only the
following numbers changed:

.. list-table::
   :header-rows: 1

   * - item
     - sign-off
     - look
   * - core_clk, smp_clk period
     - 1,111 ps, 4,444 ps
     - 1,000 ps, 4,000 ps
   * - read channel budget (45%)
     - 2,000 ps
     - 1,800 ps
   * - record and test port budgets on core_clk (40%)
     - 445 ps
     - 400 ps
   * - bound on crossings and the asynchronous resets
     - 1,111 ps
     - 1,000 ps

Uncertainties, derates, drivers, loads and the fabric's 2,500 ps budgets are those of sign-off. ``make speed-look
CORES=4`` timed the netlist of the final DEF with the parasitics that the sign-off run extracted from it, setup
at SS and hold at FF, each corner in a session of its own in the router's timer. With the sign-off constraints the
same script gives +55.6 ps of setup at SS and +18.4 ps of hold at FF over 22,276 hold endpoints, where the
sign-off run on this layout reported +55.7 ps, +18.4 ps and 22,276 endpoints. The script was also seen to fail on
missing parasitics, on the TT corner, on FF parasitics given for SS, on a truncated SPEF and on the synthesized
netlist given for the final DEF.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 900 MHz (sign-off constraints)
     - 1.0 GHz
   * - setup WNS at SS
     - +55.6 ps (met)
     - -55.4 ps
   * - setup TNS at SS
     - 0
     - -372.7 ps
   * - failing setup endpoints
     - 0 of 22,412
     - 15 of 22,412
   * - hold WNS at FF
     - +18.4 ps
     - +18.4 ps, 0 failing

Hold does not move, because every hold check here lies within one clock and the crossings' hold is cut. Setup
loses exactly the 111 ps of period, since the worst paths are all on core_clk.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - failing
     - worst slack (ps)
     - TNS (ps)
   * - ACS loops of the detectors
     - 543
     - 14
     - -55.4
     - -363.3
   * - LDPC decoder
     - 9,847
     - 1
     - -9.3
     - -9.3
   * - other registers
     - 9,841
     - 0
     - +15.6
     - 0
   * - SRAM paths
     - 1,637
     - 0
     - +81.0
     - 0
   * - ports
     - 384
     - 0
     - +107.9
     - 0
   * - crossings and asynchronous inputs
     - 160
     - 0
     - +675.4
     - 0

An endpoint goes to the class of its worst path. SRAM paths by macro group (offsets as planned, routed within
10 ps of them in the schedule report of this layout):

.. list-table::
   :header-rows: 1

   * - group and offset
     - direction
     - endpoints
     - worst slack (ps)
   * - decoder_macros, -80 ps
     - from macro
     - 27
     - +81.0
   * - FIFO (unscheduled)
     - into macro
     - 71
     - +141.4
   * - posterior_write, -80 ps
     - into macro
     - 576
     - +143.2
   * - decoder_macros, -80 ps
     - into macro
     - 612
     - +259.2
   * - posterior_read, -100 ps
     - into macro
     - 64
     - +294.2
   * - sample_buffers, -60 ps
     - into macro
     - 232
     - +297.9
   * - posterior_read, -100 ps
     - from macro, into the lanes (+40 ps)
     - 256 reached
     - +623.6

Worst path of each class at SS:

.. code-block:: text

   ACS       -55.4  g_half[1].u_detector.u_acs.path_metric[0] to metric_difference[29]: 98 ps clock to
                    output (SDFHx1 LVT, fan-out 7), ten FAx1 of the difference's ripple carry (mostly RVT),
                    magnitude and saturation
   decoder    -9.3  u_decoder.read_lane_q[32] (lanes, clock at 390.7 ps) through the rotator and subtract
                    to u_decoder.difference_q[209] (clock at 283.3 ps)
   other     +15.6  u_grade.count_first through the popcount ripple to u_grade.bin_count[1][11]
   SRAM      +81.0  difference macro (clk at -80 ps) to u_decoder.posterior_new_q[232]
   ports    +107.9  g_half[0].u_detector.u_acs.decision[3] to scan_out[2] (400 ps budget);
                    rec_data[0] keeps +258.9
   crossing +675.4  u_settings_cdc.settings_held[75] (hclk) to core_settings[75], 1,000 ps bound
   hold      +18.4  u_status_cdc.u_core_sync first stage to sync_out, at FF

Diagnosis
---------

All but one of the 14 ACS endpoints are in half 1, and 11 of them start at the same flop, path_metric[0] of
half 1. Only the path_metric endpoints (5, worst -17.3 ps) close the add-compare-select loop. The metric difference
(9 endpoints, worst -55.4 ps) is the magnitude and saturation of the same sum, which the reliability unit reads
and which never returns into the loop. The same loop in half 0 keeps +74.0 ps at 1.0 GHz, with SLVT flops on its
low metric bits. The miss most likely comes from the sizing at which repair stopped once 900 MHz was met, not
from the depth of the loop.

The decoder's one miss starts in the lane registers, which the schedule clocks 40 ps late to lend time to the
posterior read path. That path has +623.6 ps at 1.0 GHz, because the read data go straight into the lanes, so the
offset now only takes 40 ps from the rotate-and-subtract stage behind them. The worst path into the lanes
(+15.0 ps) comes from the posterior set select, one flop that reaches the multiplexers of all 256 lanes through
ten buffers and inverters, with 135 ps of hold delay cells (HB2xp67 and HB1xp67) on its stem.

What the plan would change
--------------------------

.. list-table::
   :header-rows: 1

   * - class
     - change
   * - ACS loops
     - Synthesis and repair at 1.0 ns, which should size half 1 as half 0. The metric difference can take its
       magnitude and saturation one cycle later, with the decision delayed to match, because it is outside the
       loop. The ACS offset stays at 0 ps, since the loop can't borrow.
   * - LDPC decoder
     - The lanes group moves from +40 ps toward 0 ps, and the posterior set select gets a copy for each macro pair
       so that the lanes' input keeps its margin. The hold cells on the select are then to be checked again.
   * - SRAM paths
     - None. Every group keeps over 80 ps with its present offset.
   * - ports
     - None. The 400 ps and 1,800 ps budgets leave over 100 ps.
   * - crossings
     - None.
   * - other registers
     - None beyond the repair at 1.0 ns. The grade unit's bin counts keep only +15.6 ps.

Not checked
-----------

Only mode ``func`` was timed, setup at SS and hold at FF. Shift mode, the TT corner, the clock-tree and
electrical limits and power at 1.0 GHz were not looked at. The SRAM views are typical only (10% derate), so the
SRAM figures are estimates. The changes above were not tried in a layout.
