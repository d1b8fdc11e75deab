r05: make signoff gives SIGNOFF PASS
====================================

The last RTL change (the FIFO's request synchronizer fed straight from a flop) went through the whole flow, and
``make signoff`` ran the sign-off command and the project's own scripts on the result, at commit fd9c221. The
command took 21 minutes and recorded its figures in ``runs/signoff.csv``.

.. image:: img/r05_routed.png
   :width: 460

.. code-block:: text

   SIGNOFF PASS vmg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff scripts: 7 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r05
   * - setup slack, func, SS / FF
     - +115.9 / +397.3 ps
     - +78.2 / +413.8 ps
   * - hold slack, worst (FF)
     - +11.8 ps
     - +10.7 ps
   * - shift setup at SS
     - +4,259 ps
     - +4,155 ps
   * - placed cells, cell area
     - 52,077, 7,964 um2
     - 52,196, 8,023 um2
   * - power, static IR drop
     - 124.7 mW, 1.98%
     - 124.9 mW, 1.98% (13.9 mV)
   * - clock latency, skew, clock-pin slew (sign-off)
     - 325 ps, 51 ps, 45.5 ps
     - 337 ps, 60 ps, 47.0 ps
   * - core_clk insertion, skew outside groups, SS (own script)
     - 301.0 ps, 23.8 ps
     - 306.2 ps, 25.8 ps
   * - worst scheduled group from plan, SS
     - 14.4 ps
     - 10.5 ps (lanes)
   * - hold buffers, SLVT share
     - 5.70%, 2.06%
     - 5.51%, 2.88%

The structure and crossing checks now pass with the listed lockup latches, constant output, unread inputs and the
seven crossing entries. The scan shift run carried its patterns through all eight chains of the final netlist.

The slack and power figures rest on the SRAM macros' typical-only timing and power views, with a 10% derate on
timing, so they are estimates. The fast-corner offsets of the skew schedule are reported and not held to the plan.
Excerpts: ``runs/excerpts/r05_signoff.txt``, ``r05_scripts.txt`` and ``r05_floorplan.txt``.
