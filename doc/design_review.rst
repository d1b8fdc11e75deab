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
       half waits for its own start of codeword.
     - ``review`` (smp_rst_n during a partial codeword of half 1, then one codeword of half 0, whose record must
       appear)
