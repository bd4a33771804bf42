Top sign-off, IR drop into the lanes
====================================

After the configuration fixes of ``top_signoff_1`` and a new GDS merge, the
whole top run counted each lane's own power (38 mW) at the lane's supply
pins, and the top's share of the drop failed::

    FAIL  ir   drop/VDD 1.95 % (at most 1), 13.6 mV at u_lane2 (146.88, 32.636)
               drop/VSS 3.5723 % (at most 1), 25 mV at u_lane3 (331.68, 33.02)
    FAIL  drc  M4.S.2 34 and M4.W.3 168 markers near (216, 82) um

The lanes' current entered the top's M7 straps only where a strap happened
to cross a lane's M6 pins, through 0.544 um straps 10.8 um apart. The strap
pairs now stand over the middle of each lane's supply pins, the two straps
of an M7 pair 0.4 um apart so that both land on the pins, and the M7 straps
are 1.2 um wide. The top was rebuilt from the floorplan and its power, IR
and slack checks were run again:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst static drop with the lanes' power
     - 3.57% (VSS)
     - 0.81%
   * - ir, power, slack checks
     - fail, pass, pass
     - pass, pass, pass

The GDS merge and levels failures of ``top_signoff_1`` did not recur. The M4
markers at ``u_lane2``'s pin edge were not mended in this session, and the
whole run was not repeated on the rebuilt top, so ``record`` has no row yet.
