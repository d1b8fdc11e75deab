Runs
====

One row per run that decided something. Slack figures are at the slow corner (SS, 0.63 V, 100 C) in ps. Placed
runs are timed with placement wire estimates and ideal clocks, before the clock tree. Macro timing rests on the
typical-only SRAM views with a 10% derate, so every slack here is an estimate. From run r28 a row gives both
levels as ``vmg_1ghz`` / ``vmg_compact``; overflow counts the gcell edges above the router's adjusted capacity at
the end of global route (at ``vmg_compact`` in runs r28 to r31, two edges by two tracks, each with free tracks
left).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow (gcell edges)
     - DRC
     - cells
     - cell area (um2)
     - record
   * - r01
     - 7a655cf
     - global placement
     - +82.9
     - 0
     - +23.2
     - 13
     - not run
     - 42,449
     - 6,757
     - :doc:`r01_trial_window16`
   * - r02
     - 9a6f09f
     - global placement
     - +119.8
     - 0
     - +23.4
     - 1
     - not run
     - 46,061
     - 7,405
     - :doc:`r02_trial_window24`
   * - r03
     - 1647289
     - routed, whole sign-off
     - +84.7 (func SS), -515 (shift)
     - see record
     - -7.4 (func SS), -78.5 (shift)
     - 0
     - 0
     - 51,662
     - 7,931
     - :doc:`r03_first_signoff`
   * - r04
     - e848491
     - routed, whole sign-off
     - +115.9
     - 0
     - +11.8
     - 1
     - 0
     - 52,077
     - 7,964
     - :doc:`r04_second_signoff`
   * - r05
     - fd9c221
     - routed, whole sign-off, SIGNOFF PASS
     - +78.2
     - 0
     - +10.7
     - 1
     - 0
     - 52,196
     - 8,023
     - :doc:`r05_signoff_pass`
   * - r06
     - fd9c221
     - release bars on the r05 layout, SIGNOFF PASS
     - +78.2
     - 0
     - +10.7
     - 1
     - 0
     - 52,196
     - 8,023
     - :doc:`r06_release_bars`
   * - r07
     - 21ff09b
     - release 1.0 from a clean checkout, SIGNOFF PASS, hand-off exit test passed
     - +78.2
     - 0
     - +10.7
     - 1
     - 0
     - 52,196
     - 8,023
     - :doc:`r07_release_1_0`
   * - r08
     - c658953 (the 1.0 layout of c343f0d)
     - hand-off views of the r07 layout rebuilt, exit test with reset arcs passed
     - +78.2
     - 0
     - +10.7
     - 1
     - 0
     - 52,196
     - 8,023
     - :doc:`r08_handoff_reset_arcs`
   * - r09
     - f558b0d
     - release 1.1's layout with 118 clock gates, sign-off with working bars: all passed but the record check
     - +145.7
     - 0
     - +11.8
     - 0
     - 0
     - 51,479
     - 7,972
     - :doc:`r09_clock_gating`
   * - r10
     - 053c721
     - release 1.1 from a clean checkout: SIGNOFF PASS under the release bars, 12 own scripts and the hand-off
       checks passed
     - +145.7
     - 0
     - +11.8
     - 0
     - 0
     - 51,479
     - 7,972
     - :doc:`r10_release_1_1`
   * - r11
     - 941b802
     - release 1.2's first layout with spares and hold fixes, sign-off with working bars: record and two own
       scripts failed
     - +58.1
     - 0
     - +16.5
     - 1
     - 0
     - 50,044
     - 7,803
     - :doc:`r11_spares_hold`
   * - r12
     - 9573f35
     - write clock at -80 ps, sign-off with working bars: all passed but the record check; power over its target
     - +146.1
     - 0
     - +16.6
     - 3
     - 0
     - 49,735
     - 7,801
     - :doc:`r12_power`
   * - r13
     - 4c0af54
     - release 1.2's layout, one spare flop a cluster, sign-off with working bars: all passed but the record check
     - +125.7
     - 0
     - +17.8
     - 1
     - 0
     - 47,929
     - 7,671
     - :doc:`r13_release_1_2_layout`
   * - r14
     - e607d7e
     - release 1.2 from a clean checkout: SIGNOFF PASS under the release bars, 14 own scripts and the hand-off
       checks passed
     - +125.7
     - 0
     - +17.8
     - 1
     - 0
     - 47,929
     - 7,671
     - :doc:`r14_release_1_2`
   * - r15
     - 426e7cc
     - release 1.3's change in metal on release 1.2's layout: SIGNOFF PASS at level vmg_eco1, with the figures
       recorded
     - +125.6
     - 0
     - +17.2
     - 0 (70 nets routed)
     - 0
     - 47,929
     - 7,671
     - :doc:`r15_release_1_3_change`
   * - r16
     - 28139c2
     - release 1.3 from a clean checkout: SIGNOFF PASS under the release bars at both levels, every own script and
       the hand-off checks passed
     - +125.6
     - 0
     - +17.2
     - 0 (70 nets routed)
     - 0
     - 47,929
     - 7,671
     - :doc:`r16_release_1_3`
   * - r17
     - 779e411
     - release 1.4's layout, a full-layer rebuild from the new RTL: every group of the working sign-off run and every
       own script passed
     - +55.7
     - 0
     - +18.4
     - 2
     - 0
     - 47,584
     - 7,659
     - :doc:`r17_release_1_4_layout`
   * - r18
     - 779e411
     - run r17's layout timed at 1.0 GHz, figures only
     - -55.4
     - -372.7
     - +18.4
     - as r17
     - as r17
     - 47,584
     - 7,659
     - :doc:`r18_speed_look`
   * - r19
     - 23420d5
     - release 1.4 from a clean checkout: SIGNOFF PASS under the release bars, every own script and the hand-off
       checks passed
     - +55.7
     - 0
     - +18.4
     - 2
     - 0
     - 47,584
     - 7,659
     - :doc:`r19_release_1_4`
   * - r20
     - ea96330 to 5cf5092
     - the 1.0 GHz grade, one cause at a time in thirteen layouts; the release layout (L, commit b6b260b) passed the
       working sign-off run and every own script, and its hand-off failed the exit test on hresetn's setup arc
     - +54.7
     - 0
     - +17.5
     - 3
     - 0
     - 48,284
     - 7,737
     - :doc:`r20_closing_1ghz`
   * - r21
     - 931c5b3
     - release 2.0 from a clean checkout: SIGNOFF PASS under the release bars and every own script passed; the
       hand-off's exit test fails in mode func at SS on hresetn's setup arc
     - +54.7
     - 0
     - +17.5
     - 3
     - 0
     - 48,284
     - 7,737
     - :doc:`r21_release_2_0`
   * - r22
     - 4868c1d
     - release 2.1 from a clean checkout: release 2.0's layout rebuilt unchanged (masks equal), SIGNOFF PASS under
       the release bars in func, shift and capture, and every own script passed; the hand-off's exit test still fails
       in mode func at SS on hresetn's setup arc
     - +54.7
     - 0
     - +17.5
     - 3
     - 0
     - 48,284
     - 7,737
     - :doc:`r22_release_2_1`
   * - r23
     - 391b45e
     - floorplan trials of level vmg_compact to global route: two arrangements and eight variants; the split sample
       buffers with the placer's routing aim at 0.85 (B8) left no overflow; cells as placed
     - +25.1
     - 0
     - +15.0
     - 0
     - not run
     - 46,099
     - 7,525
     - :doc:`r23_compact_floorplan_trials`
   * - r24
     - 085c59d
     - level vmg_compact routed and signed off in a working run: 28 checks passed and record failed for want of the
       level's figures, every own script passed; the hand-off passed every check, the exit test in all nine runs
     - +23.0
     - 0
     - +17.3
     - 0
     - 0
     - 48,660
     - 7,755
     - :doc:`r24_compact_first_layout`
   * - r25
     - 51dab8d
     - release 3.0 from a clean checkout: run r24's layout rebuilt byte for byte, SIGNOFF PASS under the release bars
       at level vmg_compact and every own script passed, the hand-off passed, vmg_1ghz's masks equal to release
       2.1's; CI then failed on the two levels' parallel builds
     - +23.0
     - 0
     - +17.3
     - 0
     - 0
     - 48,660
     - 7,755
     - :doc:`r25_release_3_0`
   * - r26
     - 75e1c4a
     - release 3.0 again from a clean checkout after CI's fix: the same layout, SIGNOFF PASS under the release bars,
       every own script and every hand-off check passed, vmg_1ghz's masks equal to release 2.1's, CI passed
     - +23.0
     - 0
     - +17.3
     - 0
     - 0
     - 48,660
     - 7,755
     - :doc:`r25_release_3_0`
   * - r27
     - 4db46b1 to 9b72243
     - five ways of hanging the macro clock gates on the skew chains, at both levels, judged after the tree on
       placement estimates; the fifth (gates at the chains' ends, sized, posterior read at -80 ps) stayed
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
     - :doc:`r27_macro_gates_tree`
   * - r28
     - 145b002
     - release 3.1's layouts of both levels, routed and signed off in a dev run that recorded their figures:
       SIGNOFF PASS at both, every own script and every hand-off check passed (vmg_1ghz / vmg_compact)
     - +137.0 / +121.5
     - 0 / 0
     - +17.1 / +15.9
     - 0 / 2
     - 0 / 0
     - 47,936 / 48,820
     - 7,716 / 7,768
     - :doc:`r28_release_3_1`
   * - r29
     - 3d4c899
     - release 3.1 from a clean checkout: run r28's layouts rebuilt, SIGNOFF PASS under the release bars at both
       levels, every own script and every hand-off check passed
     - +137.0 / +121.5
     - 0 / 0
     - +17.1 / +15.9
     - 0 / 2
     - 0 / 0
     - 47,936 / 48,820
     - 7,716 / 7,768
     - :doc:`r28_release_3_1`
   * - r30
     - 94244c2
     - the same from a clean checkout after changes to comments and one procedure's shape: the same figures
     - +137.0 / +121.5
     - 0 / 0
     - +17.1 / +15.9
     - 0 / 2
     - 0 / 0
     - 47,936 / 48,820
     - 7,716 / 7,768
     - :doc:`r28_release_3_1`
   * - r31
     - b779f53
     - release 3.1's release run from a clean checkout, with the abstract held to release 3.0's and the root
       net's load to 17.40 fF: the same figures and final DEF as run r30, SIGNOFF PASS under the release bars at both levels, every own script and every hand-off check passed
     - +137.0 / +121.5
     - 0 / 0
     - +17.1 / +15.9
     - 0 / 2
     - 0 / 0
     - 47,936 / 48,820
     - 7,716 / 7,768
     - :doc:`r28_release_3_1`
   * - r32
     - df52a3d
     - release 3.2's dev run at both levels: record runs, SIGNOFF PASS (28 checks each); the compact level first
       failed on parasitics it could not read (ECO net names) and then on its hold-buffer budget (172.7 um2, tree
       built balanced); the ``vmg_1ghz`` hand-off first failed its exit test (views' timer setting)
     - +99.6 / +97.4
     - 0 / 0
     - +17.4 / +17.9
     - 0 / 0
     - 0 / 0
     - 47,921 / 49,685
     - 7,724 / 7,843
     - :doc:`r32_release_3_2`
   * - r33
     - df52a3d
     - release 3.2's release run from a clean checkout: SIGNOFF PASS under the release bars at both levels, every
       own script and every hand-off check passed, the same figures as run r32
     - +99.6 / +97.4
     - 0 / 0
     - +17.4 / +17.9
     - 0 / 0
     - 0 / 0
     - 47,921 / 49,685
     - 7,724 / 7,843
     - :doc:`r32_release_3_2`
   * - r34
     - 0819e91
     - release 3.3's RTL with release 3.2's scripts, record runs: ``vmg_1ghz`` SIGNOFF PASS; ``vmg_compact``
       failed the clock-tree check (a posterior read gate's clock edge 230 ps, core_clk insertion 347.7 ps), its
       root buffer placed 38 um from the root multiplexer; other figures not kept (the build folder was lost
       with its machine)
     - +50.6 / not kept
     - 0 / not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - :doc:`r34_release_3_3`
   * - r35
     - 1ef1e0c
     - the new clock scripts, both layouts to GDS: every clock check passed, hold buffers over budget at
       ``vmg_compact`` (162.5 um2) and hold after the ECO 14.9 ps at ``vmg_1ghz``; delay cell sizing in a
       rebuild left both; figures from the flow's extraction after the ECO of the rebuild
     - +84.2 / +110.4
     - 0 / 0
     - +15.3 / +15.2
     - not kept
     - not kept
     - not kept
     - 7,723 / 7,782
     - :doc:`r34_release_3_3`
   * - r36
     - f4c8847
     - the ECO's hold repair at 15 ps on missed ends only: record run at ``vmg_compact``, SIGNOFF PASS (28
       checks, 19 own scripts) with hold at FF +14.3 ps, under the 15 ps target; ``vmg_1ghz`` to GDS only
     - not signed off / +125.8
     - not signed off / 0
     - not signed off / +14.3
     - not kept
     - not kept / 0
     - not kept
     - 7,641 / 7,701
     - :doc:`r34_release_3_3`
   * - r37
     - ef5e2a7
     - release 3.3's record runs with the ECO at 17 ps: SIGNOFF PASS (28 checks each), every own script and
       every hand-off check passed
     - +91.4 / +125.8
     - 0 / 0
     - +16.1 / +15.5
     - 0 / 6
     - 0 / 0
     - 46,769 / 47,919
     - 7,652 / 7,714
     - :doc:`r34_release_3_3`
   * - r38
     - ef5e2a7
     - release 3.3's release run from a clean checkout: SIGNOFF PASS under the release bars at both levels, every
       own script and every hand-off check passed, the same figures, final DEFs and masks as run r37
     - +91.4 / +125.8
     - 0 / 0
     - +16.1 / +15.5
     - 0 / 6
     - 0 / 0
     - 46,769 / 47,919
     - 7,652 / 7,714
     - :doc:`r34_release_3_3`
   * - r39
     - 1f151a1
     - release 3.3's block with the power-up runs added, rebuilt in an empty build folder: SIGNOFF PASS under the
       release bars at both levels, every own script and every hand-off check passed, the same figures as run r38
     - +91.4 / +125.8
     - 0 / 0
     - +16.1 / +15.5
     - 0 / 6
     - 0 / 0
     - 46,769 / 47,919
     - 7,652 / 7,714
     - :doc:`r39_power_up_runs`
