Interface specification
=======================

VMG grades every codeword that the tape drive writes. It receives the equalized read-back samples of two tracks at a
time, one from each 16-track half of the head, detects them with two soft-output Viterbi detectors, decodes both
codewords with one layered min-sum LDPC decoder and sends one 96-bit grade record for each codeword to the rewrite
controller. Software sets it up through an AHB-Lite slave. This document gives everything that can be seen at the
ports and in the registers, including the arithmetic, to the bit. The reference model (``model/``) follows it.

The block comes in two outlines, the full-width block (level ``vmg_1ghz``, 221.184 x 139.860 um) and the compact
derivative (level ``vmg_compact``, 187.920 x 139.860 um). Everything in this document holds for both: the same
ports, pin order, clocks, registers and function. For a top they differ in the outline, the pins' positions along
the north edge, the number of supply straps and every view of the layout (integration notes, section Release 3.0).

Ports
-----

All ports stand on the north edge. The pin order is held in ``constraints/pin_order.tcl``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - smp_clk
     - in
     - 1
     -
     - recovered sample clock, at most 250 MHz (at most 225 MHz up to release 1.4). It must give at least one
       rising edge after the edge that takes a burst's last beat.
   * - smp_rst_n
     - in
     - 1
     - async
     - sample-side reset, active low
   * - smp_valid
     - in
     - 1
     - smp_clk
     - a beat is offered
   * - smp_ready
     - out
     - 1
     - smp_clk
     - the beat is taken at the rising edge where both are high
   * - smp_data
     - in
     - 48
     - smp_clk
     - eight 6-bit two's-complement samples, the earliest in bits 5:0
   * - smp_track
     - in
     - 5
     - smp_clk
     - track of the beat; bit 4 selects the half (grader)
   * - smp_sof
     - in
     - 1
     - smp_clk
     - first beat of a codeword
   * - smp_eof
     - in
     - 1
     - smp_clk
     - last beat of a codeword
   * - core_clk
     - in
     - 1
     -
     - 1.0 GHz core clock (900 MHz up to release 1.4)
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - rec_valid
     - out
     - 1
     - core_clk
     - a record is offered
   * - rec_ready
     - in
     - 1
     - core_clk
     - the record is taken at the rising edge where both are high
   * - rec_data
     - out
     - 96
     - core_clk
     - grade record
   * - hclk
     - in
     - 1
     -
     - fabric clock, at most 200 MHz
   * - hresetn
     - in
     - 1
     - hclk
     - AHB reset, active low, asserted and released synchronously to hclk
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hready, hwdata[31:0]
     - in
     -
     - hclk
     - AHB-Lite slave inputs
   * - hrdata[31:0], hreadyout, hresp
     - out
     -
     - hclk
     - AHB-Lite slave outputs
   * - scan_clk
     - in
     - 1
     -
     - 100 MHz shift clock, used only with scan_mode high
   * - scan_mode
     - in
     - 1
     - static
     - selects scan_clk at every clock root and holds the reset synchronizers transparent
   * - scan_en
     - in
     - 1
     - scan_clk
     - shift enable, also opens every clock gate
   * - scan_in[7:0], scan_out[7:0]
     - in, out
     - 8
     - scan_clk
     - scan chains

In functional mode scan_mode and scan_en must be 0, and scan_in is ignored.

Samples
-------

A codeword is 2,048 bits and arrives as 256 beats of eight samples. Sample ``j`` of beat ``b`` (bits
``6j+5:6j``) belongs to bit ``8b + j``. The first beat carries smp_sof and the last smp_eof. The two halves'
codewords may interleave beat by beat, but each half's codeword arrives whole and in order. The track of a codeword
is the smp_track of its first beat.

Framing rules, applied per half:

* A beat with smp_sof starts a new codeword. If a codeword of that half was in progress, it is discarded and one
  framing error is counted.
* A codeword is complete when its 256th beat carries smp_eof.
* A beat with smp_eof before the 256th beat (smp_sof and smp_eof on one beat included), or a 256th beat without
  smp_eof, discards the codeword with one framing error, and the half then drops beats silently until the next
  smp_sof.
* A beat without smp_sof while no codeword is in progress is dropped with one framing error, and the half then drops
  beats silently until the next smp_sof.
* After the reset of the sample FIFO each half drops beats silently until its next smp_sof.

A missing start, a missing or early end and a wrong beat count thus count one framing error each. An extra start
counts one for the codeword it discards, and the codeword it starts counts its own error if it turns out short.
The count is in the ``GRADED`` register and saturates at 255. A discarded codeword leaves its sample buffer
empty and produces no record.

Back-pressure
~~~~~~~~~~~~~

smp_ready is driven from flops. It is low while either side of the sample FIFO is in reset and while either half's
ring has too few free words to take four more beats. A beat offered while smp_ready is low is not taken and must be held.
Nothing is lost at any input rate. The sustained rate is one codeword pair every 2,048 core cycles while neither
half runs more than 60 of its own beats ahead of the other (codeword starts up to 120 beats apart when the halves
alternate beat by beat). A larger lead slows the stream through smp_ready and loses nothing.

Slots
-----

The core grades codewords in slots of 2,048 core cycles, one codeword of each half. A pair slot starts when each half
holds a complete codeword and the posterior set that the slot fills is free (its previous pair is decoded and its
records are taken). When both halves hold a complete codeword, the slot is a pair. A lone slot, with one codeword,
starts when one half holds two complete codewords, or one complete codeword while the other half has held no beat in
its ring and no complete codeword for 4,096 consecutive core cycles. A partial codeword of the other half whose beats
have stopped does not hold it back. Every beat taken is held in its half's ring, a dropped one included, and a
codeword is held until its slot has read it, about 2,048 core cycles after the slot starts. A slot starts as soon as
its condition holds and no slot is running, or when the running slot ends. Codewords of one half are graded in the
order they arrived. Back-pressure on rec_ready reaches smp_ready through the posterior sets, the sample buffers and
the FIFO.

Records
-------

One record is sent for every complete codeword, with rec_valid held until rec_ready is seen high. The records of one
slot are sent in the order half 0, half 1, and slots send their records in the order the slots start. With
rec_ready high, a slot's records are offered within 3,300 core cycles of its start. rec_data is stable while
rec_valid is high.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - grade
     - 0 good, 1 marginal, 2 rewrite (3 is never sent)
   * - 2
     - second_pass
     - the decoder ran a second pass
   * - 3
     - half
     - smp_track[4] of the codeword
   * - 8:4
     - track
     - smp_track of the codeword's first beat
   * - 16:9
     - unsat_first
     - unsatisfied checks of the first pass (0 to 128)
   * - 24:17
     - unsat_final
     - unsatisfied checks of the last pass
   * - 36:25
     - bin0
     - bits whose final magnitude is below edge 1
   * - 48:37
     - bin1
     - bits at edge 1 or above and below edge 2
   * - 60:49
     - bin2
     - bits at edge 2 or above and below edge 3
   * - 72:61
     - bin3
     - bits at edge 3 or above
   * - 88:73
     - sequence
     - records of this half since the core reset, the first being 0, modulo 65,536
   * - 95:89
     - generation
     - the settings generation that graded the codeword

The four bins add up to 2,048 when edge1 <= edge2 <= edge3, which software must keep. With edges out of order each
bin still follows its own definition, so the bins no longer add up.

The grade is rewrite when unsat_final is not zero or bin0 exceeds the rewrite threshold. Otherwise it is marginal
when bin0 + bin1 exceeds the marginal threshold, or when second_pass_marginal is 1 in the set that graded the
codeword and the decoder ran a second pass (record bit 2). Otherwise it is good. For example, a codeword that needed
a second pass, ended with every check satisfied and has bins below both thresholds is good with second_pass_marginal
at 0 and marginal with it at 1, while one whose checks stay unsatisfied is rewrite either way. With
second_pass_marginal at 0 every record is exactly as in release 1.2.

Registers
---------

Word registers in the 4 KB slave space. Only 32-bit transfers (hsize = 2) are accepted. A transfer of another size,
to an address not listed, or a write to a read-only register gets the two-cycle ERROR response and changes nothing.
Every transfer completes with no wait state unless it errs. Reset values apply after hresetn.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x000
     - ID
     - RO
     - 0x564D4701
     -
   * - 0x004
     - TAPS
     - RW
     - tap0[5:0], tap1[13:8], tap2[21:16], tap3[29:24], each two's complement
     - tap0 8, tap1 14, tap2 6, tap3 -2
   * - 0x008
     - OFFSET
     - RW
     - offset[2:0], the min-sum offset
     - 1
   * - 0x00C
     - BINS
     - RW
     - edge1[6:0], edge2[14:8], edge3[22:16]
     - 8, 24, 48
   * - 0x010
     - THRESH
     - RW
     - marginal[11:0], rewrite[27:16], second_pass_marginal[31]
     - 64, 256, 0
   * - 0x014
     - COMMIT
     - WO, reads 0
     - any write commits the settings
     -
   * - 0x018
     - STATUS
     - RO
     - generation[6:0] of the set the core holds, pending[8], core_ready[9]
     -
   * - 0x01C
     - GRADED
     - RO
     - records[15:0] sent since the core reset, framing_errors[23:16] since the core reset (saturating at 255)
     -

THRESH.second_pass_marginal and the grading rule that reads it are new in release 1.3. Bit 31 of hwdata is read
only at THRESH, and bit 31 of hrdata reads the staged bit at THRESH and 0 at every other address.

Unlisted bits read 0 and are ignored on write. STATUS.core_ready is 1 while the core is out of reset and holds a
set. While pending is 1 after hresetn, generation reads 0 or the core's previous generation. GRADED is a snapshot
of the core's counts that trails them by at most 8 hclk cycles. After hresetn it reads 0 until its first snapshot.

Settings
~~~~~~~~

TAPS, OFFSET, BINS and THRESH are staged. A write to COMMIT increments the generation (modulo 128) and transfers the
staged values with it to the core as one set. STATUS.pending is high from the COMMIT write until the core holds the
set, which takes at most 16 hclk cycles while the core runs. A COMMIT while pending is high is held, with the staged
values of its own write, and sent once the earlier one completes. A further COMMIT while one is held replaces it, so
the core only sees the newest set and may skip generations. The core takes a copy of its current
set at the start of each slot, and that copy grades both codewords of the slot, so a slot never mixes two
generations. The generation field of each record tells which set graded it. After hresetn the staged and committed
values return to their reset values with generation 0, and the core receives that set through the same transfer.
After core_rst_n the core requests the committed set again before it starts a slot.

Reset
-----

* core_rst_n alone: every codeword in flight in the core (sample buffers, detectors, decoder, records not yet
  taken) is dropped, rec_valid falls within two core cycles of the reset's assertion, and the sample FIFO is reset
  as a whole. The core requests the committed settings again and holds them within 16 hclk cycles of core_rst_n
  rising, and STATUS.core_ready falls within 4 hclk cycles of core_rst_n falling. The sequence numbers, the record
  count and the framing count restart at 0.
* smp_rst_n alone: the sample FIFO is reset as a whole and each half drops its partly received codeword, without a
  framing error. A codeword whose last beat was taken more than one smp_clk period and 10 core cycles before
  smp_rst_n falls is graded, and a later one may be dropped.
* hresetn alone: the registers return to their reset values and the default set reaches the core as generation 0.
  STATUS.pending reads 1 until the core holds it. Slots already started keep their copy.

smp_ready stays low while either side of the FIFO is in reset and until both sides have seen the reset end. After
any FIFO reset each half drops beats until the next smp_sof. rec_valid is low while core_rst_n is asserted. hreadyout
is high and hresp OKAY from the first hclk edge at which hresetn is low, and an address phase in the first hclk cycle
after hresetn rises is taken.

Detector arithmetic
-------------------

Each half's detector runs the 8-state trellis of a channel with four target taps. Let ``b_k`` be bit ``k`` of the
codeword and ``a_k = 1 - 2 b_k`` (bit 0 is +1). The state after step ``k`` is ``s = 4 b_k + 2 b_(k-1) + b_(k-2)``, and
its two predecessors are ``p_d = 2 (s mod 4) + d`` for ``d`` in {0, 1}, where ``d`` is ``b_(k-3)``.

Branch metric
  ``e = tap0 a_k + tap1 a_(k-1) + tap2 a_(k-2) + tap3 a_(k-3)``, where a term whose bit lies before bit 0 of the
  codeword counts 0 (steps 0 to 2). ``BM = min(|y_k - e|, 63)``, with ``y_k`` the sample. A step with no sample
  (idle) has ``BM = 0`` on every branch.

Add-compare-select
  Path metrics are 10-bit and wrap. ``M_d = PM(p_d) + BM(p_d -> s)`` modulo 1024. ``M_1`` wins when
  ``(M_1 - M_0) mod 1024`` read as a signed 10-bit number is negative, otherwise ``M_0`` wins (ties choose
  ``d = 0``). ``PM(s)`` becomes the winner and ``delta = min(|M_1 - M_0|, 63)``, with the difference taken as a
  signed 10-bit number. All path metrics are 0 after the core reset.

Survivors and reliabilities
  Each state keeps ``W`` decisions ``H[0..W-1]`` and 6-bit reliabilities ``R[0..W-1]``, where position ``j`` after
  step ``k`` holds bit ``k-3-j``. ``W = RELIABILITY_WINDOW``, 24 in this design. With winner ``w`` and loser ``l``
  of state ``s``:

  * ``H_s[0] = d_w`` and ``R_s[0] = delta``
  * for ``j >= 1``: ``H_s[j] = H_w[j-1]``, and ``R_s[j] = min(R_w[j-1], delta)`` where ``H_w[j-1] != H_l[j-1]``,
    else ``R_w[j-1]``

  All ``H`` are 0 and all ``R`` are 63 after the core reset.

Output
  After step ``k`` the detector emits bit ``k-W-2`` from state 0: ``LLR = R_0[W-1]`` when ``H_0[W-1]`` is 0 and
  ``-R_0[W-1]`` when it is 1, as an 8-bit two's-complement number.

The detectors step once per core cycle. A slot that follows another starts its codewords' bit 0 on the step after
the previous codeword's bit 2,047. When no slot follows, they step on idle samples until the last codeword's bits
are out. The three truncated steps at the start of a codeword make every survivor pass through the previous
codeword's best final state, and the choices in those steps do not depend on the new samples, so no codeword's LLRs
depend on another codeword's samples.

LDPC code
---------

The code has 2,048 bits and 128 checks in 4 layers of 32. Layer ``L``, row ``r`` checks bit ``32 c + (r + S[L][c]) mod
32`` for every block column ``c`` from 0 to 63, where ``S`` is the base matrix below (also in ``model/base_matrix.py``,
which writes the RTL package ``rtl/vmg_code_pkg.sv``).

.. code-block:: text

   layer 0:  7 20 18 14  9  8 28 15  0 18  2 10 14 24  0 12 20 13 25 30 31 22  8  4 31  5  6 12  5  1  6  3
            31 22 18 13 21 25 13  7  7  9  5 23 26 10  1 14 12  3 16 27 11  9  0 22  7 29 30 12 18 16 30 28
   layer 1: 27 17  2 31  7 15 14 29 25 19 12  4 27 29  4  8 11  0 28 19 16 13 22 28 11 27  5  9  3  1  1  8
             8 28 29 28  1 25  0 16  9 10  9 29  2 17  3  8  0 24 31  8 21 20 31 18 29 13 22  5 25  2  1  4
   layer 2:  6  2 13  4 21  4 21 25 15 31  5 27  3 16 28 10  7  6 29 18  0  1 27 27 29 11 18 19 23 16 11 12
             5  0 29 30 24 19 13 25 23 31  7 30 20  7  2  3  3 11 11 11 16 29 31 26  4 11 11 20 18  8 25 30
   layer 3: 28  2 24  9 29 20 21 26 12  1 22 23 22 25 29 17 13 29 22  0  5 16  6 26 10  6  6 22 15 19  0 27
             4  7 22 28 16 16  4 23 29 16  1  0  8 19 15 13 30  7 15 25 30 15  3 12 20 21 30 29  7 23  1 24

Decoder arithmetic
------------------

Posterior values ``P`` start as the detector LLRs. ``sat(x)`` clips to [-127, 127]. A pass runs layers 0 to 3. For
each layer, with ``v(r, c)`` the bit that row ``r`` checks in column ``c``:

Read phase, columns ``c`` = 0 to 63 in order
  ``Q(r, c) = sat(P(v) - Rold(r, c))`` with ``Rold = 0`` in the first pass. ``m = min(|Q|, 63)``. ``s(r, c) = 1``
  when ``Q < 0``. Per row, starting from ``min1 = min2 = 63``, ``idx = 0``, ``sgn = 0``: when ``m < min1``,
  ``min2 = min1``, ``min1 = m``, ``idx = c``; else when ``m < min2``, ``min2 = m``. ``sgn`` is the XOR of all
  ``s(r, c)``.

Add-write phase, columns 0 to 63 in order
  ``mag = max((c == idx ? min2 : min1) - offset, 0)``, ``Rnew(r, c) = mag`` negated when ``sgn XOR s(r, c)`` is 1,
  and ``P(v) = sat(Q(r, c) + Rnew(r, c))``. ``Rnew`` and ``s`` are kept as the next pass's ``Rold``.

A row is unsatisfied in a pass when the XOR over its 64 columns of the signs of the ``P`` values that its layer's
add-write phase writes (1 when ``P < 0``) is 1. The count of a pass is the sum over its four layers. A second pass
runs when the first pass's count is not zero, and never a third. The histogram counts ``|P|`` of the 2,048 values
written by layer 3 of the last pass.

Ordering where requests meet
----------------------------

* An AHB write to a setting while codewords are in flight changes only the staged value. The core sees it after a
  COMMIT, from the next slot start on.
* The two detectors finish a posterior word in the same cycle. Half 0's word is written first and half 1's one cycle
  later. They go to different addresses (words 0 to 63 and 64 to 127), so the order does not change the contents.
* The detectors fill one posterior set while the decoder works in the other. A slot starts only when the set it will
  fill has been decoded and its records have been taken, so the two never meet on one set.
* The decoder's add-write phase of layer ``L`` writes a column before the read phase of layer ``L + 1`` reads it.
* A COMMIT and a slot start in the same core cycle: the slot takes the set held before the COMMIT arrived.
