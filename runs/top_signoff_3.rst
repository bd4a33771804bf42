Top sign-off, whole runs on the mended lane
===========================================

``top_signoff_3``
-----------------

The top was rebuilt on the lane of ``lane_signoff_2`` (its grid clear of
the memories' pin ends) and its views, with the RTL of commit 819aa45, and
the whole run made with ``--record``. The lane's M4 markers were gone from
the windows drawn (177 of the die's 882), the gate-level simulation passed
all 22 runs, and every check passed but one:

::

    FAIL  clocks  14 of 16 items passed
          fail slew/func/TT: 72.575 ps (at most 60),
               g_spine[0].u_subblock_stage.control_out[44]$_SDFF_PP0_/CLK;
               90 of 5868 pins over
    SIGNOFF FAIL axinite_top (not signed off): 28 passed; failed: clocks

The 90 pins were the registers of the spine's subblock stage. One leaf of
the tree drove 59 of them over 39 um from a BUFx24 at its east end; the
builder had aimed at 60 ps, and the routed leaf came out a fifth slower.
The project's own slew check had passed, since it holds the
specification's 80 ps at SS, not sign-off's 60 ps at TT.

``top_signoff_4``
-----------------

The tree now aims at 45 ps with leaves of at most 20 um, and the trunk
nets are sized to 45 ps (commit ae2868d). Rebuilt from the floorplan twice
(once in a scratch folder, once in place) the top gave the same timing
report both times. The whole run with ``--record``:

::

    SIGNOFF PASS axinite_top: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

``top_signoff_4_report.txt`` beside this record holds each check's line,
and ``signoff.csv`` the recorded figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top_signoff_4``
   * - Setup slack, worst mode and corner
     - +62.1 ps (func, SS)
   * - Hold slack, worst mode and corner
     - +7.5 ps (FF, candidate_data[93] to the intake register)
   * - Clock latency, skew, port skew (SS)
     - 397.2 ps, 36.1 ps, 18.7 ps
   * - Worst clock-pin slew at TT
     - 44.3 ps (limit 60)
   * - Synthesized cells; placed cells
     - 16,988; 22,563
   * - Cells of both levels (four lanes)
     - 69,462
   * - Cell area (no taps or fill)
     - 3,778.0 um2
   * - Power on the workload (TT), of it memories
     - 185.3 mW, 172.6 mW
   * - Static IR drop with the lanes' power
     - 0.92% (VDD, 6.45 mV at u_lane3), limit 1%
   * - Coverage
     - 98.0% of lines, 97.8% of branches
   * - Mutants
     - 28 of 30 and 18 of 20
   * - DRC
     - 0 violations in 177 of 882 windows
   * - Goals
     - CU interval 2,304 cycles (at most 2,400), cost return 26 (at most 30)

The mutants that survived, as sign-off names them: a lane's
``check_valid`` stuck at 0 in the abort logic (``rtl/lane/cost_accumulator.sv``
line 75), and a spine stage's reset stuck inactive
(``rtl/top/spine_stage.sv`` line 18). Both were listed as weaknesses after
the first top runs; no test was added for them in this pass.
