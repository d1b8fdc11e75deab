r08: hand-off views with the reset arcs and the derate put right
================================================================

The timing model of release 1.0 had two known faults: its reset arcs were optimistic against the netlist, and its
clock-to-output arcs were nominal while its checks carried the derate. We rebuilt the hand-off views of the r07
layout with the fixed scripts (``make -j 4 CORES=1 handoff``, 6.2 minutes, four threads) and compared every reset
arc of the model with flat timing of the hand-off netlist and SPEF in sta, at three corners in both modes.

Reset arcs
----------

The block bounds core_rst_n and smp_rst_n with ``set_max_delay 1111 -ignore_clock_latency``, and the exit test's
top bounds them alike. The model writer gives their recovery checks at the reset synchronizers as setup arcs net of
the clock latency to those registers, which is right for a clocked check. A top that ignores clock latency can only
drop the latency in front of the model's clock pin, so the latency inside the block stayed subtracted and each arc
was optimistic by exactly the synchronizers' insertion delay (263 ps for core_clk and 128 ps for smp_clk at SS).
At SS, for core_rst_n:

.. code-block:: text

   flat:  179.2 ps to u_fifo_reset_sync.first_stage/RESETN, recovery margin -31.9 ps, slack 963.7 ps
   model: setup arc -122.9 ps at the pin, slack 1226.8 ps

``flow/handoff_timing.tcl`` now times each recovery arc again after the model is written, as the block's bound
sees it: path delay to the asynchronous pin plus the recovery margin, at every input slew of the table, with one
value for every slew at the clock pin. The model has no removal arcs, and neither has flat timing, because the block
cuts the resets' hold paths.

Derate
------

The writer puts the block's derate into the setup, hold and pulse checks and leaves every delay arc nominal (a
model written without derates differs from ours only in its checks). The script now derates the clock-to-output,
input-to-output and clock-tree arcs by 0.95 and 1.05, the early and late groups of each arc told apart by their
delay at 20 ps and 5 fF. A top applies no derate to the model, and the exit test's top applies none. With a global
derate of 5% and the model's instance set back to 1.0, as the integration notes allow, the exit test's slacks moved
by at most 1.4 ps at SS. Without that reset, the model was derated twice and hrdata lost 37.6 ps.

One corner a session
--------------------

Each mode and corner was already written in a session of its own, one run of the router for each, which reads the
kit's Liberty of that corner alone. The fast view's clock-to-output of rec_valid is 254 ps early and 302 ps late,
against 485 and 577 ps at SS, and the model's output hold at FF agrees with flat timing within 1.5 ps (records:
36.7 ps against 38.2 ps).

Results
-------

Largest difference of model and flat timing in slack terms, in ps, before (the 1.0 model with the 5% derate that
its notes asked of a top) and after. A positive figure means that the model is optimistic.

.. list-table::
   :header-rows: 1

   * - reset arc
     - SS before / after
     - TT before / after
     - FF before / after
   * - core_rst_n recovery on core_clk
     - +263.1 / 0.0
     - +193.9 / 0.0
     - +154.5 / -0.1
   * - core_rst_n recovery on smp_clk
     - +128.1 / 0.0
     - +94.9 / 0.0
     - +75.8 / -0.1
   * - smp_rst_n recovery on core_clk
     - +263.2 / -0.1
     - +194.0 / 0.0
     - +154.6 / 0.0
   * - smp_rst_n recovery on smp_clk
     - +128.2 / 0.0
     - +95.0 / 0.0
     - +75.9 / 0.0
   * - core_rst_n to smp_ready, late / early
     - -5.7, -6.9 / -5.4, -6.6
     - -3.9, -5.0 / -3.7, -4.8
     - -2.9, -3.9 / -2.8, -3.8
   * - smp_rst_n to smp_ready, late / early
     - -5.5, -6.9 / -5.4, -6.8
     - -3.8, -5.1 / -3.7, -5.0
     - -2.8, -3.9 / -2.8, -3.9
   * - smp_ready from smp_clk, setup / hold
     - -4.5, -1.8 / -4.5, -1.8
     - -4.1, -1.5 / -4.2, -1.5
     - -5.2, -1.4 / -5.2, -1.4
   * - hresetn, setup / hold
     - -1.3, -0.8 / -1.1, -0.7
     - -1.2, -0.6 / -1.1, -0.6
     - -1.2, -0.6 / -1.1, -0.5
   * - hresetn in shift, setup / hold
     - +0.3, +0.3 / +0.4, +0.4
     - -0.5, +0.1 / -0.4, +0.2
     - -0.7, -0.2 / -0.6, -0.1

The other ports' slacks in the exit test moved by at most 1.4 ps, on inputs, because the top's drivers are no
longer derated.

The comparison fails above 10 ps. It failed on the 1.0 model at SS (eight arcs, up to +263.4 ps), on our SS model
with the core_rst_n recovery arc on core_clk raised by 11 ps (-11.0 ps), on a missing list of flat figures and on a
list with one check left out.

.. code-block:: text

   FAIL the reset arc 'check core_rst_n core_clk setup' differs from flat timing by +263.4 ps
   FAIL the reset arc 'check core_rst_n smp_clk setup' differs from flat timing by +128.4 ps
   FAIL the reset arc 'check smp_rst_n core_clk setup' differs from flat timing by +263.3 ps
   FAIL the reset arc 'check smp_rst_n smp_clk setup' differs from flat timing by +128.3 ps
   FAIL exit test in func mode at slow

``make -j 4 CORES=1 handoff`` then passed every check: six Liberty read-backs, the LEF read-back, six constraint
checks and six exit tests. The layout was not rebuilt. Not run: a top that abuts the block.
