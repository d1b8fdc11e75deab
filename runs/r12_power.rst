r12: the write clock at -80 ps, and the spare flops' power
==========================================================

Run r12 took the two changes that the design review and run r11 called for: the spare flops get their dont_touch
after the clock tree, and the posterior write clock is scheduled 80 ps early instead of 40. We ran ``make signoff
SIGNOFF_BARS=`` at commit 9573f35 and then ``make power-classes``. The sign-off command passed 28 checks and failed
only the record check, on the figures of release 1.1, and all fourteen own scripts passed
(``runs/excerpts/r12_signoff.txt``). The flow took 3.1 minutes from synthesis to GDS and ``make signoff`` 16.3
minutes on 8 cores.

Timing improved on r11's layout. The SRAM-input class of hold buffers fell to 77 (657 in r11), and setup
came back to +146.1 ps at SS, on the ACS loop of the second detector (``path_metric[60]`` to
``metric_difference[45]``), where release 1.1's worst was +145.7 ps. The worst hold is +16.6 ps at FF in both
modes, on a scan link in the hclk domain (``u_config.u_settings_cdc.committed[46]`` to the scan input of
``committed[61]``).

Power over its target
---------------------

Standard-cell power at the workload's activity came out at 17.215 mW, 0.065 mW over release 1.1's 17.15 mW
(``runs/excerpts/r12_power.txt``):

.. code-block:: text

   class              cells   internal  switching    leakage      total  of std
   registers          10440      6.574      1.192      0.005      7.771   45.1%
   clock network        819      1.465      2.121      0.002      3.588   20.8%
   logic              38476      2.023      3.812      0.021      5.856   34.0%
   standard cells     49735     10.063      7.125      0.028     17.215
     hold buffers      4148      0.058      0.047      0.000      0.105    0.6%
     spare cells        684      0.118      0.000      0.001      0.119    0.7%

The hold buffers took 0.105 mW against release 1.1's 0.386 mW, a saving of 0.281 mW. The spares took 0.277 mW:
0.118 mW in the 108 flops' clock pins and 0.159 mW of the clock tree's share, the buffers and leaf wires that reach
the 36 clusters. The plan had estimated 0.13 mW for both. The rest of the difference is spread over the units
(registers of the decoder +0.10 mW, the first detector +0.06 mW) and follows from the new placement.

A spare flop costs about 2.6 uW on this workload, most of it for the tree to reach it, while a spare gate costs only
its leakage. A cluster therefore now holds one flop, and a NAND3, a NOR3, an XNOR2 and a second AO22 keep the
spare area above 1% (commit 4c0af54). Three other ways were considered and not taken. Tying the flops' clock pins
low leaves them unclocked, which the timer reports whether or not case analysis holds the pin (tried on a small
netlist). A clock gate held closed in front of the spare flops, and the bus clock (200 MHz) in place of the core
clock, were not tried: the first stops the clock by a constant, which we expect the timer to take the same way, and
the second would spread that small tree over the whole die and move the mean arrival that its port registers are
held to.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r10)
     - r12
   * - setup slack, func at SS
     - +145.7 ps
     - +146.1 ps
   * - hold slack at FF, both modes
     - +11.8 ps
     - +16.6 ps
   * - hold buffers (area)
     - 6,440 (509.2 um2)
     - 4,148 (249.7 um2, -51%)
   * - SRAM inputs / scan links / crossings and ports / scheduled groups / other
     - 3,026 / 2,593 / 589 / 118 / 114
     - 77 / 2,711 / 568 / 456 / 336
   * - standard-cell area
     - 7,972.0 um2
     - 7,800.6 um2
   * - standard-cell power
     - 17.150 mW
     - 17.215 mW (over the target)
   * - sign-off power_mw
     - 122.40
     - 122.49
   * - core_clk insertion, SS / FF
     - 333.6 / 231.6 ps
     - 333.2 / 236.6 ps
   * - skew outside the scheduled groups, SS / FF
     - 38.3 / 20.6 ps
     - 33.8 / 21.7 ps
   * - scheduled groups, worst from plan
     - 14.4 ps
     - 14.3 ps (posterior read)
   * - SLVT share
     - 2.85%
     - 3.41%
   * - spare cells
     - none
     - 36 clusters, 684 cells, 1.24% of standard-cell area, every cell within 23.7 um

Global routing ended with an overflow of 3 tracks on 3 gcell edges (1 in release 1.1 and in r11), and its congestion report
marks one edge at full use, at (131.7, 57.6) um, 4 um from cluster 25, with 21 functional nets and no tie net on
it. Detailed routing left no violation. Hold repair took no longer than in release 1.1: 74 s for the tree step with
its repair (82 s) and 27 s for the routed ECO (35 s).

Not run: the hand-off views, which run r14 builds for the release.
