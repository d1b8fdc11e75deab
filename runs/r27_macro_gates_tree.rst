r27: macro clock gates at the tree
==================================

Run r27 placed both levels with the gated RTL of commit 4db46b1 and tried five ways of hanging the 25 macro clock
gates on the skew schedule's chains, judging each after the tree with placement estimates (``make cts`` at each
level, about four minutes a trial). Every trial took the scheduled macros' gates off the clock net before the tree,
so the tree builder neither saw nor balanced them, and the tree's mean arrival fell by some 14 ps at the slow
corner (286.8 ps at ``vmg_1ghz`` and 290.7 ps at ``vmg_compact`` in the clock scripts' own estimate, against 304.9 ps
for release 3.0).

.. list-table::
   :header-rows: 1

   * - trial
     - structure behind the tap
     - vmg_1ghz
     - vmg_compact
   * - A
     - release 3.0's chain, the gate (ICGx1) at the pin, then an end buffer
     - insertion 357.8 ps, gate clock slew 119.3 ps, posterior read -85.3 ps (plan -100)
     - insertion 369.6 ps, gate clock slew 144.6 ps, posterior read -78.5 ps
   * - B
     - two or more BUFx12 stages, the first at the tap and the last among the gates, the gate sized to drive
       the pin
     - posterior read 23.6 ps and sample buffers 24.5 ps from plan
     - insertion 361.2 ps
   * - C
     - as B with every stage a BUFx16f, the chain length set by the latest pin, and a delay buffer ahead of an
       early pin's gate
     - insertion 367.6 ps, every macro group 10 to 30 ps early
     - insertion 372.7 ps
   * - D
     - as C with the first stage a BUFx12
     - every group within 14.8 ps, insertion 340.6 ps
     - insertion 351.5 ps, posterior read pins up to -73.1 ps (plan -100)
   * - E
     - as D with the posterior read clock at -80 ps
     - every group within 6.8 ps, insertion 340.6 ps
     - every group within 17.5 ps, insertion 344.0 ps

Trial A put the gate where release 3.0's end buffer stood and added the buffer behind it. The chain's first stage
then stood near the tap and drove the long wire to the pins itself, so the gates' clock pins, which the clock-tree
report holds to 70 ps, saw up to 145 ps. The gate and its buffer also took about 90 ps between them, so the
posterior read clock missed -100 ps by 15 to 22 ps, and its late pins took insertion past 350 ps.

Trial B sized the gate to drive the pin and put the chain's last stage among the gates, which cleared the slew, but
two stages of BUFx12 and the gate still landed the west posterior pair late, and the sample buffers' shortest chain
landed 20 ps early.

Trial C's BUFx16f first stages added 1.1 fF each to the root net, nine of them, which slowed the whole tree: the
reference moved late by some 20 ps, every macro group came out early, and insertion rose. Trial D kept the BUFx12
at the tap, and the root net kept release 3.0's nine loads (14.2 fF at ``vmg_1ghz`` and 15.3 fF at ``vmg_compact``,
against 18.6 fF in release 3.0 at the same step). At ``vmg_1ghz`` it met the whole schedule, but at ``vmg_compact``
the west posterior pair, 189 um from the root, came no earlier than -73.1 ps on its read clock.

The posterior read data kept 639.7 ps of setup in run r26, and the read address and enable 80.1 ps of hold at the
fast corner, so trial E moved the read clock to -80 ps for both levels, the same offset as the write clock. That
met the schedule and the limits at both levels, and it is the structure that run r28 routed.
