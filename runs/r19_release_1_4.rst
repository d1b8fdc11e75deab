r19: release 1.4 from a clean checkout
======================================

With ``runs/signoff.csv`` holding release 1.4's figures from the record run of run r17, we cloned commit 23420d5
into an empty folder, pointed ``build/`` at an empty cache folder, and ran ``make signoff`` and then ``make -j 4
handoff``, with the flow's thread count at its default of 8. ``make signoff`` now signs off one level, ``vmg``:
the layout rebuilt from the RTL, the sign-off command with the release bars, and the 16 own scripts.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``: synthesis, the full flow to GDS, the sign-off command (release bars) and 16 own scripts
     - SIGNOFF PASS (29 checks), 16 scripts passed
     - 30.4 minutes (1,825 s)
   * - ``make -j 4 handoff``: release 1.4's views, six constraint checks, six exit tests with the reset arcs, the
       Liberty and LEF read-backs, the abstract against release 1.3's, the two port arcs at every corner, the scan
       chains and the spare list
     - every check passed
     - 5.2 minutes (310 s)

The flow rebuilt run r17's layout exactly: the final DEF, the routed netlist, the abstract and the slow-corner
timing model have the same checksums as run r17's, and the record check found every main figure of
``runs/signoff.csv``. Excerpts: ``runs/excerpts/r19_release.txt``.

.. code-block:: text

   SIGNOFF PASS vmg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff scripts: 16 passed, 0 failed
   PASS abstract against flow/release_1_3_pins.json: size 221.184 BY 139.86, 268 pins with equal direction, use
     and shapes, obstructions on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP SLVTN SLVTP
   PASS exit test in func mode at slow: 257 ports meet their budgets, reset arcs within 10 ps of flat timing
   PASS exit test in shift mode at slow: 255 ports meet their budgets, reset arcs within 10 ps of flat timing
   spare-list: PASS spare cells: 36 clusters, 756 cells, 1.21% of standard-cell area, worst reach 23.71 um

Among the own scripts, our equivalence run proved the routed netlist equal to the RTL in 12 s, the clock root check
found the three AO22x2 and INVx1 roots on the final netlist, the hold-class report counted 145.6 um2 of hold
buffers against its limit of 157.8 um2, and the power report 16.874 mW of standard-cell power against 17.02 mW.

Hand-off
--------

``make handoff`` wrote release 1.4's views from its final layout. The abstract's outline, every pin's direction,
use and shapes and the obstructed layers equal release 1.3's, and each corner's timing model has hwdata[31]'s
setup and hold checks and hrdata[31]'s clock-to-output arc against hclk. Each stand-alone constraint file, read in
a plain timer with the hand-off netlist and its SPEF, left nothing unconstrained, with worst hold slacks within
4.3 ps of sign-off's and worst setup slacks within 26.8 ps (shift at SS, on hresetn, whose budget sign-off counts
from a reference register). The exit test timed the model in a small top in both modes at three corners: 257 ports
in func and 255 in shift met their budgets, and every reset arc lay within 7.0 ps of flat timing. The spare list
marks every spare free.

A first clean-checkout run, at commit 3deed7b, passed ``make signoff`` (28.8 minutes) and ``make -j 4 handoff``
with the same layout and figures, but CI on that commit failed the register slave's unit test, which still expected
THRESH bit 31 to read 0 as in release 1.2 (0x8fff0fff read where 0x0fff0fff was due). ``make signoff`` runs no unit
test. Commit 23420d5 mended the test's model of the register, CI then passed, and this run was repeated there.

Not run here: CI, which ran on its own clean clone (see the README), ``make power-classes`` outside ``make
signoff``, and a top-level timing of the block, which this project does not have.
