Top sign-off, first whole run
=============================

The top was routed to GDS with the lane's views and GDS and taken through
the whole sign-off run for the first time. Function, timing, power and the
layout checks of the top's own wiring passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - +61.0 / +191.1 / +243.5 ps
   * - Hold slack, func, SS / TT / FF
     - +16.7 / +12.5 / +7.9 ps
   * - Clock latency, skew, port skew
     - 429.9 ps, 24.5 ps, 6.6 ps
   * - Synthesized cells, registers
     - 16,997, 5,868
   * - Placed cells, cell area (no taps)
     - 22,724, 3,818 um2
   * - Die
     - 418.7 x 204.4 um
   * - Power on the workload
     - 31.3 mW, of which 18.7 mW in the memories
   * - Static IR drop
     - 0.63% (4.4 mV), limit 1.0%
   * - Coverage, lines and branches
     - 98.0% and 97.7%
   * - Router violations
     - 0

It failed six checks::

    FAIL  structure  5 unread inputs not listed: candidate_data[124],
                     candidate_data[96] .. [99]
    FAIL  sdc        scan_in/scan_out, clocks and resets, and every port in
                     shift mode: no [[timing.port]] gives the budget
    FAIL  drc        gds/cells: axinite_lane is not drawn as in its library;
                     M4.AUX.3 1125, M4.S.1 1196, M4.S.2 34, M4.W.3 168 markers
    FAIL  lvs        gds/cells as above, so connections were not traced
    FAIL  levels     no run of its own has judged this GDS
    ERROR record     runs/signoff.csv has no row for axinite_top

The structure and sdc failures were the configuration's: the candidate
packet's reserved bits are now listed as unread, and the ports the locked
limits leave out got the budgets the constraints already give them (the
stream budgets in shift mode, 300 ps for the scan ports, none for the static
test controls, resets and clocks). Both checks then passed on the same
layout.

The lane cell in the merged GDS was not the one the top's database was
made with, because the lane had been rebuilt after the top's merge, and the
top's run started before the lane's own run had judged that GDS. The M4
markers lie at the lanes' pin edges (for example at (172.4, 87.7) and
(216.0, 81.6) um, at the top edge of ``u_lane2``), where the top's wires
meet the lanes' M5 pins; they are still being worked on.
