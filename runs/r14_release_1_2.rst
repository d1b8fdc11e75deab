r14: release 1.2 from a clean checkout
======================================

With nothing pending and ``runs/signoff.csv`` holding the figures of run r13, we cloned commit e607d7e into an
empty folder, pointed ``build/`` at an empty cache folder, and ran ``make signoff`` and then ``make -j 4 handoff``,
with the flow's thread count at its default of 8. Afterwards ``make power-classes`` measured the layout's
standard-cell power.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``: synthesis, layout to GDS, the sign-off command with the release bars, fourteen own scripts
     - SIGNOFF PASS (29 checks), 14 scripts passed
     - 23.3 minutes (1,400 s)
   * - ``make -j 4 handoff``: views, six constraint checks, six exit tests with the reset arcs, the Liberty and
       LEF read-backs, the spare list
     - every check passed
     - 4.0 minutes (242 s)
   * - ``make power-classes``: the workload on the final netlist, power by class at TT
     - standard cells 16.852 mW (registers 7.653, clock network 3.391, logic 5.807)
     - 1.9 minutes

The flow rebuilt the layout of r13 exactly: the synthesis netlist is identical, the final DEF equals r13's line for
line, the spare list equals the one written from r13's layout, and the record check found every main figure of
``runs/signoff.csv``. The figures of r13's record, its comparison with release 1.1 and its worst paths therefore
stand for this release. Excerpts: ``runs/excerpts/r14_signoff.txt`` and ``runs/excerpts/r14_handoff.txt``.

.. code-block:: text

   SIGNOFF PASS vmg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff scripts: 14 passed, 0 failed

The fourteen own scripts are release 1.1's twelve with the spare check and its run on six faulty layouts.

Hand-off
--------

Each stand-alone constraint file, read in a plain timer with the hand-off netlist and its SPEF, left nothing
unconstrained. Its worst hold slacks lie within 1.1 ps of sign-off's. Its worst setup slacks lie within 21.0 ps,
the largest gaps being shift at SS, +4,249.6 against +4,228.6 ps, on fabric ports whose budgets sign-off counts from
a reference register, and func at TT, +378.6 against +395.9 ps (release 1.1: within 22.0 and 6.4 ps). The exit test
timed the model in a small top in both modes at three corners with no derate applied to the model: 255 ports in
func and 253 in shift met their budgets, and every reset arc lay within 10 ps of flat timing of the hand-off
netlist (within 7.0 ps at SS). ``make handoff`` wrote the spare list, ``vmg_spare_cells.txt``, with all 756 spares.

Release 1.1
-----------

To show that release 1.1 stays buildable, we then checked out commit 053c721 into an empty folder and ran ``make
signoff`` there: ``SIGNOFF PASS`` (29 checks) under the release bars and its twelve own scripts passed in 18.7
minutes (1,124 s), with a final DEF equal to run r10's below its header.

Not run here: CI, which ran on its own clean clone (see the README), and a top-level timing of the block, which
this project does not have.
