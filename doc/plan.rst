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
clock's uncertainty is not given by the requirements, so the worst functional figure is used.

In mode ``func`` scan_mode and scan_en are 0. In mode ``shift`` both are 1: a clock multiplexer at each root selects
scan_clk, the clock gates are held open and the SDC defines scan_clk alone. The flow times one SDC with scan_mode and
scan_en free, because a gate whose test enable is held at 1 passes no edge in the timer and shift paths would get no
hold repair. The sign-off modes hold them by case analysis.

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

core_clk enters at the middle of the north edge and gets a buffer at the port. Five clock gates stand where whole
units go idle (the two detectors, the decoder's lanes and two groups of minima registers), each driving 600 to
2,400 registers. The tree builder alone builds the tree, with LVT buffers of drive 4 to 12 and clock wires priced on
M5. It places the five gates right below the root buffer and balances their branches with the free registers. The
plan first called for a hand-built trunk on M6 and M7 with the gates at its taps, but with so few gates the tree
builder reached 24 ps of skew without one, so the trunk was not built. Insertion delay must stay within 350 ps,
excluding scheduled offsets, and skew within 80 ps outside the scheduled groups. smp_clk and hclk are small local
trees.

Each macro clock pin of a scheduled group gets a buffer of its own, fed by a chain of BUFx12 from the root buffer
(or, for the earliest groups, from the root multiplexer), whose length sets the offset. The lane registers get one
delay buffer per leaf net, and the ACS group needs none. After routing, an ECO step measures the arrivals on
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

The RTL is frozen at commit 9ac3d90, the last change that a sign-off run called for (the FIFO's request
synchronizer, run r04). From then on an RTL change needs a reason from a report, a review or a failing test. The
outline frozen with it is a die of 221.184 x 139.860 um (30,935 um2) around a core of 216.864 x 135.540 um, sized
for 53% starting utilization.
