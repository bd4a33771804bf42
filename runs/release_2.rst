Release 1.1: clean-checkout release run of both grades
======================================================

Release 1.1 adds the 1,250 MHz speed grade of the same RTL to release 1.0,
and proves the top's netlists in two steps as well. It has no ECO revision
of the 1,250 MHz grade.

``make release`` ran on 2026-12-24 in a fresh clone of commit 157e385,
with an empty HOME, no ``build/`` folder and the locked limits beside it,
so that the lock check compared them. It ran ``make signoff`` of both
grades side by side, each with the sign-off command's release bars: the
1,188 MHz grade from the sources to GDS at both levels, the sign-off
command on each, the own checks, the equivalence proofs with their planted
faults, the hold and transition ECO on both routed levels, the sign-off
command on each ECO revision, the ECO's own checks and the before-and-after
summary; and the 1,250 MHz grade from the sources to GDS at both levels,
the sign-off command on each, its own checks and its equivalence proofs.
It ended with exit 0 after 8,409 s.

::

    SIGNOFF PASS axinite_lane: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS axinite_top: 30 passed; not applicable: frozen, antenna,
      rebuilt, faults
    SIGNOFF PASS axinite_lane_eco: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
    SIGNOFF PASS axinite_top_eco: 31 passed; not applicable: antenna,
      rebuilt, faults
    SIGNOFF PASS axinite_lane_1250: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults
    SIGNOFF PASS axinite_top_1250: 30 passed; not applicable: frozen,
      antenna, rebuilt, faults

Each run's record check passed, so every main figure equals the one in
``signoff.csv`` within its tolerance: those of ``release_1`` for the
1,188 MHz configurations and those of ``grade1250_1`` for the 1,250 MHz
ones. The goals check of each base configuration passed the die-area goal
of the frozen outline (lane 18,895.68 of at most 18,900 um2, top
100,385.7 of at most 100,390 um2, at both grades).

The 1,188 MHz grade is release 1.0's: the synthesized netlists and final
DEFs of both levels, and the ECO revision's final DEFs, are identical file
for file to those of the ``release_1`` build, and every sign-off figure
above equals ``release_1``'s to the digit.

``make GRADE=1250 doc-images`` drew the 1,250 MHz grade's routed top
(``doc/images/top_route_1250.png``) from this run's layout.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup (ps)
     - Hold (ps)
     - Clock slew, TT (ps)
     - IR drop
     - Cell area (um2)
   * - ``axinite_lane``
     - +34.4
     - +9.6
     - 40.1
     - 0.52%
     - 3,976.5
   * - ``axinite_top``
     - +56.5
     - +9.3
     - 46.3
     - 0.89%
     - 3,918.8
   * - ``axinite_lane_eco``
     - +34.4
     - +8.8
     - 40.5
     - 0.51%
     - 4,023.5
   * - ``axinite_top_eco``
     - +55.6
     - +6.4
     - 49.2
     - 0.89%
     - 3,959.5
   * - ``axinite_lane_1250``
     - +23.3
     - +9.5
     - 37.2
     - 0.51%
     - 4,116.1
   * - ``axinite_top_1250``
     - +26.5
     - +9.9
     - 46.8
     - 0.92%
     - 4,248.2

Own checks and equivalence
--------------------------

All passed in the same run.

* 1,188 MHz base: scan shift through 4 and 20 chains, four-state simulation
  of the RTL and the netlists, SLVT 12.8% (lane) and 6.1% (top),
  utilization 52.0%, channels 12.00 um, hold buffers 3.31% and 3.56%, band
  drop 1.00%, flat timing setup +0.5 ps (SS), hold +9.7 ps (FF);
* 1,250 MHz: scan shift through 4 and 20 chains, four-state simulation,
  SLVT 22.5% and 9.3%, utilization 52.8%, channels 12.00 um, hold buffers
  3.70% and 4.57%, band drop 1.02%, flat timing setup +9.6 ps (SS), hold
  +8.8 ps (FF);
* 1,188 MHz ECO: instances added or moved 2.29% (lane) and 2.05% (top),
  sign-off's count 2.53% and 2.28%, hold buffers 4.44% and 3.86%, SLVT
  12.5% and 7.3%, data-net slew at most 103.4 ps and 112.2 ps, flat timing
  lane setup +30.9 ps and hold +9.9 ps, top setup +16.2 ps and hold +8.0 ps,
  equivalence of both ECO netlists exit 0, and the two-step proof of the
  ECO top with its seven planted faults caught; ``make eco-summary`` wrote
  the same summary as ``eco_summary_1.rst`` but for its commit line;
* equivalence at each grade: lane exit 0 (54 s and 56 s), top against the
  RTL exit 0 (8 s, 9 s), synthesized top against the RTL exit 0 (3 s),
  final top against the synthesized one exit 0 (2 s); every planted fault
  ended in a counterexample: four on the direct proofs (8 to 12 s), six on
  the second step at 1,250 MHz and seven at 1,188 MHz, release 1.0's
  planted fault among them (1 to 2 s each).

CI
--

``.ci/run`` passed on the same commit from a fresh clone with an empty HOME
(3 of 3, 1,012 s, run beside the release run).
