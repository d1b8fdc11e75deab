r10: release 1.1 from a clean checkout
======================================

With nothing pending and ``runs/signoff.csv`` holding the figures of run r09, we cloned commit 053c721 into an
empty folder, pointed ``build/`` at an empty cache folder, and ran ``make signoff`` and then ``make -j 4 handoff``,
with the flow's thread count at its default of 8. Afterwards ``make power-classes`` measured the layout's
standard-cell power.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``: synthesis, layout to GDS, the sign-off command with the release bars, twelve own scripts
     - SIGNOFF PASS (29 checks), 12 scripts passed
     - 23.9 minutes (1,436 s)
   * - ``make -j 4 handoff``: views, six constraint checks, six exit tests with the reset arcs, the Liberty and
       LEF read-backs
     - every check passed
     - 5.4 minutes (326 s)
   * - ``make power-classes``: the workload on the final netlist, power by class at TT
     - standard cells 17.150 mW (registers 7.517, clock network 3.398, logic 6.235)
     - 2.4 minutes

The flow rebuilt the layout of r09 exactly: the synthesis netlist is identical, the final DEF equals r09's line
for line, the hand-off Liberty, LEF and netlist are byte for byte those built from r09's layout, and the record
check found every main figure of ``runs/signoff.csv``. The figures of r09's record, its comparison with release 1.0
and its worst paths therefore stand for this release. Excerpts: ``runs/excerpts/r10_signoff.txt`` and
``runs/excerpts/r10_handoff.txt``.

.. code-block:: text

   SIGNOFF PASS vmg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff scripts: 12 passed, 0 failed

The twelve own scripts are those of release 1.0 with three more: the clock-gating check of the final netlist, the
clock gates' place and enable slack, and the equivalence of the synthesis netlist.

Hand-off
--------

Each stand-alone constraint file, read in a plain timer with the hand-off netlist and its SPEF, left nothing
unconstrained. Its worst slacks lie within 6.4 ps of sign-off's at SS and 5.2 ps elsewhere (the largest gap is
setup in func at SS, 139.3 against 145.7 ps, from the extraction). The exit test timed the model in a small top in
both modes at three corners with no derate applied to the model: 255 ports in func and 253 in shift met their
budgets, and every reset arc lay within 10 ps of flat timing of the hand-off netlist (within 7.0 ps at SS).

Release 1.0
-----------

To show that release 1.0 stays buildable, we also checked out commit c343f0d into an empty folder and ran ``make
signoff`` there: ``SIGNOFF PASS`` (29 checks) under the release bars and its nine own scripts passed in 18.9 minutes
(1,132 s), with a final DEF equal to run r07's below its header.

Not run here: CI, which ran on its own clean clone (see the README), and a top-level timing of the block, which
this project does not have.
