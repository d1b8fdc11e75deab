r34 to r38: release 3.3 at both levels
======================================

Release 3.3 mends one fault of the sample side in the RTL (the plan's section Release 3.3) and lays both levels out
again. Runs r34 to r36 were dev runs, each of which found a fault of the layout scripts that the next one mended.
Run r37 recorded both levels' figures, and run r38 rebuilt both levels from a clean checkout and held them to run
r37's figures under the release bars. Every run used 8 cores for the layout and the sign-off command, and ``make
-k -j 4 handoff``.

How the fault was found
-----------------------

A top-level trial run of the specification's Reset rule (smp_rst_n alone) with the sample clock stopped gave no
record for half 0's complete codeword while half 1 had left 31 beats of a partial one: smp_clk stopped two edges
after the last beat and smp_rst_n was pulsed 1 us later, and the record came only once smp_clk ran again. With
smp_clk running and the reset 1,870 to 2,621 core cycles after half 1's last beat, the record came 8,681 to 9,441
cycles after that beat, where the rules (a lone slot 4,096 cycles after the other half's last beat, and records
within 3,300 cycles of a slot's start) give about 7,420. The sample FIFO's read side compared the synchronized write
pointer with its own, and a FIFO reset clears the write pointers only at a sample clock edge. With ``ring_occupied``
gated by ``running`` (commit 0819e91), the same trial graded the codeword 4,096 cycles and a slot after half 1's last
beat with smp_clk stopped or running. The trial's cases could not join the top-level testbench, which is locked, so
the unit run ``slot-stopped-reset`` holds them (commit 386bbab): it fails on release 3.2's RTL with 5 errors and
passes on release 3.3's (the verification notes' section Release 3.3).

Run r34: release 3.2's scripts on the new RTL
---------------------------------------------

Synthesis gave 41,056 cells (release 3.2: 41,497), the netlist restructured throughout by a one-gate change.
``vmg_1ghz`` passed its record run (``SIGNOFF PASS``, setup +50.6 ps at SS, 2,540 hold buffers, 152.0 um2).
``vmg_compact`` failed the clock-tree check: the clock edge at the read gate of posterior macro 2 of set 0 was 230
ps at SS against the 70 ps limit, and core_clk's insertion was 347.7 ps. The tree builder had placed core_clk's
root buffer 38 um below the root multiplexer (release 3.2: beside it), and the chains to the macro gates, which
started there, landed late; the ECO then moved the late gates of one cluster ahead of the last stage one after
another, each loading the first stage's net further, until five gates hung on one 173 um wire. The mend (commit
1ef1e0c): the root buffer stands beside the multiplexer, a chain root of its own drives the macro chains, a chain
starts at the root net only where it would land more than 5 ps late from the chain root, and the ECO moves a late
tap only to a stage that drives from within 40 um.

Run r35: the new clock scripts
------------------------------

core_clk's insertion came to 313.2 ps at ``vmg_1ghz`` and 316.7 ps at ``vmg_compact``, and every clock check passed.
The hold buffers did not: 2,668 (162.5 um2) at ``vmg_compact`` against the 157.8 um2 budget, and at ``vmg_1ghz``
the ECO left hold at 14.9 ps, under the 15 ps floor; a second repair round mended that for 150 more buffers
(162.8 um2). Three attempts missed the budget at ``vmg_compact``: release 3.2's scripts (on run r34's netlist,
2,992 buffers, 183.2 um2), the new clock scripts (2,668, 162.5 um2), and sizing up the delay cells already in place
before and after one repair round, which sized 1 cell at ``vmg_compact`` and 7 at ``vmg_1ghz`` and left the counts
at 2,668 and 2,580.

The buffers were traced on the routed database before the ECO, in a timing session of the fast corner alone. The
ECO's repair had reported 24 ends under the 15 ps margin and inserted 1,408 buffers (1,431 at ``vmg_1ghz``). Of the
1,364 ends behind them, 563 in the row minima, 44 had hold under 15 ps and most of the rest between 15 and 20 ps:
the repair pads ends that meet the margin narrowly as well. Limited to the ends that miss the margin (commits
3b0b26e and f4c8847), the ECO added 21 buffers at ``vmg_compact`` and 13 at ``vmg_1ghz``, and the layouts had 1,281
(81.6 um2) and 1,162 (71.0 um2).

Run r36: the ECO's hold repair at 15 ps, missed ends only
---------------------------------------------------------

The record run at ``vmg_compact`` passed (``SIGNOFF PASS``, 28 checks, 19 of 19 own scripts) with hold at FF of
+14.3 ps, under the release's 15 ps target, which no check fails on. The worst end was a link of the row minima's
shift register (``stored[0][28]`` to ``stored[0][27]``), at 15.35 ps on the flow's extraction and 14.33 ps on the
sign-off's parasitics in the same timing session. Over the 860 ends between 14 and 20 ps on the flow's extraction,
sign-off's parasitics read hold 0.38 ps lower at the median, 1.6 ps at the 99th percentile and 2.7 ps at most. With
the padding gone, the worst ends sit at the ECO's margin, so the ECO now repairs hold to 17 ps, with the flow's 15
ps kept as the floor of ``make stage-slack`` (commit 181fc7f). A scratch copy gave, with ``signoff run --only slack``:
hold at FF +15.5 ps and setup +125.8 ps at ``vmg_compact`` (1,504 buffers, 94.8 um2), +16.1 and +91.4 ps at
``vmg_1ghz`` (1,358, 82.5 um2).

Run r37: record runs
--------------------

``make signoff SIGNOFF_BARS=--record`` at each level rebuilt the layout with the ECO at 17 ps and wrote the figures
to ``runs/signoff.csv`` (commit ef5e2a7). Both gave ``SIGNOFF PASS`` (28 checks) with all 19 own scripts passed, in
17.8 minutes at ``vmg_1ghz`` and 17.2 at ``vmg_compact``, and ``make -k -j 4 handoff`` passed 33 of 33 checks at
``vmg_1ghz`` (6.1 minutes) and 34 of 34 at ``vmg_compact`` (4.9 minutes), with 9 of 9 exit runs at each level.
The layout flow took 2.4 minutes at each level. Global route ended with no gcell edge over capacity at
``vmg_1ghz`` and with six at ``vmg_compact`` (two on M2 and four on M6, one track each; release 3.2: none), and
detailed routing ended with no violation at either level. Mutants read 26 of 30 and control mutants 15 of 20 (bars 85% and 70%),
and coverage 99.75% of lines and 98.41% of branches, at both levels; all nine survivors stand in the verification
notes' table.

.. list-table::
   :header-rows: 1

   * - figure
     - ``vmg_1ghz``, release 3.2 (run r33)
     - ``vmg_1ghz``, run r37
     - ``vmg_compact``, release 3.2 (run r33)
     - ``vmg_compact``, run r37
   * - hold buffers (area)
     - 2,203 (134.5 um2)
     - 1,358 (82.5 um2)
     - 2,368 (142.9 um2)
     - 1,504 (94.8 um2)
   * - setup at SS, hold at FF (sign-off)
     - +99.6 ps, +17.4 ps
     - +91.4 ps, +16.1 ps
     - +97.4 ps, +17.9 ps
     - +125.8 ps, +15.5 ps
   * - core_clk insertion and skew at SS; root net's loads
     - 331.3 ps, 34.2 ps; 9 loads, 14.17 fF
     - 313.2 ps, 35.6 ps; 6 loads, 7.85 fF
     - 335.0 ps, 31.6 ps; 1 load, 1.63 fF
     - 316.7 ps, 34.1 ps; 3 loads, 4.07 fF
   * - standard cells on the workload (clock network)
     - 18.437 mW (3.395)
     - 18.320 mW (3.382)
     - 19.095 mW (3.697)
     - 18.754 mW (3.389)

Run r38, release run from a clean checkout
------------------------------------------

The run cloned ef5e2a7 into an empty folder, pointed ``build/`` at an empty cache folder, and ran ``make
signoff``, ``make signoff LEVEL=vmg_compact``, ``make -k -j 4 handoff`` and ``make -k -j 4 handoff
LEVEL=vmg_compact``, one after the other (excerpts in ``runs/excerpts/r38_release.txt``, routed pictures
``runs/img/r38_vmg_1ghz_routed.png`` and ``runs/img/r38_vmg_compact_routed.png``).

.. list-table::
   :header-rows: 1

   * - step of run r38
     - result
     - time
   * - ``make signoff``: synthesis, the full flow to GDS, the sign-off command (release bars, three modes) and 19
       own scripts at level ``vmg_1ghz``
     - SIGNOFF PASS (29 checks, the record check 16 of 16), 19 scripts passed
     - 21.2 minutes (1,274 s)
   * - ``make signoff LEVEL=vmg_compact``, the same at level ``vmg_compact``
     - SIGNOFF PASS (29 checks, the record check 16 of 16), 19 scripts passed
     - 18.5 minutes (1,111 s)
   * - ``make -k -j 4 handoff``
     - 33 of 33 checks passed, 9 of 9 exit runs
     - 4.9 minutes (295 s)
   * - ``make -k -j 4 handoff LEVEL=vmg_compact``
     - 34 of 34 checks passed, 9 of 9 exit runs
     - 4.9 minutes (293 s)

Both final DEFs equal run r37's byte for byte, and ``make mask-compare`` against run r37's layouts gave ``PASS
masks equal: 40 layers of vmg_top with an empty XOR, and the same DEF`` at both levels. The latency files equal
run r37's.

.. list-table::
   :header-rows: 1

   * - mode, ``vmg_1ghz`` / ``vmg_compact``
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +91.4 / +125.8 ps
     - +320.8 / +303.5 ps
     - +379.9 / +361.3 ps
     - +43.3 / +37.0 ps
     - +28.8 / +25.0 ps
     - +16.1 / +15.5 ps
   * - shift
     - +4,290.6 / +4,183.2 ps
     - +4,481.3 / +4,417.7 ps
     - +4,583.8 / +4,546.4 ps
     - +42.5 / +37.0 ps
     - +26.7 / +25.0 ps
     - +16.1 / +15.5 ps
   * - capture
     - +3,687.7 / +3,343.0 ps
     - +4,063.1 / +3,837.2 ps
     - +4,267.6 / +4,115.8 ps
     - +42.5 / +37.0 ps
     - +26.7 / +25.0 ps
     - +16.1 / +15.5 ps

.. list-table::
   :header-rows: 1

   * - own script's figure
     - ``vmg_1ghz``
     - ``vmg_compact``
   * - macros and standard cells on the workload at TT (clock network)
     - 17.733 and 18.320 mW (3.382)
     - 17.698 and 18.754 mW (3.389)
   * - core_clk at SS: insertion, skew, root net
     - 313.2 ps, 35.6 ps, 6 loads and 7.85 fF
     - 316.7 ps, 34.1 ps, 3 loads and 4.07 fF
   * - core_clk at FF: insertion, skew
     - 215.6 ps, 21.4 ps
     - 217.9 ps, 23.4 ps
   * - scheduled groups from plan at SS
     - 9.5 ps at most (a posterior read pin)
     - 9.4 ps at most (a lane register)
   * - clock gates' and macro pins' slowest edge at SS
     - 50.8 ps, 56.5 ps
     - 67.6 ps, 49.0 ps
   * - hold buffers, SLVT share
     - 1,358 (82.5 um2, 1.08%), 2.59%
     - 1,504 (94.8 um2, 1.23%), 5.72%
   * - spares
     - 36 clusters, 756 cells, 23.71 um, 1.21%
     - 33 clusters, 693 cells, 22.17 um, 1.10%
   * - static drop, VDD and VSS
     - 1.15% (8.06 mV), 1.10%
     - 1.15% (8.06 mV), 1.09%
   * - hresetn's setup arc in func at SS, model against flat timing
     - 1,929.1 against 1,928.0 ps, 1.0 ps
     - 1,921.4 against 1,920.9 ps, 0.5 ps

CI on a clean clone of 658838b, which adds only documents after ef5e2a7, passed in 10.0 minutes (600 s) with an
empty HOME: ``ci: every step passed, layout at vmg_1ghz vmg_compact``. Its unit testbenches passed 19 of 19, and
``make gate-mutants`` caught 103 of 103.

Checks seen to fail
-------------------

* ``slot-stopped-reset`` on release 3.2's RTL (5 errors, as above).
* The clock-tree check on run r34's ``vmg_compact`` layout (a posterior read gate's clock edge at 230 ps).
* ``make hold-classes`` on run r35's ``vmg_compact`` layout (162.5 um2 of hold buffers against 157.8 um2).
* ``make stage-slack`` on run r35's first ``vmg_1ghz`` layout (hold 14.9 ps after the ECO, against the 15 ps floor).
