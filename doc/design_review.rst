Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the
plan. Each finding below was shown with a concrete failing case. The plan, and then the specification, carry every
fix. A second round of cases against the plan followed, and is listed after the first. Test names are the runs of
the top-level testbench (``+test=NAME``).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 1
     - With one shared FIFO, an offset between the halves' codeword starts slows the pair rate: a cycle model gave
       2,063 cycles per pair at 8 beats, 2,175 at 64 and 2,560 at 128, where smp_ready falls.
     - serious
     - The FIFO macro is held as two 64-word rings, one per half. A lone slot needs two complete codewords in one
       half, or one while the other half stays empty for 4,096 cycles. The specification states the largest offset
       that keeps 2,048 cycles per pair.
     - ``offset`` (8 beats and the stated largest offset, cycles per pair and smp_ready checked)
   * - 2
     - The last codeword of a burst is never graded, because its last LLRs are still inside the detector when the
       input stops. A lone codeword with an empty FIFO never starts.
     - serious
     - With no next slot the detectors step on idle samples until their output is flushed. The lone-slot wait
       starts a single codeword.
     - ``bursts`` (one pair, an odd count, a lone codeword; a time bound on every record)
   * - 3
     - rec_ready held low lets the detectors refill a posterior set whose records are still waiting: about 80
       cycles into the third slot, pair 3 overwrites pair 1's LLRs.
     - serious
     - A slot starts only when the set it fills is decoded and its records are taken. Back-pressure reaches
       smp_ready.
     - ``backpressure`` (rec_ready low for 10,000 cycles, every record compared)
   * - 4
     - A reset of one side moves only that side's FIFO pointer. With smp_clk stopped, a core reset leaves the write
       pointer at 77 and the core re-reads 77 stale words. When smp_clk restarts, five Gray bits change at once.
     - serious
     - The FIFO is reset as a whole through a reset handshake between the sides, and ingest drops beats until the
       next start of codeword.
     - ``resets`` (2 ns pulse after an smp_clk edge, core reset with smp_clk stopped, no record for a partial
       codeword)
   * - 5
     - An AHB write in the first hclk cycle after hresetn rises is lost, because a synchronizer holds the slave in
       reset two more cycles while HREADYOUT is high.
     - serious
     - hresetn is released synchronously by the fabric, so it is a timed synchronous input without a synchronizer.
     - ``resets`` (write in the first cycle after hresetn, read back)
   * - 6
     - The second pass needs five sets of row minima. Layer L's first-pass minima are still needed for every column
       while its new minima are built.
     - serious
     - Four stored sets and one working set of 32 rows.
     - ``second_pass`` (records of codewords that need the second pass compared with the model)
   * - 7
     - An ACS offset of -40 ps takes time from the loop and leaves the reliability path at about 1,310 ps against
       1,118 ps at the slow corner.
     - serious
     - Decisions and metric differences are registered after the ACS, so the reliability loop is about 0.6 ns. The
       ACS group starts at 0 ps and is set from placed timing.
     - Placed slow-corner timing through the path-metric and reliability registers (runs/)
   * - 8
     - A 6 um channel can't take a 64x256 macro's 521 pins. The south-east corner put the sign macros in front of a
       difference macro's pin edge.
     - serious
     - At least 12 um clear in front of each 64x256 pin edge, nothing in front of any pin edge, channels sized to
       pin count.
     - Global route of the macro floorplan, and the clearance rule of the floorplan check in CI
   * - 9
     - A hand-built trunk over the tree builder leaves gated branches unbalanced: 84 ps of skew with 72 gates on
       this kit, against an 80 ps limit.
     - serious
     - Clock gates stand at the trunk taps, and every gated net is handed to the tree builder and balanced.
     - Insertion and skew script after clock tree synthesis, at the slow and fast corners
   * - 10
     - The two packers write word j and word 64+j into the same four macros in the same cycle, and each macro has
       one write port.
     - minor
     - Half 1's write trails half 0's by one cycle.
     - Assertion against two fill writes in one cycle, and every record compared with the model
   * - 11
     - The skew table names no corner, and buffer delay roughly halves at the fast corner.
     - minor
     - Offsets are planned and checked at the slow corner and reported at the fast corner for hold.
     - The skew schedule report, at both corners
   * - 12
     - A shift SDC that holds scan_en at 1 on every clock gate leaves shift paths untimed, so the flow repairs no
       shift hold.
     - minor
     - The flow times one SDC with scan_mode and scan_en free. The sign-off modes hold them by case analysis.
     - check_setup in the flow, and shift-mode hold at sign-off
   * - 13
     - The cell ceiling of 100,000 read as a synthesis bound, where the size check allows 1.5 times the setting.
     - minor
     - The cells setting is 100,000, twice the estimate, so synthesis may give up to 150,000.
     - The size check at sign-off
   * - 14
     - M6 straps run parallel to the macros' horizontal M4 supply pins and can't cross them.
     - minor
     - M5 straps cross the macros' supply pins.
     - Grid check and static IR drop at sign-off
   * - 15
     - Rotating the posterior macros to face the lanes makes their row 310 um, wider than the core.
     - minor
     - Posterior macros stand back to back in pairs, pin edges facing a shared channel of about 8 um.
     - Global route of the macro floorplan

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 16
     - The detectors run one trellis across codewords of different tracks. A track 3 codeword ending in 111 is
       followed by a track 9 codeword, whose first branch metrics then use track 3's bits as channel memory. The
       grade of a codeword depends on its neighbour and on traffic timing.
     - serious
     - In the first three steps of every codeword, taps that reach before its first bit count zero, and idle steps
       have zero branch metrics. The choices in those steps then do not depend on the new samples, and every
       survivor passes through the old codeword's best final state. The output is taken from state 0, so no
       codeword's LLRs depend on another codeword's samples.
     - ``review`` (one codeword graded after two different predecessors and after idle gives one record), and the
       model's own test of the same property
   * - 17
     - Settings change between a codeword's two passes: pass 2 subtracts a message built with the new offset from a
       value that had the old one added. New taps can arrive in mid-codeword, and bin edges one write at a time.
     - serious
     - Settings are staged and move to the core as one set on a COMMIT write. The core copies its set at each slot
       start, and the copy grades both codewords of the slot. Each record carries the generation that graded it.
     - ``registers`` (settings committed in flight, every record compared with the model under its generation)
   * - 18
     - A sample-side reset leaves half 1's partly filled buffer in place. Only half 0 then sends one codeword, no pair
       slot starts and no lone slot either, so the record never appears.
     - serious
     - A FIFO reset or a framing error discards the half's partial codeword and marks its buffer empty, and each
       half waits for its own start of codeword. A ring shows occupied only while the FIFO runs, so the lone-slot
       count is not held by the write side's pointers while a stopped smp_clk keeps them from clearing.
     - ``review`` (smp_rst_n during a partial codeword of half 1, then one codeword of half 0, whose record must
       appear), and the unit run ``slot-stopped-reset`` (smp_rst_n after half 1's partial or cut-short codeword
       beside half 0's whole one, with smp_clk stopped or running, where half 0's lone slot must start within 4,110
       cycles of half 1's last beat)

Clock gating
------------

Release 1.1 gates the clock of every enabled register bank, which changes the clock architecture, so the changed
plan got the same review from a reviewer who saw only the requirements and the plan. The RTL already took the
resets into the gates' enables and counted the empty halves correctly, so findings 19 and 20 changed only the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 19
     - The scan flops have no reset pin, so every reset needs a clock edge, and no enable in the plan's table
       includes reset. After core_rst_n with no record pending, the sequence numbers and the record count keep
       their old values. After hresetn, TAPS keeps a written 0. After smp_rst_n, the FIFO pointers stay put, and
       ingest reads ten stale beats.
     - serious
     - The plan states the rule: a gate whose bank has a reset value takes its domain's reset into its enable, and
       the detectors' enable is high in reset.
     - ``resets`` and ``registers`` (every reset, and register reads after hresetn), ``make fourstate``, and every
       gate held closed under ``make gate-mutants``
   * - 20
     - Gated by "half not empty", the lone-slot counter only gets edges while its half holds data, so it never
       reaches 4,096 and a lone codeword is never graded.
     - serious
     - The plan now gives the counter's enable: the half empty below the timeout, or the half holding data with the
       count not yet at zero.
     - ``bursts`` (a lone codeword with the other half silent), and the counter's gate held open and closed
   * - 21
     - One added gate delay on release 1.0's 309 ps gives 334 to 354 ps, and the packers stand behind two gates in
       series. The 184-gate trial does not show that nesting.
     - moderate
     - The packers run on the root clock and take the detector's enable into their gates, so no gate stands behind
       another. The first layout with the nesting had put the packer lanes at 351 ps.
     - The clock-tree report of each layout (337 ps and 40 ps on the first routed layout without nesting)
   * - 22
     - The ACS group now stands behind the detector gates with no trim, so a detector branch 25 ps off moves the
       whole group out of its window.
     - minor
     - No change. The group has stood behind the detector gates since release 1.0, and the balanced tree gives its
       planned offset of 0 ps.
     - The skew-schedule report of each layout
   * - 23
     - The plan says a gate held open by its test enable passes no edge in the timer, yet sign-off holds scan_en by
       case analysis, so the shift paths behind gates would go untimed, and scan_en itself is never timed.
     - moderate
     - The statement is about the flow's timer, which the plan now says. The flow times scan_en as a test input
       into every flop's and gate's test enable, and the sign-off timer times the gated registers in shift.
     - Sign-off's constrained and slack checks in mode shift, and the flow's timing of scan_en
   * - 24
     - With scan_mode free in the flow, core_clk and scan_clk both reach every core register, and 9 x 1.111 ns
       against 10 ns gives a 1 ps setup relation that repair would chase.
     - moderate
     - The flow's constraints already make scan_clk logically exclusive with the functional clocks, which meet
       only in the root multiplexers. The plan now says so.
     - ``constraints/vmg_flow.sdc``, and the flow's repair reports
   * - 25
     - "A codeword in flight" could be read as the 2,048-cycle slot, which would leave the last packer word of a
       burst unwritten.
     - minor
     - The plan gives the detectors' enable: either half's set filling, which covers the idle steps that flush the
       last LLRs, and reset.
     - ``bursts`` (a time bound on every record of a burst's end)
   * - 26
     - Wording: the detector row named the packers, the setting copies' 79 bits seemed to add tracks and halves, the
       skew of release 1.0 appeared as 23 and 24 ps, and the FIFO's beat gate takes smp_valid from a port.
     - minor
     - Reworded.
     - None needed
   * - 27
     - The enable slacks before layout come from ideal clocks, which don't show the gate's advance, so the margin
       is 120 to 230 ps rather than 230 to 340 ps.
     - minor
     - The plan gives both figures.
     - The worst enable paths of the routed layout in the run records
   * - 28
     - No power figure for the gating. A gate's clock pin equals four to five flops, so an 8-bit bank saves only
       below about 40% load duty, and the detectors run all the time on the sustained workload.
     - minor
     - The plan gives release 1.0's measured standard-cell power by class, the share of the detectors and the
       break-even duty, and says why banks loading in over 90% of cycles keep their gates.
     - ``make power-classes`` on both releases' layouts, in the run records

Spare cells and hold
--------------------

Release 1.2 adds spare cells to the layout and removes hold buffers at their causes, which changes the layout's
architecture, so the changed plan got the same review from a reviewer who saw only the requirements and the plan.
Findings 29 and 30 change the flow and the ECO procedure. The other findings changed only the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 29
     - The spare flops are dont_touch from placement on, but the tree builder has to move each sink of the root
       net to a leaf. Some versions of the tools stop there with ODB-0370, and a flop left off the tree is an
       unclocked register.
     - serious
     - The flops get their dont_touch in the hook after the tree, before any timing repair. Until then only the
       early slew repair runs, and the spare check shows a resized or moved flop.
     - ``make spares`` (every flop's clock on a leaf of the core tree, no spare resized or moved), run records
   * - 30
     - A change that stitches a used spare flop into a chain adds two links from the ungated tree to another
       branch. From the kit such a link keeps about +6 ps or misses by up to 14 ps of hold at the fast corner, and
       a metal-only change can add no buffer. The chain also ends one flop longer.
     - serious
     - The integration notes' ECO procedure puts the cluster's BUFx4 or a pair of its inverters into a link that
       misses (about 17 ps at the fast corner), or leaves the flop off the chain and records it as untested. The
       longer chain is stated. Stitching the spares in at build time was not taken, because their outputs must stay
       open and their inputs tied for the change to cut.
     - The ECO section of the integration notes; timed by the sign-off of each change
   * - 31
     - The posterior write class does not vanish: the 80 ps move is about 46 ps at the fast corner, and with the
       margin raised to 15 ps each write pin still misses about 25 ps.
     - moderate
     - The plan says so. One delay cell per pin remains, against about five buffers before.
     - ``make hold-classes`` on both releases, in the run records
   * - 32
     - The scan-link figures did not add up: 3,555 gate changes at 0.8 buffers each exceed the class's 2,593.
     - moderate
     - The 3,555 came from replaying the stitching rule on the final placement, not from the chains as built. The
       plan now gives the chains of the r09 layout by link kind (2,991 across gates with 2,380 buffers, 1,794
       across leaves with 275, 5,219 within a leaf with 9).
     - The run records
   * - 33
     - The stitching rule costs only a change of clock gate: a free hclk flop 3 um away would be taken before a
       core flop 10 um away, and entries into the late lane group are free.
     - moderate
     - Neither case arises: scheduled groups count as gates of their own, and the flops of the other two trees
       already form one segment each behind a lockup latch. The plan now says so.
     - ``make check-floorplan`` (lockup latch at every change of tree), the scan shift run
   * - 34
     - No power figure for release 1.2 against the 17.15 mW target. The 108 spare flops' clock pins cost about
       0.08 mW, 0.13 mW with their leaf wires.
     - moderate
     - The plan gives the spare flops' cost. Measured, it was twice the estimate (0.28 mW with the tree's share),
       and the first layout came out 0.065 mW over the target, so a cluster now holds one flop.
     - ``make power-classes`` on both releases, in the run records (r12, r13)
   * - 35
     - The cluster count depends on a lattice origin that the plan does not give, and a lattice point moved up to
       6 um onto a row reaches up to 29.75 um at its far side.
     - minor
     - The plan gives both origins and says that the pass over the rows, at 23 um, adds the clusters that this
       needs.
     - ``make spares`` (exact reach of every cell)
   * - 36
     - A cluster leaks about 17 nW at the typical corner with its inputs low, not 10 nW.
     - minor
     - Corrected.
     - None needed

The second-pass bit in metal
----------------------------

Release 1.3 makes a functional change in metal only on release 1.2's layout, which changes the layout's
architecture, so the plan's section on it got the same review from a reviewer who saw only the requirements and the
plan. The reviewer also worked each new gate's function, the reset of each copy under hresetn and core_rst_n alone,
a COMMIT held while pending, a slot start in the cycle of a settings take, the polarity of every QN-only flop, the
crossing, the routing and the frozen check, and found no fault there.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 37
     - The first layout of the change put three spare flops on chain 0 and two on chain 1, so the chains ran from
       1,280 to 1,284 flops. The chain tracer and the floorplan check both demand balance within one flop, so the
       scan shift run, the floorplan check and the hand-off's chain description all fail.
     - serious
     - The change now places the six flops together, choosing the links whose chain lengths spread least and then
       cost least. The three hclk flops can only join the two chains that hold the hclk registers (the spares hold
       no lockup latch), so the chains end at 1,281 to 1,283. Both checks now hold the block's own flops within one
       flop and report the stitched spares apart.
     - ``make scan-shift`` and ``make check-floorplan-eco1`` on the change's layout
   * - 38
     - The report of the change's paths passed any hold slack of 0 ps or more, and an early layout kept +9.2 ps on
       hresetn to the staged flop in shift mode, under the margin the integration notes give at the ports. The
       report also did not depend on the layout or parasitics it read.
     - moderate
     - The report now fails below the flow's hold repair margin (15 ps), depends on the layout and the sign-off
       parasitics of the same run, and fails on parasitics that leave a driver unannotated. hresetn and hwdata[31]
       got more delay from spare gates.
     - ``make change-paths``, in ``make signoff``
   * - 39
     - The plan counted 22 spare gates; its own table and the list of used spares give 24.
     - minor
     - Corrected.
     - None needed

The bit in the RTL
------------------

Release 1.4 takes release 1.3's bit into the RTL, instantiates the root multiplexers' cells and rebuilds the layout
from the new RTL. A reviewer who saw only the requirements and the changed plan tried to break it, and also read the
scripts and the databases of the first layout to check its claims. The register copies, their next states, clock
gates and reset values, the read-back and the order of the grade terms agreed with the specification, and the root
cells kept their masters through the tree.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 40
     - The chains of every scheduled macro group started on the port buffer's output, ahead of the root multiplexer:
       the clock script took that net for the root. Through buffers alone core_clk reached 24 macro clock pins (8
       rclk, 8 wclk, 4 sample buffers, 2 difference and 2 sign macros), which in shift mode took core_clk, held
       low, instead of scan_clk. Release 1.3's final netlist has the same structure. The root check read only the
       standard cells' Liberty, so it passed a netlist with a macro clocked from the port.
     - serious
     - The chains start on the multiplexer's output or on a root buffer behind it. The root check reads the
       macros' views, fails on any master that no view holds, and depends on its netlist. Its fault run gains a
       copy of the synthesis netlist with one macro clocked from core_clk through a buffer.
     - ``make clock-roots`` on the final netlist (in ``make signoff``), ``make clock-roots-fault``, the skew schedule
       report
   * - 41
     - AO22 with the select's complement has no consensus term, where the OA222 had one. If scan_mode changes while
       scan_clk and the functional clock are both high, the scan term drops about 10 ps before the functional term
       rises, and every register on that root can see a runt pulse. Synthesis warns of it (291 warnings).
     - minor
     - The cell is kept, as the plan names it. The plan and the integration notes state that scan_mode changes only
       while both clocks of each root are low, as a test controller does when it stops the clocks to enter or
       leave test mode.
     - The integration notes' rule for mode changes
   * - 42
     - The plan's delays for the two cells were not the kit's at the stated point (54 ps was the AO22x2's figure at
       11.52 fF). At release 1.3's operating point (47 ps edge, 7.9 fF) the AO22x2 takes 48 to 50 ps and the
       OA222x2 in SLVT 43 to 53 ps at the slow corner, so the cell changes insertion by a few ps at most, and a new
       tree moves it more.
     - minor
     - Corrected. The run record gives the root cell's own delay beside insertion and skew.
     - Run record of release 1.4 (clock tree table against release 1.3)
   * - 43
     - Three targets failed nothing when missed: the hold-buffer report failed only at 10% of standard-cell area,
       and the hold-class and power reports printed PASS whenever they ran. A layout with 200 um2 of hold buffers
       or 18 mW would pass make signoff. The cell count had no bound.
     - moderate
     - The hold-class report fails above 157.8 um2 and the power report above 17.02 mW, each seen to fail once with
       a lower limit. The cell count is a figure, not a bound.
     - ``make hold-classes`` and ``make power-classes`` in ``make signoff``
   * - 44
     - With the sample clock at exactly four core periods the two clocks keep one phase for a whole run, at 1.111 ns
       as at 1.0 ns, so the crossings into the core see a single phase of the sample edge, and a fault that shows
       only at another phase passes. Nothing runs the bench at 1.0 ns in CI, so a change that breaks it there would
       stay unseen until the next speed grade.
     - moderate
     - slow_channel ends with a phase sweep at four core periods less 1 ps, in which the sample edge passes every
       phase of the core clock many times, every record is checked against the model and a pair must take exactly
       2,048 cycles. CI runs ``make bench-period``.
     - The slow_channel run (sign-off's bench and ``make bench-period``), ``make ci``
   * - 45
     - A team taking release 1.4 for release 1.3 must take more than the plan said: release 1.3's chains held used
       spare flops and release 1.4's hold 10,252 flops in a new order, so every scan pattern changes, and so do the
       spare list, the timing models and the constraints' latencies. The plan also kept stale figures (1,280 or
       1,281 flops a chain, 79-bit setting copies).
     - moderate
     - The plan and the integration notes list what a chip team takes again. The figures are corrected.
     - ``make handoff`` (chain description traced from the final netlist and read by the scan shift run)
   * - 46
     - The comparison with release 1.3's abstract could not run, since its pin table did not exist yet, and it
       ignored obstructions, so an abstract that left a layer open would pass.
     - minor
     - The table is written once from release 1.3's own abstract (commit 2478b35, the change's final layout) and
       names its source. The comparison also holds the obstructed layers. A copy of release 1.3's abstract with
       hwdata[31] moved by one track fails it.
     - ``make handoff`` (its comparison with release 1.3)
   * - 47
     - The first sign-off run of release 1.4 under the release bars must fail the record check, since
       runs/signoff.csv holds release 1.2's figures and a new placement moves setup and hold by more than 2%.
     - minor
     - The first runs are working runs without the bars. runs/signoff.csv is recorded from release 1.4's run, and
       the release run follows.
     - Run records of release 1.4

The 1.0 GHz grade
-----------------

Release 2.0 moves the block to 1.0 GHz. A reviewer who saw only the requirements and the changed plan tried to
break it, read the constraints, the flow settings, the changed RTL and run r18, and timed the first layout with the
release's settings. The scan_en cut was found sound for func, shift and capture, and the power target's arithmetic
(16.874 mW / 0.9 x 1.03 = 19.31 mW) held.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 48
     - The plan's figures came from layouts with no run record, disagreed with each other (the select's tree, the
       insertion delay that scan_en cost) and did not match the layout that the release's settings gave: its
       sign-off read +56.4 ps on the ACS metric difference, not +97.3 ps.
     - serious
     - Run r20 records every layout of the grade and the release layout, and the plan quotes only its figures. The
       release layout differs from the one reviewed (the lanes group and the gate check came after it).
     - Run r20, run r21
   * - 49
     - With the leaves aimed at 50 ps, the decoder's stage gates saw 77.0 ps at SS and 59.9 ps at TT, against
       sign-off's 60 ps for register clock pins, which its check does not apply to gates. The plan said the limit
       was far above.
     - serious
     - ``make clock-tree`` holds every gate's clock pin within the taps' 70 ps at SS and fails above it. After the
       tree a gate's driver below the largest size goes one size up. Putting the gates behind a buffer of their own
       was tried and delayed their branches (352.1 ps of insertion), so it is not done.
     - ``make clock-tree`` in ``make signoff`` (63.4 ps at SS in the release layout)
   * - 50
     - The reasons for leaving out the ACS stage were off: the loop and the metric difference were merged, one
       layout's slack was taken as a margin, and 160 flops were priced at an idle flop's 0.83 uW.
     - moderate
     - The plan separates the loop from the difference, quotes sign-off on the signed-off layouts, prices the
       stage at 2.6 uW a flop (run r12) and names the slack at which it is to be taken.
     - Sign-off's slack group; ``make speed-look`` by class in run r20
   * - 51
     - Taking the lanes out of the schedule drops a group that the requirements name, and the lanes then fall under
       the 80 ps bound instead of the 20 ps window.
     - moderate
     - The lanes stay a group, at 0 ps, with no buffer.
     - ``make skew-schedule`` in ``make signoff``
   * - 52
     - The 20, 10 and 10 ps margins were not tabulated, the final slack followed the placement rather than the
       margins, and the floor that the ECO's margin should give was not checked.
     - moderate
     - The plan tabulates the three settings by the stages that ``make stage-slack`` reports, and says the final
       slack above the floor follows the placement. ``make stage-slack`` fails below the ECO's margins.
     - ``make stage-slack``
   * - 53
     - The select's copies stand together, not beside their pairs as the comment said, the change had no report
       behind it at 0 ps, and nothing shows that they survive synthesis.
     - minor
     - The comment and the plan say where they stand. With the lanes at 0 ps the single select would have missed
       by about 25 ps (run r18's +15.0 ps with the lanes 40 ps late). The synthesis keeps equal registers, and the
       netlist and our own equivalence run hold four.
     - ``make equivalence`` on the routed netlist, the scan shift run
   * - 54
     - The scan_en cut rests on scan_en being high only while scan_mode is high, which the plan did not say, and the
       integration notes still put scan_en within a 400 ps test-port budget.
     - minor
     - The plan and the integration notes state the condition, and that the block has no at-speed capture from
       the functional clocks.
     - ``make hold-classes`` (its scan_en group), the scan shift run
   * - 55
     - The macros' power rises to 2.3 and 3.4 mW, and no drop figure was given for the grade, though the drop is
       shared with the top.
     - moderate
     - Sign-off's drop analysis at the new powers gives 2.21% on VDD (run r20), and the integration notes give the
       top's share again.
     - Sign-off's ir group
   * - 56
     - The interface and verification documents still read 225 MHz and 900 MHz, and the ingest guard's zero margin now
       sits at 250 MHz, the channel's maximum.
     - moderate
     - The interface specification gives 250 MHz at most, and the known weaknesses restate the guard at 250 MHz.
     - The slow_channel run's phase sweep at 1.0 ns (sign-off's bench, ``make bench-period``)
   * - 57
     - The hand-off, the integration notes and the README stayed at release 1.4, and runs/signoff.csv had no rows of
       the new level, so the first release run would fail its record check.
     - moderate
     - The notes and the README are rewritten for release 2.0. A working run with --record wrote the new level's
       figures, and the release run follows.
     - ``make handoff``, run r21
   * - 58
     - Stale figures: paths out of the macros "over 120 ps" against +81.0 ps in run r18, a crossing bound said to fall
       when run r18 already used it, 67 ps where 66 was meant, and the gate enables' slack of release 1.1.
     - minor
     - Corrected from run r20's sign-off.
     - None needed
   * - 59
     - The power target rose to 3% over the scaled figure where release 1.4 had 1%, without a reason.
     - minor
     - The target is the release's: release 1.4's figure scaled to 1.0 GHz, plus 3%.
     - ``make power-classes`` in ``make signoff``

Stuck-at capture
----------------

Release 2.1 adds mode capture. A reviewer who saw only the requirements and the changed plan tried to break it,
above all at the switch between shift and capture and at the resets, and traced the release netlist and capture's
timing reports of the unchanged layout. The switch held: the clock gate latches its enable while the clock is low,
so a change of its test enable can't glitch the gated clock, both edges of scan_en are timed, and scan_en's tree
ends on exactly the 10,255 scan enables and 118 gate test enables. So did the claim that capture adds only scan_en's
paths to what shift times, hresetn as an ordinary input of the fabric side in capture, and the lockup latches, which
pass the captured bit while a gated clock stays low.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 60
     - The plan held the resets released for a wrong reason: with scan_mode high the raw reset acts on the
       synchronous reset terms at the capture edge, like hresetn, and acts at once only on smp_ready and the six
       reset synchronizer stages. Holding them leaves the reset term of every core register untested, and the
       plan gave no figure.
     - moderate
     - The plan keeps the resets held and gives the two reasons that stand: the reset's combinational path to
       smp_ready, which the test budgets leave no time for and which could only be cut by an exception that we
       can't prove, and the asynchronous clears of unscanned stages under scan_clk, which no mode has timed. The
       plan and the integration notes give the cost from the netlist: the core reset's bypass output reaches
       1,560 gate inputs through 83 buffers.
     - Sign-off of capture with the resets held; ``make mode-paths`` (the resets timed in func alone)
   * - 61
     - The SRAMs are clocked in shift with changing enables, so their read data is unknown in capture, and the
       plan's one capture edge rules out writing and reading back a macro in one pattern.
     - moderate
     - The constraints time every capture edge alike, so the plan allows one or more. The plan and the
       integration notes state that the contents are undefined after a load, that the block has no SRAM bypass or
       self-test, and which logic a one-edge pattern can't test. No count of that logic is given, because the
       project has no pattern generator.
     - None: a known limit in the integration notes
   * - 62
     - The 72 synchronizer stages are on no chain and the chain description does not list them, yet eight clock
       gates take an enable through one, so a generator that treats them as unknown loses the registers behind
       those gates.
     - moderate
     - The chain description gains a ``nonscan`` row for each of the 78 flops on no chain (the 6 reset
       synchronizer stages too), and the plan and the integration notes name the eight gates, found again by a
       trace of the netlist.
     - ``make handoff`` (the chain description), the scan shift run, which reads the same kind of file
   * - 63
     - The plan put scan_en's window at the edge of scan_clk, but the constraints count it from the mean register
       arrival, 213.5 ps later at FF, where scan_en's worst hold is +31.1 ps. A controller that switches at the pin's
       edge misses hold by about 180 ps.
     - moderate
     - The plan and the integration notes count every test budget from the mean arrival, state it at each corner,
       and give sign-off's hold figures.
     - Sign-off of capture at FF; the hand-off constraints check, which reports scan_en at both edges
   * - 64
     - The block leaves test mode without a reset: the reset synchronizers, clocked during shift, are already
       released when scan_mode falls, and the registers hold the last pattern's state.
     - moderate
     - The integration notes require core_rst_n, smp_rst_n and hresetn to be asserted after scan_mode falls and
       before the block is used.
     - None: a rule for the test controller, not simulated
   * - 65
     - The test team lacks the order of the test setup, the load, unload and capture procedures, the pin
       constraints, pattern-generator models of the kit's cells and a list of what scan does not test.
     - moderate
     - The integration notes give the order, the procedures with their budgets and the pin constraints, state that
       the project gives no pattern-generator models and which cells need them, and list the known limits. The
       chain description carries the test setup, read from the constraints.
     - ``make handoff`` (the setup rows fail when the two test modes hold a port differently)
   * - 66
     - ``make mode-paths`` matched reasons by kind of end, so a second input timed by capture alone would pass under
       scan_en's reason. The flow also times the raw resets through the bypass into the reset terms, which no
       sign-off mode does, and a comparison of ends can't show it.
     - minor
     - Ports that not all four time are keyed by name. The plan says that the comparison is by end and names the
       flow's reset paths.
     - ``make mode-paths``
   * - 67
     - The integration notes said that AHB-Lite requires hresetn to be asserted synchronously. It requires only the
       synchronous release.
     - minor
     - The notes say that AHB-Lite allows an asynchronous assertion and that the block needs a synchronous one,
       because it samples hresetn on its budget at both edges.
     - None needed

Release 3.0
-----------

Release 3.0 fits the block into a narrower slot. A reviewer who saw only the requirements and the changed plan
tried to break it, recomputed the area budget, the free rows, the macro places, the pin pitches, the spare reach
and the grid, and reproduced the plan's free-row areas within 0.2%. The arrangement's clearances and the spare
plan held.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 68
     - The requirements ask for a 1.6:1 outline at 53% starting utilization. The same cells and macros need
       29,310 um2 of core at 53%, more than the whole slot (26,282.5 um2), and a 1.6:1 core at the slot's height is
       216.9 um wide, so no floorplan in the slot meets either.
     - serious
     - None possible in the slot. The level's locked limits bind the slot's die area and no aspect or utilization
       figure. The plan states the departure, the floorplan check holds each level to its own outline, and the
       README lists both targets as not met by the derivative, with the slot as the cause.
     - ``make check-floorplan LEVEL=vmg_compact`` (1.355:1 and 62.4%)
   * - 69
     - Only 5,786 um2 of the 11,172.5 um2 of free rows lie below the pin band, less than the detectors and the
       decoder need, so part of them must stand in the band, 72 um from the posterior macros, and the plan did not
       say which.
     - serious
     - The plan says that the detectors go into the band above the sample buffers and the decoder stays below it.
       Run r24 measured it (2,935 of the detectors' 3,224 scan flops in the band, 3,659 of the decoder's 4,937
       below it or between the sample pairs), and setup closed at every corner.
     - Run r24 (cells by region, sign-off's slack)
   * - 70
     - Half 1's sample buffers stand 0.008 um from the difference macros' channel, so the channel's west mouth
       shrinks from 54.5 to 20.6 um, where difference 1's 256 read-data pins alone take 256 of about 430 M4
       tracks. Global route does not show pin access.
     - moderate
     - No change. The detailed route of run r24 ended with no violation, and setup closed, though the
       difference and sign macros' read data into the new posterior registers became the block's worst path
       (+23.1 ps at SS, against +188.2 ps for release 2.0's worst SRAM path). Trial B9, with the mouth open as in
       release 2.1, gained 8.7 ps at global route but overflowed again at the first route (run r23).
     - Run r24 (detailed route, sign-off's drc and slack, ``make speed-look``); run r23, trial B9
   * - 71
     - The plan said the farthest sink moved nearer the root. The farthest register row moves from 166.9 to
       193.8 um from it and the west posterior pair's read clock, in the earliest group, from 164.5 to 189.3 um,
       against release 2.1's 8.2 ps of insertion margin.
     - moderate
     - The plan gives the distances and leaves the decision to the clock report. Run r24 reached 349.7 ps, 0.3 ps
       inside the limit, with every group within 11.3 ps of its offset.
     - ``make clock-tree``, ``make skew-schedule``
   * - 72
     - At release 2.1's pin pitches the four pin groups need 197.5 um, more than the slot's edge, so the
       neighbours can't keep their pin positions.
     - moderate
     - None possible in the slot, which is why the abstract is new and the level is no drop-in. The pins keep
       their order, layer, shapes and edge. The integration notes give each group's positions in both releases.
     - ``make handoff LEVEL=vmg_compact`` (the abstract against release 2.1's pins)
   * - 73
     - The drop estimate scaled from 119 mW of macro power, while the drop analysis takes the limits' 49 mW.
     - minor
     - The plan states the load that the analysis uses and scales from release 2.1's measured drop.
     - Sign-off's ir check
   * - 74
     - Half 1's sample buffers move 97 um east, not 80 um.
     - minor
     - Corrected in the plan.
     - None needed

Release 3.1
-----------

Release 3.1 gates the SRAM macros' clock pins at both levels, which changes the clock architecture and the power
figures. The work order's own reading of the plan, the clock scripts and the macros' views gave rows 75 to 79
before the design work. A reviewer who saw only the requirements and the changed plan then tried to break it, and
its findings are rows 80 to 87. The plan's section Release 3.1 carries each fix that changed the plan. The runs
named are r28 (the dev run of both levels) and r29 to r31 (runs from clean checkouts of 3d4c899, 94244c2 and
b779f53, the last the release run), which gave the same figures.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - 75
     - The clock scripts disconnect each scheduled macro clock pin and reconnect it to an end buffer on a chain from
       the root, so 24 of the 26 macro clock pins would run ungated while the gates in the wrappers drive nothing.
       Only the routed netlist's power would show it.
     - serious
     - Before the tree the flow takes the scheduled macros' gates off the clock net (an error if a pin is not
       driven by its gate); after it, the clock scripts move each gate to its pin and hang its clock pin on the
       chain, so the order is chain, gate, pin. ``make macro-clocks`` fails on a pin of the routed netlist that is
       not reached through its own wrapper's gate.
     - ``make macro-clocks`` in ``make signoff`` (seen to fail on release 3.0's netlist, 25 pins without a gate,
       and on a copy with a pin rewired ahead of its gate); runs r28 to r31 at both levels
   * - 76
     - A target of 35 mW would be too kind: counted from the access rates the gated macros come to about 13 to
       21 mW with leakage, and gating the posterior macros alone gives about 33 mW.
     - serious
     - The target is 25.0 mW. The plan counts the enabled edges of every pin on the RTL's workload run (17.42 mW
       expected) and derives the bound with a second pass on every codeword from the decoder's schedule
       (20.35 mW). The one pin left free, the FIFO's write clock, is listed with its duty and reason.
     - ``make power-classes`` with its 25.0 mW macro limit (seen to fail at 70.401 mW on run r26's layout):
       17.737 mW at ``vmg_1ghz`` and 17.702 mW at ``vmg_compact`` in runs r28 to r31; ``make macro-clock-count``
   * - 77
     - The kit's ICGx1 at SS into a macro clock pin's 25 fF gives about 167 ps of delay and over 300 ps of
       transition, against the views' 227 ps and the tree's 70 ps. The FIFO's two clocks are in no scheduled group
       and would get none of the chains' end buffers.
     - serious
     - The clock scripts size each macro gate to drive its pin directly (ICGx5 to ICGx8DC, LVT or RVT), which
       takes about 41 ps against about 90 ps for ICGx1 and a buffer. The FIFO's read clock joins the schedule as
       group ``fifo_read`` at 0 ps on a chain of its own; its write clock stays free on the sample clock's tree.
       Every macro clock pin, the free one included, is held to 70 ps at SS.
     - ``make clock-tree``: macro clock pins within 59.5 ps at ``vmg_1ghz`` and 59.0 ps at ``vmg_compact``, gates'
       clock pins within 57.6 and 50.4 ps (run r28)
   * - 78
     - A gate at the head of an early chain stands on the root multiplexer's net. It adds load there (about 2 ps
       on every register, past 350 ps at ``vmg_compact``), sees the root net's edge of about 115 ps against the
       gates' 70 ps, and takes its enable about 230 ps ahead of the registers.
     - serious
     - The macro gates stand at the chains' ends, and the chain's first stage is a BUFx12 at the tap, so the root
       net keeps release 3.0's nine loads. The plan's section Clock gating exempts the macro gates from its rule
       that every gate hangs off its root. Run r27 tried five structures at the tree before this one.
     - ``make clock-tree``: root net 13.59 fF at ``vmg_1ghz`` and 14.62 fF at ``vmg_compact``, held to release
       3.0's 17.40 fF (release 2.1's layout fails at 17.79 fF); insertion 329.7 and 335.2 ps (runs r28 to r31)
   * - 79
     - The specification aims CI at 20 minutes, and release 3.0's took 16.5.
     - moderate
     - The macro clock check runs in ``make signoff``, not in CI. CI keeps release 3.0's steps; its gate-mutant
       run now also holds each macro gate open and closed (103 mutants, against 93).
     - CI on a clean clone with an empty HOME (time in run r31's record and the README)
   * - 80
     - At ``vmg_compact`` a posterior write gate behind a delay buffer stayed 20 ps late after the ECO, because the
       ECO trimmed a gate only when a chain stage drove it, so the plan's claim that every group meets its offset
       did not hold.
     - serious
     - The ECO takes a gate for a tap whenever it drives a scheduled pin, sizes or takes out a late tap's delay
       buffer, and adds one ahead of a tap still early by 10 ps (commit 145b002).
     - ``make skew-schedule``: every group within 6.7 ps of plan at ``vmg_1ghz``, and at ``vmg_compact`` within
       11.9 ps (the lanes), the macro groups within 9.2 ps (runs r28 to r31)
   * - 81
     - The plan estimated the gates' enable slack ("at least some 120 ps") from the macro enable pins' slack of
       release 3.0, but a gate's clock arrives ahead of its pin by the gate's delay and its setup is up to 110 ps,
       so the estimate could hide an enable that needs a cycle earlier in the RTL.
     - moderate
     - The plan gives the measured figures: the least enable setup slack of the 143 gates was 192.4 ps at
       ``vmg_1ghz`` and 181.1 ps at ``vmg_compact``, both at a posterior read gate, so no enable moved.
     - ``make clock-gates`` (enable slack of every gate at SS and FF on extracted wires), run r28
   * - 82
     - The posterior macros' edge counts were averages over the two sets, which swap roles every slot, so a
       reader could take a decoding set's macro for one clocked 20% of the time, where it takes 640 to 1,024 read
       edges a slot.
     - moderate
     - The plan gives the per-role figures (a decoding-set macro 640 to 1,024 read and 512 to 1,024 write edges
       a slot, a filling-set macro 128 write edges and no read), and says the averages are over both sets.
     - ``make macro-clocks`` counts each pin's edges and accesses on the netlist's own workload run
   * - 83
     - The check that a gate's enable and its macro's enable come from one driver compared the nets only, so a
       buffer that synthesis or repair puts on either enable would fail it, and a rule that stopped at the first
       cell could pass two different drivers behind buffers.
     - moderate
     - The check traces both enables back through buffers and inverters to the first other cell output, port or
       constant, counting the inversions, and compares those.
     - ``make macro-clocks`` (``scripts/check_macro_clocks.py``) on the routed netlists, runs r28 to r31
   * - 84
     - The plan's insertion figures were estimates from the tree trials, not the routed layouts' figures, and the
       compact level's margin to 350 ps was the work order's open question.
     - moderate
     - The plan and the README give the routed figures: 329.7 ps at ``vmg_1ghz`` and 335.2 ps at ``vmg_compact``
       (margin 14.8 ps, against 0.3 ps in release 3.0), whose latest sinks are now half 0's packer lanes.
     - ``make clock-tree``, run r28
   * - 85
     - The FIFO's write clock stays free with a duty of 100% at full rate, but the sample clock runs between
       records with no valid beat, and the plan did not say what that costs.
     - minor
     - The plan states that the pin takes 0.67 mW at the sample clock's full rate whether samples arrive or not,
       that the specification gives no idle duty to count it down, and that a top that stops the sample clock
       between records saves it. The integration notes repeat it.
     - ``scripts/macro_clock_exceptions.txt`` lists the pin with its reason; ``make macro-clocks`` fails if it is
       reached through a gate
   * - 86
     - The bound with a second pass on every codeword read as if simulated, but the workload has 13 second passes
       in 24 codewords and no run gives all 24.
     - minor
     - The plan derives the bound from the decoder's schedule (a second pass repeats the first one's accesses
       within the slot's 2,048 cycles) and says it is not simulated.
     - The plan's section Release 3.1, table Enabled edges
   * - 87
     - The hand-off and test notes still said 118 clock gates, release 2.1's skew schedule and the old power
       figures, so a top would budget the macro clocks and the supply from release 2.1's or 3.0's notes.
     - moderate
     - The integration notes gain a section on release 3.1: the 143 gates (118 and 25), all with scan_en as test
       enable, the skew schedule with posterior read at -80 ps and ``fifo_read`` at 0 ps, the power of each level
       and the bound, and what a top that replaces release 2.1 or 3.0 takes again. The verification notes list
       the new checks.
     - ``make handoff`` copies ``flow/skew_schedule.tcl`` as ``skew_schedule.tcl`` and holds each level's abstract
       to its release's pins; the integration notes' section Release 3.1
