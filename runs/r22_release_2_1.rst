r22: release 2.1, capture signed off on release 2.0's layout
============================================================

Release 2.1 adds mode ``capture`` (scan_mode high, scan_en free on the test budget, functional clocks low, resets
held released) to level ``vmg_1ghz``, whose locked limits now bind scan_clk and the test port budget in capture
too. Nothing in the RTL, the flow or the flow's constraints changed, so the question was whether release 2.0's
layout passes the third mode as it stands.

Working runs on release 2.0's layout
------------------------------------

We first ran the sign-off command's lock, structure, crossings and timing groups on run r21's layout with the
capture constraints (``-D layout=`` and ``-D netlist=`` pointing at that build). Every group passed, capture
included, and crossings searched capture too. Capture's worst setup is scan_en into a decoder register's scan
enable, with the whole 5.0 ns input budget spent outside; its worst hold is the same register path as in func and
shift.

.. list-table::
   :header-rows: 1

   * - capture
     - SS
     - TT
     - FF
   * - worst setup
     - +3,801.8 ps
     - +4,137.5 ps
     - +4,328.2 ps
   * - worst hold
     - +41.2 ps
     - +26.7 ps
     - +17.5 ps
   * - scan_en, worst setup (sign-off)
     - +3,801.8 ps
     - +4,137.5 ps
     - +4,328.2 ps
   * - scan_en, worst hold (sign-off)
     - +64.2 ps
     - +42.0 ps
     - +31.1 ps

Capture's hold at FF, +17.5 ps, keeps the flow's 15 ps margin. The timing group with ``--record`` then renewed the
timing figures in ``runs/signoff.csv``: the capture constraints' three case-analysis lines took the exceptions from
18 to 21, and the timed endpoints went from 44,824 to 77,603; every slack figure stayed. A copy of run r21's build
served for the hand-off and the own checks while they were written. Each new check was seen to fail there on a bad
input: ``make hold-classes`` with shift's constraints given as capture's, the hand-off constraints check with shift's
file checked as capture's (all eight scan_en figures missing), ``make mode-paths`` on a flow list without the scan
enables, the scan chain tracing with a capture SDC that holds the resets low, and ``make mask-compare`` on release
2.0's layout against a working layout of the same RTL (22 layers and the DEF differ).

A review of the plan then found the reasoning for holding the resets partly wrong, the SRAMs and the synchronizer
stages off the chains unstated, and the switch's budgets stated at the pin instead of at the mean register arrival
(``doc/design_review.rst``, rows 60 to 67). The fixes were documents, the scan chain description's rows for the
flops on no chain, and ``make mode-paths`` keying ports by name. The layout needed no change.

The release run
---------------

We cloned commit 4868c1d into an empty folder, pointed ``build/`` at an empty cache folder, and ran ``make
signoff``, then ``make -k -j 4 handoff``, then ``make mask-compare`` with ``MASK_BASE`` set to run r21's layout
folder, with the flow's thread count at its default of 8. CI ran at the same time on its own clean clone.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - ``make signoff``: synthesis, the full flow to GDS, the sign-off command (release bars, three modes) and 18
       own scripts
     - SIGNOFF PASS (29 checks), 18 scripts passed
     - 35.4 minutes (2,126 s)
   * - ``make -k -j 4 handoff``: views in three modes, nine constraint checks, nine exit tests, the Liberty and LEF
       read-backs, the abstract against release 1.4's, the two port arcs at every corner, the scan chains and the
       spare list
     - every check passed but the exit test in mode func at the slow corner (release 2.0's open item)
     - 9.4 minutes (565 s)
   * - ``make mask-compare`` against run r21's layout
     - every one of the 40 GDS layers equal (empty XOR), and the DEF equal from its DESIGN line on
     - 5.6 minutes (337 s)
   * - CI (``.ci/run``, empty HOME, clean clone of 4868c1d), beside the release run
     - ci: 17 passed, 0 failed
     - 15.5 minutes (931 s)

The flow rebuilt release 2.0's layout: the final DEF is byte for byte run r21's, every figure of the sign-off report
but the two timing counts above equals run r21's (setup +54.7 ps, hold +17.5 ps, 48,284 cells, power_mw 136.7), and
the record check passed on all 16 figures. No mask changed. Excerpts: ``runs/excerpts/r22_release.txt``; the
routed picture, the same layout as run r20's, is ``runs/img/r22_routed.png``.

.. code-block:: text

   SIGNOFF PASS vmg_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff scripts: 18 passed, 0 failed
   PASS mode paths: 65798 timed ends; every end that one of the flow and the three modes times alone, or that
     the flow and sign-off don't both time, has a reason
   capture mode                3       2        0.2     0.00%      0.1%     +34.2 ps
   no sign-off mode            0       0        0.0     0.00%      0.0%    not timed
   PASS exit test in capture mode at slow: 256 ports meet their budgets, reset arcs within 10 ps of flat timing
   FAIL the reset arc 'check hresetn hclk setup' differs from flat timing by -10.3 ps
   PASS masks equal: 40 layers of vmg_top with an empty XOR, and the same DEF

scan_en at both edges, from the hand-off's constraints of capture (counted from the mean register arrival, where
sign-off counts from one register near it):

.. list-table::
   :header-rows: 1

   * - scan_en edge, into
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - falling, scan enables
     - +3,816.9 ps
     - +4,149.3 ps
     - +4,337.5 ps
     - +99.6 ps
     - +66.9 ps
     - +49.2 ps
   * - rising, scan enables
     - +3,871.3 ps
     - +4,174.9 ps
     - +4,348.4 ps
     - +108.6 ps
     - +72.0 ps
     - +50.5 ps
   * - falling, clock-gate test enables
     - +3,912.9 ps
     - +4,214.8 ps
     - +4,387.1 ps
     - +245.2 ps
     - +168.2 ps
     - +124.5 ps
   * - rising, clock-gate test enables
     - +3,926.4 ps
     - +4,216.0 ps
     - +4,384.4 ps
     - +250.8 ps
     - +170.5 ps
     - +125.6 ps

The worst setup end of scan_en is ``u_decoder.rnew_magnitude_q[26]`` and the worst hold end
``u_decoder.u_sequencer.s1_column[0]``, both scan enables; among the gates they are a packer lane's gate (setup) and
the status snapshot's gate (hold).

The function groups ran again on the unchanged RTL. Their one difference from run r21 is in the mutants: the
same draw caught 26 of 30 and 15 of 20 in control logic (16 of 20 in run r21), because the command set aside the
decoder's sign-read mutant in run r21 (it changes only reads that no output uses) and counted it as a survivor
here, with CI running beside it. The bar is 70%. A decoder unit test written afterwards catches that mutant on a
copy of the RTL (``doc/verification.rst``, section Mutants).

``make mode-paths`` found that capture times what shift times plus scan_en into 10,255 scan enables and 118 gate
test enables, func alone times the two asynchronous resets, and the flow's constraints and the three modes time
the same ends. ``make hold-classes`` found the 3 hold buffers on scan_en's tree timed in capture (+34.2 ps, +33.6 ps
under the flow's constraints), 224 timed in shift and none in no sign-off mode. In capture the exit test passed at
every corner with 256 ports, and hresetn's checks against scan_clk came within -9.5 to +2.5 ps of flat timing.

What is still open or was not run: the exit test in mode func at SS (hresetn's setup arc, 10.3 ps against 10 ps,
release 2.0's item, whose cause capture does not change); no simulation of a capture edge or of leaving test mode;
no pattern generator, so no stuck-at coverage figure; and no top-level timing of the block.
