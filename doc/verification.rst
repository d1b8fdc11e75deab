Verification
============

The block is verified against the interface specification at three levels: a bit-exact reference model, unit
testbenches for each major unit, and a self-checking testbench of the whole top that was written from the
specification alone. Layout-level checks then hold the netlists to the RTL.

Reference model
---------------

``model/vmg_model.py`` implements the detector as a stream, the layered decoder and the grading, and
``model/channel.py`` makes valid codewords of the code (its parity-check matrix has rank 125, so 1,923 data bits)
and passes them through the four-tap target with Gaussian noise. ``make cases`` writes every run's stimulus and the
expected records under each settings set into ``tests/cases/``, with fixed seeds. The model's own tests
(``python3 -m pytest model``) compare it with separately written per-state versions of the detector and decoder,
and check that a codeword's LLRs do not depend on what comes before or after it.

Top-level testbench
-------------------

``tb/vmg_tb.sv`` compares every record with the model's record for the settings generation that the record carries.
It also checks the AHB-Lite protocol, that rec_data holds while rec_valid waits, and that rec_valid is low in core
reset. Each run ends with ``BENCH PASS`` or ``BENCH FAIL``, and a watchdog bounds it.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - workload
     - sustained traffic at smp_clk 225 MHz, both halves interleaved beat by beat, prints
       ``FIGURE cycles_per_pair`` (2,048)
   * - offset
     - halves' codeword starts 8 and 120 beats apart, 2,048 cycles per pair with smp_ready high
   * - resets
     - each reset alone in mid-traffic, a 2 ns smp_rst_n pulse after an smp_clk edge, a core reset with smp_clk
       stopped, and an access in the first cycle after each reset
   * - framing
     - missing and extra starts, missing and early ends, a one-beat codeword, the framing error count
   * - bursts
     - a burst of one pair, an odd count, a lone codeword with the other half silent, a time bound on every record
   * - backpressure
     - rec_ready low for 10,000 core cycles, no record lost, smp_ready falls and recovers
   * - second_pass
     - codewords that need the second pass
   * - registers
     - every register, error responses, settings committed while codewords are in flight
   * - review
     - the second round of the design review: one codeword after two different predecessors and after idle gives
       one record, and a partial codeword left by a sample-side reset blocks nothing
   * - slow_channel
     - sample clock slightly below 225 MHz, so each slot starts while the previous lane is still flushing

All ten runs take about 4 s in Verilator, and the twelve of release 1.3's patched bench (section Release 1.3)
about 9 s. The sign-off command runs them, with coverage and mutants. On the gated
RTL of release 1.1, from its first landing in run r09, coverage is 99.7% of lines and 98.4% of branches (release
1.0: 99.7% and 98.6%).

Mutants
-------

The mutant run of release 1.1 caught 26 of 30 mutants over all modules and 15 of 20 in control logic. The sign-off
command runs them on the top-level testbench alone, so a survivor that an own test now catches still counts as a
survivor in its figures. Every survivor was studied. Each one that a test now answers was applied by hand to a copy
of the RTL, and that test fails on the copy and passes on the RTL.

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
     - answered by
   * - ``slot_control``: ``!half_empty[h]`` stuck at 0 in the enable of half 1's empty counter
     - the counter keeps its count while half 1 holds data, so half 0 starts a lone slot early, even while half 1
       has a codeword open
     - slot controller unit test: every lone slot must follow 4,096 empty cycles of the other half
       (``+test=lone`` fails after 0 and 1,024 cycles, ``+test=burst`` after 4,064)
   * - ``status_cdc``: the acknowledge compare stuck at 1 in ``snapshot_taken``
     - hclk takes the snapshot one cycle after requesting it, without waiting for the acknowledge, so the core can
       be writing it at that edge and GRADED can be torn
     - register slave unit test: the snapshot must hold still for two hclk periods before GRADED takes it (the
       mutant gives 1.8 ns)
   * - ``status_cdc``: ``request_sync != status_acknowledge`` inverted in the snapshot enable
     - the snapshot loads in every core cycle but the acknowledging one, so it changes while hclk takes it, and its
       gate is open almost all the time
     - the same check (0.8 ns), and ``make gate-mutants`` (the gate passes 94.3% of the workload's edges, bound 8%)
   * - ``vmg_clock_mux``: ``scan_mode`` stuck at 0 at the bus clock root
     - in scan mode the bus domain stays on hclk
     - ``make unit``, scan-mode run: with only scan_clk running, ID reads 0
   * - clock gate test enable stuck at 1 on the detector of half 1
     - power only: the detector also steps while it idles. An idle step has zero branch metrics, so once the flush
       that ends every slot has run, all path metrics are equal and the window holds only idle steps. Further idle
       steps leave that state as it is
     - ``make gate-mutants``, hand-written mutant: the gate passes 100% of the workload's edges, bound 94%
   * - ``llr_packer``: ``run && in_valid`` stuck at 1 for lane 0 of half 0
     - power only: the staging register of lane 0 loads in every idle cycle, and the first LLR of the next word
       overwrites it before lane 0 of the word is written
     - ``make gate-mutants``, hand-written mutant: the lane's gate passes 11.4%, bound 5%
   * - ``smp_ingest``: ``!last_half`` stuck at 0 in the ring choice
     - on a tie half 1 is read first, which shifts one beat by one cycle. The specification leaves that order open,
       and nothing is lost or reordered
     - none needed
   * - ``sova_branch_metric``: bit 2 of the magnitude stuck at 1 in the saturation compare
     - equivalent: the compare against 63 depends only on bits 8 to 6
     - none possible
   * - ``grade_unit``: ``!codeword_open`` stuck at 1 in ``idle``
     - equivalent: the term is always 1 whenever the rest of the condition holds
     - none possible

Unit testbenches and own checks
-------------------------------

``make unit`` runs the unit testbenches of the detector (windows 12, 16 and 24), the decoder, the FIFO, the slot
controller, the register slave and the grade unit, each against its own reference data. The slot controller's bench
also checks that every lone slot follows 4,096 empty cycles of the other half, and its lone run idles each half near
the time-out before a partial or discarded codeword. The register slave's bench checks that the status snapshot
holds still for at least two hclk periods before GRADED takes it, since a zero-delay simulation never shows a torn
word. A last run holds the whole top in scan mode with only scan_clk toggling. It reads ID and TAPS and then waits
for STATUS.core_ready and smp_ready, so each of the three clock roots must take scan_clk. ``make fourstate`` checks
in four-state simulation that no control output is unknown after reset. ``make equivalence`` proves the placed
netlist equal to the RTL in CI, and ``make signoff`` runs it again on the synthesis netlist and on the routed,
scan-stitched netlist (2,716 points each, in 14 and 15 s, in run r10), and ``make scan-shift`` shifts patterns through every scan chain of
a layout's netlist. Each of these was seen to fail on a deliberately broken input.

Clock gates
-----------

Release 1.1 puts 118 clock gates in front of the enabled register banks. The top-level testbench stays as locked,
so the checks of the gates stand beside it:

* The decoder's unit testbench counts the pulses of each stage clock in every decode against the counts that the
  ports and the read and write streams give, and fails if a stage clock pulses while the decoder idles. Copies with
  a stage gate held open, one with its enable widened, one held closed and one on the wrong valid each failed it.
  The other units' testbenches compare their outputs with reference data, gates in place.
* ``make gate-mutants`` holds each of the RTL's 45 gate instantiations (118 gates once the generate loops are
  unrolled) open and then closed, one at a time, and runs every test of the top-level testbench on the copy. A mutant
  is caught when a run fails, or when a gate passes more of the workload's clock edges than its bound in
  ``tests/gating/activity.txt``, about two points above the share measured on the RTL. The bound is needed because a
  gate held open changes no output where its bank's extra loads are never read: before it, 25 of the 45 held-open
  mutants survived the testbench. With it, all 90 are caught, and 93 with the three hand-written mutants. The bounds
  follow the workload, so a change of the RTL that moves a gate's share by more than two points needs them measured
  again. Each gate counts the pulses of its gated clock, so a test enable held high shows as well, and
  ``tests/gating/extra_mutants.txt`` adds hand-written mutants that no output shows, each switched on by a plusarg in
  the same build. All three of them exceed a bound.
* ``make fourstate`` runs on the gated RTL, so no control output and no gate's enable stays unknown after reset.
* ``make scan-shift`` shifts through every chain of the final netlist with scan_en high, which holds every gate
  open.
* ``make equivalence`` proves the gated synthesis netlist (``EQUIVALENCE_NETLIST``) and the routed netlist equal to
  the RTL, and ``make signoff`` runs both.
* ``make clock-gating`` finds every register behind a gate in the final netlist, and ``make clock-gates`` checks
  each gate's place and enable slack on the final layout (next section).

Own sign-off scripts
--------------------

The sign-off command does not measure every target, so these scripts stand beside it. ``make signoff`` runs them
after the command on the final layout, except the hand-off constraint check and the exit test, which ``make
handoff`` runs. Each was seen to fail once on a deliberately broken input.

.. list-table::
   :header-rows: 1

   * - script
     - holds
     - seen to fail on
   * - ``scripts/check_floorplan.tcl``
     - outline and starting utilization, pin band, channel clearances, pin side and order, macro orientation,
       routing layers, scan chains and the scan-enable tree
     - a DEF with the FIFO moved into the pin band and two pins swapped
   * - ``scripts/report_clock_tree.tcl``
     - core_clk insertion within 350 ps and skew within 80 ps outside the scheduled groups, slow and fast corners
     - the tree without the schedule (390 ps insertion), and 50 registers moved onto the root net (247 ps skew)
   * - ``scripts/report_skew_schedule.tcl``
     - every scheduled group within 20 ps of plan and every offset within 120 ps
     - the tree without the schedule, and an earlier routed run with four groups 23 to 38 ps off
   * - ``scripts/report_hold_buffers.tcl``
     - hold buffers under 10% of standard-cell area
     - a DEF with cells renamed as hold buffers (46%)
   * - ``scripts/report_slvt_share.tcl``
     - SLVT cells at most 25% of standard cells
     - a DEF with every RVT cell changed to SLVT (93%)
   * - ``scripts/report_hold_classes.tcl``
     - every hold buffer sorted into one class of path, with area and worst fast-corner hold slack per class
     - a database with one hold buffer's output left open (8 buffers fit no class), a database from before hold
       repair, and parasitics of another layout
   * - ``scripts/report_clock_gates.tcl``
     - every clock gate within 10 um of the bounding box of the registers it drives, and its enable met at the slow
       corner (setup) and the fast corner (hold) on extracted wires
     - a placed database with one gate moved 48 um from its registers
   * - ``scripts/check_clock_gating.py``
     - every bank of 8 bits or more whose bits have a load enable sits behind a clock gate, unless
       ``scripts/clock_gating_exceptions.txt`` lists it with a reason, and no entry there is stale
     - the final and synthesized netlists of release 1.0 (37 banks, 1,071 registers), a copy with a gated bank
       moved onto the root clock, a register of unreadable kind, a gate with its enable tied high, and a stale entry
   * - ``scripts/check_spares.tcl``
     - every cluster complete, a full cluster within 25 um of every standard cell (exact distance along x plus
       along y between cell centres), spares at least 1% of standard-cell area, every spare input on its
       cluster's tie net and every output open, the flops' clocks on a leaf of the core tree, and every spare of
       the flow's list at its cell, place and orientation in the final DEF and netlist
     - ``make spare-faults`` on copies of the final layout: a cluster removed (missing), the clusters within 45 um
       of one removed from the list too (reach 51.6 um), a spare output on a functional net, a spare moved by
       2.16 um, a spare of another size, an input moved off its tie net; each fails for its own reason and the
       layout itself passes. Seen also: a spare flop's clock moved behind a clock gate, a spare listed as PLACED,
       an empty list, a truncated DEF
   * - ``make scan-shift``
     - every chain carries its pattern from scan_in to scan_out in exactly its length, with its inversion parity,
       and every flop and lockup latch holds its bit in the order and parity of the handed-off chain description
     - a flop's scan enable tied low, a clock gate's test enable tied low, a flop bypassed; a description with two
       flops swapped, a flop's or a chain's parity flipped, or a latch moved by one flop
   * - ``flow/check_handoff_constraints.tcl``
     - each hand-off constraint file, read with the hand-off netlist and SPEF in a plain timer, leaves nothing
       unconstrained and gives no negative slack; its worst slacks are printed beside sign-off's, and it times the
       reset paths that the exit test compares
     - a file with the input delay of rec_ready removed
   * - ``make exit-test``
     - the hand-off LEF matches the die, the pin order, the layers and the model's pins; the timing model in a
       small top meets every neighbour's budget on every port, and every reset arc of the model lies within 10 ps
       of flat timing of the hand-off netlist, in both modes at three corners
     - the records budget raised from 445 to 800 ps, a LEF with smp_data[3] and smp_data[4] swapped, a list of
       untimed ports with one entry missing; the release 1.0 model (recovery arcs 263 ps optimistic at SS), one
       recovery arc raised by 11 ps, a missing list of flat reset figures and one with an entry missing
   * - ``make fourstate``
     - no control output unknown after reset
     - RTL copies with an unreset ready flop and an unreset register
   * - ``make equivalence``
     - the placed or routed netlist, or with ``EQUIVALENCE_NETLIST`` the synthesis netlist, equal to the RTL in
       functional mode
     - a netlist with an output inverted, and one with an XOR changed to XNOR
   * - ``make base-layout``
     - release 1.2's final DEF, rebuilt by make, equal to run r13's by its checksum
     - a copy with one component turned
   * - ``scripts/check_spares.tcl`` with ``SPARE_USED``
     - each listed spare connected (no input left on the tie net, an output in use), what is left by kind and
       cluster, and the reach to full clusters as a figure
     - a list that names an unused NAND2
   * - ``scripts/report_change_paths.tcl`` (``make change-paths``)
     - the worst setup at SS and hold at FF through every pin that the change connected, in both modes, on
       sign-off's parasitics, with hold at least the flow's 15 ps repair margin
     - parasitics of an earlier layout of the change (14 drivers partly annotated), and the margin raised to 25 ps
   * - ``flow/compare_lef.py``
     - release 1.3's abstract has release 1.2's outline, and every pin its direction, use and shapes
     - an abstract with hwdata[31] moved by 40 nm
   * - ``flow/check_liberty_pins.py``
     - the timing model of each corner has hwdata[31]'s setup and hold checks and hrdata[31]'s arc against hclk
     - release 1.2's model
   * - ``make eco1-masks`` (``flow/report_masks.py``)
     - the layers whose shapes the change altered, from the frozen check run with every layer listed, and an item
       for every layer
     - a report that has no item for two of the layers

Release 1.3
-----------

The testbench, the RTL and the model stay as released, so release 1.2's level is verified exactly as before.
Release 1.3's changes to them are patches in ``eco/`` that make applies to a copy in ``build/eco1/src``, and the
level ``vmg_eco1`` runs the patched bench. The patched model grades with the new bit, and its self-tests gain one
for the rule. No case file changes: every case is graded with the bit at 0, and the bench grades each case record
again for the bit of its generation with the rule of the specification's Records section, after checking at start
that its rule gives all 141 case records back with the bit at 0.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - registers (extended)
     - THRESH reads back bit 31 alone and with the other fields; bit 31 reads 0 at the other seven addresses while
       THRESH holds 1; writes with hwdata[31] set to other registers, with an error, idle or deselected leave it
       alone; a write and read back to back
   * - workload (extended)
     - the sustained workload with the bit committed at 1, every record exact, still 2,048 cycles a pair
   * - second_pass_marginal
     - a staged bit changes nothing until COMMIT; with it committed, 8 codewords turn from good to marginal after a
       second pass, 5 rewrites with a second pass stay rewrite, 4 one-pass good codewords stay good; sets without
       the bit grade as in release 1.2; the bit toggled by 8 COMMITs while pairs stream, each generation's records
       matching its own bit and both records of a pair one generation; a COMMIT held while pending keeps the bit of
       its own write, in both directions
   * - marginal_resets
     - hresetn alone in traffic with the bit committed: later records are generation 0 with the bit at 0, and a
       THRESH read in the first hclk cycle after hresetn rises gives the reset value; a THRESH write and read of
       bit 31 in that first cycle; core_rst_n alone in traffic: the core takes the committed set again, with the bit;
       a COMMIT while core_rst_n is asserted

Every COMMIT of the patched bench also writes hwdata[31] opposite to the staged bit, so a slave that took bit 31 at
COMMIT would fail every run. On the patched RTL all twelve runs pass (sign-off's bench), with 99.75% of lines and
98.41% of branches covered. The mutant draw caught 26 of 30 mutants over all modules and 16 of 20 in control logic,
with the survivors of release 1.1's table above. No drawn mutant fell in the changed logic, so nine faults were
written by hand into copies of the changed RTL, and the bench fails on each: the grade reading the live committed
bit instead of the slot's copy, hrdata[31] driven at every address, hwdata[31] written at every address, hresetn
clearing neither the staged nor the committed bit (two faults), the resend after core_rst_n dropping the bit, a held
COMMIT taking the staged bit when it is sent, the bit overriding rewrite, and the bit applied without a second pass.
The held-COMMIT fault passed the first version of the test, which now stages the bit again in the cycle after the
second COMMIT.

On release 1.2's RTL with only the bench patched, four runs fail: registers (THRESH reads 0x0fff0fff where
0x8fff0fff is due), workload (a second-pass codeword graded good where marginal is due), second_pass_marginal and
marginal_resets, while the other eight pass. ``make eco1-bench-base`` repeats this on the final netlists of both
releases, built with the kit's cells from Liberty: every run it makes passes on release 1.3's netlist, and on
release 1.2's the offset run passes while the runs that test the bit fail.

Sign-off runs the patched bench on the changed RTL, on the netlist synthesized from it and on the change's final
netlist (its gate-level check). Its equivalence check proves the change's final netlist equal to that synthesis, and
its RTL check proves it equal to the changed RTL.

Known weaknesses
----------------

* Marginal grades are rare in realistic data, because a successful decode drives almost every magnitude to 127.
  The generator finds them with two dropouts of 18 to 28 bits. A rewrite caused by bin0 alone, with every check
  satisfied, appears only under the extreme settings set.
* The minimum search's tie rule can't be seen at the ports, since min1 equals min2 on a tie. Only the model's test
  checks it.
* The record time bound of the bursts run allows 256 cycles for the FIFO crossing, the detector flush and the
  grading, a figure that the specification does not give.
* A codeword completed just before a sample-side reset may still be in the FIFO, so its record is optional in the
  resets run.
* A one-cycle hresetn pulse within about three core cycles of a settings request is safe only with the core clock
  above about 600 MHz. At 900 MHz it holds.
* The ingest's guard against two beats of one half arriving less than four core cycles apart has no margin at
  exactly 225 MHz against 900 MHz. The synchronizer's timing keeps it safe in simulation.
* The model writer leaves the delay arcs nominal, and ``flow/handoff_timing.tcl`` derates them by the block's 5%
  afterwards. A delay arc through an SRAM would miss the SRAMs' further 5%. None of the worst paths to the outputs
  passes an SRAM (checked at SS in functional mode), so no arc of the model is affected now.
* The model's recovery arcs hold the resets' bound without clock latency, measured at the synchronizers' own clock
  slew. A top that times the resets against its clocks, rather than with the bound that the integration notes
  give, reads them pessimistic by the synchronizers' insertion delay.
* In scan shift, OpenSTA leaves the registers behind the clock gates unclocked with the kit's sequential views. The
  hand-off checks use a run-time copy of those views without the condition on the gates' falling clock arc.
* The hand-off constraints count port budgets from the mean register arrival, while sign-off counts them from a
  reference register whose early and late arrivals bracket the mean, so port slacks differ by up to about 26 ps
  between the two, in opposite directions for inputs and outputs.
* The hold margin left to a top (+4.7 to +6.7 ps) takes flat timing at a top to read 4 to 6 ps worse than the block
  alone. That was not measured on a top of this block.
* Power by class comes from a simulation without cell delays, so glitch power is left out, and it covers one seed
  of the workload's steady-traffic window. The macros' share rests on their typical-only views. The standard-cell
  comparison of the two releases uses the same method on both layouts, so these limits apply to both alike.
* ``make gate-mutants`` holds a gate open or closed at its RTL instantiation, so the gates of a generate loop (the
  packers' lanes, both halves) are held together. A fault in one of them alone is not drawn.
* The gates' activity bounds follow the workload run. A change of the RTL or of the testbench that moves a gate's
  share of clock edges by more than two points needs the bounds measured again.
* The spare flops are on no chain, so scan tests them not at all, and a change that uses one has to stitch it in
  by hand, with hold on the two new links to mend from the cluster's own buffer and inverters.
* The spare check takes a cell's distance to a cluster from cell centres, not from pins, and it recognises a clock
  buffer by its cell name. A spare flop clocked from a scheduled chain of the core tree, rather than from its
  balanced part, would pass it.
* The scan shift run reads every flop that the chain description lists, with a pattern window that no other
  position of the same chain sees, so a swap within a chain is always caught. A swap between two chains is very
  likely but not certain to be caught.
* Release 1.3's bench cannot see when a slot starts, so "the bit takes effect only from the next slot" rests on the
  2,048-cycle rule and on each generation's records matching that generation's own bit. A fault that gave a slot
  the new set when the COMMIT lands in roughly the first 550 cycles of that slot would pass.
* The bench cannot force a COMMIT to be held: it relies on the first transfer taking a few hclk cycles, since the
  specification gives no least time for pending.
* No case holds a codeword that needed a second pass, ended with every check satisfied and is rewrite by bin0
  alone, so "stays rewrite" is shown only with unsat_final above zero. Covering it needs a new case file.
* Our own equivalence run does not decide release 1.3's routed netlist. Against the changed RTL it found no
  relation between the registers within 300 s, nor within 1,800 s with the spare flops renamed after the registers
  they stand for and both synthesis runs' stages as hints; against the changed synthesis netlist, register by
  register with clock gates taken as enables, it was still undecided after 600 s. The routed netlist keeps release
  1.2's synthesis, so neither run's stages lead to it. ``make signoff`` therefore runs ours only on the changed
  synthesis netlist, which passes, and the routed netlist rests on sign-off's equiv check (against that synthesis)
  and rtl check (against the changed RTL), which both pass.
* ``make clock-gating`` leaves the six used spare flops out, because they carry no register name of the RTL. Each
  is a single bit, so none can form a bank of 8 bits.
* ``make change-paths`` times the change's pins in the project's own session, with the block's constraints on
  sign-off's parasitics. Its figures are not sign-off's and can differ from them by a few ps.
* Release 1.3's chains are 1,281 to 1,283 flops long, where release 1.2's were within one flop: the three hclk flops
  can only join the two chains that hold the hclk registers, because the spares hold no lockup latch. A pattern
  takes two more shift cycles.
* With release 1.3's 32 spares used, the eight clusters around the register slave and the grade unit are no longer
  full, and a standard cell can lie 83.21 um from the nearest full cluster.
* On every worst path of run r13 the core_clk root passes an OA222x2 SLVT gate (``_43831_``), which synthesis chose
  for the clock multiplexer wrapper, and hclk's root another (``_45564_``). The plan's Clocks and modes section says
  which cell the multiplexers must be at the next change of the RTL; release 1.3 is metal only and keeps them.
* Of release 1.2's 2,445 hold buffers, 166 lie on no path that functional mode times for hold at the fast corner.
  144 of them sit on paths that shift mode times (worst +25.1 ps there), so they serve scan shift. The other 22
  lie on scan_en's tree to the scan enables of hclk and smp_clk registers: both sign-off modes hold scan_en
  constant, so no sign-off path times them, while the flow's constraints leave scan_en free and repaired its hold
  for the switch between shift and capture. They are kept for that switch, which sign-off does not judge
  (``make hold-classes`` with ``HOLD_SDC`` of each mode and ``HOLD_UNTIMED``, run r15).
