Lane sign-off, second whole run
===============================

The top's DRC had found 168 M4 markers (M4.S.2 and M4.W.3) inside the
lane's GDS, at the left pin edge of the east memory of buffer 1 and at the
west edge of buffer 1's bank 0. An M5 strap of the lane's grid crossed the
end of those memories' M4 supply pins, and the memory grid put a via there,
cut to the pin's end: its M4 enclosure, 0.18 x 0.096 um, was narrower than
the M4 width rule allows, and at the pin edge it stood 34 nm from the
signal pins' wires. The lane's own run had checked 36 of its 180 DRC
windows and met none of them.

The grid script now puts the M5 straps in the widest gap between the ends
of the memories' supply pins, taken modulo the half pitch (offset 2.16 um,
in a gap of 1.136 um), so that no strap ends on a pin. The lane was
rebuilt from the floorplan with the RTL of commit 819aa45, whose only
change from the freeze is in the assertions (the synthesized netlist is
the same), and the whole run repeated with ``--record``:

::

    SIGNOFF PASS axinite_lane: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

``lane_signoff_2_report.txt`` beside this record holds each check's line,
and ``signoff.csv`` the recorded figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_signoff_1``
     - ``lane_signoff_2``
   * - Setup slack, worst mode and corner
     - +39.1 ps
     - +40.8 ps (SS)
   * - Hold slack, worst mode and corner
     - +10.9 ps
     - +9.7 ps (FF)
   * - Cell area (no taps or fill)
     - 2,309.7 um2
     - 2,336.6 um2
   * - Utilization
     - 51.9%
     - 52.1%
   * - Wire length
     - 132,883 um
     - 137,521 um
   * - Power on the workload (TT)
     - 38.4 mW
     - 38.5 mW
   * - Static IR drop (sign-off's model)
     - 0.40%
     - 0.55% (3.88 mV, VSS)
   * - Clock latency, skew, port skew (SS)
     - 202.5, 11.3, 4.3 ps
     - 199.6, 9.5, 3.9 ps
   * - Clock slew at TT
     - 38.8 ps
     - 36.7 ps
   * - Coverage with the top's bench
     - 
     - 100% of lines and branches (own bench 99.0% and 97.9%)
   * - Mutants
     - 29 of 30 and 19 of 20
     - 29 of 30 and 19 of 20

The DRC deck again ran on 36 of the 180 windows. To see more of the die,
the DRC check alone was run with other draws of windows (``--only drc
--seed 2`` to ``--seed 6``); their results are in ``lane_drc_seeds.rst``.
