r16: release 1.3 from a clean checkout
======================================

With ``runs/signoff.csv`` holding the figures of run r15 at both levels, we cloned commit 28139c2 into an empty
folder, pointed ``build/`` at an empty cache folder, and ran ``make signoff`` and then ``make -j 4 handoff``, with
the flow's thread count at its default of 8. ``make signoff`` now signs off both levels in turn: release 1.2's
layout at level ``vmg``, rebuilt from the RTL, and release 1.3's change made on it at level ``vmg_eco1``, each with
the release bars and its own scripts. Afterwards ``make power-classes`` measured release 1.2's standard-cell power
again, and ``make change-picture`` drew the change.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``: release 1.2's layout from the RTL with the sign-off command (release bars) and 14 own
       scripts, then release 1.3's sources, synthesis and change with the sign-off command (release bars) and 17
       own scripts
     - ``vmg``: SIGNOFF PASS (29 checks), 14 scripts passed; ``vmg_eco1``: SIGNOFF PASS (30 checks), 17 scripts
       passed
     - 56.0 minutes (3,360 s)
   * - ``make -j 4 handoff``: release 1.3's views, six constraint checks, six exit tests with the reset arcs, the
       Liberty and LEF read-backs, the scan chains and the spare list
     - every check passed
     - 5.2 minutes (311 s)
   * - ``make -j 4 handoff`` again at ce11992: the abstract against release 1.2's, the two port arcs in each
       corner's model
     - passed (268 pins equal; hwdata[31] and hrdata[31] timed at every corner)
     - under a minute
   * - ``make power-classes``: release 1.2's workload power by class at TT
     - standard cells 16.852 mW, as in run r13 (release 1.3's, in ``make signoff``: 16.850 mW)
     - 2.3 minutes

The flow rebuilt release 1.2's layout exactly: its final DEF equals run r13's by the checksum that ``make
base-layout`` holds it to, and the change made on it gave the DEF of run r15 line for line. Both levels' record
checks found every main figure of ``runs/signoff.csv``. Excerpts: ``runs/excerpts/r16_signoff.txt`` and
``runs/excerpts/r16_handoff.txt``.

.. code-block:: text

   SIGNOFF PASS vmg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff scripts: 14 passed, 0 failed
   SIGNOFF PASS vmg_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff scripts: 17 passed, 0 failed
   signoff: vmg passed, vmg_eco1 passed

Hand-off
--------

``make handoff`` wrote release 1.3's views from the change's layout. The abstract's outline and every pin equal
release 1.2's, and each corner's timing model has hwdata[31]'s setup and hold checks and hrdata[31]'s clock-to-output
arc against hclk. Each stand-alone constraint file, read in a plain timer with the hand-off netlist and its SPEF, left nothing
unconstrained, with worst hold slacks within 0.6 ps of sign-off's and worst setup slacks within 22.4 ps (shift at
SS, on fabric ports whose budgets sign-off counts from a reference register). The exit test timed the model in a
small top in both modes at three corners: 257 ports in func (255 in release 1.2, which did not time hwdata[31] and
hrdata[31]) and 255 in shift met their budgets, and every reset arc lay within 7.0 ps of flat timing. The spare list
marks the 34 spares that the change used.

That commit's ``make handoff`` left the comparison with release 1.2 out, because the rule that adds it to the
target stood before its list was set. Commit ce11992 moved the rule, and ``make -j 4 handoff`` in the same build
folder then ran only those checks, which passed.

A first clean-checkout run, at commit 056f249, signed both levels off but failed one own script of level ``vmg``:
its scan shift run held release 1.2's netlist to the hand-off chain description, which is now written from release
1.3's layout, so chains 6 and 7, one flop longer there, disagreed. Commit 28139c2 holds each netlist to its own
chains, and this run passed.

Not run here: CI, which ran on its own clean clone (see the README), our own equivalence run of the change's routed
netlist, which stays undecided (``doc/verification.rst``), and a top-level timing of the block, which this project
does not have.
