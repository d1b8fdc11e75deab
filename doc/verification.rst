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

The clocks follow ``+period_ns``, the core period that the sign-off command passes from design.json. Since release
2.0 that is 1.0 ns, so sign-off runs core_clk at 1.0 GHz and smp_clk at 4.0 ns (250 MHz). Without ``+period_ns``
the testbench keeps release 1.4's 1.111 ns. smp_clk runs at four core periods, because the read channel's maximum
rate matches the core's, and hclk stays at 5 ns. Delays placed after a core or sample edge are fractions of that
clock's period, and the watchdogs count core cycles.

The testbench's own comments give the sample rates at 1.111 ns (225 MHz for four core periods, and 200 MHz for a
sample period 5.0/4.444 times as long). Each of them stands for a ratio to four core periods, and the table below
gives them that way.

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - workload
     - sustained traffic with smp_clk at four core periods (250 MHz in sign-off), both halves interleaved beat by
       beat, prints ``FIGURE cycles_per_pair`` (2,048)
   * - offset
     - halves alternating beat by beat with codeword starts 8 and 120 stream beats apart (the leading half 4 and
       60 of its own beats ahead), 2,048 cycles per pair with smp_ready high
   * - resets
     - each reset alone in mid-traffic, an smp_rst_n pulse of 0.45 sample periods (1.8 ns at 250 MHz) just after
       an smp_clk edge, a core reset with smp_clk stopped, and an access in the first cycle after each reset
   * - framing
     - missing and extra starts, missing and early ends, a one-beat codeword, the framing error count
   * - bursts
     - a burst of one pair, an odd count, a lone codeword with the other half silent, a time bound on every record
   * - backpressure
     - rec_ready low for 10,000 core cycles, no record lost, smp_ready falls and recovers
   * - second_pass
     - codewords that need the second pass at a sample period of 5.0/4.444 of the nominal one, then under set 2 two
       codewords that need it, end with every check satisfied and are rewrite by bin0 alone, with
       second_pass_marginal at 0 and at 1
   * - registers
     - every register, error responses, settings committed while codewords are in flight
   * - review
     - the second round of the design review: one codeword after two different predecessors and after idle gives
       one record, and a partial codeword left by a sample-side reset blocks nothing
   * - slow_channel
     - sample clock slightly slower than four core periods (below 250 MHz in sign-off), so each slot starts while
       the previous lane is still flushing, then the phase sweep: a sample period 1 ps short of four core periods,
       so that the sample edge passes every phase of the core clock

The sign-off command runs the twelve runs, with coverage and mutants. In the function run of release 2.0 they took
15.0 s of RTL simulation in Verilator at 1.0 ns (release 1.4: 14.3 s at 1.111 ns). On the gated RTL of release 1.1,
from its first landing in run r09, coverage was 99.7% of lines and 98.4% of branches (release 1.0: 99.7% and
98.6%). The figures of releases 1.4 and 2.0 are given in their sections below.

Mutants
-------

The mutant run of release 1.1 caught 26 of 30 mutants over all modules and 15 of 20 in control logic. The function
runs of release 1.4 and of release 2.0 (level ``vmg_1ghz``), both on 2026-12-21, each caught 26 of 30 and 16 of 20.
Release 2.0's eight survivors are the same eight as release 1.4's, and they all stand in the table below. Release
2.1's function run, within the sign-off of run r22 on the same RTL and the same draw, caught 26 of 30 and 15 of
20: a ninth mutant, in the decoder's sign macro enable, survived there, where release 2.0's run had set it aside
as one that changes only reads that no output uses. The command's documentation says that this analysis may not
finish on a large design, and run r22 ran beside CI. A unit test now answers it. One
mutant of release 2.0's draw fell in the changed RTL (``read_select_q[1]`` of ``ldpc_posterior_store`` stuck at 1),
and the workload run caught it. The sign-off command runs the mutants on the top-level testbench alone, so a
survivor that an own test now catches still counts as a survivor in its figures. Every survivor was studied. Each
one that a test now answers was applied by hand to a copy of the RTL, and that test fails on the copy and passes on
the RTL.

.. list-table::
   :header-rows: 1

   * - mutant
     - effect
     - answered by
   * - ``slot_control``: ``!half_empty[h]`` stuck at 0 in the enable of half 1's empty counter
     - the counter keeps its count while half 1 takes beats, so half 0 starts a lone slot early
     - slot controller unit test: every lone slot must follow 4,096 cycles in which the other half took no beat
       and held no complete codeword (on release 3.2's RTL ``+test=lone`` fails after 1,033 cycles and
       ``+test=burst`` after 2,789)
   * - ``smp_fifo``: ``sampled_write_state == WRITE_HOLD`` stuck at 0 in ``hold_seen`` (release 3.2)
     - the read side never returns to its request state when the write side is reset. Every FIFO reset resets
       both sides, so it shows only when the sample clock stops in the handshake's acknowledge state and a reset
       follows: the read side takes the stale acknowledge again, and once the clock restarts each side waits for
       the other with smp_ready low
     - FIFO unit test ``+test=stale-acknowledge``: smp_ready must rise within 24 sample edges of the restart and
       the waiting codeword must pass whole (the mutant fails all 20 cases, and both sides still wait 5,000 edges
       later)
   * - ``status_cdc``: the acknowledge compare stuck at 1 in ``snapshot_taken``
     - hclk takes the snapshot one cycle after requesting it, without waiting for the acknowledge, so the core can
       be writing it at that edge and GRADED can be torn
     - register slave unit test: the snapshot must hold still for two hclk periods before GRADED takes it (the
       mutant gives 1.8 ns)
   * - ``status_cdc``: ``request_sync != status_acknowledge`` inverted in the snapshot enable
     - the snapshot loads in every core cycle but the acknowledging one, so it changes while hclk takes it, and its
       gate is open almost all the time
     - the same check (0.8 ns), and ``make gate-mutants`` (the gate passes 94.3% of the workload's edges, bound 8%)
   * - ``vmg_clock_mux``: ``scan_mode`` stuck at 0 at the bus clock root (releases 1.4 and 2.0: at the input of the
       root's INVx1, so the AO22 passes hclk as well as scan_clk in scan mode)
     - in scan mode the bus domain also follows hclk, which the shift rules hold low, so it shows only when hclk
       stands high
     - ``make unit``, scan-mode runs: with only scan_clk running, ID reads 0 when the whole select is stuck; with
       the functional clocks standing high (``scan-mode-high``), ID reads 0 on release 1.4's mutant, which the run
       with them low passes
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
   * - ``ldpc_decoder``: ``sign_read`` stuck at 1 in the enable of layer parity 0's sign macro
     - power only: the macro also reads in every cycle that doesn't write it, and the check signs take its data
       only in the cycle after a real read
     - decoder unit test: the two sign macros must see exactly one access per posterior read in each decode (the
       mutant gives 485 against 320 in the first case)
   * - ``grade_unit``: ``!codeword_open`` stuck at 1 in ``idle``
     - equivalent: the term is always 1 whenever the rest of the condition holds
     - none possible

Unit testbenches and own checks
-------------------------------

``make unit`` runs the unit testbenches of the detector (windows 12, 16 and 24), the decoder, the FIFO, the slot
controller, the register slave and the grade unit, each against its own reference data. The slot controller's bench
also checks that every lone slot follows 4,096 cycles in which the other half took no beat at the port and held no
complete codeword, and its lone run idles each half below the time-out before a partial or discarded codeword. The
register slave's bench checks that the status snapshot holds still for at least two hclk periods before GRADED takes
it, since a zero-delay simulation never shows a torn word. A last run holds the whole top in scan mode with only
scan_clk toggling. It reads ID and TAPS and then waits for STATUS.core_ready and smp_ready, so each of the three
clock roots must take scan_clk. ``make fourstate`` checks in four-state simulation that no control output is unknown
after reset. ``make equivalence`` proves the placed netlist equal to the RTL in CI, and ``make signoff`` runs it
again on the synthesis netlist and on the routed, scan-stitched netlist (2,716 points each, in 14 and 15 s, in run
r10), and ``make scan-shift`` shifts patterns through every scan chain of a layout's netlist. Each of these was seen
to fail on a deliberately broken input.

Clock gates
-----------

Release 1.1 puts 118 clock gates in front of the enabled register banks. The top-level testbench stays as locked,
so the checks of the gates stand beside it:

* The decoder's unit testbench counts the pulses of each stage clock in every decode against the counts that the
  ports and the read and write streams give, and fails if a stage clock pulses while the decoder idles. Copies with
  a stage gate held open, one with its enable widened, one held closed and one on the wrong valid each failed it.
  The other units' testbenches compare their outputs with reference data, gates in place.
* ``make gate-mutants`` holds each of the RTL's 45 register-bank gate instantiations (118 gates once the generate
  loops are unrolled) and, from release 3.1, the wrappers' 5 macro gate instantiations (25 gates) open and then
  closed, one at a time, and runs every test of the top-level testbench on the copy. A mutant
  is caught when a run fails, or when a gate passes more of the workload's clock edges than its bound in
  ``tests/gating/activity.txt``, about two points above the share measured on the RTL. The bound is needed because a
  gate held open changes no output where its bank's extra loads are never read: before it, 25 of the 45 held-open
  mutants survived the testbench. With it, all 90 are caught, and 93 with the three hand-written mutants. From
  release 3.1 the run also draws the macro gates' 10 mutants. A macro gate held open changes no output either,
  since the macro's own enable still acts, so its bound catches it, and all 103 are caught. The bounds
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
handoff`` runs, and ``make bench-period``, which CI runs.
Each was seen to fail once on a deliberately broken input.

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
     - core_clk insertion within 350 ps and skew within 80 ps outside the scheduled groups, slow and fast corners,
       and every clock gate's clock pin within 70 ps at the slow corner. Sign-off's clock slew check covers only the
       registers' clock pins, and the clock scripts keep 70 ps at the slow corner as a stand-in for its 60 ps at
       the typical corner. From release 3.1 every macro clock pin is held to the same 70 ps, and the core root
       net's load to release 3.0's 17.40 fF
     - the tree without the schedule (390 ps insertion), 50 registers moved onto the root net (247 ps skew), and a
       placed database with the leaf driver of the detector's gate swapped to BUFx2 (212.1 ps); a database after
       the tree with a sample buffer's macro gate swapped to ICGx1 (353.5 ps at the macro pin), and release 2.1's
       layout (root net 17.79 fF)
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
     - every hold buffer sorted into one class of path, with area and worst fast-corner hold slack per class. The
       buffers that mode func leaves untimed are split into those timed in shift, those timed in capture and those
       timed in no sign-off mode, each with its reason, and a buffer that fits no group fails the check. Every
       buffer on scan_en's tree must be timed in capture
     - a database with one hold buffer's output left open (8 buffers fit no class), a database from before hold
       repair, parasitics of another layout, a missing shift-mode SDC, a layout with a buffer driven from an
       unconstrained input, and shift's constraints given as capture's (scan_en's tree untimed)
   * - ``make stage-slack``
     - the worst setup and hold slack that each stage of the layout left (placed, tree, tree repaired, global route,
       routed, ECO), read from the stages' logs. Every stage must report, and the ECO must leave setup at least
       ``ECO_SETUP_MARGIN`` (10 ps) and hold at least ``HOLD_SLACK_MARGIN`` (15 ps)
     - the setup floor raised to 90 ps on a layout that left 86.8 ps, and a table without the ECO row
   * - ``scripts/report_mode_paths.tcl`` (``make mode-paths``)
     - every path end (an input of a register, clock gate, latch or macro, an output, or an input that starts a
       timed path) that a sign-off mode times is timed by the flow's constraints too, and the reverse; every end
       that one mode alone times, or the flow alone, has a reason in ``scripts/mode_paths_reasons.txt``, ports by
       name; no reason is stale
     - the flow's list without the scan enables (10,255 ends timed by capture alone, and two stale reasons), and
       the first run with no reasons written
   * - ``scripts/compare_masks.py`` (``make mask-compare``)
     - every layer of two GDS files equal by XOR of the flattened top cells, and the two DEF files equal from their
       DESIGN line on
     - release 2.0's layout against a working layout of the same RTL (22 layers and the DEF differ)
   * - ``scripts/report_clock_gates.tcl``
     - every register bank's clock gate within 10 um of the bounding box of the registers it drives, every macro
       clock gate within 40 um of its macro's clock pin (from release 3.1; the rows along a macro's edge are cut out
       of the pin channels, so a gate can stand along the whole edge), and every gate's enable met at the slow
       corner (setup) and the fast corner (hold) on extracted wires
     - a placed database with one gate moved 48 um from its registers; the macro gates' first limit of 22 um, on
       run r28's layout at ``vmg_1ghz`` (a sample buffer's gate 28.2 um from its pin)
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
   * - ``tests/scan/scan_chains.py`` (the test setup rows)
     - the ports that shift and capture hold by case analysis are held alike in both, scan_en is held at 1 in
       shift and free in capture, and both define the same one clock
     - a capture SDC that holds the resets at 0
   * - ``flow/check_handoff_constraints.tcl``
     - each hand-off constraint file, read with the hand-off netlist and SPEF in a plain timer, leaves nothing
       unconstrained and gives no negative slack; its worst slacks are printed beside sign-off's, and it times the
       reset paths that the exit test compares. In capture it also gives scan_en's worst setup and hold at both
       edges, into the scan enables and the clock-gate test enables, and fails if any of the eight is missing
     - a file with the input delay of rec_ready removed, and shift's constraints checked as capture's (scan_en
       untimed)
   * - ``make exit-test``
     - the hand-off LEF matches the die, the pin order, the layers and the model's pins; the timing model in a
       small top meets every neighbour's budget on every port, and every reset arc of the model lies within 10 ps
       of flat timing of the hand-off netlist, in the three modes at three corners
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
   * - ``scripts/check_spares.tcl`` with ``SPARE_USED``
     - each listed spare connected (no input left on the tie net, an output in use), what is left by kind and
       cluster, the reach to full clusters as a figure, and for each kind the reach to its nearest free spare
     - a list that names an unused NAND2
   * - ``flow/compare_lef.py``
     - the hand-off abstract has release 1.4's outline, every pin its direction, use and shapes, and the same
       obstructed layers (``flow/release_1_4_pins.json``, written once from release 1.4's abstract, whose outline
       and pins equal release 1.3's). From release 3.1 the abstract of level ``vmg_compact`` is also held to
       release 3.0's in the same way (``flow/release_3_0_pins.json``, written once from release 3.0's abstract at
       75e1c4a)
     - the abstract with hwdata[31] moved by 40 nm; against release 3.0's table, level ``vmg_1ghz``'s abstract
       (size) and run r30's compact abstract with smp_data[5] moved 40 nm, which the outline check alone passed
   * - ``flow/check_liberty_pins.py``
     - the timing model of each corner has hwdata[31]'s setup and hold checks and hrdata[31]'s arc against hclk
     - release 1.2's model
   * - ``scripts/check_clock_roots.py`` (``make clock-roots``)
     - each clock port reaches its own root's AO22x2 in LVT through buffers alone, scan_clk reaches the three
       roots' B1 pins, each select and its complement come from scan_mode and the root's INVx1, and no register or
       macro clock pin comes before a root
     - ``make clock-roots-fault``: the block synthesized with a behavioural multiplexer, and a netlist with one
       sign macro clocked from core_clk through a buffer; also release 1.3's final netlist (36 faults)
   * - ``scripts/report_hold_classes.tcl`` with its limit
     - hold-buffer area at most 157.8 um2
     - the limit set to 100 um2 on release 1.4's layout (145.6 um2)
   * - ``scripts/report_power_classes.tcl`` with its limit
     - standard-cell power at most 19.3 mW (release 1.4's 16.874 mW scaled to 1.0 GHz, plus 3%), with at least 99%
       of the driven nets annotated
     - the limit set to 16.0 mW on release 1.4's layout (16.874 mW), and a missing SPEF
   * - ``scripts/report_power_classes.tcl`` with its macro limit
     - the 17 macros' power on the workload at most 25.0 mW (``POWER_MACRO_LIMIT``, the plan's section Release
       3.1), with the figure split by group and the two-port macros' dynamic power split between their sides by
       their clock rates
     - run r26's layout of release 3.0, ungated (70.401 mW)
   * - ``scripts/check_macro_clocks.py`` (``make macro-clocks``)
     - in the routed netlist, every macro clock pin reached from its clock root through its own wrapper's gate and
       no other, the gate's enable and the macro's enable from the same driver (traced through buffers and
       inverters, inversions counted), and the pins that ``scripts/macro_clock_exceptions.txt`` lists as free
       (the FIFO's write clock) reached through no gate; on the netlist's workload run that ``make power-classes``
       makes, every pin's edges and accesses counted by a monitor bound into the macro models, with no access
       without an edge and no edge without an access beyond the listed allowances (none). All 26 pins must
       report, and the run must end in BENCH PASS
     - release 3.0's routed netlist (25 pins without a gate); copies with a pin rewired ahead of its gate, a gate
       held open (18,432 edges without an access) and a gate held shut (3,072 accesses without an edge); a log
       with a pin missing, with an unparsable line and without BENCH PASS; missing files
   * - ``make macro-clock-count``
     - the enabled edges of every macro clock pin per slot on the RTL's workload run, for the plan's table; it
       fails like the check above on a missing pin, an unparsable line, a failed run or a time-out
     - the same parser as ``make macro-clocks``, seen to fail on the inputs above
   * - ``make bench-period``
     - every run of design.json passes on the RTL at each core period of ``BENCH_PERIODS`` (1.0 and 1.111 ns), and
       the workload gives 2,048 cycles a pair at each
     - the expected figure set to 2,047, and a design file that names an unknown test

Release 1.3
-----------

Release 1.3 kept the testbench, the RTL and the model as released, so release 1.2's level was verified exactly as
before. Its changes to them were patches in ``eco/`` that make applied to a copy in ``build/eco1/src``, and the
level ``vmg_eco1`` ran the patched bench (commit 2478b35). Release 1.4 applies the patches to the sources, and the
runs below are part of its bench. The patched model grades with the new bit, and its self-tests gain one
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
marginal_resets, while the other eight pass. ``make eco1-bench-base`` at commit 2478b35 repeated this on the final
netlists of both releases, built with the kit's cells from Liberty: every run it made passed on release 1.3's
netlist, and on release 1.2's the offset run passed while the runs that test the bit failed.

Sign-off ran the patched bench on the changed RTL, on the netlist synthesized from it and on the change's final
netlist (its gate-level check). Its equivalence check proved the change's final netlist equal to that synthesis, and
its RTL check proved it equal to the changed RTL. Our own equivalence run never decided release 1.3's routed
netlist, which kept release 1.2's synthesis with the spare cells in it (budget exhausted after 300 and 1,800 s
against the changed RTL, and after 600 s against the changed synthesis netlist). Release 1.4's routed netlist is
decided again.

Release 1.4
-----------

Release 1.4 changes the testbench, its cases and the case generator in place, without patches.

Core period
~~~~~~~~~~~

The runs that change the sample rate give their periods as ratios of the nominal four core periods: framing and
second_pass run at 5.0/4.444 of it, and slow_channel at 4.46, 4.48 and 4.52 over 4.444. In release 1.4 design.json
kept 1.111 and 4.444 ns, so the sign-off command ran the bench as before. ``make bench-period`` built the bench on
the RTL and ran every run of design.json at ``+period_ns=1.0`` (``BENCH_PERIOD`` set another period,
``BENCH_PERIOD_DIR`` the folder). A run passes on exit status 0 and the line ``BENCH PASS``, and the workload run
must also print ``FIGURE cycles_per_pair 2048``. The target was seen to fail with ``BENCH_PERIOD_FIGURE`` set to
2047 and with a design file that names an unknown test.

.. list-table::
   :header-rows: 1

   * - ``+period_ns``
     - runs passed
     - workload
     - phase sweep of slow_channel
   * - 1.0
     - 12 of 12
     - 2,048 cycles a pair
     - sample period 3.999 ns, 2,048 cycles a pair, one beat held at smp_ready low
   * - 1.111
     - 12 of 12
     - 2,048 cycles a pair
     - sample period 4.443 ns, 2,048 cycles a pair, one beat held at smp_ready low

New tests
~~~~~~~~~

* The ``rewrite`` case holds two strong codewords that need the second pass under set 2, end with every check
  satisfied and are rewrite only because bin0 exceeds set 2's rewrite threshold of 0. The second_pass run grades
  them with second_pass_marginal at 0 and at 1, and checks their records field by field as well as against the
  model, because both their bins and their second pass would otherwise make them marginal.
* held_commit_slots, at the end of second_pass_marginal, holds a COMMIT by force. Records are held, so pairs 0 and
  1 fill both posterior sets and the slots of pairs 2 and 3 wait. With core_clk stopped, a COMMIT of the bit A
  stays pending and a COMMIT of the bit B written after it is held. hclk then stops while the core runs and takes
  A, and pair 0's records are taken, which frees a set. Pair 2's slot starts with A, B lands 28 core cycles into
  that slot (read at 1.111 ns from a probe on the slot start in a copy of the bench), and pair 3's slot starts
  with B. Each pair must carry exactly its generation and grade by its bit, both with A at 1 and with A at 0.
* The phase sweep ends slow_channel. The sample period is four core periods less 1 ps, so the sample edge slides 1 ps
  a beat against the core edge, and the 32 workload codewords pass through every phase of the core clock about 15
  times. A probe in a copy of the bench found every 10 ps step of the core period hit about 80 times at both periods.
  The halves alternate beat by beat with their starts 120 beats apart, so the leading half runs 60 of its own beats
  ahead, the most at which the specification still gives one pair every 2,048 cycles, and the rings run fuller than
  elsewhere and the lagging half ends with 120 beats back to back. The channel is then faster than four core periods
  (above 225 MHz at 1.111 ns), where the specification lets smp_ready fall but loses nothing. The run therefore checks
  every record and exactly 2,048 cycles a pair over pairs 3 to 14, and does not require smp_ready to stay high.

Each test was checked against a fault written by hand into a copy of the RTL outside the repository. The bench as
committed before these changes (release 1.3's) and the new one both ran all twelve runs on each copy at 1.111 ns.

.. list-table::
   :header-rows: 1

   * - fault
     - release 1.3's bench
     - release 1.4's bench
   * - ``grade_unit``: bin0 above the rewrite threshold ignored after a second pass
     - every run passes
     - second_pass fails: both codewords of the rewrite case graded marginal, with the bit at 0 and at 1
   * - ``settings_cdc``: a COMMIT written during a transfer takes the bit of the earlier COMMIT
     - second_pass_marginal and marginal_resets fail
     - the same runs fail, and held_commit_slots fails on pair 3 in both directions
   * - ``slot_control``: a slot's copy of the settings also loads in the slot's first 64 steps
     - every run passes
     - second_pass_marginal fails: held_commit_slots finds pair 2 graded by B's generation, in both directions
   * - the same in the first 512 steps
     - resets fails on one record
     - resets and second_pass_marginal fail

Clock roots
~~~~~~~~~~~

``make clock-roots`` reads a netlist with the kit's and the macros' views and follows each clock port through
buffers to its first cell. That must be its own root's AO22x2 in LVT at the functional input, scan_clk must reach
the three roots' B1 pins and nothing else, and the select and its complement must come from scan_mode and the root's
INVx1. A master that no view holds fails the check, and so does any register or macro pin reached before a root.
``make signoff`` runs it on the final netlist, where it passed (run r17). ``make clock-roots-fault`` runs it on two
faulty netlists, each of which must fail: the block synthesized with a behavioural multiplexer in place of
``vmg_clock_mux`` (synthesis chose OA222x2 in RVT for each root), and a copy of the synthesis netlist with one sign
macro clocked from core_clk through a buffer. Release 1.3's final netlist fails the check with 36 faults: its three
roots are OA222x2 in SLVT, which synthesis chose and repair resized, and 24 macro clock pins (the eight posterior
macros' two clocks, the four sample buffers and the four decoder macros) take core_clk through buffers alone, so in
shift mode they kept core_clk, held low, where they should take scan_clk. The skew chains of the scheduled groups
started on the port buffer's output in releases 1.2 and 1.3, and start behind the root multiplexer in release 1.4.

Figures
~~~~~~~

The function run of release 1.4, 2026-12-21 (the sign-off command with lock, design, bench, coverage and mutants),
passed every check. The twelve runs took 14.3 s of RTL simulation, and the workload gave 2,048 cycles a pair.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - lines covered
     - 99.75%
     - 99.75% (795 of 797)
   * - branches covered
     - 98.41%
     - 98.72% (309 of 313)
   * - mutants caught, all modules
     - 26 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 16 of 20
     - 16 of 20

The lines and branches left are the FIFO handshake's returns to its hold and request states (``smp_fifo`` lines 92,
233, 234 and 237), and the scan_mode arm of the reset synchronizer, which a functional run never selects. The
handshake's returns would need one side of the FIFO reset while the other runs, but core_rst_n and smp_rst_n each
reset the FIFO as a whole.

Release 2.0
-----------

Release 2.0 is the 1.0 GHz grade of the block, signed off at level ``vmg_1ghz`` (``signoff/vmg_1ghz.toml``). Its
function and its testbench are release 1.4's, and the testbench is unchanged since commit 23420d5, from which
release 1.4 still builds at level ``vmg``. design.json now gives core_clk 1.0 ns and smp_clk 4.0 ns, so the sign-off
command runs the bench at 1.0 ns with the sample clock at 250 MHz. The one RTL change is in
``rtl/ldpc_posterior_store.sv``, where the posterior set select has four copies, one for each macro pair.

Core periods
~~~~~~~~~~~~

``make bench-period`` now runs every run of design.json on the RTL at each period of ``BENCH_PERIODS``, so the
bench covers both grades on the same RTL. On release 2.0's RTL, with the four select copies, every run passed at
both periods.

.. list-table::
   :header-rows: 1

   * - ``+period_ns``
     - runs passed
     - workload
   * - 1.0
     - 12 of 12
     - 2,048 cycles a pair
   * - 1.111
     - 12 of 12
     - 2,048 cycles a pair

Changed RTL
~~~~~~~~~~~

Each copy of the set select steers the 64 bits of one macro pair, so a fault in one copy shows only on that pair's
lanes. One mutant of the function run's draw fell there (``read_select_q[1]`` stuck at 1), and the workload run
caught it. ``make unit-sova unit-ldpc`` passed on the release's RTL.

A change of the ACS was written and left out of the release. It registers the metric difference before its
magnitude and saturation, which puts the detector's latency at WINDOW + 9. It passed the detector's unit tests at
windows 12, 16 and 24 and all twelve bench runs at 1.0 ns. The plan's section Release 2.0 gives the reason it was
not kept.

Own checks
~~~~~~~~~~

Three of the own checks were extended for the grade and one is new. Each was seen to fail on a broken input, as the
table in section Own sign-off scripts gives.

* ``make hold-classes`` also times the layout in shift mode and under the flow's constraints, and splits the hold
  buffers that mode func leaves untimed into those timed in shift mode, those on scan_en's tree and those on no
  timed path. Of the 2,411 hold buffers of release 1.4's layout, 295 are untimed in mode func (run r17). They are 293
  on crossings whose hold mode func cuts and shift mode times (worst +30.0 ps), 2 on scan_en's tree and none on no
  timed path. Of release 2.0's 2,400 (run r21), 227 are untimed in mode func: 224 timed in shift mode (worst
  +32.4 ps), 3 on scan_en's tree and none on no timed path.
* ``make stage-slack`` tabulates the worst setup and hold slack that each layout stage left, and holds the ECO's to
  its margins. ``make signoff`` runs it, and in run r21 the ECO left +47.2 ps of setup and +17.7 ps of hold.
* ``make clock-tree`` holds every clock gate's clock pin within 70 ps at the slow corner (39.5 ps in run r21).
* ``make bench-period`` runs both core periods (above).

The flow's constraints now cut scan_en's paths to the functional clocks, so the flow times scan_en against scan_clk
only. The sign-off modes hold scan_en constant as before, so this changes the flow alone.

Figures
~~~~~~~

The function run of release 2.0, 2026-12-21 (``make bench``, the sign-off command with lock, design, bench,
coverage and mutants at level ``vmg_1ghz``), passed all five groups.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 2.0
   * - core period of the bench
     - 1.111 ns
     - 1.0 ns
   * - RTL simulation, twelve runs
     - 14.3 s
     - 15.0 s
   * - workload
     - 2,048 cycles a pair
     - 2,048 cycles a pair
   * - lines covered
     - 99.75% (795 of 797)
     - 99.75%
   * - branches covered
     - 98.72% (309 of 313)
     - 98.72%
   * - mutants caught, all modules
     - 26 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 16 of 20
     - 16 of 20

Release 2.1
-----------

Release 2.1 signs off release 2.0's layout in a third mode, stuck-at capture. The RTL, the testbench and the layout
are release 2.0's, so the function run, coverage and mutants of release 2.0 stand, and the sign-off command ran
them again in run r22. What is new is timing in capture and the checks around it.

* Sign-off times capture at every corner (``constraints/vmg_capture.sdc``). The mode holds scan_mode high, the
  functional clocks low and the resets released, and leaves scan_en free against scan_clk.
* ``make mode-paths`` compares the path ends that the flow's constraints and the three modes time. On release 2.0's
  layout capture times exactly what shift does, plus scan_en into 10,255 scan enables and 118 gate test enables
  at both edges; func alone times the two asynchronous resets; and the flow and sign-off time the same ends.
* ``make hold-classes`` times the hold buffers in capture too. The 3 buffers on scan_en's tree, which no mode
  timed before, are timed in capture (+34.2 ps at FF), and none is left in no sign-off mode.
* ``make handoff`` writes capture's views and runs the exit test in all three modes, and its constraints check
  gives scan_en's worst slack at both edges. The scan chain description gains the test setup, read from the
  constraints of shift and capture, and the flops on no chain.
* ``make mask-compare`` compares the release's final layout with release 2.0's, by a layer XOR of the GDS and the
  DEF.

Nothing simulates capture. The scan shift run loads and unloads the chains with scan_en high, and the bench runs the
RTL in mode func. No run loads a pattern, pulses a capture edge with scan_en low and checks what each flop took, and
no run leaves test mode and checks that a reset follows.

Release 3.0
-----------

Release 3.0 is the same RTL and testbench in a new outline, level ``vmg_compact``. The sign-off command ran the
function checks, coverage and mutants again at that level (runs r24 and r25), and CI runs them once for both
levels. What is new is in the layout and its checks.

* The floorplan check holds each level to its own outline: 1.6:1 at 53% starting utilization and at most 65% after
  placement for ``vmg_1ghz``, 1.355:1 at 62.4% and at most 72% for ``vmg_compact``. The rest of it (macro
  orientation, pin band, channel clearance, pins, layers, scan) is the same at both levels. Run with level
  ``vmg_1ghz``'s settings and targets on run r24's final DEF, it failed at the outline, since the die differs from
  that level's. The utilization figures take the core from the level's settings, not from the DEF, so a wrong core
  is caught by the outline line alone.
* ``make handoff LEVEL=vmg_compact`` holds the abstract to release 2.1's pins on the new outline
  (``flow/compare_lef.py --outline``). It failed on release 2.1's own abstract given the compact size, and on a copy
  of that abstract with two pins swapped.
* ``make floorplan-trial`` reports a trial's setup by class of path, the macro groups' bus wire length and the global
  route's overflow, before and after the repair at that stage. It fails when the route's log has no congestion
  table or its total line can't be read.
* ``make mask-compare`` compares level ``vmg_1ghz`` built at this release's commit with release 2.1's layout.

The 1.0 GHz grade's checks that hold for a level (scan shift, four-state, clock tree and schedule, clock gating and
roots, spares, power classes, hold classes, mode paths, stage slack and equivalence) run unchanged at
``vmg_compact`` as part of ``make signoff LEVEL=vmg_compact``.

Release 3.1
-----------

Release 3.1 gates the SRAM macros' clock pins in the RTL's wrappers (``vmg_ram_sp256x64``, ``vmg_ram_sp64x256``,
``vmg_ram_sp256x32`` and ``vmg_ram_tp128x64``), each gate enabled by its macro's own enable and with scan_en as its
test enable. The testbench, its cases and the model are release 1.4's, unchanged. What was run on it:

* The testbench on the gated RTL: every run passed at 1.0 and 1.111 ns, and the workload gave
  ``FIGURE cycles_per_pair 2048`` at both (``make bench-period``, in CI). The sign-off command ran the function
  checks, coverage and mutants on the gated RTL and netlists at both levels (runs r28 to r31): 99.75% of lines
  and 98.72% of branches, 26 of 30 mutants and 16 of 20 control mutants (bars 85% and 70%), as in release 3.0.
* ``make gate-mutants`` holds each macro gate instantiation open and closed like the register banks' gates (section
  Clock gates above): 103 of 103 caught. Each macro gate's bound lies about two points over its share of the
  workload's clock edges on the gated RTL (sample buffers 13%, FIFO read 25%, differences 40%, signs 22%, posterior
  read 22% and write 23%).
* ``make macro-clock-count`` counted the enabled edges of each pin on the RTL's workload run for the plan's table
  (section Release 3.1 of the plan).
* ``make macro-clocks`` runs in ``make signoff`` on each level's routed netlist, on the workload run that ``make
  power-classes`` makes: all 26 pins reached as required, and every pin clocked in exactly its accesses (the FIFO's
  write clock free on the sample clock, as listed).
* ``make power-classes`` holds the macros to 25.0 mW and the standard cells to 19.3 mW on that run: 17.737 and
  18.484 mW at ``vmg_1ghz``, 17.702 and 18.738 mW at ``vmg_compact`` (run r28; runs r29 to r31 gave the same).
* ``make equivalence`` proves the gated synthesis netlist and each level's routed netlist equal to the RTL in
  functional mode, in ``make signoff``; the sign-off command's own equivalence check passed at both levels.
* ``make clock-tree`` holds every macro clock pin to 70 ps at SS, and ``make clock-gates`` gives each macro gate's
  distance to its pin and its enable slack: at least 192.4 ps of setup at ``vmg_1ghz`` and 181.1 ps at
  ``vmg_compact`` (run r28).
* ``make scan-shift`` shifts every chain of both levels' final netlists; scan_en holds the macro gates open, as it
  holds the others.

No simulation clocks a macro through a gate with delays: the power run is a netlist simulation without cell
delays, so ``make macro-clocks`` counts edges in order, not their widths. The sign-off command's gate-level
simulation runs the netlists with the gates in place at both levels.

Power-up runs
-------------

``make powerup`` runs the top-level testbench's twelve runs on the RTL from eight random power-up states, those
that seeds 2 to 9 draw: before time 0 the simulator gives every register, every macro word and every variable of
the testbench a random value. The runs at each core period (``make bench-period``) start from seed 1's state. A
monitor bound into the slot controller (``tests/powerup/vmg_powerup_monitor.sv``) prints each run's power-up state:
whether a slot ran, or was starting, at some core clock edge before reset ended, and the step counter's value at
power-up.

The slot schedule's step counter is clocked only while a slot runs or reset is on, so its reset acts through its
clock gate, and a fault that lets only a running slot open that gate during reset shows only after a power-up in
which no slot runs. Seed 1's state has slot_active high, so a slot is running when reset comes. The power-up runs
pass only if every run passes and the seeds include both kinds of power-up, the idle one with the counter off zero.
Seeds 8 and 9 power up idle with the counter at 400 and 605, and seeds 2 to 7 with a slot running. On commit
1f151a1 all 96 runs passed, in 66 s on 4 jobs (run r39).

The runs were seen to fail three ways. On a copy of the RTL whose step counter gate enable reads ``!rst_n && slot_start
|| slot_active`` in place of ``!rst_n || slot_start || slot_active``, 24 of the 96 runs fail, every run of seeds 8 and
9, at vmg_top's ports: the first slot keeps the counter's power-up value, and the scoreboard reports a record mismatch
for codeword 1 in eleven runs and no record in time for it in the bursts run. The same copy passes ``make -j4 unit``,
``make fourstate``, ``make bench-period`` (seed 1's state, at both core periods), ``make gate-mutants`` and the sign-off
command's function checks (design, coverage, bench and mutants at level ``vmg_1ghz``). With seed 2 alone the power-up
runs fail on the rule that both kinds of power-up must occur, and on a testbench built without the monitor every run
fails for its missing POWERUP line. ``make fourstate`` sends no traffic, so no slot runs in it.

Release 3.2
-----------

Release 3.2 changes three points of the sample side: the FIFO's read side takes a write state only when two
successive samples agree, a partial codeword whose beats have stopped no longer holds back the other half's lone
slot, and a beat with smp_sof and smp_eof while its half has a codeword in progress counts two framing errors. The
top-level testbench, its cases and the model are unchanged. Four unit runs were added, each seen to fail on
release 3.1's RTL or on a mutant of release 3.2's:

* ``fifo-reset-skew`` gives the handshake's crossings delays in the bench (the write state's bit 1 0.25 ns, bit 0
  0.95 ns, the request 0.9 ns). After each reset alone with the sample clock stopped, it restarts the clock with a
  codeword's first beat waiting, at 20 phases of a 1.0 GHz core clock against 250 MHz. Every beat taken must leave
  its ring, and smp_ready must stay low while a reset is low and must not fall again while the rings are empty.
  Release 3.1's RTL loses the first beat in 14 of the 20 restarts. Without the delays (a scratch copy of the bench)
  release 3.1's RTL loses no beat, and the run stops on its own guard that no skewed state was ever sampled.
* ``fifo-stale-acknowledge`` stops the sample clock while the write side acknowledges, pulses each reset alone and
  restarts the clock. smp_ready must rise within 24 sample edges and the waiting codeword must pass whole. It
  answers the new mutant in the table above.
* ``slot-stalled-partial``: one half stops after 31 beats of a codeword while the other sends a whole one, beat by
  beat with it or after it, each half in turn. The whole codeword must be graded within 6,400 cycles (the
  time-out, a slot and 256 cycles) of the later last beat. Release 3.2 grades it after 5,168 to 5,289 cycles, and
  release 3.1's RTL not at all.
* ``slot-double-framing``: a start, then 0, 100 or 254 beats and a beat with smp_sof and smp_eof must add two
  framing errors, on either half and beside the other half's traffic, and the same beat with no codeword in
  progress one. From 252 the count must read 254, 255 and 255. Release 3.1's RTL adds one each time.

The lone run's first case paused half 1 for 6,000 cycles in mid-codeword and required half 0 to wait for the pair,
which the new rule no longer asks. It now pauses for 2,000 cycles, below the time-out, and the bench's lone-slot
check counts the other half's quiet time at the port. The lone-slot counters now run whenever their half holds no
beat in its ring and no complete codeword, so their gates pass 7.4 and 7.6% of the workload's clock edges. Their
bound in ``make gate-mutants`` rose from 5 to 10%, and the run catches 103 of 103 mutants, the gates held open among
them.

The sign-off command's function checks ran on release 3.2's RTL at both levels (run r32): every testbench run
passed, with 99.75% of lines and 98.41% of branches, 26 of 30 mutants and 15 of 20 control mutants (bars 85% and
70%). Of the nine survivors, eight are in the table above from earlier releases, and one lies in the new handshake
logic. The sign-off timer holds the write state's two bits to their 500 ps bound with 277.8 and 292.4 ps of slack
at SS at ``vmg_1ghz`` (run r32).

Release 3.3
-----------

Release 3.3 changes one point of the sample side: a ring of the sample FIFO shows occupied only while the FIFO
runs, so a FIFO reset no longer leaves the read side taking the write side's old pointer as words in the ring. The
top-level testbench, its cases and the model are unchanged. One unit run was added, seen to fail on release 3.2's
RTL:

* ``slot-stopped-reset``: half 1 sends 31 beats of a codeword, left partial or cut short by smp_eof on the last,
  beat by beat with a whole codeword of half 0, and smp_rst_n is then pulsed for 20 ns: twice 1 us after smp_clk
  stops two edges after half 0's last beat (half 1 partial, then cut short), and three times with smp_clk running,
  1,870, 2,250 and 2,621 core cycles after half 1's last beat. Half 0's lone slot must start within 4,110 cycles of
  half 1's last beat (4,096 cycles, one sample period of four core cycles, and 10 cycles), every codeword sent
  whole must be graded, and the cut-short codeword must add one framing error. Release 3.3 starts the slot 4,105
  cycles after the last beat in all five cases. On release 3.2's RTL the run fails with 5 errors: with smp_clk
  stopped no slot starts until the bench runs smp_clk again (8,212 cycles), and with it running the slot starts
  5,970, 6,350 and 6,722 cycles after the last beat, 4,096 cycles after each reset.

``make -j4 unit`` passes 19 of 19 runs on release 3.3's RTL.

The sign-off command's function checks ran on release 3.3's RTL at both levels (run r37): every testbench run
passed, with 99.75% of lines and 98.41% of branches, 26 of 30 mutants and 15 of 20 control mutants (bars 85% and
70%). All nine survivors are in the table above. Hold at FF is +16.1 ps at ``vmg_1ghz`` and +15.5 ps at
``vmg_compact`` (run r37), against +17.4 and +17.9 ps in release 3.2, since the ECO now adds hold buffers only where
an end misses its margin.

Known weaknesses
----------------

* Release 2.1's hand-off fails its exit test at level ``vmg_1ghz`` in mode func at the slow corner on one reset
  arc (run r21): the timing model gives hresetn's setup check against hclk 10.3 ps more pessimistically than flat
  timing, against the test's 10 ps. The worst end is the enable of the settings commit's clock gate, near hclk's
  root. Three attempts in run r20 left it at 10.3 or 10.4 ps, and it stays open for release 2.1. Release 3.1's
  layouts put the two within 1.0 ps at ``vmg_1ghz`` and 1.2 ps at ``vmg_compact`` (runs r28 to r31), and release
  3.0's within 0.5 ps (run r24). The layout moved the arc; no change aimed at it.
* At release 3.0 (level ``vmg_compact``) core_clk's insertion delay is 349.7 ps at SS, 0.3 ps inside the 350 ps
  limit, and the worst setup path (+23.0 ps) runs from the difference macros' read data, whose channel mouth is
  narrower than in release 2.1 (run r24). Release 3.1's layout of the level has 335.2 ps and +121.5 ps.
* ``make gate-mutants`` holds a macro gate at its wrapper's instantiation, so every macro of that wrapper is held
  together: the two-port wrapper's read gate serves the FIFO's read clock and the eight posterior read clocks in
  one mutant. A fault in one macro's gate alone is drawn by no mutant; ``make macro-clocks`` would see it on the
  netlist, pin by pin.
* ``make macro-clocks`` counts the edges of one workload run (one seed, 13 second passes in 24 codewords). The
  bound with a second pass on every codeword is derived, not simulated.
* The macro power figures, and the saving, rest on the macros' typical-only views, which charge a disabled edge
  as much as an enabled one. A compiled SRAM that gates its own clock saves less from the gates.
* The sample FIFO's handshake is safe against the mixed code of its one two-bit step only while the two bits
  arrive less than about a core period apart, which the 500 ps bound gives. Only the timer checks that bound.
  ``fifo-reset-skew`` simulates 0.7 ns of skew, and no simulation shows a synchronizer resolving late.
* The framing count's step of two is checked at the ingest unit's output by the unit bench. The top-level bench's
  framing run sends no beat with smp_sof and smp_eof while a codeword is in progress, so GRADED's step of two is
  not checked at the ports.
* ``slot-stopped-reset`` runs at one clock ratio (a 900 MHz core clock, the sample clock at a quarter of it), with
  the bench's sample clock stopped low, and checks the slot's start, not the record at the ports: the rule's
  bound of 3,300 cycles from a slot's start to its records is not checked by this run. Its bound of 4,110 cycles
  leaves 5 cycles over the 4,105 measured.
* ``slot-stalled-partial`` has no slot running when the stall begins. Where the stalled half's last beat is the
  later one, the codeword is graded about 210 cycles inside the run's bound of 6,400 cycles.
* The hand-off's views time the inputs of a gate that carry one signal one at a time, as flat timing in OpenSTA
  does. The router's timer takes them as switching together, and on release 3.2's ``vmg_1ghz`` layout it reads
  the AO32x1 on hresetn's path to the settings commit's clock gate 10.8 ps slower at SS. Neither the views nor
  flat timing count that.

* The power-up runs draw eight power-up states, and only the slot controller's step counter has a rule that the
  states must reach. Any other register whose reset acts through a clock gate is exercised only in the states that
  the seeds happen to draw. A change of the RTL or of the simulator may change what a seed draws; the rule then
  fails and the seeds have to be chosen again.
* The power-up runs are two-state: every bit starts at 0 or 1, never unknown, and the four-state check runs no
  traffic.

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
  above about 600 MHz. It holds at 1.0 GHz, and at release 1.4's 900 MHz.
* The ingest's guard against two beats of one half arriving less than four core cycles apart has no margin at
  exactly 250 MHz against 1.0 GHz, as it had none at 225 MHz against 900 MHz in release 1.4. The synchronizer's
  timing keeps it safe in simulation. The phase sweep runs the channel 1 ps a beat faster through every phase, with
  120 beats of one half back to back, and loses nothing, but a simulation without delays only orders edges that
  coincide and never shows a synchronizer resolving late.
* The phase sweep does not check that smp_ready stays high, because its channel runs faster than four core periods
  (above 250 MHz in sign-off), where the specification lets smp_ready fall. In release 1.4 it saw one beat held in
  each sweep.
* ``make bench-period`` runs the RTL only. The sign-off command simulates the netlists at the design description's
  1.0 ns alone, so no netlist of release 2.0 is simulated at 1.111 ns.
* The ACS metric difference is the block's tightest class at 1.0 GHz. The register stage that would relieve it was
  written and tested but left out of the release (section Release 2.0 above, and the plan's section of the same
  name).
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
* The bench sees slot starts only through the records. held_commit_slots lands a COMMIT 28 core cycles into a
  slot, so a fault that gave a slot a set arriving within fewer of its first cycles would still pass it. Release
  1.3's bench passed such a fault with a window of 64 cycles.
* held_commit_slots allows 16 core cycles from the record that frees a posterior set to the start of the waiting
  slot, a figure that the specification leaves open. A design that starts the slot later, and is still within the
  specification, would fail the test. The older held-COMMIT test of second_pass_marginal still relies on the first
  transfer taking a few hclk cycles, since the specification gives no least time for pending.
* Each clock root's AO22x2 has no consensus term, so a change of scan_mode while the functional clock and scan_clk
  are both high can give a runt pulse (the plan's Clocks and modes section). No test changes scan_mode with the
  clocks running: the bench holds it low, and sign-off times each mode with it constant. The integration notes give
  the rule that avoids the race.
* Up to release 2.0 the flow repaired hold on scan_en's tree for the switch between shift and capture, which neither
  sign-off mode timed. On release 1.4's layout 2 hold buffers sat there, and on release 1.2's 22 did (run r15).
  Release 2.1 times the switch in mode capture, and release 2.0's 3 such buffers keep +34.2 ps there.
* Capture holds core_rst_n and smp_rst_n released, so the stuck-at faults that need one of them low are not tested
  by scan. The core reset alone reaches 1,560 gate inputs through 83 buffers. The project has no pattern generator,
  so neither this nor any other coverage figure exists.
* The SRAMs' contents are undefined after a scan load and their read data is unknown in a one-edge capture, so the
  logic around them is tested only by patterns that model the macros over several capture edges. The block has no
  SRAM bypass or self-test.
* Capture is not simulated, nor is leaving test mode (section Release 2.1 above). The rule that the resets follow
  the test rests on reading the reset synchronizers, not on a run.
* ``make mode-paths`` compares ends, not paths. An end timed by two kinds of path in different modes counts once:
  the flow also times the raw resets through the bypass multiplexers into the reset terms, which no sign-off mode
  does, and the comparison can't show it.
* The hand-off constraints and sign-off count scan_en's budget from different references (the mean arrival, and a
  register near it), so scan_en's worst hold at FF reads +49.2 ps in the hand-off check and +31.1 ps in sign-off.
