Runs
====

Each row is one run that decided something. Times are in ps at SS with 5%
OCV and 25 ps setup uncertainty; hold is with ideal clocks until a clock tree
is built. Overflow is global-route edges over capacity. Area is standard-cell
area with taps, memories excluded.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 8 9 7 8 8 10 14

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Source
   * - ``lane_synth_1``
     - lane
     - synthesis
     - met (estimate)
     -
     -
     -
     -
     - 1,859
     - RTL 9d19260
   * - ``lane_place_1``
     - lane
     - detailed placement
     - -46
     -
     -
     -
     -
     - 3,016
     - flow before 942e02d
   * - ``lane_place_2``
     - lane
     - detailed placement
     - -25.3
     - -1,307
     - +13.0
     - 0
     -
     - 3,057
     - 942e02d
   * - ``lane_place_3``
     - lane
     - detailed placement
     - +46.0
     - 0
     - +12.9
     - 0
     -
     - 2,319
     - RTL 1f3c73d, flow 942e02d
   * - ``top_place_1``
     - top
     - detailed placement
     - -71 (func)
     -
     -
     -
     -
     -
     - flow before 30d8698
   * - ``top_place_2``
     - top
     - detailed placement
     - +1.0 (func)
     - 0
     - +14.3
     - 12
     -
     - 3,500
     - 30d8698, lane views of 942e02d
   * - ``bench_1``
     - top
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - 804f918, bench f6b4ef6
   * - ``mutants_top_1``
     - top
     - sign-off coverage and mutants
     -
     -
     -
     -
     -
     -
     - 1b65cd2

Records: ``lane_place_1.rst`` (``lane_place_1`` and ``lane_place_2``),
``lane_place_3.rst``, ``top_place_1.rst`` (``top_place_1`` and
``top_place_2``), ``bench_1.rst``, ``mutants_top_1.rst``. ``lane_synth_1``
is the RTL's first synthesis, with its own constraints and no scan: 13,024
cells against the planned 26,000, which is recorded in the specification.
