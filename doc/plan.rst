VMG implementation plan
=======================

VMG checks every codeword that the tape drive writes by reading it back and decoding it. Two tracks are graded at a
time, one from each 16-track half of the head. Each half's equalized samples go through a soft-output Viterbi
detector, one layered min-sum decoder handles both codewords, and a grade record for each codeword goes to the
rewrite controller. The ports, registers and arithmetic are specified in the interface specification. This document
describes how the block is built and laid out, and derives its main sizes and margins.

The block is one flat level, ``vmg_1ghz``, with top module ``vmg_top``, on ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C).
Releases up to 1.4 ran at 900 MHz as level ``vmg``, and release 2.0 is the 1.0 GHz grade on the same outline.
Release 3.0 is the same design in a narrower outline, level ``vmg_compact``, built by the same scripts. At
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
At 250 MHz the read channel delivers 8 samples a beat, 2,000 Msample/s in all, which is exactly what the two
detectors take at 1.0 GHz. A slower channel leaves the detectors idle between slots, and slots then follow at the
input's pace.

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
     - 1.0 ns
     - 33 / 8 ps
     - everything but the two below
   * - smp_clk
     - 4.0 ns (250 MHz)
     - 120 / 8 ps
     - FIFO write side
   * - hclk
     - 5.0 ns
     - 150 / 8 ps
     - AHB slave and its registers
   * - scan_clk
     - 10.0 ns
     - 150 / 8 ps
     - every scanned register, in modes shift and capture

The three functional clocks are asynchronous to each other. The crossings are the FIFO's Gray pointers and its reset
handshake, the settings transfer from hclk to core_clk, the status snapshot back, and the resets. Each crossing is
bounded by one core period (set_max_delay with -ignore_clock_latency, hold cut), never by a clock group. The
handshake's write state is bounded at half a core period (section Release 3.2). The scan
clock's uncertainty is not given by the requirements, so the worst functional figure is used. scan_clk meets the
functional clocks only at the root multiplexers, which pass one of them at a time, so the flow's constraints make it
logically exclusive with them. That is no crossing bound, since no register passes data between them.

In mode ``func`` scan_mode and scan_en are 0. In mode ``shift`` both are 1: a clock multiplexer at each root selects
scan_clk, the clock gates are held open and the SDC defines scan_clk alone. Mode ``capture``, signed off from
release 2.1, is shift with scan_en low for one or more scan_clk edges (section Release 2.1). The flow times one SDC
with scan_mode and scan_en free, because a gate whose test enable is held at 1 passes no edge in the flow's timer
and shift paths would get no hold repair. scan_en is then timed against scan_clk alone, at the shift budget, into
every flop's and gate's test enable: it is low whenever a functional clock runs, and the functional clocks stand
while it is high, so its paths to registers of the functional clocks are false paths in the flow's constraints.
func and shift hold both by case analysis and capture holds scan_mode alone, and the sign-off timer still times the
registers behind gates held open in shift.

Each root multiplexer is an AO22x2 in LVT that ``vmg_clock_mux`` instantiates, with the functional clock on A1,
the select's complement from an LVT inverter (INVx1) on A2, scan_clk on B1 and scan_mode on B2. Up to release 1.3
the wrapper was behavioural and synthesis mapped each copy to an OA222x2, which timing repair took to SLVT. Every
worst path passes the core root's copy, which is the first cell of every core register's clock, so its delay at each
corner sets the tree's insertion and could change with any resynthesis. LVT is the threshold of the tree's buffers,
so the root now tracks the tree from corner to corner, where SLVT's delay spreads most. AO22 has two series devices
in each stack against OA222's three, and its rise and fall delays match more closely. Unlike the OA222, whose third
term covered the switch, the AO22 has no consensus term: if scan_mode changes while both clock inputs are high, the
output can drop for about the inverter's delay (10 ps at the slow corner) and clock every register of that root with
a runt pulse. scan_mode must therefore change only while the functional clock and scan_clk are both low, as a test
controller does when it stops the clocks to enter or leave test mode (the integration notes give the rule).
Synthesis warns of this race for 291 registers and macro pins behind the three roots, and the warnings are
expected.
The cells carry dont_touch in the RTL, which synthesis keeps, and the flow sets dont_touch on them again before the
floorplan's own repair, so that no later step resizes or swaps them. ``make clock-roots`` fails if a clock port
reaches anything but its own root's AO22x2 through buffers, or if the select or its complement comes from elsewhere.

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

Each macro clock pin of a scheduled group gets a driver of its own, fed by a chain of buffers from the root buffer
(or, for the earliest groups, from the root multiplexer's output), whose length sets the offset. Up to release 3.0
the driver was a buffer. From release 3.1 it is the pin's clock gate, sized up, and the chain's last stage stands
among the gates (section Release 3.1). Up to release 1.3
the script took the port buffer's output for the root, so the chains started ahead of the multiplexer and 24 macro
clock pins took core_clk in shift mode instead of scan_clk. Release 1.4 starts them behind it, and ``make
clock-roots`` fails if a clock port reaches a macro or register before its root multiplexer. Up to release 1.4
the lane registers were 40 ps late behind one delay buffer per leaf net. Release 2.0 keeps them a group at 0 ps
(section Release 2.0), which needs no buffer, like the ACS group: that one stands behind the detectors' gates, as
in release 1.0, and 0 ps is what the balanced tree gives. The schedule report holds both within 20 ps like every
group. After routing, an ECO step measures the arrivals on extracted wires and trims each tap by resizing it,
moving it along its chain or adding a delay buffer.

Scheduled skew is applied by the clock scripts from one table and checked on the routed design by a script that
reports arrivals against it. Offsets are planned and checked at the slow corner and also reported at the fast
corner, where buffer delay roughly halves. Release 1.2 moved the posterior write clock from +40 to -80 ps (see
Hold below). The table:

.. list-table::
   :header-rows: 1

   * - group
     - members
     - offset
     - reason
   * - posterior read
     - rclk of the 8 posterior macros
     - -80 ps (-100 ps up to release 3.0)
     - the macro's 240 ps clock-to-output starts the read-rotate-subtract path, which keeps some 600 ps; behind its
       gate the west pair reaches no earlier than -73 ps at level ``vmg_compact`` (section Release 3.1)
   * - posterior write
     - wclk of the 8 posterior macros
     - -80 ps
     - the write data leaves flops one gate before the pins, against the macro's 50 ps hold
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
     - 0 ps
     - the read path into them keeps over 600 ps, and the rotate-and-subtract stage behind them is the decoder's
       tightest (+40 ps up to release 1.4)
   * - FIFO read
     - rclk of the sample FIFO (from release 3.1)
     - 0 ps
     - its gate hangs on a chain like the other macros' gates, since behind the balanced tree it would add its delay
       past the insertion limit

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
     - the two setting copies (80 bits each from release 1.4, 79 before, generation included, with their tracks and halves), fetched and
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

Up to release 3.0 the SRAMs' clock pins were not gated: each macro has its own enable, and the scheduled groups hang
them on chains of their own. From release 3.1 each macro clock pin but the sample FIFO's write clock has a gate of
its own, enabled by the macro's own enable (section Release 3.1).

Every register bank's gate hangs directly off its clock root, the multiplexer's output, and none stands behind
another. The macros' gates stand at the ends of the skew schedule's chains instead (section Release 3.1). The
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

The gate latches its enable while the clock is low and is clocked ahead of its registers by its own delay and the branch
behind it, 60 to 110 ps at the slow corner for the largest banks. Its setup is 55 to 60 ps. An enable launched by a
register therefore has 1,000 - 33 (uncertainty) - 60 (setup) - 110 (advance) - 60 (clock to output) = 737 ps, or about
700 ps after 5% derate, for its logic at the slow corner, against some 880 ps on an ordinary register path (release 1.1
planned these figures at 900 MHz, with 848 and 1,000 ps). Every enable is decoded from registers through a few gates,
except the FIFO's beat gate, which takes smp_valid from its port within the sample clock's 1,800 ps input budget. Before
layout, with ideal clocks that don't yet show the advance, the latest enables (the framing error count, the slot step
and the FIFO read pointers) had 230 to 340 ps of slack at 1.111 ns, so 120 to 280 ps after it (release 1.1). The
run records list the worst enable paths of the routed layout, and in release 2.0's every gate's enable keeps at least
203.3 ps of setup at the slow corner (run r21).

Every gate's test enable is scan_en, so that in shift every gate is open and every register on a chain gets each
scan_clk edge. In capture (scan_mode high, scan_en low) the gates follow their functional enables. The scan shift
run holds scan_en high and shifts through every chain, and the scan-enable tree feeds the gates like the flops.

Scan
----

Every register except the synchronizers' is replaced by a scan flop after the floorplan and stitched by location
after the first global placement into 8 chains, balanced within one flop (1,281 or 1,282 flops at window 24 in release 1.4, one fewer in some chains before). Each
chain takes a band of the core from north to south, and within it the next flop is the nearest one left, where a
flop behind another clock gate counts 20 um farther away (see Hold). A lockup latch stands wherever a chain passes
from one clock tree to another, and no chain ends on a synchronizer's first stage. Clock gates take scan_en on
their test enable, and scan_en is buffered as a tree of at most 64 loads a net. ASAP7's scan flop has only an
inverted output, so chains invert from flop to flop. The spare flops are on no chain (see Spare cells).

Hold
----

Every hold fix is a buffer that timing repair puts in front of an input, and release 1.1 needed 6,440 of them
(509 um2, 6.4% of standard-cell area, run r09). Most of them came from three causes, and release 1.2 removes each
at its cause rather than buying the delay more cheaply. The figures below are from the layout of run r09.

.. list-table::
   :header-rows: 1

   * - class
     - buffers in 1.1
     - cause
     - fix in 1.2
   * - SRAM inputs
     - 3,026
     - The posterior write clock was scheduled 40 ps late. The write data leaves the lane and packer flops through
       one multiplexer gate, so each of the 576 write pins needed about 60 ps of extra delay at the fast corner
       against the macro's 50 ps hold, about five buffers a pin (2,750 of the class).
     - The write clock is scheduled 80 ps early instead. A first move to -40 ps left about 25 ps missing at most
       pins at the fast corner, where the move is only about 46 ps, and with the higher margin below each pin
       still took a delay cell. The write pins then kept 246 ps of setup at the slow corner, so the clock went
       40 ps further. The FIFO's write pins (sample clock, not scheduled) keep their hold fixes.
   * - scan links
     - 2,593
     - Chains were stitched by place alone. Of the 10,246 links, 2,991 joined flops behind different clock gates
       and took 2,380 buffers (0.8 a link), because such a link sees the skew of two branches and the derate of
       their unshared part. 1,794 links between two leaves of one gate took 275, and 5,219 links within one leaf
       took 9.
     - The stitching takes the nearest flop, with a flop behind another gate or in another scheduled group
       counted 20 um farther away. Flops of the sample and bus clock trees still form one segment each behind a
       lockup latch. A trial layout had 278 links across gates and 10% less chain wire.
   * - crossings and ports
     - 589
     - Inputs timed at the specification's minimum input delay of 0 ps, and paths into synchronizers, which in
       shift mode run on scan_clk at both ends and so are timed for hold like any other path.
     - The delay must stay, so it is built from delay cells (below).
   * - scheduled groups
     - 118
     - The lane registers are clocked 40 ps late and capture from registers on the balanced tree.
     - The offset stays, since the posterior read path needs it; delay cells.
   * - other
     - 114
     - Short paths between registers on different branches.
     - Delay cells.

Behind every class lay one more cause: the platform's don't-use pattern ``*xp*_ASAP7*`` also bars the kit's delay
cells HB1xp67 to HB4xp67, so every fix was built from ordinary buffers. The flow's list now names the
fractional-drive cells by their families and leaves the four delay cells free. At the fast corner HB4xp67 gives 34
ps for 0.10 um2 where BUFx2 gives 13 ps for 0.07 um2, so a hold fix takes about half the area. Synthesis keeps its
own list and uses none of them.

With far fewer buffers the worst hold would sit at the repair margin, so the margin rises from 5 to 15 ps: release
1.2 must keep the worst hold at the fast corner at or above release 1.1's +11.8 ps in both modes, and the router's
reading of the fast corner came within 2 ps of sign-off's. The routed layout's ECO repairs hold to the same
margin. The higher margin costs buffers on links and paths that met 5 ps, about one delay cell each, and a delay
cell on a path that is also long costs up to 100 ps of its setup slack at the slow corner (HB4xp67). The hold
buffers must take at least 30% less area than in release 1.1, measured by ``make hold-classes`` on both layouts.

Spare cells
-----------

A released layout must be able to take a late functional fix, or a fix after first silicon, in metal alone. The
block therefore carries spare cells: gates and flops that do nothing, spread in clusters over the core, which a
change wires in by rerouting M2 to M7 and the vias V1 to V6, without adding, moving or removing a cell.

The changes we expect late are small ones in the control and grading logic, where the specification is most likely
to move. The datapaths (detectors, decoder, rotators) are fixed by the code and are not expected to change.

.. list-table::
   :header-rows: 1

   * - likely change
     - example
     - cells it takes
   * - threshold compare or record field in the grade unit
     - one more term in the marginal test, a record bit taken from another count
     - XOR2 for a compare bit, AOI22 or OAI22 and NAND2 or NOR2 for the terms, a flop and AO22 for a registered
       field
   * - register field in the AHB slave
     - a new control bit
     - a flop, AO22 as its write multiplexer, AND2 and OR2 for the read-back and the address decode
   * - control term in slot control or the decoder's sequencer
     - one more condition on a start, stop or second pass
     - AOI21 or OAI21, NAND2 or NOR2, an inverter
   * - one more bit on a setting
     - a threshold or bin edge one bit wider
     - a flop and AO22 at each place the setting passes (the AHB register, the crossing's held copy, the core
       copy), which lie in different clusters

Every cluster holds the same cells:

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - reason
   * - SDFHx1 (RVT)
     - 1
     - the scan flop of every register in the block; a field of several bits takes the flops of neighbouring
       clusters, and one flop a cluster keeps the clock power of the spares within the release's power target
       (below)
   * - NAND2x1, NOR2x1 (LVT)
     - 2 each
     - decode and control terms
   * - AND2x2, OR2x2 (LVT)
     - 1 each
     - the same without an inverter behind them, for enables and read-back terms
   * - NAND3x1, NOR3x1 (LVT)
     - 1 each
     - a decode of three bits, such as an address and a write strobe
   * - AOI22x1, OAI22x1 (LVT)
     - 1 each
     - and-or terms and compare terms
   * - AO22x1 (LVT)
     - 2
     - two-input multiplexers, such as a register's write multiplexer and its read-back term
   * - AOI21x1, OAI21x1 (LVT)
     - 1 each
     - a term with one more input, such as a reset or a priority
   * - XOR2x2, XNOR2x2 (LVT)
     - 1 each
     - a compare or parity bit
   * - INVx2 (LVT)
     - 2
     - polarity
   * - BUFx4 (LVT)
     - 1
     - drive for a new load far away, or for a long ECO wire
   * - TIELOx1 (LVT)
     - 1
     - the cluster's tie

That is 21 cells and 2.58 um2 a cluster. The gates are low-Vt because a late fix usually lands on a path that met
timing without it, and the wire to a spare up to 25 um away adds delay of its own. At the slow corner an LVT gate
takes about a fifth less delay than its RVT twin (NAND2x1 and AOI22x1 in the kit's tables). Unused, a cluster
leaks about 20 nW at the typical corner with its inputs low. SLVT would take another sixth off the delay at ten
times the leakage. The flop is RVT like every other register, so that its clock-to-output and hold are those of
the registers it will sit among.

Every standard cell must have a full cluster within 25 um, counted as the distance along x plus along y from the
cell's centre to the centre of every cell of that cluster. The cluster centres lie on a lattice whose diamonds of
21 um radius tile the core: rows of centres 21 um apart counted down from the core's north edge, centres 42 um apart
along a row counted from its west edge, every other row shifted by 21 um, and the last centre of a row pulled onto
the east edge. The remaining 4 um allow for the cluster's own spread, about 4 um by 1.5 um. A lattice point with no
row within 6 um, in a macro or a channel, is dropped, and a cluster whose cells land up to 6 um from its point can
reach past 25 um at its far side. A pass over the rows therefore adds a cluster at each sampled point that no
cluster reaches within 23 um, such as the gaps between the posterior macros' tops. On the core of 216.9 x 135.5 um
this gives 36 clusters (29 from the lattice), 756 cells and 93 um2, or 1.21% of standard-cell area, with every cell
within 23.7 um (run r13). The 25 um reach, not an area figure, sets the count, and the target of at least 1% of
standard-cell area holds with that margin. A larger figure would only add leakage and clock load.

Each cluster's TIELOx1 drives one net, ``spare_cNN_tie_lo``, and every spare input of the cluster is on it, so that
a change can cut any single input off the net by removing its via and route a new signal to it. With every input
low, each spare output sits at a known level and nothing switches. Outputs have no net.

The spare flops' D, SI and SE are on the tie net, so a flop holds 0 and is on no scan chain. Their clock pins are on
the core clock tree instead, for two reasons. The sign-off timer reports a register whose clock pin is tied as an
unclocked register, which its constrained check does not pass. And a flop on the tree is balanced with the
registers it may join, so a change that uses it on core_clk adds no new sink to a leaf. A change on another clock
(hclk, smp_clk or a gated branch) moves the clock pin to a leaf net of that tree, also in metal. The scan flop has
no reset pin, and every reset in this block is synchronous, so a reset term is a spare gate in front of D. A change
that puts a spare flop to use also stitches it into the nearest chain: it cuts one link, routes the chain's
previous QN to the flop's SI and the flop's QN to the next SI, and moves SE from the tie net to scan_en. The chain
description is then written again from the new netlist, and that chain is one flop longer than the others. Both
new links join the ungated tree to whatever branch the neighbours are on, and by the kit's tables such a link keeps
from about +6 ps down to -14 ps of hold at the fast corner. Where a link misses, the cluster's BUFx4 or a pair of
its inverters goes into it (about 17 ps at the fast corner), and where that is not enough the flop stays off the
chain and the change records the flop as untested.

The spare flops' clock pins load the core tree in every cycle. From the kit, an SDFHx1 clock pin with its inputs low
takes about 0.83 fJ a cycle at the typical corner, about 0.75 uW at 900 MHz, but the tree also has to reach every
cluster, and a first layout with three flops a cluster measured 0.28 mW for its 108 spare flops with their share of
the tree (run r12), against 0.28 mW saved on hold buffers. Standard-cell power came out at 17.215 mW, over release
1.1's 17.15 mW, so a cluster now holds one flop. With 36 spare flops the block took 16.852 mW (run r13, ``make
power-classes``).

The flow places the spares in a hook before global placement, once the floorplan, taps and power grid are in, at
legal sites with the status LOCKED (FIXED in the DEF), and sets dont_touch on the gates, the tie cells and the tie
nets. Global and detailed placement work around them. The tree builder moves every sink of the root net to a leaf,
which some versions of the tools refuse for a dont_touch instance, so the flops get their dont_touch in the hook
after the tree, before any timing repair. Until then only the early slew repair runs, which has nothing to mend on
a flop whose inputs are constant and whose output is open, and the spare check would show a resized flop. Timing
repair, hold repair, the routed ECO and the fill step leave dont_touch cells and nets alone. Every spare's
name starts with ``spare_`` (``spare_c07_nand2_1``), and the hook writes the list of spares as it placed them.

The project's spare check (``make spares``, run in ``make signoff``) reads the final DEF and netlist and that list.
It reports the spares by kind and place, the largest distance from any standard cell to a full cluster (at most
25 um), that every spare input is on its cluster's tie net and every output is unloaded (the flops' clock pins on
a leaf of the core tree), that each cluster is complete, that the spares take at least 1% of standard-cell area,
and that no spare was resized, buffered, moved or removed.

The sign-off command sees the spares as ordinary cells of the final netlist and layout. Their inputs are constant
through a tie cell, so no path starts or ends at them except the flops' clock pins, which are clocked, and the
constrained check finds no unclocked register. Their outputs carry no net, so the structure check finds no
undriven net or unread input, and the equivalence checks (final netlist against synthesis and against the RTL)
find no compared output or register input in their fan-out. The project's configuration therefore lists nothing
for them. Our own equivalence run of the routed netlist against the RTL proves it with the spares in place, as
does the scan shift run, whose chain description lists the spare flops as on no chain. The first sign-off run of
release 1.2 showed each of these.

Release 1.3: the second-pass grading bit in metal
---------------------------------------------------

Release 1.3 adds THRESH.second_pass_marginal (the interface specification, section Registers). It is a metal-only
change on release 1.2's routed layout: the base layers stay exactly as released, and only signal wires and vias
change. Commit 2478b35 builds it: its frozen RTL, testbench and scripts rebuild release 1.2 with ``make``, and the
change is a script on that database (``make eco1``, level ``vmg_eco1``). The RTL, testbench and model changes were
patches in ``eco/`` that make applied to a copy in ``build/eco1/src``. Release 1.4 takes them into the sources
(next section), and the scripts of the change leave the make with it.

Where the bit lives
~~~~~~~~~~~~~~~~~~~

The bit follows marginal and rewrite through every copy of a setting, so it takes one flop at each place where the
settings are stored. In the changed RTL it is a new field of ``settings_t``, so the copies below come from the
existing always blocks without new code in the crossing or the slot control.

.. list-table::
   :header-rows: 1

   * - copy
     - RTL register
     - clock
     - next state
   * - staged
     - ``u_ahb_regs.second_pass_marginal``
     - hclk, THRESH clock gate
     - hresetn ? hwdata[31] : 0
   * - committed
     - ``u_settings_cdc.committed``
     - hclk, COMMIT clock gate
     - hresetn ? staged : 0
   * - held for the crossing
     - ``u_settings_cdc.settings_held``
     - hclk, transfer clock gate
     - committed
   * - core's set
     - ``u_settings_cdc.core_settings``
     - core_clk, take clock gate
     - held
   * - slot copies 0 and 1
     - ``u_slot_control.g_copy[s].copy_settings``
     - core_clk, copy clock gates
     - core's set

Three pieces of logic change. The write path is the staged flop's D. The read-back puts the staged bit on
hrdata[31] during a THRESH read, where release 1.2 tied the port low. In the grade decision, grade[0] (marginal) gains
one term: grade[0] | (bit of the grading slot's copy & second_pass & !rewrite). The rewrite term comes first in the
rule, so a rewrite codeword stays rewrite, and with the bit at 0 the term is 0 and every record is as in release 1.2.

Spare cells
~~~~~~~~~~~

Six spare flops and 28 spare gates carry the change, from eight clusters. Distances are from the flop to the centre
of the registers it joins, along x plus along y.

.. list-table::
   :header-rows: 1

   * - function
     - spare cells
     - cluster, distance
   * - staged bit, write path
     - flop; AND2 of hresetn and hwdata[31]; hwdata[31] through a BUFx4, two INVx2 and two NAND2 with joined inputs
       beside the port and a BUFx4 at the flop; hresetn through two INVx2, two NAND2 and two NOR2 with joined
       inputs
     - c03 (flop, AND2, BUFx4, inverters, NAND2, NOR2), c04 (port buffer, inverters, NAND2), 10 um from the
       THRESH registers
   * - read-back
     - NOR2 of the THRESH read select (low in a THRESH read) and the staged flop's QN; BUFx4 as hrdata[31]'s port
       buffer
     - c04 (NOR2), c05 (BUFx4)
   * - committed bit
     - flop; NOR2 of the inverted hresetn, taken after the first inverter of the staged flop's reset delay, and
       the staged QN
     - c10, 32 um from the committed set
   * - held bit
     - flop; INVx2 of the committed QN
     - c16, 35 um from the held set
   * - core's bit
     - flop; AOI22 load multiplexer and INVx2 for its enable
     - c09, 21 um from the core's set
   * - slot copies
     - two flops, each with an AOI22 load multiplexer and an INVx2
     - c15 (copy 0, 53 um), c02 (copy 1, 41 um from its set and 5 um from the record register)
   * - grade term
     - INVx2 for grade_set, AO22 selecting the grading slot's copy (inverted), NOR3 of that, second_pass's QN and
       rewrite, OR2 into rec_data[0]'s D
     - c02
   * - scan link mend
     - BUFx4 in copy 1's outgoing scan link
     - c02

The read select and rewrite need no gates of their own: the select is the OR3 term that already gates
rewrite[11] onto hrdata[27], and rewrite is the net on rec_data[1]'s D. The far copies cost only wire: the hclk
copies have 5 ns, and the longest new core path, from the slot copies through the grade term to rec_data[0], keeps
+160.8 ps of setup at the slow corner.

Clocks and resets
~~~~~~~~~~~~~~~~~

Every spare flop starts on a leaf of the core clock tree. The three core copies stay there: each gets its
register's load enable as a multiplexer in front of D (AOI22 of the enable with the data's complement and of the
inverted enable with the flop's own QN), the same function as the clock gate that its RTL register sits behind,
which the equivalence checks prove. Keeping them on their leaves leaves the core tree's wires and arrivals as they
were. The three hclk copies must move to hclk, and each goes to the leaf of its own register's clock gate that is
nearest (the THRESH gate's root net, a COMMIT leaf and a transfer leaf), so that it is clocked exactly when its RTL
register is and with that register's arrival. The old core leaf of each of these three loses a sink, and the new
hclk leaf gains one. Both are routed again.

The scan flop has no reset pin. The two registers with a reset (staged and committed, both to 0 under hresetn) get
it as an AND term in front of D, as synthesis maps every synchronous reset of the block. Their clock gates are open
while hresetn is low, as in the RTL. The core copies have no reset, like the registers they copy.

Scan
~~~~

Each used flop goes into a chain link between two registers of its own clock domain. Its SI takes the previous
register's QN, its QN drives the next register's SI, and its SE moves from the tie net to that register's scan
enable net. A link costs the wire it adds, and 20 um more for each neighbour on another leaf, as in the block's own
stitching. The six flops are placed together: of every choice of one link a flop, the change takes the one whose
chain lengths spread least, and of those the one of least cost. The spares hold no lockup latch, so the three hclk
flops can only join chains 0 and 1, which hold the hclk registers. Release 1.2's chains had 1,280 and 1,281 flops,
and the change's have 1,281 to 1,283: chains 0 and 1 take two flops each and the two short chains one each. The
shift of a pattern grows by two cycles. The chain description is then traced again from the changed netlist, and
the scan shift run shifts every chain with the six flops in it.

In the first layout of the change, the link from slot copy 1 into the record register missed the hold margin at the
fast corner (+7.4 ps), because that register sits on the later record gate branch, so copy 1's outgoing link takes
cluster c02's BUFx4. With the chains kept even, that link now goes to a detector register on chain 1 and keeps
+21.4 ps with the buffer. Every new link keeps at least +19.5 ps of hold at the fast corner (``make change-paths``).

The new input paths need delay of their own. The staged flop is clocked late through the THRESH gate, and hwdata[31]
and hresetn reach it from the ports. Without delay the hold budget of hwdata[31] missed by 12 ps at the fast corner,
and hresetn kept only +3.7 ps in shift mode. Spare inverters, and NAND2 and NOR2 gates with joined inputs, give both
the delay they need (the table above). The staged flop then also stopped setting the hand-off model's hold check of
hresetn, which had lain 10.7 ps below flat timing at the slow corner. ``make change-paths`` reports the worst setup
and hold slack through every pin that the change connected, and fails on hold below the flow's repair margin of
15 ps.

Routing
~~~~~~~

The router's own incremental mode would also rip up and move neighbouring wires and the clock trunks, which a
metal-only change must not do. The change is routed in a scratch design instead. ``flow/eco1_change.tcl`` changes
the connections on release 1.2's database and removes the wires of every net whose pins changed (70 nets). It writes
a DEF. ``flow/eco1_route.tcl`` reads that DEF and turns every other routed net into a special net whose wires are
the same shapes (segments and vias). The router can neither move nor rip up special wires, so it routes the 70 nets
around them. ``flow/eco1_splice.py`` then copies the routed entries of those 70 nets into the changed DEF, whose
every other line stays as it was, and the flow's final report and GDS steps run on the result. The touched nets are
the new nets, the nets that gained or lost a pin (the enables, the scan links and scan enables, hresetn's buffered
net, the THRESH read select, the grade and second-pass nets, the three clock leaves on each side, the tie nets of
the eight clusters, hrdata[31] and hwdata[31]) and nothing else.

What stays frozen
~~~~~~~~~~~~~~~~~

The level's ``[frozen]`` table compares the final layout with release 1.2's final DEF as make rebuilds it. It keeps
the ports, the base layers (the same cells in the same places, fill included), the clock tree (its cells, places and
sinks), the pin shapes, the pin order and the outline, and the shapes on V7, M8, V8 and M9. Its goals hold
cells_added, cells_removed, cells_resized and cells_moved at 0, and nets_rerouted is reported. The only exceptions
are the clock sinks of the three hclk flops (``spare_c03_flop_0``, ``spare_c10_flop_0``, ``spare_c16_flop_0``),
which move from the core tree to hclk clock gates. Release 1.2's tie cell on hrdata[31] stays in place on a net of
its own, as one more spare, so no cell is removed.

That release 1.2's layout is rebuilt unchanged is shown by ``make base-layout``, which compares the checksum of the
rebuilt final DEF with the one kept from run r13 (``eco/release_1_2_layout.sha256``), and again by the frozen check,
whose start is that DEF.

Release 1.4: the bit in the RTL
-------------------------------

Release 1.4 is the full-layer revision that follows the metal-only change. THRESH.second_pass_marginal is written in
the RTL like every other setting, and synthesized, placed and routed with them, so that RTL, netlist and layout
agree again. It runs at the same 900 MHz, on the same outline and pins, with the same port budgets, and drops in
for release 1.3. Every mask changes. The release also instantiates the root multiplexers' cells and makes the
testbench ready for a faster core clock, and it makes no change for speed.

Register bit
~~~~~~~~~~~~

Release 1.3's patches are applied to ``rtl/``, ``tb/`` and ``model/``. The bit is the most significant field of
``settings_t``, so each copy below comes from the always block that already stores the settings, with the clock
gate of that block.

.. list-table::
   :header-rows: 1

   * - copy
     - RTL register
     - clock
     - next state
   * - staged
     - ``u_ahb_regs.second_pass_marginal``
     - hclk, THRESH clock gate
     - hresetn ? hwdata[31] : 0
   * - committed
     - ``u_settings_cdc.committed``
     - hclk, COMMIT clock gate
     - hresetn ? staged : 0
   * - held for the crossing
     - ``u_settings_cdc.settings_held``
     - hclk, transfer clock gate
     - committed
   * - core's set
     - ``u_settings_cdc.core_settings``
     - core_clk, take clock gate
     - held
   * - slot copies 0 and 1
     - ``u_slot_control.g_copy[s].copy_settings``
     - core_clk, copy clock gates
     - core's set

The read-back puts the staged bit on hrdata[31] in a THRESH read, and the grade unit's marginal term gains
(bit of the grading slot's copy & second_pass). The crossing's rules are unchanged, since the held set crosses as a
whole under one synchronized request. Synthesis gives six more flops than release 1.2's 10,324 and a few gates for
the read-back and the grade term. In release 1.3 the three hclk copies were spare flops on chains 0 and 1 and the
core copies took AOI22 load multiplexers. Here all six are ordinary registers behind their own clock gates, stitched
like any other, so the chains are again within one flop of each other. Our own equivalence run takes the routed
netlist against the RTL with the synthesis stages as hints, as for release 1.2, and an undecided run fails.

Clock multiplexer cells
~~~~~~~~~~~~~~~~~~~~~~~

The wrapper instantiates AO22x2 and INVx1 in LVT at each of the three roots (section Clocks and modes). At release
1.3's operating point of the core root (an input edge of 47 ps and 7.9 fF of load) the kit gives the AO22x2 in LVT 48
to 50 ps at the slow corner, and the OA222x2 in SLVT 43 to 53 ps over its arcs, so the cell alone moves insertion by a
few ps at most. A new placement builds a new tree, which moves it more. core_clk's insertion must stay within 350 ps
(release 1.3: 332.6 ps at the slow corner). The clock tree report gives insertion and skew of every tree at the slow
and fast corners, and the release record compares them with release 1.3's, together with the root cell's own delay.

Testbench clocks
~~~~~~~~~~~~~~~~

The testbench's clocks follow ``+period_ns``, the core period that the sign-off command passes. The sample clock is
four core periods, because the read channel's maximum rate matches the core's, and the runs that slow the channel
give their sample periods as ratios of that nominal period. hclk stays at 5 ns. design.json keeps 1.111 and 4.444
ns, so sign-off runs the bench as before, and ``make bench-period`` runs every run at 1.0 ns, where the workload must
still give 2,048 cycles a pair. The next speed grade's bench is then this one.

What the rebuild keeps
~~~~~~~~~~~~~~~~~~~~~~

The full flow runs from the new RTL with release 1.2's scripts and settings, at the same thread count:

.. list-table::
   :header-rows: 1

   * - kept
     - as in release 1.2
   * - floorplan
     - die and core, macro places and orientations, the pin order and pin shapes (the abstract must equal release
       1.3's)
   * - power grid
     - the same straps and rings
   * - spare cells
     - the 36 clusters at their planned sites, all complete and unused
   * - clock schedule
     - the skew table above, trimmed by the same ECO
   * - hold plan
     - repair to 15 ps with the delay cells free, stitching by place with the cost of crossing a gate

What moves is everything that placement decides: standard cells, the clock tree's buffers, the hold buffers and
every wire. The changed synthesis and six more flops move the placement everywhere, not only near the register
slave, so the figures are expected within the noise of a new placement rather than equal. The targets are release
1.3's, measured the same way: the sign-off limits in both modes at every corner, the schedule within 20 ps and skew
outside it within 80 ps, every cell within 25 um of a complete spare cluster, hold buffers at most 157.8 um2
(release 1.3's 150.3 um2 plus 5%), standard-cell power at most 17.02 mW (16.850 mW plus 1%), SLVT at most 25%, and
a cell count near release 1.3's 47,929, which is a figure and not a bound.

Release 1.4 drops in for release 1.3 in the abstract (outline, pins and layers compared by the hand-off), the port
budgets and the register map. Everything that the layout decides is new, and a chip team must take it again: every
mask, the netlist, the timing models, the constraints' clock latencies and the SPEF, the scan chain description
and with it every scan pattern (release 1.3's chains held used spare flops, release 1.4's hold 10,252 flops in a
new order), and the spare list, in which every spare is free again.

Release 2.0: the 1.0 GHz grade
------------------------------

Release 2.0 is the block's next speed grade. core_clk runs at 1.0 GHz and the read channel's sample clock at up to
250 MHz, at the same corner (SS, 0.63 V, 100 C), and two codewords are still graded every 2,048 core cycles, so
throughput rises from 1.8 to 2.0 Gb/s with the channel at its maximum. It drops in for release 1.4: the outline,
pins and register map are the same, the function is release 1.4's, and every mask changes. The level is
``vmg_1ghz``, with limits of its own. Release 1.4 builds from commit 23420d5. Figures in this section come from the
layouts of run r20 unless another run is named.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

The read channel delivers 8 samples a beat and the two detectors take one each a core cycle, so the sample clock's
maximum is a quarter of the core clock. Every port budget stays the same share of its interface's clock, and the
uncertainties stay.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.4
     - release 2.0
     - rule
   * - core_clk
     - 1.111 ns
     - 1.0 ns
     - the grade
   * - smp_clk
     - 4.444 ns
     - 4.0 ns
     - four core periods
   * - hclk, scan_clk
     - 5.0 ns, 10.0 ns
     - 5.0 ns, 10.0 ns
     - unchanged
   * - read channel (smp_*)
     - 2.000 ns
     - 1.800 ns
     - 45% of the sample period, in and out
   * - rewrite controller (rec_*) and the scan ports in func
     - 0.445 ns
     - 0.400 ns
     - 40% of the core period
   * - fabric (h*)
     - 2.5 ns
     - 2.5 ns
     - 50% of hclk
   * - every port in shift
     - 5.0 ns
     - 5.0 ns
     - half the scan period
   * - crossings and asynchronous resets
     - 1.111 ns
     - 1.0 ns
     - one core period, set_max_delay with -ignore_clock_latency

A register-to-register path at the slow corner has 1,000 - 33 = 967 ps for clock to output, logic and setup, 111 ps
less than in release 1.4, and loses another 10 to 20 ps to the 5% derate on the unshared clock branches of distant
registers. A record port keeps 600 ps inside the block, 66 ps less, and a read channel port 2,200 ps, 244 ps less.
The crossings were already timed at the 1.0 ns bound in run r18, with +675.4 ps at worst.

Classes of run r18
~~~~~~~~~~~~~~~~~~

Run r18 timed release 1.4's layout at 1.0 GHz and missed setup by 55.4 ps on 15 endpoints. We read each class again
on release 1.4's placed and routed databases at 1.0 ns before changing anything.

ACS. The two detectors' ACS registers stand in boxes of about 25 x 22 um, side by side, so distance does not set
them apart. At placement, release 1.4's netlist timed at 1.0 ns on ideal clocks gave the metric differences
+37.1 ps in half 0 and +19.4 ps in half 1. After routing, half 1's worst path runs from an LVT path-metric flop
(fan-out 7, 98 ps clock to output) through ten FAx1 carry stages, all RVT at about 57 ps each, and misses by
55.4 ps, where the same sum in half 0 has LVT adders at 38 to 45 ps a stage. The cause is sizing. The repair stops at
its setup margin and sizes the other cells for area, so at 900 MHz it left half 1's adders in RVT. Synthesis at
1.0 ns and the repair margins below fix that with no RTL change. Only the path-metric endpoints close the loop
(-17.3 ps in run r18); the -55.4 ps endpoints are the magnitude and saturation of the same sum, which leave it.
Taking those a cycle later, with the decision delayed to match, was written and simulated (2,048 cycles a pair at
1.0 ns) and is not in the release: the ACS classes keep +56 ps or more at sign-off in every layout of run r20, and
its 160 registers would draw about 0.46 mW (2.6 uW a flop with its share of the tree, run r12, scaled to 1.0 GHz).
It is the first change to take if the metric difference ever falls below +25 ps at sign-off.

Decoder. The lanes group's +40 ps offset lent time to the posterior read path into the lane registers, which had
+623.6 ps at 1.0 GHz, and took it from the rotate-and-subtract stage behind them (-9.3 ps). Its one other user was
the posterior set select: one flop that reached the multiplexers of all 256 lanes through 28 buffers and inverters,
13 deep, three of them delay cells (two HB1xp67 and an HB2xp67, 135 ps) that held the late lanes (release 1.4's
final database). Its worst path into the lanes kept +15.0 ps with the lanes 40 ps late, so it would have missed by
about 25 ps with the lanes at the mean clock. Release 2.0 sets the lanes group to 0 ps and gives the select one
copy for each macro pair, each steering the 64 bits of that pair. The synthesis keeps equal registers as written,
and the netlist holds the four copies. The placer puts them side by side near the decoder's middle, not beside
their pairs. In the release layout the select's worst path into the lanes keeps +142.4 ps at sign-off, and the
four stems hold three HB1xp67 between them.

Grade unit. The bin counts' popcount ripple had +15.6 ps in run r18, again a path that the repair left where 900 MHz
met. Synthesis and repair at 1.0 ns keep it over +100 ps. Should it fall short, the two half counts can be added in
the popcount stage, which has over 150 ps, so that the accumulator adds two operands instead of three.

SRAM paths, ports and crossings kept over 80 ps at 1.0 GHz in run r18 and take no change. Sign-off confirms them
in both modes.

One more cause showed up only in the flow. The flow's constraints leave scan_en free, so that shift paths get hold
repair, and they timed it as a test input of core_clk at the 400 ps budget. Its tree to every scan-enable pin became
the flow's worst path at 1.0 GHz (-75.3 ps after the tree, TNS -9.8 ns), a path that neither sign-off mode has, and
the first layout's tree came out at 352.0 ps of insertion, 16.0 ps more than the next one's without it. scan_en can
be high only while scan_mode is high, and every clock root then passes scan_clk alone, so the flow now times it
against scan_clk only (section Clocks and modes). Capture is on scan_clk too, so the block has no at-speed
capture from the functional clocks.

Skew schedule at 1.0 ns
~~~~~~~~~~~~~~~~~~~~~~~

The four macro groups keep their offsets (-100, -80, -80 and -60 ps). Every path out of them keeps over 100 ps at
1.0 GHz at sign-off, and their early clocks are what meets the macros' 50 ps input hold without delay cells
(section Hold). The ACS group stays at 0 ps, since the loop can't borrow, and the lanes stay a group at 0 ps, so that
the schedule report holds them within 20 ps of the mean clock for the stage behind them.

Repair margins
~~~~~~~~~~~~~~

Each stage that repairs setup now has its own margin, and every stage reports its worst setup and hold slack on the
flow's constraints (``make stage-slack``). Three layouts with the same placement and tree settings set them:

.. list-table::
   :header-rows: 1

   * - stage
     - margins 0, 0, 0 ps
     - margins 25, 15, 10 ps
     - margins 20, 10, 10 ps
   * - tree repaired
     - +35.2 ps
     - +48.8 ps
     - +41.0 ps
   * - global route
     - +35.1 ps
     - +76.7 ps
     - +39.3 ps
   * - routed
     - +46.9 ps
     - +81.1 ps
     - +48.0 ps
   * - ECO
     - +46.9 ps
     - +81.2 ps
     - +48.0 ps

Global-route estimates read up to 8 ps worse than the repaired tree before their own repair, and detailed routing
gave 4 to 12 ps back. Sign-off's extraction read 6 ps better than the flow's in run r17 and 4 to 8 ps better in run
r20.
The margins are 20 ps after the tree, above the global route's loss, 10 ps on global-route estimates and 10 ps in
the ECO on extracted wires. The ECO's margin is the floor, and ``make stage-slack`` fails below it, so sign-off keeps
at least about 15 ps whatever else the repair leaves. Above the floor the final slack follows the placement more
than the margins: the layouts of run r20 with scan_en cut ended between +46.9 and +108.2 ps, and the higher margins
cost 0.09 mW
and 11 um2 of hold buffers.

Clock tree
~~~~~~~~~~

The tree builder aims its leaves at 37.5 ps of slew at the registers, its default from the libraries, and the
release keeps that. An aim of 50 ps took the core tree from 643 to 450 buffers and the clock network from 3.93 to
3.53 mW on the workload, but it applied to the small trees too. smp_clk's skew rose to 36.6 ps and hclk's to 27.6 ps
at the slow corner (13.2 and 10.0 ps at the default), and with hclk that far apart the hand-off model's one clock
latency put hresetn's setup check 11.9 ps from flat timing, outside the exit test's 10 ps. The aim also leaves the
118 clock gates out, since they stand inside the tree: with it the decoder's stage gates saw 77.0 ps at the slow
corner and 59.9 ps at the typical one, against sign-off's 60 ps for register clock pins, which its check does not
apply to gates. ``make clock-tree`` now holds every gate's clock pin to the 70 ps at the slow corner that the clock
scripts keep at the taps, and after the tree a gate's driver below the largest size goes one size up where its gate
is slower.

At the default aim the exit test still found hresetn's setup check 10.3 ps from flat timing, on the pessimistic
side. Its worst end is now the enable of the settings commit's clock gate, near hclk's root, where release 1.4's was
a register. The model's views are timed from an ideal edge at each clock pin, and the stand-alone constraints carry
the specification's clock driver, and on an end that near the root the two differ by that much. Keeping the reset
ports' input buffers, timing the model's hresetn checks again from its views, and driving the exit test's clocks
changed nothing or moved other arcs out (run r20), so the item stays open.

What the rebuild keeps
~~~~~~~~~~~~~~~~~~~~~~

The outline, the macro places, the pin order and shapes, the power grid, the 36 spare clusters, the hold plan
(repair to 15 ps with the delay cells free, stitching by place) and the skew table are release 1.4's, with the lanes
at 0 ps. The RTL changes only in the set select, and synthesis reads the 1.0 GHz constraints, so the netlist is new
and with it every placement, tree and wire. The macros' power in the drop analysis rises to 2.3 mW for a
single-port and 3.4 mW for the two-port macro, and the drop must stay within 3%.

The targets are the release's: sign-off at every corner in both modes, hold at the fast corner at the 15 ps margin,
core_clk insertion within 350 ps and skew within 80 ps outside the groups, the groups within 20 ps of plan, hold
buffers at most 157.8 um2, standard-cell power at most 19.3 mW on the workload (release 1.4's 16.874 mW scaled to
1.0 GHz, plus 3%), SLVT at most 25%, and a cell count near release 1.4's 47,584.

A chip team that took release 1.4 takes everything that the layout decides again: every mask, the netlist, the
timing models with the 1.0 GHz budgets, the constraints' clock latencies, the SPEF, the scan chain description with
every scan pattern (the chains hold three more flops, the select's copies), and the spare list, in which every spare
is free. The read channel's, the record port's and the crossings' budgets change for the neighbours (integration
notes).

Release 2.1: stuck-at capture as a third mode
---------------------------------------------

Release 2.1 is release 2.0's layout signed off in a third mode. The block is tested by full scan on scan_clk, and
a stuck-at pattern has three states: shift, with scan_mode and scan_en high; capture, with scan_mode high and
scan_en low for the capture edge, in which every scan flop takes its functional D input and every clock gate
follows its functional enable; and shift again. The requirements name two modes, functional and scan shift, and
releases up to 2.0 signed off those two. Both hold scan_en constant, so the switch between shift and capture was
timed by the flow's constraints alone. The locked limits of level ``vmg_1ghz`` now bind scan_clk's period and
uncertainty and the test controller's port budget in mode ``capture`` too. The level, the function, the outline
and the pins are release 2.0's. Release 2.0 builds from commit 931c5b3.

The mode
~~~~~~~~

``constraints/vmg_capture.sdc`` defines scan_clk alone, at 10.0 ns with 150 and 8 ps of uncertainty, and holds by
case analysis:

* scan_mode at 1, so that every root multiplexer passes scan_clk and every reset bypass passes its raw reset;
* core_clk, smp_clk and hclk at 0. The multiplexers block them, and the test controller stops them low before
  scan_mode rises (section Clocks and modes), so no blocked input is timed as data or as a gating check;
* core_rst_n and smp_rst_n at 1, as in shift (below).

scan_en is left free. It is the one input that changes between shift and capture, and holding it at either value
would leave that change untimed, as both earlier modes do. Every other input and every output keeps the test
controller's budget, 5.0 ns both ways against scan_clk's mean register arrival, scan_en included. hresetn is an
input of the fabric side like hwdata, sampled by hclk registers, so capture times it like any other port. The
mode has no false path, multicycle path or clock group, so nothing inside scan_clk needs a proof.

Resets
~~~~~~

The test controller drives core_rst_n and smp_rst_n high before scan_mode rises and keeps them high until after
scan_mode falls, through every shift and every capture. Capture therefore holds them released, as shift does, and
does not time them against scan_clk. With scan_mode high each reset synchronizer passes its raw reset straight
through, so in capture a reset would mostly be one more data input, acting on the synchronous reset terms at the
capture edge as hresetn does. Two of its paths are not like that, and they decided it:

* the sample side's reset reaches smp_ready combinationally (the FIFO's ready is the registered ready and the write
  side's reset), a port-to-port path for which the test budgets of 5.0 ns in and 5.0 ns out leave no time. func
  cuts it because there the reset is asynchronous, but in capture it is a real path inside scan_clk, and cutting
  it would be an exception that we can't prove;
* the six reset synchronizer stages, which are on no chain, would be cleared through their asynchronous pins under
  scan_clk, with recovery and removal checks that no mode has timed and that the flow has never repaired.

The cost is coverage. A pattern generator must constrain both resets to 1, so the stuck-at faults that need one of
them low are not tested by scan. In the release netlist the core reset's bypass output alone reaches 1,560 gate
inputs through 83 buffers, every reset term of the core's registers, and each of those inputs has a fault that
only an asserted reset shows. The sample side's reset, the bypass multiplexers' reset inputs and the reset input
buffers add a few more. hresetn, which is a data input in capture, covers the fabric side's reset terms.

After scan_mode falls the block holds whatever the last pattern left, and the reset synchronizers, which scan_clk
clocked in shift, are already released. The test controller must therefore assert core_rst_n, smp_rst_n and hresetn
after scan_mode falls and before the block is used.

What capture times
~~~~~~~~~~~~~~~~~~

``make mode-paths`` reads the final layout with sign-off's slow-corner parasitics four times, under the flow's
constraints and under each sign-off mode, and lists every path end that has a setup or a hold check in each: the
inputs of every register, clock gate, lockup latch and macro other than the clock, every output, and every input
that starts a timed path. It sorts the ends by the sets of constraints that time them and fails on an end that a
sign-off mode times and the flow does not, on one that the flow times and no sign-off mode does, and on one that a
single mode times, unless ``scripts/mode_paths_reasons.txt`` gives the reason for its kind. On release 2.0's
layout (run r22):

.. list-table::
   :header-rows: 1

   * - ends
     - timed by
     - reason
   * - scan_en, the 10,255 scan flops' SE and the 118 clock gates' SE, setup and hold
     - capture and the flow
     - scan_en switches only between shift and capture; func holds it at 0 and shift at 1
   * - core_rst_n, smp_rst_n and the recovery of the six reset synchronizer stages
     - func and the flow
     - the resets act only in func, bounded to one core period; both test modes hold them released
   * - hold of the 36 synchronizer first stages, of 80 scan flops' D fed from another clock tree (most of them
       the held settings taken into the core) and of the 8 SI behind the lockup latches
     - shift, capture and the flow
     - in func these are crossings between asynchronous clocks, bounded by set_max_delay with the hold cut;
       under scan_clk they are ordinary paths of one clock
   * - every other end (about 45,000)
     - all four
     -

So capture adds only scan_en's paths to what shift already times. The kit's scan flop checks its D input whatever
SE is, and the clock gate checks its enable whether or not SE holds it open, so shift already times every
functional register path under scan_clk, including the paths between the three clock trees: the synchronizers,
the held settings and status words and the FIFO's pointers, at one scan period with the trees' different
insertion delays. What shift does not time is the switch itself: scan_en falling into capture and rising back,
into every scan enable and every gate's test enable. In capture the gates pass the capture edge only where their
functional enable is high, and that enable's setup at the gate is timed in all three modes. The flow's constraints
time all of this, since they leave scan_en free against scan_clk, and no sign-off mode times a path that the flow
does not.

The switch
~~~~~~~~~~

Every budget of the test controller counts from scan_clk's mean arrival at the block's registers, as in shift, and
the hand-off's latency file of capture gives that arrival for each corner (213.5 ps after the pin at the fast
corner). The controller shifts with scan_en high. After the last shift edge it lets scan_en fall, no earlier than
that edge's mean arrival and within 5.0 ns after it, gives the capture edge one period later, and raises scan_en
again within 5.0 ns after the capture edge's mean arrival. Inputs change within the same 5.0 ns, and outputs are
strobed no later than 5.0 ns before the next edge. scan_clk keeps its 10.0 ns period through the switch. A
controller that changes scan_en at the edge of scan_clk at the block's pin misses the hold side by about the
insertion delay.

The constraints time each capture edge alike, so the controller may give more than one in a row. A pattern with
one capture edge can't write an SRAM and read it back (below).

The block's own share at each edge is what the hand-off's constraints check reports for scan_en alone: from the
port to the worst scan enable and the worst clock-gate test enable, setup and hold, falling into capture and rising
back (run r22, in the integration notes). The worst setup at the slow corner is scan_en into a decoder register's
SE, +3,801.8 ps with the whole 5.0 ns input budget spent outside. The worst hold is +31 ps at the fast corner, into
the SE of a sequencer register, with scan_en changing at the mean arrival.

Capture runs on scan_clk at 100 MHz through the same roots, and the functional clocks stay stopped, so the block
has no at-speed capture: no launch-on-capture or launch-on-shift patterns at 1.0 GHz and no transition-fault
figure.

SRAMs and state off the chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 17 SRAMs are clocked by scan_clk in shift and capture, and their enables come from scanned registers that
change on every shift edge, so their contents are undefined after a load. Their read data is registered in the
macro, and in a single capture edge it is unknown to a pattern generator. The logic that only the read data feeds
is therefore not tested by one-edge patterns, and the logic that only feeds SRAM inputs is not observed. The
block has no SRAM bypass or built-in self-test; the macros are tested by whatever tests the kit's macros, and a
pattern generator treats them as sources of unknown values unless it models them with several capture edges.

72 synchronizer stages and the 6 reset synchronizer stages are on no chain. scan_clk clocks them in shift and
capture, so their state follows the load, one or two edges behind the registers that feed them, and a pattern
generator that models them as non-scan sequential cells can use it. Eight clock gates take an enable that passes
through a synchronizer (take, transfer, snapshot, graded, the two FIFO empty flags and both FIFO read pointers).
The scan chain description lists these stages in rows of their own.

Sign-off and hand-off
~~~~~~~~~~~~~~~~~~~~~

``signoff/vmg_1ghz.toml`` lists the mode, and sign-off times it at every corner like the other two. Its crossings
check searches capture too, in which every register is on scan_clk, and the reset crossing stays on func alone.
``make hold-classes`` times the hold buffers again in capture: of the 227 that func leaves untimed, 224 are timed in
shift and the 3 on scan_en's tree in capture, and none is timed in no sign-off mode.

``make handoff`` writes the stand-alone constraints, the clock latencies and the Liberty model of capture at each
corner beside those of func and shift, and runs the exit test in all three modes at the three corners. In capture
the exit test times scan_en at the controller's budget like every other port. The scan chain description gains
the test setup, read from the constraints of shift and capture (the ports that both hold, with their values,
scan_en's value in each, and the scan clock's edge and period), and the flops and latches on no chain.

``make mode-paths`` compares path ends, not whole paths. Where a kind of end is timed by more than one kind of
path it can't tell them apart. One such case is known: the flow's constraints leave scan_mode free, so they also
time the raw resets through the bypass multiplexers into the reset terms (under the one-period bound), which no
sign-off mode does, since func holds the bypass off and the test modes hold the resets. The same ends are timed
in func from the synchronizers, so the report does not show it. It costs the flow nothing but a few repairs on
paths that no mode needs.

If the layout passes capture as it stands, the masks do not change, and the release shows that the final layout
equals release 2.0's. Otherwise each class of miss is fixed at its cause by a scripted ECO stage, and the run
record lists the masks that change.

Release 3.0: the compact derivative
-----------------------------------

Release 3.0 is the block for a narrower slot. The SoC's floorplan gives the grader 187.92 x 139.86 um, 85% of
release 2.1's die area, with the same height and the north edge still facing the fabric channel. The function,
register map, throughput, clocks, modes, ports and pin order are release 2.1's, and so are scan, clock gating, the
skew table, the spare plan and the hold plan. Only the outline and what follows from it change: the macro places,
the pin positions, the grid's extent, the tree and every placement and wire. The level is ``vmg_compact``, with the
same top module and limits of its own, which are release 2.1's with the die area at most 26,283 um2. Its abstract is
new, so it is not a drop-in for release 2.1, which stays the product for the full-width slot and keeps building as
level ``vmg_1ghz`` from the same scripts.

The requirements ask for a 1.6:1 outline at 53% starting utilization. That rule sized release 1.0's core and still
holds for level ``vmg_1ghz``. The slot fixes the derivative's outline instead, at 1.355:1 for the core and 62.4%
starting utilization (design review row 68). Figures in this section come from release 2.1's layout (run r21)
and from the floorplan trials of run r23, and from the first layout of the level (run r24) where it is named.

Outline and area budget
~~~~~~~~~~~~~~~~~~~~~~~

The die is the slot, 187.920 x 139.860 um (26,282.5 um2), and the core keeps the 2.16 um margin, so it is
183.600 x 135.540 um (24,885.1 um2). Every macro stays, and so do the standard cells, since nothing in the
function changes. Release 2.1's final layout holds them as follows.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - logic
     - 30,465
     - 3,318.0
   * - scan flops
     - 10,333
     - 3,769.8
   * - timing repair buffers
     - 2,885
     - 233.2
   * - clock tree buffers and the schedule's chains
     - 665
     - 117.0
   * - hold buffers
     - 2,400
     - 145.2
   * - spares
     - 756
     - 92.9
   * - clock gates, lockup latches and ties
     - 780
     - 61.3
   * - standard cells
     - 48,284
     - 7,737.4
   * - macros
     - 17
     - 9,151.5

The rows that remain once the macros, their 2 um halos and the pin channels are cut out give the room that cells
can use. In release 2.1 that is 15,732.7 um2, so the final cells and the taps fill 49.6% of it. The compact core
leaves 11,172.5 um2 (run r23), and the same cells with the compact core's taps would fill 69.8%. Cells then stand
at about the density of the busiest part of release 2.1's layout, all over the core, and the floorplan is judged by
its routing, not by its area. The starting utilization is (6,383 + 9,151.5) / 24,885.1 = 62.4%, and placement is
held below 72% of the core with the tree, repair and hold buffers in, against 65% for the full width. The pin band
stays 30 um deep along the north edge, so it is 5,508 um2 in place of 6,506 um2, and it keeps no macro.

Macro arrangement
~~~~~~~~~~~~~~~~~

Release 2.1's south row is about 210 um long: the sample buffers 41.4 um, the posterior pairs 98.9 um, the signs
24.7 um and the differences with their channel 45.3 um. The compact core is 183.6 um wide, so at least one group
leaves the row. The rules stay: every pin edge faces logic or a clear channel, the macros stay unrotated with their
pins east or west, 8 um channels (12 um in front of the differences) hold no cells, and no macro enters the band.

Two arrangements were laid out as far as global route (run r23):

* Posterior block. The posterior pairs stand in two tiers of two pairs, pushed east against the signs, and the
  other groups keep their places. The row shrinks to 160.9 um. The lower tier's pins can only leave through the
  upper tier's channels, so its lane buses are longer and the channels' mouths overflow.
* Samples under the band. The posterior pairs keep the row from the west edge, with the signs and differences at
  the east, and the sample buffers move up to stand just below the pin band as two facing pairs. Placed as one
  row of four at the west, they leave a strip only 29 um deep between themselves and the posterior row, where the
  lanes cross. Split, one pair for each half, the first stands at the west end with the FIFO back to back with it,
  and the second at the east end of the band's row against the differences' channel, so that the lanes below
  reach the band between the two.

Run r23 chose the split arrangement (``MACRO_ARRANGEMENT = samples_split``). It is the only one that reached global
route with no overflow, and it has the least wire (470 mm against 513 mm for the posterior block). Its sample
buses are half as long as in release 2.1 and its lane buses as long, while the difference macros' buses grow by 3%
to 44.1 mm. The data flow stays as
in release 2.1: the read channel's pins, the FIFO and half 0's sample buffers at the west, the detectors between
the sample buffers and the posterior row, the decoder's lanes directly above the posterior pairs, and the decoder
macros at the east. Half 1's sample buffers are 97 um further east and 38 um further north than in release 2.1,
which their 64-bit read and write buses can afford (over 200 ps of placed slack at 1.0 GHz).

The rows below the sample buffers hold 5,786 um2 of the 11,172.5, and the detectors and the decoder need more
than that, so the placer puts the detectors into the pin band above the sample buffers, whose channels open into
it, and keeps the decoder below the band and in the gap between the two sample pairs. In run r24, 2,935 of the
detectors' 3,224 scan flops stand in the band and 3,659 of the decoder's 4,937 below it or in the gap. The
detectors' paths to the rest of the block are few and short (one sample a cycle in, one LLR a cycle out), so the
band costs them nothing that the timing shows.

Placement
~~~~~~~~~

With the cells at 70% of the free rows, the band between the posterior row and the sample buffers is where the
lanes' buses cross, and at the default the placer left the global route a few tracks over there. The level's
placement aims the placer's routing estimate at 85% of capacity in place of 100%
(``-routability_target_rc_metric 0.85``), so that cells there are spread before routing. Everything else in
placement, the tree and repair is release 2.1's, with the same margins.

Pins
~~~~

The pins keep their layer (M5), order and shapes, spread over the narrower edge by the same rule: the west group
from 4 um inside the west edge to core_clk at the middle of the edge, and the east group from there to 4 um inside
the east edge. The pitch shrinks from 0.624 to 0.528 um in the west group and from 0.960 to 0.816 um in the east
group, well above the M5 track pitch of 0.048 um. core_clk moves from 110.6 to 93.9 um.

.. list-table::
   :header-rows: 1

   * - pins
     - release 2.1 (um from the west edge)
     - release 3.0
   * - smp_clk, smp_rst_n
     - 4.0 to 4.6
     - 4.0 to 4.5
   * - read channel, 57 pins
     - 5.2 to 40.2
     - 5.1 to 34.6
   * - rewrite controller, 98 pins
     - 40.8 to 101.3
     - 35.1 to 86.4
   * - core_clk, core_rst_n
     - 110.6, 111.6
     - 93.9, 95.0
   * - hclk, hresetn and the fabric, 88 pins
     - 112.6 to 196.1
     - 96.0 to 167.0
   * - scan_clk, scan_mode, scan_en and the 16 chain ports
     - 197.1 to 214.3
     - 167.8 to 182.5

Power grid
~~~~~~~~~~

The grid is release 2.1's pattern on the new core, so the M9 mesh has 17 straps for each rail in place of 20. The
drop analysis takes the limits' macro power (2.3 mW for each single-port and 3.4 mW for each two-port macro, 49 mW
in all) and the standard cells' power on the workload, which does not change with the outline. In release 2.1 the
worst drop was 2.21% on VDD and 2.12% on VSS, at a posterior macro. The current of each M9 strap rises by 20 / 17,
and the drop with it, to an estimated 2.6%, within the 3% limit. The posterior pair at the west end now sits in the
mesh's south-west corner. This estimate is a scaling, and sign-off measures the drop.

Clock root and scheduled groups
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

core_clk still enters at the middle of the north edge, now at 93.9 um, and its root multiplexer stands below it.
The scheduled groups keep their offsets and their members: the posterior macros' read and write clocks along the
west half of the south row, the decoder macros at the east edge, the sample buffers now under the band at both
ends, and the ACS registers and the lanes wherever they are placed. The core is narrower, but the farthest sinks
move away from the root: the farthest register row is 193.8 um from it along x and y in place of 166.9 um, and the
west posterior pair's read clock, in the earliest group (-100 ps), 189.3 um in place of 164.5 um. Release 2.1's
tree had 341.8 ps of insertion at the slow corner, 8.2 ps inside the 350 ps limit, and about 27 um of buffered
clock wire costs that much. The tree is built as before and the clock report decides. Run r24 gave 349.7 ps, so
the margin to the limit is 0.3 ps, and each group stayed within 11.3 ps of its offset.

Spares
~~~~~~

The spare plan is release 2.1's: a lattice of 21 um diamonds over the core, points in macros and channels left
out, and clusters added where no cluster reaches within 23 um. On the compact core that gives 33 clusters (23 from
the lattice and 10 for reach), 693 cells and 85.2 um2, which is 1.1% of the placed cells' area. The count follows
the reach of 25 um, not the area.

What stays of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL, the synthesis, the constraints of every mode, the scan chains' rules, the clock gating, the skew table,
the repair margins and the hold plan are shared with level ``vmg_1ghz``, and so are the flow's scripts. Level
``vmg_compact`` differs only in ``flow/levels/vmg_compact.mk`` (outline, arrangement and the placer's routing aim)
and in its sign-off configuration, whose design part both levels include. The targets are release 2.1's, measured
in the same way, with the die area at most 26,283 um2.

A chip team that takes release 3.0 takes every view again: the abstract with its new outline and pin positions, the
GDS, netlist, SPEF, the timing models and constraints in the three modes, the clock latencies, the scan chain
description and the spare list. The budgets, modes, test rules and register map are release 2.1's (integration
notes).

Release 3.1: gated macro clocks
-------------------------------

Release 3.1 recovers power at both levels. The function, ports, pin positions, outlines, modes and register map of
release 2.1 (level ``vmg_1ghz``) and release 3.0 (level ``vmg_compact``) stay, and each level's abstract remains a
drop-in for its release: ``make handoff`` compares it with a pin table written from that release's abstract. What changes is that the SRAM macros' clock pins are gated.

On the workload's steady-traffic window, ``make power-classes`` gave the 17 macros 70.4 mW at TT in runs r22 and
r26, against 18.9 mW for the standard cells. Almost all of it is clock-pin energy. The views charge each clock pin
(clk, rclk, wclk) 1.345 pJ on each edge whether or not the macro is enabled, which is 2.69 mW a pin at 1.0 GHz, and
each macro leaks 0.129 mW. Yet most macros are idle most of the time, so release 3.1 clocks each pin only in the
cycles that access it, as section Clock gating does for the register banks. Every macro figure in this section
rests on the macros' typical-only views and is an estimate. A compiled SRAM that gates its own clock behind its
enable already spends less on a disabled edge than these views say, so it will gain less from the gate: the tree's
last branch, the macro's clock input and whatever its datasheet gives for a disabled cycle.

Enabled edges
~~~~~~~~~~~~~

``make macro-clock-count`` builds the testbench on the RTL with a monitor bound into each macro model, runs the
workload and counts, for every clock pin over the steady-traffic window (24,576 core cycles, 12 slots), the cycles
in which the pin's enable is high. In that window 13 of the 24 codewords take the decoder's second pass. The bound,
with a second pass on every codeword, is not simulated: it follows from the decoder's schedule below, since a second
pass repeats the first one's accesses and the slot keeps its 2,048 cycles.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - enabled edges a pin per slot, workload
     - share of cycles
     - mW, workload
     - enabled edges a pin per slot, second pass on every codeword
     - mW, bound
   * - sample buffers
     - 4
     - 256
     - 12.5%
     - 1.345
     - 256
     - 1.345
   * - sample FIFO, read
     - 1
     - 512
     - 25.0%
     - 0.673
     - 512
     - 0.673
   * - sample FIFO, write (sample clock, free)
     - 1
     - 512 of 512
     - 100%
     - 0.673
     - 512 of 512
     - 0.673
   * - posterior read
     - 8
     - 424
     - 20.7%
     - 4.455
     - 512
     - 5.380
   * - posterior write
     - 8
     - 458.7
     - 22.4%
     - 4.820
     - 576
     - 6.053
   * - differences
     - 2
     - 817.8
     - 39.9%
     - 2.148
     - 1,024
     - 2.690
   * - signs
     - 2
     - 424
     - 20.7%
     - 1.114
     - 512
     - 1.345
   * - leakage, 17 macros
     -
     -
     -
     - 2.191
     -
     - 2.191
   * - all macros
     - 26
     -
     -
     - 17.42
     -
     - 20.35

The bound follows from the decoder's schedule. A pass reads and writes back each of a codeword's 64 columns in
each of 4 layers, so every macro of the decoding set sees 256 reads and 256 write-backs a pass, and the detectors
write 64 words a codeword into each macro of the filling set. The difference macro of a layer's parity takes 64
writes in the read phase and 64 reads in the add-write phase. The sign macros are written in the first pass and read
in the second, 128 times a pass each. A codeword that ends clean after one pass still starts its second pass
until the count is known, which costs up to 64 posterior reads, 64 sign reads and 62 difference writes.

The posterior figures in the table are averages over the two sets, which swap roles every slot. Per slot and pin,
a macro of the decoding set takes 640 to 1,024 read edges and 512 to 1,024 write edges for the slot's two
codewords (one pass each and a started second pass, against two full passes), and a macro of the filling set
takes 128 write edges and no read edge. With two passes on every codeword that averages to 512 read and 576 write
edges, the bound's figures; with one, to 320 and 320. The workload's counted figures lie between the two, as do
the differences' and signs' (from 512 and 256 with one pass and no second pass started, to 1,024 and 512 with two
passes). The macro-clock check takes the counted
edges from the netlist's own workload run, not from this arithmetic.

The expected macro power on the workload is therefore 17.4 mW, plus the switching of the read data outputs
(0.25 mW in run r26). The target is 25.0 mW. It leaves room for the bound of 20.4 mW with a second pass on every
codeword and for the few edges a pin takes outside the window's steady state. The 25 gates add their clock pins
to the tree. They replace release 3.0's end buffers, which drove the macro pins on every edge, so the standard
cells' clock power is expected to fall rather than rise. Run r28 measured it on the routed netlists: the macros take
17.737 mW at level ``vmg_1ghz`` and 17.702 mW at ``vmg_compact``, against the expected 17.67 mW, and the standard
cells 18.484 and 18.738 mW (clock network 3.468 and 3.440 mW), against release 2.1's 18.821 and release 3.0's
18.897 mW.

Granularity and the gates
~~~~~~~~~~~~~~~~~~~~~~~~~

There is one gate for each macro clock pin, inside the wrapper (``u_clock_gate`` in a single-port wrapper,
``u_read_clock_gate`` and ``g_write_gate.u_write_clock_gate`` in the two-port one), with the macro's own enable
(ce_in, ren_in or wen_in) as the gate's enable. The four macros of a posterior set share their read and write
enables, so one gate a set would do, but the set's pins stand in pairs up to 50 um apart and each pin needs a strong
driver of its own. A gate at each pin gives that for 0.7 um2.

The sample FIFO's write clock is the one pin left free. At full rate a beat is written on every sample clock edge
(512 of 512 in the window), so a gate there would always be open and would only add its delay, against the 50 ps
hold of the 72 write inputs, on the sample clock's small tree, which has no chains. Its pin takes 0.67 mW at the
sample clock's full rate whether samples arrive or not, so between records, while the sample clock runs with no
valid beat, that power buys nothing. The specification gives the sample clock no idle duty, so the figure is not
counted down for it; a top that stops the sample clock between records saves it.

The wrapper's gate is ICGx1. Into a macro clock pin's 25 fF it would take some 220 ps with a 430 ps edge at the
slow corner. Release 3.1 lets the clock scripts size the gate instead of putting a buffer behind it. ICGx1 into a
buffer and the buffer into the pin take about 90 ps, against 41 ps for an ICGx8DC driving the pin, and the early
groups have no room for the difference. The sizes used range from ICGx5 to ICGx8DC in LVT and RVT, chosen per pin
for its offset with the pin's edge within 70 ps at the slow corner.

Gate placement in the skew schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before the tree, the flow takes the scheduled macros' gates off the clock net, so that the tree builder neither
sees nor balances them. After the tree, the clock scripts treat each cluster of pins within 50 um as before, with
these changes:

* each pin's gate moves to the pin and drives it directly;
* the chain's first stage is a BUFx12 at the tap, the root buffer's output or, for the early groups, the root
  multiplexer's output, so the root net keeps release 3.0's nine loads and its wires stay short;
* the later stages are BUFx16f, whose last stands among the cluster's gates, so that the gates' clock pins see a
  short net and a sharp edge;
* chains of two stages and more are tried, and the length that brings the cluster's latest pin nearest its offset
  stays, since an early pin can be delayed and a late one can't be made faster;
* each gate is then sized for its pin, and a pin still more than 8 ps early gets a delay buffer ahead of its gate.

A gate at the head of a chain would stand on the root net. It would add load there, see the root net's slow edge
and take its enable some 230 ps ahead of the registers, so no macro gate stands there. The macro gates are the
exception to the rule of section Clock gating that every gate hangs directly off its root. Each hangs off its
chain, which starts at the root. The clock-tree report fails if the root net's load rises above release 3.0's
17.40 fF.

The gate adds its delay to the chain, so the offsets were tried again at the tree (run r27). Posterior write,
decoder macros and sample buffers keep -80, -80 and -60 ps. Posterior read moves from -100 to -80 ps. At the
compact level, two stages and the fastest gate from the root multiplexer brought the west pair's farthest read pins
only to -73 ps, because that pair stands 189 um from the root. The later read clock costs little: the read data kept
639.7 ps of setup in run r26, and the read address and enable 80.1 ps of hold at the fast corner. The FIFO's read
clock joins the schedule as group ``fifo_read`` at 0 ps. On the tree, its gate would add its delay behind a
balanced branch, past the 350 ps insertion limit, so it hangs on a chain of its own like the others.

Enable timing
~~~~~~~~~~~~~

A macro's enable now has two endpoints: the macro's enable pin, as before, and the gate's ENA. The gate's clock
arrives ahead of the pin by the gate's delay, 40 to 60 ps at the slow corner, on top of the group's offset. The
gate's setup at the slow corner is 45 to 110 ps, depending on its size, against the macro's own 50 ps. The enables
are decoded from registers through a few gates. In run r26 the macro enable pins kept 234 ps (a sign macro's) to
505 ps of setup, so at least some 120 ps should remain at the gates. ``make clock-gates`` lists every gate's enable
slack at the slow and fast corners. In run r28 the least enable setup slack of all 143 gates was 192.4 ps at level
``vmg_1ghz`` and 181.1 ps at ``vmg_compact``, both at a posterior read gate, so no enable had to move a cycle earlier
in the RTL.

The macros' own enables
~~~~~~~~~~~~~~~~~~~~~~~

The macros keep their enables, and the models act only on an enabled edge, so the gates change no function. A gate
held open only wastes power. ``make macro-clocks`` catches it as edges without an access, and the gate-mutant run
as a gate above its activity bound. A gate held shut loses accesses, which the testbench sees in the records and
``make macro-clocks`` as accesses without an edge. ``make macro-clocks`` also fails when a pin of the routed
netlist is not reached through its own gate, or when the gate's enable and the macro's enable come from different
drivers.

Test modes
~~~~~~~~~~

The gates take scan_en as their test enable, like every gate. In shift they are open, and each macro pin takes
every scan_clk edge as in release 3.0, with whatever the shifting state sets on its inputs. In capture the gates
follow their enables, so a macro is clocked only where the captured state enables it, which is what its own enable
did before.

The two power figures
~~~~~~~~~~~~~~~~~~~~~

``make power-classes`` simulates the routed netlist on the testbench's workload and counts its activity over the
steady-traffic window (24,576 ns). It takes the macros' power from their views, so its macro figure falls with the
gates, and it now splits that figure by group. Sign-off's power is another sum. Its own activity covers the whole
workload run (35,927 ns in run r26), and its macro figure was 119.4 of 136.8 mW in run r26: the views' dynamic power
plus the fixed 2.3 mW for each single-port and 3.4 mW for each two-port macro that the limits give for the drop
analysis, 49.0 mW in all. That fixed part does not fall with the gates; the views' part does. In run r28
sign-off's power was 82.35 mW at ``vmg_1ghz`` and 82.54 mW at ``vmg_compact``, of which the macros 65.36 and
65.33 mW (the views' 16.4 mW over the whole run, and the fixed 49.0 mW). The drop analysis loads the grid with that
same total (its report gives 82.3 mW at ``vmg_1ghz``), so its drop fell with it, to 1.15% on VDD at both levels
against release 2.1's 2.21% and release 3.0's 2.22%.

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
     - 1,000 ps less 33 ps uncertainty, with 5% derate (10% on macros), scan flop and clock-to-output (release
       1.4: 1,111 ps)
   * - hold buffers
     - under 10% of standard-cell area, at the fast corner
   * - SLVT
     - at most 25% of cells
   * - throughput
     - 2,048 core cycles per codeword pair, printed by the workload run as ``FIGURE cycles_per_pair N``

Release 3.2: sample-side fixes
------------------------------

Release 3.2 mends three faults of the sample side and lays out both levels again with release 3.1's scripts. The
ports, pin positions, outlines, modes, clocks and register map stay, and each level's abstract is held to its
release's pins as before.

* The FIFO's reset handshake. A reset steps the write state from RUN (11) to HOLD (00), both bits at once, and a
  core edge between the two bits' arrivals read ACKNOWLEDGE (01). The read side then passed through RELEASE for
  one cycle, the write side could run for one sample cycle with smp_ready high, and a waiting first beat was taken
  and lost. Three states can't all lie one bit apart in two bits, so the read side now takes a state only when two
  successive synchronized samples agree, and the two bits are bounded at 500 ps, so that a mixed code lasts less
  than a core period at the synchronizer and is never sampled twice.
* The lone slot. A half counted as busy while it had a codeword in progress, so a partial codeword whose beats
  had stopped held the other half's complete codeword back without bound. The 4,096-cycle count now runs while the
  half holds no beat in its ring and no complete codeword.
* The framing count. A beat with smp_sof and smp_eof while its half has a codeword in progress raises two errors
  in one cycle, and the saturating counter added one. It now adds two, saturating at 255.

The layout inputs change in three places besides the RTL. At level ``vmg_compact`` the clock tree is built balanced,
without regard to the data paths: on release 3.2's netlist the default tree left 28.8 ps of skew at FF and hold
repair took 172.7 um2 of buffers, over the 157.8 um2 budget (run r32). The routed ECO names its trim buffers from
the gate's name with brackets and dots replaced, since a bus index in a net name left the sign-off parasitics
unreadable. The hand-off's timing sessions time gates whose inputs carry one signal as flat timing does, one input
at a time. The targets are release 3.1's.

Release 3.3: ring occupancy after a FIFO reset
----------------------------------------------

Release 3.3 mends one fault of the sample side and lays out both levels again, with release 3.2's targets. The
ports, pin positions, outlines, modes, clocks and register map stay, and each level's abstract is held to its
release's pins as before.

A FIFO reset clears the read pointers at once on core_clk, but the write pointers only at a sample clock edge. The
read side showed a ring occupied while its pointer differed from the synchronized write pointer, so after a reset
it took a half's beats since the previous reset (modulo 128) as words in the ring until the write side's zero had
crossed. That never happens while smp_clk stands still, as it does when the tape stops at the end of a write. A
half that had left a partial codeword then held the other half's lone slot back until the sample clock ran again,
and with smp_clk running the 4,096-cycle count started at the reset instead of at the half's last beat. A reset
empties both rings and the ingest unit reads only while the FIFO runs, so a ring now shows occupied only while the
FIFO runs.

The layout scripts change in two places. On release 3.3's netlist the tree builder placed core_clk's root buffer
38 um from the root multiplexer at level ``vmg_compact``, and the chains to the macro clock gates, which started at
that buffer, left the clock edge at a posterior read gate at 230 ps against the 70 ps limit (run r34). The root
buffer now stands beside the multiplexer, and a chain root of its own drives the macro chains from the other side;
a chain starts at the root net only where it would land more than 5 ps late from the chain root. The ECO moves a
late tap up its chain only to a stage that drives from within 40 um. Second, the ECO's hold repair padded ends that
met the 15 ps margin by a few ps, which gave 2,668 hold buffers (162.5 um2) at ``vmg_compact`` against the 157.8
um2 budget (run r35). It now adds delay only at the ends that miss its margin, and delay cells already in place at
such an end are sized up before the repair and again after it. The worst ends then sit at the margin, and
sign-off's extraction read them up to 2.7 ps lower than the flow's, which left hold at FF at +14.3 ps (run r36), so
the ECO's margin is 17 ps, 2 ps above the flow's 15 ps, which stays the floor of ``make stage-slack``. The targets
are release 3.2's, hold at FF at the 15 ps margin among them.

RTL freeze
----------

The RTL was frozen at commit 9ac3d90, the last change that a sign-off run called for (the FIFO's request
synchronizer, run r04). From then on an RTL change needs a reason from a report, a review or a failing test. Release
1.1 changed it only for the clock gating that the specification asks for, and each of those commits says so. Release
1.2 left it unchanged: the spare cells and the hold fixes are the flow's. Release 1.3 left it unchanged too, and its
change was a patch applied to a copy (section Release 1.3 above). Release 1.4 takes that patch into the RTL and
instantiates the root multiplexers' cells, and changes nothing else. Release 2.0 changes only the posterior set
select, for the reason that run r18 gave (section Release 2.0). The outline frozen with it is a die of 221.184 x
139.860 um (30,935 um2) around a core of 216.864 x 135.540 um, sized for 53% starting utilization. Release 3.0 leaves
the RTL unchanged, and its level ``vmg_compact`` has the slot's outline, a die of 187.920 x 139.860 um (26,282.5 um2)
around a core of 183.600 x 135.540 um (section Release 3.0). Release 3.1 changes only the SRAM wrappers, which gain
the macros' clock gates, and the ports that bring scan_en to them, for the macro power that run r26 reported (section
Release 3.1). Release 3.2 changes the sample FIFO's read-side handshake and the ingest unit's empty flags and framing
count, for three faults against the interface specification (section Release 3.2). Release 3.3 changes only the
sample FIFO's ring occupancy, for one more (section Release 3.3).
