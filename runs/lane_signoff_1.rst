Lane sign-off, first whole run
==============================

The routed lane in its corrected outline (``lane_route_2``, with the reset
synchronizer's bypass as an AND gate) went through the whole sign-off run
with the lane bench as its extra bench. Every check passed:

::

    SIGNOFF PASS axinite_lane: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

The verdict of each check is in ``lane_signoff_1_report.txt`` beside this
record, and the recorded figures in ``signoff.csv``. The main ones:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +39.1 ps
   * - Hold slack, worst mode and corner
     - +10.9 ps
   * - Synthesized cells
     - 13,126
   * - Cell area (no taps or fill)
     - 2,309.7 um2
   * - Die and core
     - 15,676 um2 and 15,393 um2
   * - Power on the workload
     - 38.4 mW
   * - Utilization
     - 51.9%
   * - Static IR drop (sign-off's model)
     - 0.40% (2.77 mV), limit 2.0%
   * - Clock latency, skew, port skew
     - 202.5 ps, 11.3 ps, 4.3 ps
   * - Clock slew at TT
     - 38.8 ps
   * - Coverage, design's own bench
     - 99.0% of lines, 97.8% of branches
   * - Mutants
     - 29 of 30 and 19 of 20

Sign-off ties each memory's supply rails to one node, so its IR figure is
the logic's drop alone; the project's band check, which spreads each
memory's current over its rails, reads 1.41% in the band.

The notes that matter for later work: paths that touch the window memories
rest on their typical-only views and are estimates; 80 of 6,746 compare
points of the RTL check rest on 20,000 random cycles rather than a proof
(the SATD row transform); the DRC deck ran on 36 of the die's 180 windows,
and 64,687 markers in 14 rules that stock blocks break too were not judged.
