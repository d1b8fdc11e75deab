r21: release 2.0 from a clean checkout
======================================

With ``runs/signoff.csv`` holding level ``vmg_1ghz``'s figures from the record run of run r20's release layout, we
cloned commit 931c5b3 into an empty folder, pointed ``build/`` at an empty cache folder, and ran ``make signoff`` and
then ``make -k -j 4 handoff``, with the flow's thread count at its default of 8. ``make signoff`` rebuilt the layout
from the RTL, ran the sign-off command at level ``vmg_1ghz`` with the release bars, and then the 17 own scripts.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``: synthesis, the full flow to GDS, the sign-off command (release bars) and 17 own scripts
     - SIGNOFF PASS (29 checks), 17 scripts passed
     - 32.4 minutes (1,945 s)
   * - ``make -k -j 4 handoff``: release 2.0's views, six constraint checks, six exit tests, the Liberty and LEF
       read-backs, the abstract against release 1.4's, the two port arcs at every corner, the scan chains and the
       spare list
     - every check passed but the exit test in mode func at the slow corner
     - 5.8 minutes (348 s)

The flow rebuilt run r20's release layout: every figure of the sign-off report equals that run's (setup +54.7 ps,
hold +17.5 ps, 48,284 cells, power_mw 136.7), and the record check found every main figure of ``runs/signoff.csv``.
Excerpts: ``runs/excerpts/r21_release.txt``.

.. code-block:: text

   SIGNOFF PASS vmg_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff scripts: 17 passed, 0 failed
   PASS abstract against flow/release_1_4_pins.json: size 221.184 BY 139.86, 268 pins with equal direction, use
     and shapes, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
   PASS exit test in func mode at fast: 257 ports meet their budgets, reset arcs within 10 ps of flat timing
   PASS exit test in func mode at typical: 257 ports meet their budgets, reset arcs within 10 ps of flat timing
   FAIL the reset arc 'check hresetn hclk setup' differs from flat timing by -10.3 ps
   FAIL exit test in func mode at slow
   PASS exit test in shift mode at slow, typical and fast: 255 ports meet their budgets, reset arcs within 10 ps

Among the own scripts, our equivalence run proved the routed netlist equal to the RTL in 13 s, the stage report
held the ECO's +47.2 ps of setup and +17.7 ps of hold to its margins, the clock-tree report found insertion 341.8 ps,
skew 29.6 ps and the slowest clock gate edge 39.5 ps at the slow corner, the hold-class report counted 145.2 um2 of
hold buffers against 157.8 um2, and the power report 18.821 mW of standard-cell power against 19.3 mW.

The hand-off's miss
-------------------

The exit test holds every reset arc of the timing model within 10 ps of flat timing. hresetn's setup check against
hclk in mode func at the slow corner reads 1,922.3 ps in the model and 1,932.6 ps in flat timing, so the model is
10.3 ps pessimistic. Every port meets its budget with the model, and every other reset arc is within 6.8 ps. The
worst end of hresetn's setup is the enable of the settings commit's clock gate, which stands near hclk's root, and
run r20 records the three attempts that left it at 10.3 or 10.4 ps. The item stays open, with its cause, in the
README and the integration notes. It is not a check of the sign-off command.

Not run here: CI, which ran on its own clean clone (see the README), and a top-level timing of the block, which
this project does not have.
