r23: floorplan trials for the compact outline
=============================================

Level ``vmg_compact`` has a core of 183.6 x 135.54 um, and release 2.1's south row of macros is about 210 um long,
so at least one group has to leave it. We laid out two arrangements that keep the plan's rules (every pin edge
facing logic or a clear channel, unrotated macros, no macro in the 30 um pin band) as far as global route, read
their congestion, slack and bus lengths, and fixed what kept the better one from a clean global route. The trials
ran at commit 391b45e, whose macro placement script still holds every variant, with
``make floorplan-trial LEVEL=vmg_compact BUILD=build/trial_X MACRO_ARRANGEMENT=... CORES=4 to 8``. Detailed
routing started only after trial B8.

Arrangements
------------

A, ``posterior_block``
  The posterior pairs in two tiers of two pairs, pushed east against the signs. The lower tier's pins reach the
  logic only through the upper tier's channels.

B, ``samples_north``
  The posterior row kept at the south edge from the west end, and the four sample buffers moved up under the pin
  band as one row of two facing pairs at the west end, with the FIFO east of them. The lanes cross a strip 29 um
  deep between the posterior row and the sample buffers.

B3 to B8, ``samples_split``
  As B, but the second pair (half 1) stands at the east end of the band's row, against the difference macros'
  channel, so that the strip opens to the band between the two pairs.

Two variants only tested a cause and were dropped: B2 put the 14.6 um left over in the south row between the
second and third posterior pairs, and B5 put it at the west end.

Results
-------

Setup at SS in ps from the flow's own stage reports (placed wires and ideal clocks, then global-route parasitics
after repair). Overflow is the global route's, in tracks over the adjusted capacity, after its rip-up rounds and
again after the repair at that stage reroutes the nets it touched. The tightest area is the router's own figure
of what detailed routing can fill there.

.. list-table::
   :header-rows: 1

   * - trial
     - arrangement and placement
     - placed
     - global route
     - overflow
     - after repair
     - wire (mm)
     - tightest
   * - A
     - posterior block
     - -179.4
     - +48.1
     - 1,128
     - 1,011
     - 513.3
     - 110%
   * - B
     - samples north
     - +41.7
     - +39.5
     - 21
     - 14
     - 483.1
     - 103%
   * - B1
     - B, density 0.60
     - +81.7
     - +39.9
     - 15
     - 7
     - 479.1
     - 103%
   * - B2
     - B, gap between pairs 2 and 3
     - +87.6
     - +87.4
     - 68
     - 47
     - 484.5
     - 104%
   * - B3
     - samples split
     - +64.0
     - +66.0
     - 11
     - 3
     - 479.5
     - 102%
   * - B4
     - B3, density 0.60
     - +119.0
     - +60.4
     - 21
     - 4
     - 489.4
     - 101%
   * - B5
     - B3, posterior row against the signs
     - +100.9
     - +83.8
     - 51
     - 18
     - 506.9
     - 104%
   * - B6
     - B3, routing aim 0.9
     - +60.8
     - +60.3
     - 5
     - 1
     - 471.2
     - 101%
   * - B7
     - B, routing aim 0.9
     - +46.4
     - +29.8
     - 18
     - 4
     - 473.2
     - 99%
   * - B8
     - B3, routing aim 0.85
     - +55.3
     - +25.1
     - 0
     - 0
     - 470.0
     - 98%
   * - B9
     - B8, half 1's pair 14.6 um west of the differences' channel
     - +80.8
     - +33.8
     - 6
     - 0
     - 472.6
     - 99%

``make floorplan-trial`` also gives the worst setup of each class of path at global route, and the half-perimeter
wire length of the nets on each macro group's pins. Release 2.1's figures are from run r21's databases.

.. list-table::
   :header-rows: 1

   * - at global route
     - release 2.1
     - A
     - B
     - B8
   * - ACS loops
     - +44.8
     - +78.1
     - +38.9
     - +71.7
   * - decoder registers
     - +45.3
     - +47.8
     - +65.4
     - +25.0
   * - into the posterior macros
     - +160.3
     - +67.0
     - +193.7
     - +138.2
   * - into the difference macros
     - +311.5
     - +330.5
     - +288.4
     - +277.1
   * - sample buses (mm)
     - 14.7
     - 14.4
     - 7.5
     - 7.9
   * - posterior buses, the lanes (mm)
     - 40.9
     - 44.0
     - 38.2
     - 40.7
   * - difference buses, 521 pins each (mm)
     - 42.7
     - 41.6
     - 41.8
     - 44.1

Diagnosis
---------

A is a dead end. Its lower tier's write data is the placed design's worst path (-179.4 ps into
``g_set[0].g_macro[1]``, 1,096 ps of arrival), the lane buses are longer than in release 2.1, and 1.2% of the die
is over what detailed routing can fill, all of it in the upper tier's channels, where both tiers' 840 pins meet.
Wider channels cannot fix that, since the lower tier has no other way out.

B was close. Its overflow lay in the strip between the posterior row and the sample buffers, horizontal, on M2,
M4 and M6, at x 50 to 99 um: 256-bit rotator selects and the difference macros' write data run east and west
there, and the lane registers, the LLR packers, the slot control and the grade unit fill it. Splitting the sample
buffers (B3) opened the strip to the band over x 60 to 99 um and halved the overflow. Lowering the placement
density (B1, B4) spread the rest of the block but not the strip, and moving the posterior row or opening a gap in
it (B2, B5) drew dense logic into narrow columns and made it worse.

The placer's log showed the cause of the rest. It estimated the busiest 1% of the die at 1.03 of routing capacity
and stopped swelling cells there, since its aim was 1.0. Aiming at 0.9 (B6) and then 0.85 (B8) spread the strip's
cells and left the global route with no overflow and the least wire of any trial. It costs setup: the decoder's
registers keep +25.0 ps at global route, against a stage margin of 10 ps.

After the design review (row 70) we tried B9, which moves half 1's sample pair 14.6 um west, so that the
differences' channel opens west over its whole height as in release 2.1. It gained 8.7 ps at global route, but the
first route overflowed again by 6 tracks, which the repair's reroute cleared, and the central gap shrank from 39
to 24 um. Run r24 had meanwhile routed B8 with no violation and signed it off, so B8 stayed. B9 was a one-line
change to the split arrangement's second pair and was not committed.

Choice
------

B8 became level ``vmg_compact``: ``MACRO_ARRANGEMENT = samples_split`` and
``GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85`` in ``flow/levels/vmg_compact.mk`` (commit
085c59d). The macro placement script keeps ``south_row`` for level ``vmg_1ghz``, ``samples_split`` and
``posterior_block``, and drops the other variants.

Pictures
--------

Placed cells (grey) and macros, and the routing heat map of the placed and clocked design (``make
floorplan-trial-pictures``). B8's placement is run r24's, which the pictures of the split arrangement show. The heat
map comes from
a separate global route of the tree's DEF in the open layout tool, with the kit's 0.25 layer adjustment, and is only
a picture: the overflow figures above are the flow's. Blue is under 50% of capacity, yellow 100% and red over 110%;
macros read high because their obstructions take the lower layers.

.. image:: img/r23_posterior_block_placed.png
.. image:: img/r23_posterior_block_congestion.png
.. image:: img/r23_samples_north_placed.png
.. image:: img/r23_samples_north_congestion.png
.. image:: img/r23_samples_split_placed.png
.. image:: img/r23_samples_split_congestion.png

Not checked
-----------

No trial was detail-routed or signed off. The figures are the flow's estimates on the typical-only SRAM views.
The trials each ran once with one placement seed, so small differences between B variants (a few tracks, a few
tens of ps) are within what another seed would move.
