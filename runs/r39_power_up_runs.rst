r39: sign-off at both levels with the power-up runs
===================================================

Commits 9481f5e and 1f151a1 add the power-up runs (``make powerup``, part of ``make ci``): every top-level run on
the RTL from the random power-up states of seeds 2 to 9, with a monitor bound into the slot controller (the
verification notes' section Power-up runs). They change no file that the block, its constraints, its layout scripts
or the sign-off configuration comes from. Run r39 rebuilt both levels in an empty build folder and ran the sign-off
command with the release bars, the own scripts and the hand-offs, to show that release 3.3's figures hold with the
new commits. The layout and the sign-off command used 8 cores, and the two hand-offs ran side by side with ``make -k
-j 4 handoff`` each. Excerpts are in ``runs/excerpts/r39_power_up.txt``, and the routed pictures are
``runs/img/r39_vmg_1ghz_routed.png`` and ``runs/img/r39_vmg_compact_routed.png``.

.. list-table::
   :header-rows: 1

   * - step of run r39
     - result
     - time
   * - ``make signoff`` at level ``vmg_1ghz``, started on commit aef4e2f, whose block, constraints, scripts and
       sign-off configuration equal 1f151a1's
     - SIGNOFF PASS (29 checks, the record check 16 of 16), 19 scripts passed
     - 18.3 minutes
   * - ``make signoff LEVEL=vmg_compact`` on commit 1f151a1
     - SIGNOFF PASS (29 checks, the record check 16 of 16), 19 scripts passed
     - 17.8 minutes
   * - ``make -k -j 4 handoff`` at both levels, side by side
     - 33 of 33 and 34 of 34 checks passed, 9 of 9 exit runs at each level
     - 5.3 minutes each
   * - ``make powerup`` on commit 1f151a1
     - PASS, 96 of 96 runs; seeds 8 and 9 power up with no slot running and the step counter at 400 and 605, seeds
       2 to 7 with a slot running
     - 66 s on 4 jobs
   * - ``make powerup`` on a copy of the RTL whose step counter gate enable reads ``!rst_n && slot_start ||
       slot_active``
     - FAIL, 24 of 96 runs (every run of seeds 8 and 9): a record mismatch for codeword 1, or no record for it in
       time in the bursts run
     - 62 s on 4 jobs
   * - ``make powerup POWERUP_SEEDS=2`` on commit 1f151a1
     - FAIL, no seed starts the step counter off zero with no slot running before reset ends
     - 10 s
   * - CI (``.ci/run``) in a clean clone of commit dc2953d with an empty HOME, the layout steps on 6 cores at
       each level
     - ``ci: every step passed, layout at vmg_1ghz vmg_compact``, the power-up runs 96 of 96
     - 10.6 minutes (638 s)

The same copy passed ``make -j4 unit`` (19 of 19), ``make fourstate``, ``make bench-period`` (12 of 12 runs at
both core periods), ``make gate-mutants`` (103 of 103 caught) and the sign-off command's function checks at level
``vmg_1ghz`` (design, coverage, bench and mutants passed).

Every figure that the record check compares equals run r38's: the worst setup slack, +91.4 / +125.8 ps at SS, and the
worst hold slack, +16.1 / +15.5 ps at FF (``vmg_1ghz`` / ``vmg_compact``), 41,056 cells from synthesis, cell area 7,652
/ 7,714 um2 and power_mw 82.201 / 82.56. The own scripts give 1,358 / 1,504 hold buffers (1.08% / 1.23% of standard-cell
area), SLVT shares of 2.59% / 5.72%, and standard-cell power of 18.320 / 18.754 mW with 17.733 / 17.698 mW for the
macros, at the workload's activity at TT (estimates, from the macros' typical-only views). Global route ended with 0 / 6
gcell edges over capacity, each by one track at ``vmg_compact``. The hand-off's exit test gives hresetn's setup arc in
func at SS 1.0 / 0.5 ps from flat timing. The build folder of run r38 was gone, so the final DEFs and masks were not
compared with its.
