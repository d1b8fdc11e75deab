r04: second whole sign-off run, after the clock and constraint fixes
====================================================================

The fixes from r03 went in (distinct names for every inserted clock buffer and its net, a buffer at each clock
port, clock-pin slew held by tap sizing, SPEF-based extraction in the ECO, case analysis on the unused clock roots
and on the resets in shift). The layout of commit e848491 was given to a whole run of the sign-off command, which
took 23 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r04
   * - setup slack, worst over modes and corners
     - -515 ps (shift, reset path)
     - +115.9 ps (func, SS)
   * - hold slack, worst over modes and corners
     - -78.5 ps (shift, removal)
     - +11.8 ps (FF)
   * - clock latency, skew, clock-pin slew at TT
     - 343 ps, 93 ps, 73.2 ps
     - 325 ps, 51 ps, 45.5 ps
   * - power on the workload, static IR drop
     - not run
     - 124.7 mW, 1.98% (13.9 mV)
   * - checks passed
     - 16
     - 26

Every timing, layout and deck check passed, and so did gatesim, equiv, rtl, power and ir, which could not run in
r03. Three checks failed:

* structure: the ten scan lockup latches, hrdata[31] (always low, as no register has a bit 31) and four AHB inputs
  that no register reads (htrans[0], hwdata[15], hwdata[30], hwdata[31]) were not listed. They are now listed
  under ``[[allow]]``, each with its reason.
* crossings: no ``[[crossing]]`` entry was listed yet, and one crossing had no scheme the check accepts: the FIFO
  read side's request was decoded from two state bits ahead of its synchronizer. The RTL now sends bit 0 of the
  read state, which is low only while requesting, straight from its flop into the synchronizer. This is the last RTL
  change of this pass.
* record: ``runs/signoff.csv`` had no row yet.

Excerpts of the report are in ``runs/excerpts/r04_signoff.txt``. The skew schedule after routing was within 15 ps of
plan in every group, with insertion 301 ps and skew 24 ps at the slow corner by the project's own scripts.
