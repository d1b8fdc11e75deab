VMG implementation plan
=======================

VMG checks every codeword that the tape drive writes by reading it back and decoding it. Two tracks are graded at a
time, one from each 16-track half of the head. Each half's equalized samples go through a soft-output Viterbi
detector, one layered min-sum decoder handles both codewords, and a grade record for each codeword goes to the
rewrite controller. The ports, registers and arithmetic are specified in the interface specification. This document
describes how the block is built and laid out, and derives its main sizes and margins.

The block is one flat level, ``vmg``, with top module ``vmg_top``, on ASAP7 at 900 MHz (SS, 0.63 V, 100 C). At
about 50,000 cells and 17 SRAM macros a flat run fits the machine, and it keeps the skew schedule and the decoder's
SRAM paths in one clock tree and one timing session.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
     - macros
   * - ``smp_fifo``
     - smp_clk, core_clk
     - two-clock FIFO of 64-bit words (48 sample bits, track, framing) as two 64-word rings, one per half, each
       with its own Gray pointers
     - 1 fakeregfile_128x64
   * - ``smp_ingest``
     - core_clk
     - framing per half, writes each beat into its half's filling sample buffer
     -
   * - ``smp_buffer``
     - core_clk
     - two ping-pong buffers per half, one codeword (256 words) each
     - 4 fakeram_256x64
   * - ``slot_control``
     - core_clk
     - starts pair and lone slots, feeds the detectors in lockstep, tracks the posterior sets, starts the decoder
     -
   * - ``sova_detector`` (2)
     - core_clk
     - branch metrics, 8-state ACS, register-exchange survivors, reliability window, 8-bit LLRs
     -
   * - ``llr_packer`` (2)
     - core_clk
     - packs 32 LLRs into one 256-bit circulant word
     -
   * - ``ldpc_decoder``
     - core_clk
     - layer and pass sequencer, 256-bit rotators, 32 lanes, row minima in flops, syndrome
     - 8 fakeregfile_128x64, 2 fakeram7_64x256, 2 fakeram7_256x32
   * - ``grade_unit``
     - core_clk
     - unsatisfied counts, four-bin histogram, grade, 96-bit record, output buffer
     -
   * - ``vmg_config``
     - hclk, core_clk
     - AHB-Lite slave, staged and committed settings, crossings of settings and status
     -

Memories, clock gates, clock multiplexers and synchronizers sit behind wrappers (``vmg_ram_*``,
``vmg_clock_gate``, ``vmg_clock_mux``, ``vmg_sync``, ``vmg_reset_sync``). The macros' behavioural models are the
project's own (``macros/``), because the kit ships empty or wrong ones for some of these types.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - role
     - count
     - macro
     - words x bits
     - ports
   * - sample FIFO
     - 1
     - fakeregfile_128x64
     - 128 x 64
     - write on smp_clk, read on core_clk
   * - sample buffers
     - 4
     - fakeram_256x64
     - 256 x 64
     - single
   * - posterior LLRs
     - 8
     - fakeregfile_128x64
     - 128 x 64
     - one write, one read
   * - layer differences
     - 2
     - fakeram7_64x256
     - 64 x 256
     - single
   * - check-message signs
     - 2
     - fakeram7_256x32
     - 256 x 32
     - single

The posterior macros form two sets of four. A set is 256 bits wide (32 LLRs) and 128 words deep, words 0 to 63
holding half 0's codeword and 64 to 127 half 1's. The detectors fill one set while the decoder works in the other.
The difference macros hold Q = P - R of one layer, even layers in one and odd layers in the other, so that the
add-write phase of a layer reads one macro while the next layer's read phase writes the other. The sign macros are
split the same way and hold both codewords (2 halves x 2 layers x 64 columns = 256 words). Row minima live in flops:
one stored set per layer and one working set, 32 rows each.

Schedule
--------

Each detector takes one sample per core cycle, so a codeword takes 2,048 cycles and a pair slot exactly 2,048 cycles.
At 225 MHz the read channel delivers 8 samples a beat, 1,800 Msample/s in all, which is exactly what the two
detectors take at 900 MHz. At the nominal 200 MHz the input is 11% slower than the detectors, and slots then follow
at the input's pace.

A decoder pass is 4 layers of 64 circulants. The read phase of a layer reads P, rotates it, subtracts the old
message, stores Q and updates the minima. The add-write phase adds the new message to Q and writes P back. Layer
L+1 reads a column only after layer L has written it, so each layer costs 64 + 7 cycles and a pass at most
4 x 71 = 284 cycles. Two codewords with two passes each take at most 4 x 284 = 1,136 cycles, which leaves 912 cycles
of the slot for the last pass's write-out and the grading.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - setup / hold uncertainty
     - domain
   * - core_clk
     - 1.111 ns
     - 33 / 8 ps
     - everything but the two below
   * - smp_clk
     - 4.444 ns (225 MHz)
     - 120 / 8 ps
     - FIFO write side
   * - hclk
     - 5.0 ns
     - 150 / 8 ps
     - AHB slave and its registers
   * - scan_clk
     - 10.0 ns
     - 150 / 8 ps
     - every scanned register, in shift mode only

The three functional clocks are asynchronous to each other. The crossings are the FIFO's Gray pointers and its reset
handshake, the settings transfer from hclk to core_clk, the status snapshot back, and the resets. Each crossing is
bounded by one core period (set_max_delay with -ignore_clock_latency, hold cut), never by a clock group. The scan
clock's uncertainty is not given by the requirements, so the worst functional figure is used. scan_clk meets the
functional clocks only at the root multiplexers, which pass one of them at a time, so the flow's constraints make it
logically exclusive with them. That is no crossing bound, since no register passes data between them.

In mode ``func`` scan_mode and scan_en are 0. In mode ``shift`` both are 1: a clock multiplexer at each root selects
scan_clk, the clock gates are held open and the SDC defines scan_clk alone. The flow times one SDC with scan_mode and
scan_en free, because a gate whose test enable is held at 1 passes no edge in the flow's timer and shift paths would
get no hold repair. scan_en is then timed as a test input of core_clk, at its 445 ps budget, into every flop's and
gate's test enable. The sign-off modes hold both by case analysis, and the sign-off timer still times the registers
behind gates held open in shift.

Floorplan
---------

The outline is a rectangle of 1.6:1 with its long side north, sized for 53% starting utilization of cells and
macros over the core. At RELIABILITY_WINDOW 24 synthesis gives 6,389 um2 of cells (scan flops included) and the
macros take 9,151 um2, so the core needs (6,389 + 9,151) / 0.53 = 29,320 um2. With 502 rows of 0.27 um that is
a core of 216.864 x 135.540 um (1.600:1, 52.9%), inside a die of 221.184 x 139.860 um.

Every pin is on the north edge (M5), in the order of ``constraints/pin_order.tcl``: the read channel in the west,
then the records, core_clk and core_rst_n near the middle, the fabric, and the test pins at the east end. A band of
30 um along the north edge is kept free of macros for the pin lanes, the FIFO control, the record output and the
AHB slave.

The macros follow the data flow. Their signal pins are all on one edge (M4), and that edge always faces logic or a
channel that nothing else stands in:

* The FIFO and the four sample buffers stand at the west edge, close to the read channel's pins. The sample
  buffers form two columns whose pin edges face a shared channel of 8 um.
* The eight posterior macros form a row along the south edge, in back-to-back pairs whose pin edges face a shared
  8 um channel, with the decoder's lanes directly above. A pair holds the same slice of both posterior sets.
* The two difference macros are stacked at the east edge with their pin edges west, in front of a clear channel of
  12 um, because each has 521 pins.
* The two sign macros stand in the south-east corner as a facing pair west of that channel.

Cell rows are cut out of every pin channel, so no cell stands in front of a pin edge, and the floorplan check holds
these clearances on every run.

Power grid
----------

Signals route on M2 to M7, and M8 and M9 carry power only. The grid has M1 and M2 rails, M5 straps (0.12 um every
5.4 um) that also cross the macros' horizontal M4 supply pins, M6 straps (0.288 um every 5.4 um), M7 straps
(0.544 um every 10.8 um) under an M8 and M9 mesh (1.6 um every 10.8 um), whose M9 straps are the block's supply
pins. The M7 straps are there because the grid builder makes no via stack from M6 to M8 directly. The cuts between
M6 and M7 and between M8 and M9 use a wider pitch than the kit's default arrays, which break the cut spacing rules.

A first estimate of power is 110 mW on 0.03 mm2 (3.7 W/mm2), of which the 17 macros take 43 mW (2.0 mW for each
single-port and 3.0 mW for each two-port macro). The static drop limit is 3% per rail. The strap widths above are a
first choice and are to be confirmed by the drop analysis.

Clock tree and skew schedule
----------------------------

core_clk enters at the middle of the north edge and gets a buffer at the port. The tree builder alone builds the
tree, with LVT buffers of drive 4 to 12 and clock wires priced on M5. Release 1.0 had five clock gates and no trunk:
with so few gates the builder reached 24 ps of skew, so the hand-built trunk on M6 and M7 of the first plan was not
built. Release 1.1 has 118 gates (next section), and the builder still places and balances them. A trial placement
with 184 gates gave 323 ps of insertion and 36 ps of skew at the slow corner after the tree, against 309 and 23 ps
for release 1.0 at the same step, and the first routed layout of release 1.1 gave 337 and 40 ps. Insertion delay must stay within 350 ps, excluding scheduled offsets, and skew
within 80 ps outside the scheduled groups. smp_clk and hclk are small local trees.

Each macro clock pin of a scheduled group gets a buffer of its own, fed by a chain of BUFx12 from the root buffer
(or, for the earliest groups, from the root multiplexer), whose length sets the offset. The lane registers get one
delay buffer per leaf net, and the ACS group needs none: it stands behind the detectors' gates, as in release 1.0,
and its offset of 0 ps is what the balanced tree gives. The schedule report holds it within 20 ps like every
group. After routing, an ECO step measures the arrivals on
extracted wires and trims each tap by resizing it, moving it along its chain or adding a delay buffer.

Scheduled skew is applied by the clock scripts from one table and checked on the routed design by a script that
reports arrivals against it. Offsets are planned and checked at the slow corner and also reported at the fast
corner, where buffer delay roughly halves. The first table:

.. list-table::
   :header-rows: 1

   * - group
     - members
     - offset
     - reason
   * - posterior read
     - rclk of the 8 posterior macros
     - -100 ps
     - the macro's 240 ps clock-to-output starts the read-rotate-subtract path
   * - posterior write
     - wclk of the 8 posterior macros
     - +40 ps
     - the add-write path ends at the macro's 55 ps setup
   * - decoder macros
     - clk of the difference and sign macros
     - -80 ps
     - their read data feeds the subtract and add stages
   * - sample buffers
     - clk of the 4 sample buffers
     - -60 ps
     - read data feeds the branch metrics
   * - ACS
     - path-metric, decision and metric-difference registers of both detectors
     - 0 ps
     - the loop can't borrow, so the offset is set from the slack into and out of it
   * - lanes
     - decoder registers that capture posterior read data
     - +40 ps
     - lends time to the macro read path

Clock gating
------------

Every register bank of 8 bits or more whose bits load under one enable sits behind a clock gate, so that it is
clocked only in the cycles in which it changes. A bank is one RTL register, or several registers that load under
exactly the same condition, and a pipeline stage whose registers are only read while the stage holds valid data
counts as a bank that loads on that valid. The smallest gated bank has 8 bits (the packers' lanes, the unsatisfied
counts and the framing error count). Narrower fields join a gate of the same enable where one exists and otherwise
keep their load multiplexer, because a gate and its own small branch of the tree cost more clock power than a few
flops save.

The gates are written in the RTL through ``vmg_clock_gate``, one for each distinct enable, and the bank behind a
gate is written without its load condition, so that a gate held open or closed changes what the block does.
Synthesis does not infer gates here. Behind the root clock multiplexers it takes no enable at all, which a 16-bit
test register showed, also with the multiplexer in a kept module and with the clock declared at the
multiplexer's output. A gate at the root with a constant enable, only so that synthesis could infer more behind
it, would be a cell that serves no function.

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - enables
     - banks behind them
   * - detectors
     - 2
     - either half's posterior set filling, which covers the idle steps that flush the last LLRs, and reset
     - every register of the detector
   * - packers
     - 2 x 33
     - a valid LLR for lane j while the detector runs; the same for any lane, or reset, for the index
     - one 8-bit lane of the 256-bit word each, first_lane, next_index
   * - slot control
     - 11
     - slot start for set s, fetch of half h, shift not empty, first fetch, decoder ready, slot active, and for
       each half's empty counter: the half empty below the timeout, or the half holding data with the count not
       yet at zero
     - the two setting copies (79 bits each, generation included, with their tracks and halves), fetched and
       shift words (48 bits a half), taps, record target, step, empty counters
   * - decoder
     - 10
     - the valid of stages S0, S1, S2, A0, A1 and A2, the first pass's sign write, the last layer's histogram, the
       syndrome's count and total
     - the sequencer's stage fields, read_lane_q, rold_magnitude_q and rold_sign_q, difference_q,
       rnew_magnitude_q and row_sign_q, posterior_new_q, sign_write_q, write_lane_q with the parity,
       hist_magnitude, pass_unsat
   * - row minima
     - 2
     - a column's update; a layer's store
     - the working minima, the four stored sets
   * - grade unit
     - 9
     - hist_valid, compare_valid, count_valid, pass_done, a first pass done, a record of half h, record load, a
       record taken
     - compare and popcount stages, the bin counts, unsatisfied counts, sequence numbers, rec_data, record_count
   * - ingest
     - 5
     - a valid word, a beat of half h, a stored beat, a framing error
     - the word, the beat counts, the buffer write fields, framing_errors
   * - sample FIFO
     - 5
     - an accepted beat (sample clock); a ring write or read of half h
     - the beat register, the write and read pointers with their Gray copies
   * - register file and crossings
     - 8
     - an AHB write to TAPS, BINS or THRESH; COMMIT; a transfer start; a snapshot taken
     - the tap, bin-edge and threshold fields, the committed, held and core copies of the settings, the status
       snapshot and the graded counts

Every reset in the block acts on a clock edge, because the scan flops have no reset pin. A gate whose bank has a
reset value therefore takes its domain's reset into its enable (the table above leaves it out), and the detectors'
enable is high in reset. These registers stay on a free clock, because they must see every edge or would only gain
a gate of their own for a few bits:

* the synchronizer stages of every crossing, the reset synchronizers and the FIFO's reset handshake;
* state, valid and busy bits, and every register with a synchronous reset that must act while its unit idles;
* the fields that the decoder's sequencer loads at a start, while no stage is valid (step, layer, offset, set);
* fields under 8 bits without a gate of the same enable (add_column, the packers' word_column, taken_generation,
  buffer_track).

The SRAMs' clock pins are not gated by the block: each macro has its own enable, and the scheduled groups hang
them on chains of their own.

Every gate hangs directly off its clock root, the multiplexer's output, and none stands behind another. The
packers run on the root clock and take the detector's enable into each of their gates: a first layout with the
packers on the detector's clock, behind two gates in series, put their lanes 351 ps after the port at the slow
corner, past the insertion limit. The placer puts each gate with its bank, pulled there by the gated clock net,
and the tree builder builds a branch behind each gate and balances the gated branches against the free registers.
A gate adds its own delay (25 to 45 ps at the slow corner) to its branch, which the builder makes up on the free
branches, so insertion delay rises by about one gate delay against release 1.0. The clock-tree report checks 350 ps
and 80 ps on every run. A gate that drives ten registers or fewer may get no buffer behind it, and the clock slew
limit then holds it.

On the sustained workload the standard cells of release 1.0 take 19.7 mW at TT (registers 9.3, clock network 3.9
and logic 6.5 mW, measured with ``make power-classes`` on the layout of run r07). The two detectors take 11.1 mW of
that and run in 92% of the cycles, so the gates of release 1.1 have to find the 2.0 mW of its target in the other
8.6 mW. A gate costs clock power too: its clock pin (2.1 fF) loads the tree in every cycle, like four to five flops. A bank
of 8 bits therefore saves clock power only if it loads in fewer than about 40% of its cycles, and a packer lane,
which loads in 3% of them, saves about 40% of its clock load rather than 97%. Banks that load in over 90% of the
workload's cycles (the slot step, the shift words, the FIFO's beat register, the packers' index) are gated all the
same: their gates about break even on that workload and pay off whenever the read channel idles or runs below
225 MHz.

The gate latches its enable while the clock is low and is clocked ahead of its registers by its own delay and the
branch behind it, 60 to 110 ps at the slow corner for the largest banks. Its setup is 55 to 60 ps. An enable
launched by a register therefore has 1,111 - 33 (uncertainty) - 60 (setup) - 110 (advance) - 60 (clock to output)
= 848 ps, or about 800 ps after 5% derate, for its logic at the slow corner, against some 1,000 ps on an ordinary
register path. Every enable is decoded from registers through a few gates, except the FIFO's beat gate, which
takes smp_valid from its port within the sample clock's 2,000 ps input budget. Before layout, with ideal clocks
that don't yet show the advance, the latest enables (the framing error count, the slot step and the FIFO read
pointers) had 230 to 340 ps of slack, so 120 to 280 ps after it. The run records list the worst enable paths of
the routed layout.

Every gate's test enable is scan_en, so that in shift every gate is open and every register on a chain gets each
scan_clk edge. In capture (scan_mode high, scan_en low) the gates follow their functional enables. The scan shift
run holds scan_en high and shifts through every chain, and the scan-enable tree feeds the gates like the flops.

Scan
----

Every register except the synchronizers' is replaced by a scan flop after the floorplan and stitched by location
after the first global placement into 8 chains, balanced within one flop (1,280 or 1,281 flops at window 24). A
lockup latch stands wherever a chain passes from one clock tree to another, and no chain ends on a synchronizer's
first stage. Clock gates take scan_en on their test enable, and scan_en is buffered as a tree of at most 64 loads a
net. ASAP7's scan flop has only an inverted output, so chains invert from flop to flop.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - cells
     - 50,000 placed (detectors 15,000, decoder 16,000, the rest 7,000, buffers and tree 12,000); the limits set
       100,000, so synthesis may give up to 150,000
   * - slow-corner path
     - 1,111 ps less 33 ps uncertainty, with 5% derate (10% on macros), scan flop and clock-to-output; placed slack
       within 56 ps
   * - hold buffers
     - under 10% of standard-cell area, at the fast corner
   * - SLVT
     - at most 25% of cells
   * - throughput
     - 2,048 core cycles per codeword pair, printed by the workload run as ``FIGURE cycles_per_pair N``

RTL freeze
----------

The RTL was frozen at commit 9ac3d90, the last change that a sign-off run called for (the FIFO's request
synchronizer, run r04). From then on an RTL change needs a reason from a report, a review or a failing test.
Release 1.1 changed it only for the clock gating that the specification asks for, and each of those commits says
so. The
outline frozen with it is a die of 221.184 x 139.860 um (30,935 um2) around a core of 216.864 x 135.540 um, sized
for 53% starting utilization.
