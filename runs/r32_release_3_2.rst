r32 and r33: release 3.2 at both levels
=======================================

Release 3.2 mends three faults of the sample side in the RTL (the plan's section Release 3.2) and lays both levels
out again. Run r32 was the dev run: both layouts, their record runs of the sign-off command and their hand-offs,
with three faults of the flow found and mended on the way. Run r33 rebuilt both levels from a clean checkout of
commit df52a3d and held them to run r32's figures under the release bars. Every run used 8 cores for the layout and
the sign-off command, and ``make -k -j 4 handoff``.

Run r32, dev run
----------------

The RTL changes are commits 2cb0d17 and d885a5a, with the write state's 500 ps bound in the crossing constraints.
The function checks alone (``make bench``) passed on the new RTL with 26 of 30 mutants and 15 of 20 control
mutants. One survivor lay in the new logic: ``sampled_write_state == WRITE_HOLD`` stuck at 0 in ``hold_seen``.
Every FIFO reset resets both sides, so it shows only when the sample clock stops in the handshake's acknowledge
state, and the unit run ``fifo-stale-acknowledge`` now catches it (the verification notes' mutant table).

The layout flow took 2.4 minutes at ``vmg_1ghz`` and 2.6 at ``vmg_compact``. ``vmg_1ghz`` passed the record run
at once (``SIGNOFF PASS``, 28 checks, 19 of 19 own scripts). Three faults then showed, each mended before the
release run:

* The compact record run failed ten checks that read the parasitics: ``[ERROR STA-1670] .../SS.spef line 51849,
  syntax error``. The ECO had put delay buffers ahead of three decoder macro gates and named their nets after the
  gates, and the router wrote ``u_decoder.g_layer_parity\_0\_.u_difference...``, which the parasitics' reader
  refuses. Release 3.1's ECO trimmed no gate that way. The ECO now builds the names with every run of other
  characters replaced by an underscore, as the clock scripts already do (commit 83a4820). ``vmg_1ghz``'s ECO adds
  no trim buffer, and its final DEF stayed byte for byte the same.
* The ``vmg_1ghz`` hand-off failed its exit test in func at SS: ``FAIL the reset arc 'check hresetn hclk setup'
  differs from flat timing by -10.3 ps`` (model 1,974.8 ps, flat 1,985.2 ps), release 2.1's open item again. The
  worst end was the settings commit's clock gate, whose enable path from hresetn passes an AO32x1 with B1 and B2
  on one net. Reported through the views' own session, that cell's B1 arc read 91.8 ps against 81.0 ps in flat
  timing: the router's timer takes two inputs that carry one signal as switching together, and OpenSTA takes them
  one at a time. With the views' sessions set to time them one at a time (commits fffacc4 and d47ffa4), the arc
  read 1.0 ps from flat timing and all nine exit runs passed.
* The compact layout gave 2,858 hold buffers, 172.7 um2 against the 157.8 um2 budget (``hold-classes: FAIL``),
  with SIGNOFF PASS and every other own script passed. Release 3.1's layout of the level had 2,587.

The hold buffers were traced before anything was changed. By stage they were 630 after the tree, 857 on global route
and 1,371 in the ECO (release 3.1's layout, rebuilt at 60f58fa for this count: 597, 605 and 1,385), and the chains
were mostly single buffers (1,777 of 2,214 chains), so the count follows the number of ends that fall under the 15 ps
margin, not the size of each fix. Four trials on a scratch copy, each a full layout of the level:

.. list-table::
   :header-rows: 1

   * - trial
     - reason
     - hold buffers
     - result
   * - hold repair before routing to 5 ps, the ECO to 15 ps
     - the estimates before routing might send buffers where routed wires don't need them
     - 2,830
     - no gain; taken back
   * - no threshold swaps in the repair on global route
     - that repair swapped 1,580 cells on met paths to faster flavours
     - 2,859
     - no gain; taken back
   * - the tree builder with ``-max_skew 20``
     - the tree left 28.8 ps of skew at FF, against 19.0 ps at ``vmg_1ghz`` and 25.5 ps in release 3.1
     - 2,500
     - hold after the ECO 15.5 ps on the flow's extraction, little room for sign-off's
   * - the tree built without regard to the data paths (balanced)
     - the builder spends skew on the data paths by default, while setup kept 123 ps at sign-off
     - 2,368
     - taken: 22.1 ps of skew at FF, insertion 335.0 ps at SS, hold 18.3 ps after the ECO

The balanced tree went into the level's settings (commits 02f43b8 and e8d7a58), and the record run passed with all
19 own scripts: 142.9 um2 of hold buffers. ``vmg_1ghz`` keeps the default tree, which meets the budget there.

.. list-table::
   :header-rows: 1

   * - figure
     - ``vmg_compact``, default tree
     - ``vmg_compact``, balanced tree
   * - hold buffers (area)
     - 2,858 (172.7 um2)
     - 2,368 (142.9 um2)
   * - core_clk insertion and skew at SS; skew at FF
     - 341.9 ps, 41.1 ps; 28.8 ps
     - 335.0 ps, 31.6 ps; 22.1 ps
   * - setup and hold at sign-off
     - +123.2 ps, +17.1 ps
     - +97.4 ps, +17.9 ps
   * - SLVT share
     - 6.23%
     - 4.01%
   * - standard cells on the workload (clock network)
     - 18.929 mW (3.474)
     - 19.095 mW (3.697)

The rows of ``runs/signoff.csv`` were committed as df52a3d.

Run r33, release run from a clean checkout
------------------------------------------

The run cloned df52a3d into an empty folder, pointed ``build/`` at an empty cache folder, and ran ``make
signoff``, ``make signoff LEVEL=vmg_compact``, ``make -k -j 4 handoff`` and ``make -k -j 4 handoff
LEVEL=vmg_compact``, one after the other (excerpts in ``runs/excerpts/r33_release.txt``).

.. list-table::
   :header-rows: 1

   * - step of run r33
     - result
     - time
   * - ``make signoff``: synthesis, the full flow to GDS, the sign-off command (release bars, three modes) and 19
       own scripts at level ``vmg_1ghz``
     - SIGNOFF PASS (29 checks, the record check 16 of 16), 19 scripts passed
     - 20.8 minutes (1,248 s)
   * - ``make signoff LEVEL=vmg_compact``, the same at level ``vmg_compact``
     - SIGNOFF PASS (29 checks, the record check 16 of 16), 19 scripts passed
     - 19.3 minutes (1,157 s)
   * - ``make -k -j 4 handoff``
     - 33 of 33 checks passed, 9 of 9 exit runs
     - 5.7 minutes (342 s)
   * - ``make -k -j 4 handoff LEVEL=vmg_compact``
     - 34 of 34 checks passed, 9 of 9 exit runs
     - 5.5 minutes (329 s)

Both final DEFs equal run r32's byte for byte, and ``make mask-compare`` against run r32's layouts gave ``PASS
masks equal: 40 layers of vmg_top with an empty XOR, and the same DEF`` at both levels. The latency files equal
run r32's.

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
     - +99.6 / +97.4 ps
     - +313.8 / +298.3 ps
     - +398.3 / +338.9 ps
     - +42.1 / +42.2 ps
     - +28.2 / +27.9 ps
     - +17.4 / +17.9 ps
   * - shift
     - +4,237.7 / +4,169.2 ps
     - +4,451.3 / +4,410.7 ps
     - +4,564.8 / +4,542.6 ps
     - +42.1 / +42.2 ps
     - +28.2 / +27.9 ps
     - +17.4 / +17.9 ps
   * - capture
     - +3,813.5 / +2,860.7 ps
     - +4,141.0 / +3,519.5 ps
     - +4,325.9 / +3,890.2 ps
     - +42.1 / +42.2 ps
     - +28.2 / +27.9 ps
     - +17.4 / +17.9 ps

.. list-table::
   :header-rows: 1

   * - own script's figure
     - ``vmg_1ghz``
     - ``vmg_compact``
   * - macros and standard cells on the workload at TT (clock network)
     - 17.736 and 18.437 mW (3.395)
     - 17.705 and 19.095 mW (3.697)
   * - core_clk at SS: insertion, skew, root net
     - 331.3 ps, 34.2 ps, 9 loads and 14.17 fF
     - 335.0 ps, 31.6 ps, 1 load and 1.63 fF
   * - core_clk at FF: insertion, skew
     - 216.1 ps, 19.0 ps
     - 229.6 ps, 22.1 ps
   * - scheduled groups from plan at SS
     - 6.5 ps at most (an ACS register)
     - 11.3 ps at most (a posterior read pin)
   * - clock gates' and macro pins' slowest edge at SS
     - 47.4 ps, 65.5 ps
     - 55.7 ps, 53.8 ps
   * - hold buffers, SLVT share
     - 2,203 (134.5 um2, 1.74%), 3.57%
     - 2,368 (142.9 um2, 1.82%), 4.01%
   * - spares
     - 36 clusters, 756 cells, 23.71 um, 1.20%
     - 33 clusters, 693 cells, 22.19 um, 1.09%
   * - static drop, VDD and VSS
     - 1.15% (8.06 mV), 1.10%
     - 1.15% (8.06 mV), 1.09%
   * - hresetn's setup arc in func at SS, model against flat timing
     - 1,986.1 against 1,985.2 ps, 1.0 ps
     - 1,963.7 against 1,962.4 ps, 1.2 ps

Commit dcf9745 changed only a comment in the crossing constraints. The synthesis netlist stayed the same, and ``make
finish`` at both levels rebuilt the whole flow to final DEFs equal to run r33's.

Mutants read 26 of 30 and control mutants 15 of 20 (bars 85% and 70%), and coverage 99.75% of lines and 98.41% of
branches, at both levels. Global route ended with no gcell edge over capacity at either level, and detailed
routing with no violation.

CI on a clean clone of 698596e, which changes only the gate-mutant bound of the lone-slot counters after df52a3d,
passed in 10.3 minutes (620 s) with an empty HOME: ``ci: every step passed, layout at vmg_1ghz vmg_compact``. A first
CI run on a clean clone of df52a3d had failed on that bound (``gate-mutants: FAIL without a mutant: +test=workload
(activity: u_slot_control.g_empty[0].u_empty_clock_gate open 7.4% > 5%; ...)``).

Checks seen to fail
-------------------

* ``fifo-reset-skew``, ``slot-stalled-partial`` and ``slot-double-framing`` on release 3.1's RTL, and
  ``fifo-stale-acknowledge`` on a copy of release 3.2's RTL with the surviving mutant applied (the verification
  notes' section Release 3.2).
* The exit test on run r32's ``vmg_1ghz`` views written with the router's default timer setting, as above.
* The hold-buffer budget on the compact layout with the default tree, as above.

Not run: a sign-off of the compact level with ``-max_skew 20``, and any change of the tree at ``vmg_1ghz``.
