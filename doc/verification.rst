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

All ten runs take about 4 s in Verilator. The sign-off command runs them, with coverage and mutants. On the gated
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
