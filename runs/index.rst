Runs
====

Each row is one run that decided something. Slack is in ps, at SS with 5%
OCV and 25 ps setup uncertainty for WNS and TNS, and the worst corner for
hold; hold is with ideal clocks until a clock tree is built. Overflow is
global-route edges over capacity, DRC the router's or sign-off's markers,
and area the standard-cell area with taps, memories excluded.

.. list-table::
   :header-rows: 1
   :widths: 14 7 13 9 8 7 8 9 9 16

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
   * - ``lane_route_1``
     - lane
     - sign-off
     - +34.1
     - 0
     - +10.9
     - 35 edges
     - 0
     - 2,412
     - b25d53d
   * - ``lane_route_2``
     - lane
     - GDS and views
     - +33.0
     - 0
     - +12.2
     -
     - 0
     - 2,399
     - 6d40ee4
   * - ``lane_signoff_1``
     - lane
     - SIGNOFF PASS
     - +39.1
     - 0
     - +10.9
     -
     - 0
     - 2,310 (no taps)
     - fc273f6, benches 34f1a8d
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
     - 12 edges
     -
     - 3,500
     - 30d8698, lane views of 942e02d
   * - ``top_signoff_1``
     - top
     - sign-off, FAIL
     - +61.0
     - 0
     - +7.9
     -
     - 2,523 markers
     - 3,818 (no taps)
     - RTL 0c82a69, top flow uncommitted
   * - ``top_signoff_2``
     - top
     - ir, power, slack
     - pass
     -
     -
     -
     - 202 markers
     -
     - 8e59663
   * - ``lane_signoff_2``
     - lane
     - SIGNOFF PASS
     - +40.8
     - 0
     - +9.7
     -
     - 0
     - 2,337 (no taps)
     - 88e3511, RTL 819aa45
   * - ``lane_drc_seeds``
     - lane
     - DRC, five more draws
     -
     -
     -
     -
     - 0
     -
     - 88e3511
   * - ``top_signoff_3``
     - top
     - sign-off, FAIL (clock slew)
     -
     -
     -
     -
     - 0
     -
     - 88e3511, RTL 819aa45
   * - ``top_signoff_4``
     - top
     - SIGNOFF PASS
     - +62.1
     - 0
     - +7.5
     -
     - 0
     - 3,778 (no taps)
     - ae2868d, RTL 819aa45
   * - ``flat_timing_1``
     - both
     - own checks, flat timing
     - +10.9 (flat)
     - 0
     - +6.1 (flat)
     -
     -
     -
     - 6f9cec7
   * - ``clean_rebuild_1``
     - both
     - make signoff, clean clone
     - +40.8, +62.1
     - 0
     - +9.7, +7.5
     -
     - 0
     -
     - 1d6a245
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
     - coverage and mutants
     -
     -
     -
     -
     -
     -
     - 1b65cd2
   * - ``mutants_2``
     - both
     - bench and mutants
     -
     -
     -
     -
     -
     -
     - 34f1a8d
   * - ``lane6_place_2``
     - lane
     - detailed placement
     - +46.3
     - 0
     - +11.2
     - 0
     -
     - 3,893
     - 450a556
   * - ``top6_route_4``
     - top
     - GDS
     - +7.8
     - 0
     - +10.0
     -
     -
     -
     - c87e1ba
   * - ``lane6_signoff_1``
     - lane
     - sign-off, SIGNOFF PASS
     - +34.4
     - 0
     - +9.6
     -
     - 0
     - 3,976.5
     - RTL 56903cd, flow c87e1ba
   * - ``top6_signoff_1``
     - top
     - sign-off, SIGNOFF PASS
     - +56.5
     - 0
     - +9.3
     -
     - 0
     - 3,918.8
     - RTL 56903cd, flow c87e1ba
   * - ``clean_rebuild_2``
     - both
     - sign-off, SIGNOFF PASS
     - +34.4, +56.5
     - 0
     - +9.6, +9.3
     -
     - 0
     - 3,976.5, 3,918.8
     - a77740b, clean clone
   * - ``lane_eco6_1``
     - lane
     - ECO, sign-off passed
     - +34.4
     - 0
     - +8.8
     -
     - 0
     - 4,023
     - 828c32b
   * - ``top_eco6_1``
     - top
     - ECO, flat timing failed
     - -4.3 (flat)
     -
     - +7.9
     -
     -
     - 3,956
     - 828c32b
   * - ``top_eco6_2``
     - top
     - ECO, sign-off, SIGNOFF PASS
     - +55.6 (flat +16.2)
     - 0
     - +6.4
     -
     - 0
     - 3,959.5
     - 58525c9, a2992bb
   * - ``release_1``
     - both
     - base and ECO, release, SIGNOFF PASS x4
     - +34.4, +56.5; ECO +34.4, +55.6
     - 0
     - +9.6, +9.3; ECO +8.8, +6.4
     -
     - 0
     - 3,976.5, 3,918.8; ECO 4,023.5, 3,959.5
     - 081e89d, clean clone
   * - ``top1250_a``
     - top
     - 1,250 MHz, routed, own and flat timing
     - -60.2 (flat -44.8)
     -
     - +9.9 (flat)
     -
     -
     -
     - e8037ca with the strip off
   * - ``grade1250_1``
     - both
     - 1,250 MHz, sign-off, SIGNOFF PASS x2
     - +23.3, +26.5 (flat +9.6)
     - 0
     - +9.5, +9.9 (flat +8.8)
     -
     - 0
     - 4,116.1, 4,248.2
     - e8037ca
   * - ``release_2``
     - both, both grades
     - release 1.1, SIGNOFF PASS x6
     - as ``release_1`` and ``grade1250_1``
     - 0
     - as ``release_1`` and ``grade1250_1``
     -
     - 0
     - as ``release_1`` and ``grade1250_1``
     - 157e385, clean clone
   * - ``top_eco1250_a``
     - top
     - 1,250 MHz ECO, stopped in round 8
     - -64.5 (round 6)
     - -181.7
     - +8.0
     -
     -
     -
     - 2e60841 with the ECO by grade
   * - ``lane_eco1250_1``
     - lane
     - 1,250 MHz ECO, sign-off, SIGNOFF PASS
     - +23.0 (flat +13.7)
     - 0
     - +8.9
     -
     - 0
     - 4,162.4
     - 5e4afa9
   * - ``top_eco1250_1``
     - top
     - 1,250 MHz ECO, sign-off, SIGNOFF PASS
     - +26.6 (flat +10.8)
     - 0
     - +6.1 (flat +7.0)
     -
     - 0
     - 4,272.6
     - 5e4afa9
   * - ``release_3``
     - both, both grades
     - release 1.2, SIGNOFF PASS x8
     - as ``release_2``, ``lane_eco1250_1`` and ``top_eco1250_1``
     - 0
     - as ``release_2``, ``lane_eco1250_1`` and ``top_eco1250_1``
     -
     - 0
     - as ``release_2``, ``lane_eco1250_1`` and ``top_eco1250_1``
     - 7f433bd, clean clone
   * - ``mutants_top_2``
     - both
     - function checks; rule checkers on hand-applied mutants
     -
     -
     -
     -
     -
     -
     - 739c2c6
   * - ``release_4``
     - both, both grades
     - release 1.3, SIGNOFF PASS x8
     - as ``release_3``
     - 0
     - as ``release_3``
     -
     - 0
     - as ``release_3``
     - 741231c, clean clone
   * - ``lane_power_1``
     - lane
     - 1,188 MHz power revision, sign-off, SIGNOFF PASS
     - +18.2 (flat +14.9)
     - 0
     - +8.8
     -
     - 0
     - 4,023.5
     - 2f1da34
   * - ``top_power_1``
     - top
     - 1,188 MHz power revision, sign-off, SIGNOFF PASS
     - +18.0 (flat +13.1)
     - 0
     - +7.2
     -
     - 0
     - 3,959.5
     - 2f1da34
   * - ``release_5``
     - both, both grades
     - release 1.4, SIGNOFF PASS x10
     - as ``release_4``, ``lane_power_1`` and ``top_power_1``
     - 0
     - as those
     -
     - 0
     - as those
     - 4bc5ca8, clean clone
   * - ``lane_spare_1``
     - lane
     - 1,188 MHz spare revision, sign-off, SIGNOFF PASS
     - +17.9 (flat +14.6)
     - 0
     - +8.8
     -
     - 0
     - 4,110.2
     - 2b6f38a
   * - ``top_spare_1``
     - top
     - 1,188 MHz spare revision, sign-off, SIGNOFF PASS
     - +17.7 (flat +5.6)
     - 0
     - +7.5
     -
     - 0
     - 4,049.0
     - 2b6f38a
   * - ``top_metal_1``
     - top
     - 1,188 MHz metal revision, sign-off, SIGNOFF PASS
     - +17.7 (flat +10.6)
     - 0
     - +7.5
     -
     - 0
     - 4,049.0
     - 2b6f38a
   * - ``release_6``
     - both, both grades
     - release 1.5, SIGNOFF PASS x13; spare flat setup at the top missed
     - as ``release_5``, ``lane_spare_1``, ``top_spare_1`` and ``top_metal_1``
     - 0
     - as those
     -
     - 0
     - as those
     - 4f96acf, clean clone
   * - ``top_spare_2``
     - top
     - 1,188 MHz spare revision with threshold swaps for flat setup, sign-off, SIGNOFF PASS
     - +17.7 (flat +13.9)
     - 0
     - +7.5
     -
     - 0
     - 4,049.0
     - 3437793
   * - ``top_metal_2``
     - top
     - 1,188 MHz metal revision on ``top_spare_2``, sign-off, SIGNOFF PASS
     - +17.7 (flat +13.4)
     - 0
     - +7.5
     -
     - 0
     - 4,049.0
     - 3437793
   * - ``release_7``
     - both, both grades
     - release 1.6, SIGNOFF PASS x13, nothing open
     - as ``release_6``, ``top_spare_2`` and ``top_metal_2``
     - 0
     - as those
     -
     - 0
     - as those
     - 3437793, clean clone

Records: ``lane_place_1.rst`` (``lane_place_1`` and ``lane_place_2``),
``lane_place_3.rst``, ``lane_route_1.rst``, ``lane_route_2.rst``,
``lane_signoff_1.rst`` with ``lane_signoff_1_report.txt``,
``top_place_1.rst`` (``top_place_1`` and ``top_place_2``),
``top_signoff_1.rst``, ``top_signoff_2.rst``, ``lane_signoff_2.rst`` with
``lane_signoff_2_report.txt``, ``lane_drc_seeds.rst``, ``top_signoff_3.rst``
(``top_signoff_3`` and ``top_signoff_4``, with ``top_signoff_4_report.txt``),
``flat_timing_1.rst``, ``clean_rebuild_1.rst``, ``bench_1.rst``,
``mutants_top_1.rst`` and ``mutants_2.rst``. At width 6:
``width6_layout_1.rst`` (``lane6_place_1`` to ``top6_route_4``),
``width6_signoff_1.rst`` with ``lane6_signoff_1_report.txt`` and
``top6_signoff_1_report.txt``, ``clean_rebuild_2.rst``, ``eco6_1.rst``
(``lane_eco6_1`` and ``top_eco6_1``), ``eco6_2.rst`` (``top_eco6_2``, with
``top_eco6_2_report.txt``), ``satd_proof_1.rst`` and ``release_1.rst``
with ``eco_summary_1.rst``. At 1,250 MHz: ``grade1250_1.rst``
(``top1250_a`` and ``grade1250_1``, with ``grade1250_signoff_1_report.txt``),
``equivalence_2.rst``, ``release_2.rst``, and ``eco1250_1.rst``
(``top_eco1250_a``, ``lane_eco1250_1`` and ``top_eco1250_1``, with
``eco1250_signoff_1_report.txt`` and ``eco_summary_1250_1.rst``),
``release_3.rst``, ``mutants_top_2.rst``, ``release_4.rst`` and
``power_1.rst`` (``lane_power_1`` and ``top_power_1``, with
``power_signoff_1_report.txt``), ``release_5.rst`` and ``metal_1.rst``
(``lane_spare_1``, ``top_spare_1`` and ``top_metal_1``, with
``metal_signoff_1_report.txt``), ``release_6.rst``, ``spare_2.rst``
(``top_spare_2`` and ``top_metal_2``) and ``release_7.rst``.
``lane_synth_1`` is the RTL's first synthesis, with its own constraints and
no scan: 13,024 cells against the planned 26,000, which the specification
corrects. ``signoff.csv`` holds the figures that sign-off's record check
compares.
