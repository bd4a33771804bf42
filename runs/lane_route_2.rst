Lane routing in the corrected outline
=====================================

The outline was set from ``lane_route_1``'s routed cell area (2,417 um2 with
taps beside 5,618 um2 of memory) for 52%: 172.8 x 90.72 um, with a core of
171.72 x 89.64 um and a 30.24 um band. The same flow then ran from
synthesis to the views.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lane_route_1``
     - ``lane_route_2``
   * - Outline (um)
     - 187.92 x 93.96
     - 172.8 x 90.72
   * - Routed utilization
     - 46.3%
     - 52%
   * - SS setup WNS, extracted (ps)
     - +24.8
     - +33.0
   * - SS hold WNS (ps)
     - +14.5
     - +12.2
   * - FF setup / hold WNS (ps)
     - +95.1 / +11.1
     - +103.5 / +10.7
   * - Hold buffers
     - 2.77%
     - 2.72% (855 cells, 65.2 um2)
   * - Worst clock slew, any mode and corner (ps)
     - 58.7
     - under 80 in every mode and corner

Placement alone reads 51.5% utilization and the routed design 52.1%
(8,017 um2 over 15,393 um2). The clock-slew script passed in both modes at
all three corners. The tree's report reads 76 ps between the earliest memory
clock pin and the latest register at SS, which is the memory lead plus the
register skew.
