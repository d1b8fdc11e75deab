Integration notes
=================

VMG is delivered as one hard block, ``vmg``, with top module ``vmg_top``. All 266 signal pins sit on the north
edge, so the three neighbours abut along that edge only. This note gives what chip integration needs beyond the
interface specification: the views, the pin order, the budgets and how a top clocks the block so that they hold,
the skew schedule inside it, its supply, its hold margin, its scan chains and how to change it in metal.

Release 1.4 is a full-layer revision of release 1.3 and drops in for it (next section). Figures here come from
release 1.4's layout (run r17, rebuilt identically in the release run r19) and from its hand-off views (run r19),
unless another run is named. Every timing and power figure that involves an SRAM rests on the macros' typical-only
views (timing derated by 10%), so such figures are estimates.

Release 1.4
-----------

Release 1.4 has the function of release 1.3, on the same outline, pins, port budgets and register map, at the same
900 MHz. THRESH (0x010) bit 31, second_pass_marginal, came in release 1.3 as a change in metal. Release 1.4 writes it
in the RTL like every other setting, so RTL, netlist and layout agree again, and our own equivalence run proves the
routed netlist equal to the RTL. With the bit at 1, a codeword that needed a second pass is graded marginal unless it
is rewrite (the interface specification, sections Records and Registers). With it at 0, its reset value, every record
is as in release 1.2. hwdata[31] is read and hrdata[31] driven, and the timing model has hwdata[31]'s setup and hold
checks and hrdata[31]'s clock-to-output arc against hclk, like the other data bits.

Every mask changes. The abstract is release 1.3's: ``make handoff`` compares the LEF's outline and every pin's
direction, use and shapes, and the obstructed layers, with release 1.3's abstract and fails on any difference. A top
that took release 1.3 takes these views of release 1.4 again, all of them: GDS, netlist and SPEF, timing models and
their clock latencies (core_clk's mean insertion at SS is 315.3 ps, against release 1.3's 322.4 ps), the constraint
files, the scan chain description and with it every scan pattern (release 1.4's chains hold 10,252 flops in a new
order, 1,281 or 1,282 a chain), and the spare list, in which every spare is free again. The pin order file and the
skew schedule are unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup slack, func at SS
     - +125.6 ps
     - +55.7 ps
   * - hold slack at FF, both modes
     - +17.2 ps
     - +18.4 ps
   * - core_clk insertion and skew at SS
     - 332.6 ps, 31.8 ps
     - 333.0 ps, 36.1 ps
   * - standard-cell power at TT, workload
     - 16.850 mW
     - 16.874 mW
   * - cells, hold buffers
     - 47,929, 2,445
     - 47,584, 2,411
   * - spares free, reach to a full cluster
     - 722, 83.21 um
     - 756, 23.71 um
   * - clock root cells
     - OA222x2 SLVT
     - AO22x2 LVT with an INVx1 LVT

The clock roots are now the plan's cells, kept through the flow. Each is an AO22 without a consensus term, so
scan_mode must change only while the root's functional clock and scan_clk are both low, as a test controller does
when it stops the clocks to enter or leave test mode. A change of scan_mode while both are high can give a runt
pulse on every register of that root. Up to release 1.3, 24 macro clock pins (the posterior, sample buffer,
difference and sign macros) took core_clk in shift mode, where they should take scan_clk. Release 1.4 clocks them
from scan_clk in shift, like every register.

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

A top bounds the two asynchronous resets as the block does, with clock latency left out, and cuts their removal and
their asynchronous edge on smp_ready. With the block's port names, as in the exit test:

.. code-block:: tcl

   set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n smp_rst_n}]
   set_false_path -hold -from [get_ports {core_rst_n smp_rst_n}]
   set_false_path -from [get_ports {core_rst_n smp_rst_n}] -to [get_ports smp_ready]

The model's recovery arcs at core_rst_n and smp_rst_n are written for this bound. Each holds the path delay to the
synchronizers' asynchronous pins plus their recovery margin, without the clock latency to those registers, so it
does not change with the slew at the clock pin. A top that times the resets against its clocks instead reads them
pessimistic by the synchronizers' insertion delay (128 to 263 ps at SS on release 1.0's layout, run r08). The model
has no removal arc, because the block has no removal check. hresetn has ordinary setup and hold arcs against hclk,
and against scan_clk in shift.

The exit test holds every reset arc of the model to flat timing of ``vmg.v`` and its SPEF at the same corner. With
the hand-off views of release 1.4 (run r19) the differences of each kind, in slack terms, were (a negative figure
means that the model is pessimistic):

.. list-table::
   :header-rows: 1

   * - reset arc
     - SS
     - TT
     - FF
   * - recovery at core_rst_n and smp_rst_n, against core_clk and smp_clk
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
   * - core_rst_n and smp_rst_n to smp_ready, late and early delay
     - -7.0 to -4.8 ps
     - -5.1 to -3.1 ps
     - -3.9 to -2.5 ps
   * - smp_clk to smp_ready, from the sample-side synchronizer
     - -1.2 to +1.4 ps
     - -1.9 to +0.8 ps
     - -3.6 to +0.5 ps
   * - hresetn setup and hold, functional mode
     - +1.0 to +1.2 ps
     - +0.5 to +0.6 ps
     - +0.1 to +0.5 ps
   * - hresetn setup and hold, scan shift
     - +2.1 to +2.5 ps
     - +1.3 ps
     - +0.5 to +1.0 ps

Clocking the block
------------------

Each clock pin drives a tree inside the block. The table gives the insertion delay from the pin to the mean arrival
at the block's registers of that clock (macros and clock gates left out), measured on the final layout with one
corner loaded at a time.

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - core_clk
     - 315.3 ps
     - 226.1 ps
     - 175.4 ps
   * - smp_clk
     - 202.7 ps
     - 143.7 ps
     - 111.1 ps
   * - hclk
     - 183.8 ps
     - 132.0 ps
     - 102.8 ps
   * - scan_clk (shift)
     - 390.0 ps
     - 279.2 ps
     - 216.2 ps

A top's clock tree must reach each of the block's clock pins earlier than its own registers by that delay, so that
the block's registers and the neighbours' registers see the same edge on average and the budgets above hold as
written. The latency files give this for every clock pin. In functional mode at the slow
corner, for example:

.. code-block:: tcl

   set vmg_instance u_vmg
   set_clock_latency -315.3 [get_pins $vmg_instance/core_clk]
   set_clock_latency -202.7 [get_pins $vmg_instance/smp_clk]
   set_clock_latency -183.8 [get_pins $vmg_instance/hclk]

These lines serve a top's timing before its tree is built and give the tree builder its target for the pins. Once
the top's clocks are propagated through a built tree, they are taken out. Note that the model's clock-tree arcs for
core_clk run from the earliest to the latest register (192 to 387 ps at SS for a rising edge, derated), so a tree builder that takes
its target from the model's arcs must be given the mean above instead.

A top that times the block by its model reads the latency file of the same mode and corner. Every arc of the model
carries the block's on-chip derate, as flat timing of the block applies it (5% early and late, 10% on the SRAMs):
the setup, hold and recovery checks, the clock-to-output and input-to-output delays and the clock-tree arcs. A top
therefore applies no derate to the model. A top whose own derate is global sets it back to 1.0 on the block's
instance with ``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on ``[get_cells $vmg_instance]``. A top
that times the block flat, from ``vmg.v`` and ``vmg_<corner>.spef``, reads ``constraints/vmg_<mode>_<corner>.sdc``
of that corner instead.

The block's clock pins feed 118 clock gates inside the block, which stand in front of 10,071 of its 10,330
registers. Every gate takes scan_en on its test enable, so shift needs scan_en high to open every gate, and a top
must bring scan_en to the block within the test ports' budget above. Both modes of the hand-off views hold scan_en
constant, so the model has no arc for it and the exit test does not time it. The insertion delays above include the
gates.

In scan shift the clock gates' test enables are held high. With the kit's sequential views OpenSTA then leaves every
register behind a clock gate unclocked, because of a condition on the gate's falling clock arc. ``make handoff``
measures and checks the shift constraints with a run-time copy of those views without that condition, and a top
that times shift in OpenSTA must do the same.

Exit test
~~~~~~~~~

``make handoff`` ends with the exit test, ``make exit-test``. It reads the LEF back (size equal to the die, every
signal pin on the north edge on M5 in the written order, the same pins as the model, VDD and VSS on M9), then puts
the model into a small top at each corner in both modes and times setup and hold on every port. The top applies
exactly what this note asks of a top: every neighbour at its budget, driving with BUFx2_ASAP7_75t_R and loaded with
5 fF, the latency file, the reset constraints above and no derate. The test then compares every reset arc of the
model with flat timing of ``vmg.v`` and its SPEF at the same corner: the checks of core_rst_n, smp_rst_n and hresetn
against every clock, their delays to the outputs that they reach, and the clock-to-output arcs of the outputs that
the reset synchronizers drive. It fails when any port misses or a reset arc differs from flat timing by more than
10 ps. It was seen to fail with the records budget raised from 445 to 800 ps, with a LEF in which smp_data[3] and
smp_data[4] were swapped, with the model of release 1.0 (recovery arcs up to 263 ps optimistic) and with one
recovery arc raised by 11 ps.

``make handoff`` also times ``vmg.v`` and its SPEF flat with each ``constraints/vmg_<mode>_<corner>.sdc`` and fails
when anything is left unconstrained or a slack is negative. In run r10 the worst slack of each interface in the exit
test agreed with this flat timing within 4.1 ps; later runs did not compare them. The worst slacks of the flat
timing of release 1.4 (run r19), against those of sign-off, were:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup, hand-off
     - setup, sign-off
     - hold, hand-off
     - hold, sign-off
   * - func, SS
     - +49.8 ps
     - +55.7 ps
     - +38.5 ps
     - +42.9 ps
   * - func, TT
     - +332.0 ps
     - +352.2 ps
     - +29.0 ps
     - +28.7 ps
   * - func, FF
     - +417.3 ps
     - +432.1 ps
     - +18.5 ps
     - +18.4 ps
   * - shift, SS
     - +4,265.4 ps
     - +4,238.6 ps
     - +38.5 ps
     - +42.9 ps
   * - shift, TT
     - +4,459.6 ps
     - +4,441.1 ps
     - +29.0 ps
     - +28.7 ps
   * - shift, FF
     - +4,560.8 ps
     - +4,546.1 ps
     - +18.5 ps
     - +18.4 ps

In shift the worst setup paths are fabric ports, whose budgets sign-off counts from a reference register rather
than from the mean register arrival.

The skew schedule
-----------------

Inside the block, core_clk is skewed on purpose at six groups of clock pins. The offsets count from the mean arrival
at the other core_clk registers, are set by the clock scripts from the table in ``flow/skew_schedule.tcl`` (handed
off as ``skew_schedule.tcl``), and are checked on the routed design by ``scripts/report_skew_schedule.tcl``. They are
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
     - -94.7 ps
     - -48.5 ps
     - the macro's 240 ps clock-to-output starts the read path into the lane registers
   * - posterior write
     - wclk of the 8 posterior macros
     - -80 ps
     - -82.0 ps
     - -43.7 ps
     - the write data leaves flops one gate before the pins, against the macro's 50 ps hold
   * - decoder macros
     - clk of the 2 difference and 2 sign macros
     - -80 ps
     - -78.4 ps
     - -43.6 ps
     - difference and sign read data feed the subtract and add stages
   * - sample buffers
     - clk of the 4 sample buffers
     - -60 ps
     - -58.7 ps
     - -29.6 ps
     - sample read data feeds the branch metrics
   * - ACS
     - path-metric, decision and metric-difference registers of both detectors (272)
     - 0 ps
     - -3.5 ps
     - -2.4 ps
     - the loop can't borrow time, and the paths into and out of it keep slack
   * - lanes
     - decoder registers that capture posterior read data (256)
     - +40 ps
     - +39.7 ps
     - +22.3 ps
     - lends time to the posterior read path

Every group lies within 20 ps of plan at the slow corner (worst 10.0 ps, a posterior read clock). At the fast corner buffer delay
roughly halves, so the offsets shrink with it. Those offsets are reported and not held to a plan.

Supply
------

The block has one supply, VDD at 0.7 V, with ground VSS. Its supply pins are its M9 straps: 20 VDD and 20 VSS
straps, each 1.6 um wide, running north to south over the core from y = 2.151 um to 137.709 um. Each net repeats
every 10.8 um, VSS from x = 3.36 um and VDD from x = 8.76 um (left edges), so the two alternate every 5.4 um. An M8
mesh of the same width and pitch lies under them, and M7, M6 and M5 straps and the M1 and M2 rails complete the
grid. A top joins the block by landing its own supply on these M9 straps. Its signal routing must not cross the
block on M8 or M9.

On the workload run of the testbench the block takes 122.1 mW at TT, of which the macros take 106.6 mW (run r17,
an estimate, since the macros' power is what their views state). Fed at every one of its M9 straps, the block's own
static drop is 1.98% on VDD (13.9 mV) and 1.90% on VSS (13.3 mV), as in release 1.3. The limit of 3% per
rail is shared between the levels, because their drops add, so the block leaves the top 1.02% (7.1 mV) on VDD and
1.10% on VSS from the bumps to the block's M9 straps.

Hold margin
-----------

At the fast corner the block's worst hold slack is +18.4 ps in both modes, from the first to the second stage of
the status crossing's core-side synchronizer. Release 1.3 had +17.2 ps and release 1.2 +17.8 ps. Flat timing at a
top has read hold inside a block 4 to 6 ps worse than the block alone, which leaves +12.4 to +14.4 ps, with the
block's 8 ps hold uncertainty still in every check. The flow repairs hold to 15 ps. The 2,411 hold buffers (1.90% of
the standard-cell area, most of them the kit's delay cells) sit on these classes of path, and every path through
them that is timed for hold keeps at least +22.6 ps (``make hold-classes``, run r17):

.. list-table::
   :header-rows: 1

   * - class
     - buffers
     - of cell area
     - worst hold at FF through its buffers
   * - crossings and ports
     - 610
     - 0.52%
     - +24.1 ps
   * - SRAM inputs
     - 115
     - 0.09%
     - +31.0 ps
   * - scan links
     - 1,268
     - 0.97%
     - +22.6 ps
   * - scheduled groups
     - 97
     - 0.07%
     - +52.9 ps
   * - other paths
     - 321
     - 0.24%
     - +25.3 ps

Release 1.1 had 6,440 hold buffers. The plan's Hold section gives the causes that release 1.2 removed: the late
posterior write clock, now 80 ps early, and scan chains that crossed between clock gates. Of the 2,411, 295 lie on
no path that functional mode times for hold. In release 1.2 such buffers served scan shift or sat on scan_en's
tree to the scan enables of hclk and smp_clk registers, which neither mode times, since both hold scan_en constant
(``doc/verification.rst``).

Modes and scan
--------------

core_clk, smp_clk and hclk are asynchronous to each other, and every crossing between them is inside the block. In
functional mode scan_mode and scan_en must be held low and scan_clk low. For scan shift scan_mode and scan_en are
high, the functional clocks are held low and both asynchronous resets released. scan_clk then clocks every scanned
register through a multiplexer at each clock root, and every clock gate is held open. scan_mode changes only while
core_clk, smp_clk, hclk and scan_clk are all low, since each root's AO22 can pass a runt pulse if it changes while
a root's two clocks are high.

There are eight chains, from scan_in[i] to scan_out[i], of 1,281 or 1,282 flops each, 10,252 in all, with 8 lockup
latches where a chain passes from one clock tree to another. ASAP7's scan flop has only an inverted output, so a
chain may invert what it carries. The 36 spare flops are on no chain, with their scan inputs and enables tied low.

``make handoff`` writes the scan definition for the test controller as ``vmg_scan_chains.txt``, traced from the
hand-off netlist. Lines that begin with ``#`` are comments, and every other line is a row of fields separated by
spaces, whose first field gives its kind. A ``chain`` row gives the chain, its scan_in and scan_out ports, its
length in flops, its number of lockup latches and its parity. ``flop`` and ``latch`` rows list every flop and latch
in shift order from scan_in, with chain, position, parity, cell and instance. A parity of 1 means the complement of
the bit shifted in at scan_in, taken at scan_out for a chain and at the data input for a flop or latch. A latch row
carries the position of the flop it follows. A ``spare`` row gives the cell and instance of a spare flop, which is
on no chain. The scan shift simulation of the final netlist builds its testbench from this file and reads every
flop and latch it lists, so the file and the netlist can't disagree.

Chain 0, for example, has 1,282 flops, 2 lockup latches and parity 0, so scan_out[0] gives what went in at
scan_in[0] 1,282 shift cycles earlier. It begins:

.. code-block:: text

   chain  0      scan_in[0]   scan_out[0]  1282   2        0
   flop   0      1         0       SDFHx1_ASAP7_75t_R   u_config.u_settings_cdc.core_settings[18]$_DFF_P_
   latch  0      1         1       DLLx1_ASAP7_75t_R    scan_lockup_0_1
   flop   0      2         1       SDFHx1_ASAP7_75t_R   u_config.u_ahb_regs.tap3[5]$_SDFF_PP1_
   flop   0      3         0       SDFHx1_ASAP7_75t_R   u_config.u_ahb_regs.tap3[3]$_SDFF_PP1_

Chains 0 to 3 have 1,282 flops and do not invert, and chains 4 to 7 have 1,281 and invert.

Metal-only changes
------------------

The block carries spare cells, so that a late functional fix, or a fix after first silicon, can be made in metal
alone and a top keeps the block's base layers. The plan's Spare cells section gives the contents of a cluster and
why. Release 1.2 had 36 full clusters, with a complete cluster within 25 um of every standard cell, counted as the
distance along x plus along y between cell centres (23.71 um at most in run r13).

Release 1.4 uses none of them: all 756 spares are free, in 36 full clusters, and every standard cell lies within
23.71 um of a full cluster (run r17). The spare list also gives, for each kind of spare, the worst distance from a
standard cell to the nearest free spare of that kind, which is what a change needs to know once a few spares are
used. In release 1.4 every kind is within 23.71 um. Release 1.3's change took 34 spares from eight clusters in the
north middle of the core, and the reach to a full cluster then rose to 83.21 um, while the nearest free flop lay
within 62.69 um and every other kind within 42.44 um (``make spares`` with its list of used spares).

``make handoff`` writes the spare list, ``vmg_spare_cells.txt``, from the final DEF once the spare check passes. A
line gives the instance, its kind, cell, cluster, the lower left corner in um, the DEF orientation, ``used`` or
``free``, and the net on each input pin. Its header gives the reach by kind.

.. code-block:: text

   spare_c14_flop_0       flop   SDFHx1_ASAP7_75t_R   spare_c14     39.960    95.580 N  free CLK=clknet_leaf_50__11756_ D=spare_c14_tie_lo SE=spare_c14_tie_lo SI=spare_c14_tie_lo
   spare_c03_and2_0       and2   AND2x2_ASAP7_75t_L   spare_c03    128.574   137.430 FS free A=spare_c03_tie_lo B=spare_c03_tie_lo

A change may add, cut and reroute signal wires on M2 to M7 and the vias V1 to V6 between them and onto the cells'
M1 pins, whose landing pads change the M1 mask too. It leaves alone every cell, V0, the supply grid (the M1 and M2
rails, the straps on M5 to M7 and the M8 and M9 mesh), the macros and the north pins on M5. The change's sign-off
level held this with a ``[frozen]`` table that kept the base layers, the clock tree and the pins of the released
layout and the shapes on V7 to M9 (``signoff/vmg_eco1.limits.toml`` keeps that level's limits).

Release 1.3 was made so, by ``make eco1`` on release 1.2's routed database at commit 2478b35, whose scripts a
further change can start from:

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
