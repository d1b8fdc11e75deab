r28 to r31: release 3.1 at both levels
======================================

Release 3.1 gates the SRAM macros' clock pins (the plan's section Release 3.1) and lays out both levels again from
one commit with the same scripts. Run r28 laid both levels out and recorded their sign-off figures; runs r29, r30
and r31 rebuilt them from clean checkouts of three later commits and held them to those figures under the release
bars. Every run used 8 cores for the layout and the sign-off command, and ``make -k -j 4 handoff``.

Run r28, dev run at commit 145b002
----------------------------------

``make signoff SIGNOFF_BARS=--record`` at each level, then ``make -k -j 4 handoff``. Both levels gave SIGNOFF PASS
with 28 checks (the record check wrote the level's row of ``runs/signoff.csv`` rather than compare it), all 19 own
scripts passed, and both hand-offs passed all 33 checks. The rows were committed as 3d4c899. The ECO of commit
145b002 had mended the last miss of the dev layouts before it: at ``vmg_compact`` a posterior write gate behind a
delay buffer was 20 ps late, because the ECO trimmed a gate only when a chain stage drove it.

Runs r29 to r31, from clean checkouts
-------------------------------------

Each run cloned the commit into an empty folder, pointed ``build/`` at an empty cache folder, and ran ``make
signoff``, ``make signoff LEVEL=vmg_compact``, ``make -k -j 4 handoff`` and ``make -k -j 4 handoff
LEVEL=vmg_compact``, one after the other.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what the commit changed since the one before
     - result
   * - r29
     - 3d4c899
     - the recorded rows of run r28
     - SIGNOFF PASS under the release bars at both levels (29 checks each), 19 own scripts passed at each; both
       hand-offs 33 of 33 (excerpts in ``runs/excerpts/r29_release.txt``)
   * - r30
     - 94244c2
     - comments of the clock scripts and the fifo_read group's reason (07a03b5); the unused straight chain builder
       removed and the ECO's two delay-ladder searches in one procedure (94244c2)
     - the same, with the sign-off figures, the own scripts' figures below and hresetn's arc equal to runs r28's
       and r29's
   * - r31
     - b779f53
     - the compact hand-off also compares the abstract with release 3.0's pin table (7d360ba); the clock-tree
       report holds the root net's load to release 3.0's 17.40 fF (b779f53)
     - the same figures, and the final DEF of each level byte for byte run r30's (the GDS files differ in their
       header's date); the compact hand-off passed 34 checks with the new one (excerpts in
       ``runs/excerpts/r31_release.txt``)

.. list-table::
   :header-rows: 1

   * - step of run r31
     - result
     - time
   * - ``make signoff``: synthesis, the full flow to GDS, the sign-off command (release bars, three modes) and 19
       own scripts at level ``vmg_1ghz``
     - SIGNOFF PASS (29 checks), 19 scripts passed
     - 21.2 minutes (1,269 s)
   * - ``make signoff LEVEL=vmg_compact``, the same at level ``vmg_compact``
     - SIGNOFF PASS (29 checks), 19 scripts passed
     - 19.2 minutes (1,152 s)
   * - ``make -k -j 4 handoff``: views in three modes at three corners, their constraint checks, nine exit tests,
       the abstract against release 2.1's pins (which equal release 1.4's)
     - 33 of 33 checks passed
     - 6.4 minutes (385 s)
   * - ``make -k -j 4 handoff LEVEL=vmg_compact``: the same, with the abstract against release 2.1's pins on the
       level's outline and against release 3.0's abstract
     - 34 of 34 checks passed
     - 6.0 minutes (361 s)

In run r30 the same steps took 1,423, 1,179, 314 and 332 s, with other runs beside them.

The record check passed on all 16 figures at both levels in runs r29 to r31, so the three rebuilds gave run r28's
sign-off figures: ``vmg_1ghz`` setup +137.0 ps, hold +17.1 ps, power_mw 82.351, wire 364,503 um; ``vmg_compact``
setup +121.5 ps, hold +15.9 ps, power_mw 82.544, wire 378,531 um. Mutants read 26 of 30 and control mutants 16 of
20 (bars 85% and 70%), and coverage 99.75% of lines and 98.72% of branches, at both levels.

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
     - +137.0 / +121.5 ps
     - +324.8 / +310.5 ps
     - +400.9 / +387.9 ps
     - +39.6 / +41.6 ps
     - +26.7 / +26.9 ps
     - +17.1 / +18.0 ps
   * - shift
     - +4,248.1 / +4,232.1 ps
     - +4,455.8 / +4,429.8 ps
     - +4,569.4 / +4,542.1 ps
     - +39.6 / +41.6 ps
     - +26.7 / +26.9 ps
     - +17.1 / +15.9 ps
   * - capture
     - +3,549.3 / +3,407.0 ps
     - +3,962.2 / +3,884.0 ps
     - +4,195.3 / +4,148.1 ps
     - +39.6 / +41.6 ps
     - +26.7 / +26.9 ps
     - +17.1 / +15.9 ps

The own scripts' figures, equal in runs r28 to r31:

.. list-table::
   :header-rows: 1

   * - figure
     - ``vmg_1ghz``
     - ``vmg_compact``
   * - macros on the workload at TT (``make power-classes``)
     - 17.737 mW: sample buffers 1.899, FIFO write 0.742, FIFO read 0.742, posterior write 5.380, posterior read
       5.013, differences 2.575, signs 1.388
     - 17.702 mW: 1.886, 0.742, 0.742, 5.373, 5.006, 2.574, 1.379
   * - standard cells (clock network)
     - 18.484 mW (3.468)
     - 18.738 mW (3.440)
   * - macro clock pins (``make macro-clocks``)
     - 26 pins, 25 behind their own gates and 1 free, every access clocked and no edge beyond its allowance
     - the same
   * - core_clk at SS: insertion, skew, root net
     - 329.7 ps, 42.8 ps, 9 loads and 13.59 fF
     - 335.2 ps, 44.3 ps, 9 loads and 14.62 fF
   * - latest sinks at SS
     - half 1's packer lanes
     - half 0's packer lanes
   * - scheduled groups from plan at SS
     - 6.7 ps at most (a lane register)
     - 11.9 ps at most (a lane register), macro pins 9.2 ps
   * - clock gates' and macro pins' slowest edge at SS
     - 57.6 ps, 59.5 ps
     - 50.4 ps, 59.0 ps
   * - clock gates: least enable setup slack at SS, hold at FF
     - 192.4 ps, 72.2 ps (143 gates)
     - 181.1 ps, 67.4 ps (143 gates)
   * - static drop, VDD and VSS
     - 1.15% (8.06 mV), 1.10%, at posterior macro ``g_set[0].g_macro[3]``
     - 1.15% (8.06 mV), 1.09%, at posterior macros ``g_set[0].g_macro[2]`` and ``g_set[1].g_macro[2]``
   * - hresetn's setup arc in func at SS, model against flat timing
     - 1,947.1 against 1,946.1 ps, 1.0 ps
     - 1,899.7 against 1,898.4 ps, 1.2 ps
   * - scan chains
     - 8 chains of 1,281 and 1,282 flops, 8 lockup latches
     - 8 chains of 1,281 and 1,282 flops, 12 lockup latches

Releases 2.1 and 3.0 by macro group
-----------------------------------

The power report gained its macro groups in this release, so release 2.1's and 3.0's layouts were rebuilt from a
clean checkout of 75e1c4a (``make finish`` at each level; runs r25 and r26 found that commit's layouts equal to
releases 2.1's and 3.0's). A short script wrote each final database's netlist without the physical-only cells and
its extraction with the kit's rules, and this release's ``make power-classes`` ran on them (``POWER_NETLIST``,
``POWER_SPEF`` and ``POWER_DIR`` pointed there). Both failed on the 25.0 mW macro limit, as they must, and wrote
their reports:

.. code-block:: text

   release 2.1 layout                                   release 3.0 layout
   sample buffers   4  1000.0 MHz  10.800  0.516 11.316   sample buffers   4  1000.0 MHz  10.786  0.516 11.302
   FIFO write       1   250.0 MHz   0.674  0.064  0.739   FIFO write       1   250.0 MHz   0.675  0.064  0.739
   FIFO read        1  1000.0 MHz   2.698  0.064  2.762   FIFO read        1  1000.0 MHz   2.698  0.064  2.762
   posterior write  8  1000.0 MHz  21.565  0.516 22.080   posterior write  8  1000.0 MHz  21.559  0.516 22.074
   posterior read   8  1000.0 MHz  21.565  0.516 22.080   posterior read   8  1000.0 MHz  21.559  0.516 22.074
   differences      2  1000.0 MHz   5.558  0.258  5.816   differences      2  1000.0 MHz   5.559  0.258  5.817
   signs            2  1000.0 MHz   5.397  0.258  5.655   signs            2  1000.0 MHz   5.385  0.258  5.643
   all macros                                    70.448   all macros                                    70.411

The totals lie within 0.012 mW of runs r22 (70.436) and r26 (70.401), which used sign-off's extraction. The
standard cells read 19.047 and 19.128 mW on the kit's extraction, against 18.821 and 18.897 mW on sign-off's, so
the comparison tables take the standard cells from runs r22 and r26 and only the macro groups from here.

The same layouts gave release 2.1's root net 17.79 fF and release 3.0's 17.40 fF in the clock-tree report.

Checks seen to fail
-------------------

* The clock-tree report's macro pin edge: on a copy of run r30's ``vmg_1ghz`` database after the tree
  (``4_cts.odb``) with the sample buffer gate ``u_buffer.g_half[0].g_buffer[0].u_ram.u_clock_gate.u_icg`` swapped
  from ICGx8DC to the wrapper's ICGx1, it failed with the macro pin's edge at 353.5 ps (and insertion at 489.1 ps);
  the same database unchanged passed (67.3 ps). The routed database can't serve: the swapped cell's pins no
  longer meet their wires, and extraction refuses it.
* The root net's load: release 2.1's layout failed at 17.79 fF against 17.40 fF; run r30's passed.
* The compact abstract against release 3.0's pin table: the ``vmg_1ghz`` abstract failed on its size, and run
  r30's compact abstract with smp_data[5] moved 40 nm failed on that pin, which the outline check alone passed.

Masks and CI
------------

``make mask-compare`` at each level of run r31's checkout, with run r30's layout as the base, gave ``PASS masks
equal: 40 layers of vmg_top with an empty XOR, and the same DEF`` at both levels.

CI (``.ci/run``) on a clean clone of d13ce7e (release 3.1's documents on b779f53) with an empty HOME and no other
environment than PATH passed in 10.8 minutes (647 s): ``ci: every step passed, layout at vmg_1ghz vmg_compact``.
Its gate-mutant run caught 103 of 103. Release 3.0's CI took 16.5 minutes.

Not checked
-----------

Macro figures rest on the macros' typical-only views and are estimates. No simulation runs a capture edge. The
routed pictures are ``runs/img/r30_vmg_1ghz_routed.png`` and ``runs/img/r30_vmg_compact_routed.png`` (run r30's
layouts, which run r31 rebuilt).

.. image:: img/r30_vmg_1ghz_routed.png
   :width: 461

.. image:: img/r30_vmg_compact_routed.png
   :width: 473
