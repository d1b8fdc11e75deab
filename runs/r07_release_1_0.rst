r07: release 1.0 from a clean checkout
======================================

With nothing pending, we cloned commit 21ff09b into an empty folder, pointed ``build/`` at an empty cache folder,
and ran ``make signoff`` and then ``make -j 4 handoff``, with the flow's thread count at its default of 8.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``: synthesis, layout to GDS, the sign-off command with the release bars, nine own scripts
     - SIGNOFF PASS (29 checks), 9 scripts passed
     - 25.2 minutes (1,513 s)
   * - ``make -j 4 handoff``: views, six constraint checks, six exit tests and the LEF read-back
     - every check passed
     - 6.4 minutes (383 s)

The flow rebuilt the layout of r05 exactly: the final DEF equals that of the kept build folder line for line below
its header, and the record check found every main figure as in ``runs/signoff.csv``. A first clean run at commit
8fee914, before the scripts read the kit's views through one shared file, gave the same results in 24.4 and 5.0
minutes. Excerpts: ``runs/excerpts/r07_signoff.txt``
and ``runs/excerpts/r07_handoff.txt``.

.. code-block:: text

   SIGNOFF PASS vmg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff scripts: 9 passed, 0 failed

Hand-off constraints against sign-off
-------------------------------------

Each stand-alone constraint file was read in a plain timer with the hand-off netlist, its SPEF and the kit's
Liberty. Nothing was left unconstrained. Worst slacks against sign-off's, in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, hand-off / sign-off
     - hold, hand-off / sign-off
   * - func, SS
     - 71.5 / 78.2
     - 31.5 / 32.4
   * - func, FF
     - 428.0 / 413.8
     - 12.4 / 10.7
   * - shift, SS
     - 4,168.6 / 4,155.2
     - 31.5 / 33.4
   * - shift, FF
     - 4,526.1 / 4,516.9
     - 12.4 / 10.7

Two causes account for the gaps. The hand-off SPEF comes from the router's extractor, while sign-off extracts on
its own. With sign-off's SPEF the same project constraints give exactly sign-off's +78.2 and +32.4 ps at SS, so the
6.7 ps at SS is extraction. The other gaps lie on port paths. Sign-off counts a budget from a reference register
whose early and late arrivals bracket the mean (272 to 325 ps for core_clk at SS, against a mean of 298 ps), so its
input paths come out about 26 ps worse and its output paths about 26 ps better than with the mean alone, which the
hand-off files state as a number.

Exit test
---------

The model passed in a small top at every corner in both modes (255 ports timed in func, 253 in shift; the untimed
ones are the test inputs held by case analysis, the unread inputs and the constant output that sign-off lists).
Worst port slack per interface at SS in functional mode, in ps (sign-off / hand-off netlist with its constraints /
model):

.. list-table::
   :header-rows: 1

   * - interface
     - input setup
     - input hold
     - output setup
     - output hold
   * - samples
     - 1,882 / 1,891 / 1,888
     - 131 / 146 / 143
     - 2,042 / 2,028 / 2,024
     - 179 / 169 / 168
   * - records
     - 187 / 213 / 210
     - 90 / 116 / 114
     - 364 / 336 / 333
     - 111 / 83 / 81
   * - fabric
     - 1,683 / 1,683 / 1,682
     - 88 / 103 / 102
     - 1,768 / 1,747 / 1,746
     - 156 / 146 / 145
   * - test ports
     - 350 / 377 / 374
     - 87 / 114 / 113
     - 392 / 359 / 356
     - 135 / 112 / 109

The model agrees with flat timing of the hand-off netlist within 4 ps in most cases (up to 11 ps on fabric output
setup at FF), and differs from sign-off by up to 31 ps at SS for the reference reason above. Sign-off's input
figures cover only endpoints whose worst path starts at a port. The tightest port margins are the records' output
hold (+37 ps in the model at FF) and, in shift, the fabric inputs' hold (+19 ps in sign-off at FF).

The model's clock-to-output arcs carry no derate, while its setup and hold arcs do, so the exit test derates the
model by 5% as a top must (without it the outputs were 25 to 28 ps optimistic). Its reset arcs are 102 to 187 ps
optimistic against the netlist, because the model folds the reset bound into an arc that already holds the clock
insertion. No neighbour's budget depends on them.

Not run: a top that abuts the block (the exit test stands in for it), flat timing at such a top, and the TT corner
in the tables above (it was checked, not compared). Every figure that involves an SRAM rests on its typical-only
view and is an estimate.
