r11: spare cells and hold fixes, the first sign-off of release 1.2's layout
===========================================================================

Release 1.2 adds spare cell clusters for metal-only changes and removes hold buffers at their causes, as the plan's
sections on hold and spare cells describe. We ran ``make signoff SIGNOFF_BARS=`` on the layout whose flow is that
of commit 941b802: the kit's delay cells free for hold repair, the posterior write clock at -40 ps, scan chains
stitched by clock gate, hold repaired to 15 ps, and 36 spare clusters of 19 cells with three flops each. The
sign-off command passed 28 checks and failed only the record check, which still found release 1.1's figures in
``runs/signoff.csv``. Two own scripts failed (``runs/excerpts/r11_signoff.txt``).

Trials before it
----------------

Two trial layouts, each through routing, decided the hold margin and the spare placement.

* The hold fixes alone, at the old repair margin of 5 ps, cut the hold buffers from 509.2 to 77.6 um2, but
  sign-off read the worst hold at +6.7 ps at FF in both modes, on a scan link into a late lane register
  (``g_half[0].u_packer.g_lane_data[2].data[3]`` to ``u_decoder.read_lane_q[62]/SI``). Release 1.2 must not fall
  below release 1.1's +11.8 ps, so the repair margin went to 15 ps, in the routed ECO too. The router's fast-corner
  hold had read 5.3 ps there, 1.4 ps under sign-off.
* The first spare placement failed detailed placement: the placer had pulled cells placed as FIRM onto each other,
  and the search for a free place ran past the end of a row. Spares are now LOCKED, and the search stays inside its
  row. A lattice counted from the south edge gave 39 clusters, 7 of them along the north edge of the core where the
  top row of centres had been pulled onto it. Counted from the north edge it gave 36.

What failed, and the fixes
--------------------------

.. code-block:: text

   SIGNOFF FAIL vmg (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL scan enable tree       10364 of 10472 enables reached, at most 64 loads a net
   clock-gating: FAIL 108 errors (first: register spare_c00_flop_0 (SDFHx1_ASAP7_75t_R) has no kind that can be read)

Both own scripts counted the 108 spare flops as functional registers: the floorplan check expected their scan
enables on the scan_en tree, where the plan ties them low, and the clock-gating check found no register kind in
their names. Both now leave the spares out and say how many (commit 1f6bc37). The structure, equivalence and
constrained checks of the sign-off command passed with the spares and nothing listed for them, and so did our
equivalence run of the routed netlist (2,716 points) and the scan shift run, whose chain description lists the
spare flops as on no chain.

The design review of the changed plan (findings 29 to 36 of ``doc/design_review.rst``) came back during this run.
Finding 29 moved the spare flops' dont_touch to after the clock tree, and finding 31 showed that one delay cell
per posterior write pin was left at -40 ps. The write pins kept 246 ps of setup at SS in this layout, so the
write clock moved to -80 ps. Both went into run r12.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r10)
     - r11
   * - setup slack, func at SS
     - +145.7 ps
     - +58.1 ps
   * - hold slack at FF, both modes
     - +11.8 ps
     - +16.5 ps
   * - hold buffers (area)
     - 6,440 (509.2 um2)
     - 4,647 (279.0 um2, -45%)
   * - standard-cell area
     - 7,972.0 um2
     - 7,803 um2
   * - spare cells
     - none
     - 36 clusters, 684 cells, 1.24% of standard-cell area, every cell within 23.7 um

Hold buffers by class (``make hold-classes``; the trial at 5 ps in the last column):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - r11
     - trial at 5 ps
   * - crossings and ports
     - 589 (49.4 um2)
     - 589 (40.6 um2)
     - 285 (22.5 um2)
   * - SRAM inputs
     - 3,026 (244.7 um2)
     - 657 (39.3 um2)
     - 462 (27.0 um2)
   * - scan links
     - 2,593 (196.6 um2)
     - 2,649 (154.6 um2)
     - 347 (22.2 um2)
   * - scheduled groups
     - 118 (10.1 um2)
     - 443 (26.5 um2)
     - 30 (1.8 um2)
   * - other
     - 114 (8.4 um2)
     - 309 (18.0 um2)
     - 65 (4.2 um2)

The chains of this layout crossed from one gate's branch to another 278 times (2,991 in release 1.1), and those
links took 251 buffers. The scan-link class stayed large because the 15 ps margin reaches links on one leaf: of
7,434 such links, 1,330 took a delay cell, and those that took none kept 20.5 ps or more at FF (median 27.4 ps).

The worst setup path (func, SS, +58.1 ps) runs from the decoder's sequencer flag ``s2_second`` to
``u_decoder.difference_q[104]``, and carries a hold delay cell (HB1xp67, 44.6 ps at SS) at the flag's output,
placed for a short path that shares the net. The worst hold (FF, both modes, +16.5 ps) is a scan link in the hclk
domain, from ``u_config.u_settings_cdc.committed[2]`` to the scan input of ``graded_records[4]``.

Not run: power (run r12 measures it) and the hand-off views.
