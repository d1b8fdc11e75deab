r25 and r26: release 3.0 from a clean checkout
==============================================

Release 3.0 is level ``vmg_compact`` as run r24 built it. Its sign-off figures were recorded in
``runs/signoff.csv`` from run r24's layout at commit 51dab8d, so the release runs had to rebuild that layout from an
empty folder and match them under the release bars. Two such runs were made, because CI failed at the first
commit.

Run r25, commit 51dab8d
-----------------------

We cloned 51dab8d into an empty folder, pointed ``build/`` at an empty cache folder, and ran ``make signoff
LEVEL=vmg_compact`` (8 cores) and then ``make -k -j 4 handoff LEVEL=vmg_compact``. Beside them, ``make finish`` (6
cores) built level ``vmg_1ghz`` in the same checkout, and ``make mask-compare`` compared it with run r22's layout
of release 2.1. The sign-off gave SIGNOFF PASS (29 checks) with all 18 own scripts passed in 31.5 minutes, the
hand-off passed every check in 9.4 minutes, and the masks of ``vmg_1ghz`` were release 2.1's. The final DEF of
``vmg_compact`` was byte for byte run r24's.

CI, run on a clean clone of 51dab8d with an empty HOME, then failed after 11.5 minutes. Both levels stopped at their
floorplan with ``No rule to make target .../2_1_floorplan.sdc``. CI builds the two levels side by side under
``make -j2``, the flow's own makefile took part in that job server, and it then tried to make the floorplan's
constraint file, which only the rule of the floorplan database writes, as a separate job. Run alone the same step
passed, with the same empty environment. Commit 75e1c4a runs the flow's makefile with one job whatever make is
given, which changes nothing that the layout or the sign-off reads. CI on a clean clone of 75e1c4a with an empty
HOME then passed in 16.5 minutes.

Run r26, commit 75e1c4a
-----------------------

The same steps on a clean checkout of 75e1c4a:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff LEVEL=vmg_compact``: synthesis, the full flow to GDS, the sign-off command (release bars,
       three modes) and 18 own scripts
     - SIGNOFF PASS (29 checks), 18 scripts passed
     - 30.4 minutes (1,826 s)
   * - ``make -k -j 4 handoff LEVEL=vmg_compact``: views in three modes at three corners, nine constraint checks,
       nine exit tests, the Liberty and LEF read-backs, the abstract against release 2.1's pins on the new outline,
       the two port arcs at every corner, the scan chains and the spare list
     - every check passed
     - 8.7 minutes (520 s)
   * - ``make finish`` at level ``vmg_1ghz``, then ``make mask-compare`` against run r22's layout
     - every one of the 40 GDS layers equal (empty XOR), and the DEF equal from its DESIGN line on
     - 10.1 minutes (606 s)
   * - CI (``.ci/run``, empty HOME, clean clone of 75e1c4a), before the release run
     - ``ci: every step passed, layout at vmg_1ghz vmg_compact``
     - 16.5 minutes (987 s)

The flow rebuilt run r24's layout: the final DEF of ``vmg_compact`` is byte for byte run r24's, and every figure
of the sign-off report equals run r24's. The record check passed on all 16 figures. Excerpts: ``runs/excerpts/r26_release.txt``, and the
routed picture is ``runs/img/r26_routed.png``.

.. code-block:: text

   SIGNOFF PASS vmg_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff scripts: 18 passed, 0 failed
   PASS abstract against flow/release_1_4_pins.json for the outline 187.92 BY 139.86: 268 pins with equal
     direction, use, layers, shape sizes, edges and west-to-east order, obstructions on LVTN LVTP M1 M2 M3 M4 M5
     M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
   PASS exit test in func mode at slow: 257 ports meet their budgets, reset arcs within 10 ps of flat timing
   check hresetn hclk setup                    1913.3    1912.9           0.5
   PASS masks equal: 40 layers of vmg_top with an empty XOR, and the same DEF

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +23.0 ps
     - +253.7 ps
     - +375.4 ps
     - +42.1 ps
     - +26.9 ps
     - +17.3 ps
   * - shift
     - +4,271.6 ps
     - +4,460.6 ps
     - +4,570.8 ps
     - +42.1 ps
     - +26.9 ps
     - +17.3 ps
   * - capture
     - +3,525.8 ps
     - +3,941.9 ps
     - +4,176.1 ps
     - +42.1 ps
     - +26.9 ps
     - +17.3 ps

Mutants read 26 of 30 and control mutants 16 of 20 (bars 85% and 70%), with one of each set aside, in runs r24, r25
and r26 alike.

Not checked
-----------

Timing and power figures rest on the macros' typical-only views and are estimates. No simulation runs a capture
edge. The README's floorplan picture was drawn from run r24's layout, which both release runs rebuilt unchanged.
