Lane routing, first pass
========================

The lane was taken from placement through the clock tree, routing, GDS and
its views for the first time, on the netlist of the arithmetic rework in the
187.92 x 93.96 um outline.

Global routing first stopped with DRT-0073: none of the memories' 1,036 M4
pins lay on an M4 track, because the memories stood at y = 9.420 um. They
are now lowered onto the M4 track grid (y = 9.408 um), and the floorplan
check accepts a memory up to one M4 pitch below its planned place.

Each memory's clock pin was hung on a chain of four buffers before the tree
was built and cut to one afterwards, choosing the cut by timing. That leaves
the memories clocked 51 to 53 ps ahead of their write registers at SS (30 to
33 ps at FF). Five stages gave 74 ps, but with 20 ps more insertion delay and
18% more hold buffers, so four were kept.

.. list-table::
   :header-rows: 1

   * - Stage
     - SS setup WNS / TNS
     - SS hold
     - FF setup
     - FF hold
   * - Clock tree
     - +15.3 / 0
     - +14.5
     - +87.9
     - +9.4
   * - Global route
     - +18.9 / 0
     - +16.7
     - +91.2
     - +11.7
   * - Final, extracted
     - +24.8 / 0
     - +14.5
     - +95.1
     - +11.1

The tree has 174 buffers for 2,053 sinks, 206 to 216 ps of latency and
10.4 ps of skew. Hold buffers are 812 cells, 66.7 um2 of 2,412 um2 (2.77%,
against the 5% base budget). The router left no violations, and no M6
shape lies in the band. Global routing left 35 gcell edges one track over.

Sign-off passed every layout and timing check (setup +34.1 ps at SS, hold
+10.9 ps at FF, clock skew 11.5 ps, port skew 6.1 ps, IR drop 0.58%). It
failed three others:

* ``crossings``: ``core_rst_n`` reaches flops through the reset
  synchronizer's bypass in shift mode, where ``test_mode`` = 1 and only a
  functional entry existed. A shift-mode entry now names the bypass.
* ``rtl``: 228 of 2,052 registers differed, all in the filters' carry words
  declared ``[N:2]``, which the check numbered differently from synthesis.
  The words are now declared from bit 0.
* ``record``: no row in ``runs/signoff.csv`` yet.

The routed lane's utilization was 46.3%, under the 52% target, because the
outline had been set for the netlist before the rework. The outline is now
172.8 x 90.72 um (``lane_route_2``).
