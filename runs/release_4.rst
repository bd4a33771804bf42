Release 1.3: clean-checkout release run of both grades, base and ECO
====================================================================

Release 1.3 adds the rule checkers of ``make check-rules`` to release 1.2
(``mutants_top_2.rst``). The RTL, constraints, flow and ECO scripts are
release 1.2's.

``make release`` ran on 2026-12-25 in a fresh clone of commit 741231c,
with an empty HOME, no ``build/`` folder and the locked limits beside it,
so that the lock check compared them. It ran ``make signoff`` of both
grades side by side, each with the sign-off command's release bars: at each
grade, both levels from the sources to GDS, the sign-off command on each,
the own checks, the equivalence proofs with their planted faults, the rule
checks, the hold and transition ECO on both routed levels, the sign-off
command on each ECO revision, the ECO's own checks and the before-and-after
summary. It ended with exit 0 after 6,949 s.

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
    SIGNOFF PASS axinite_lane_1250_eco: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
    SIGNOFF PASS axinite_top_1250_eco: 31 passed; not applicable: antenna,
      rebuilt, faults

Every final DEF of the run, base and ECO at both grades and both levels, is
identical, file for file, to ``release_3``'s. Every figure in the eight
``report.json`` files equals ``release_3``'s, timing, slew, area, power and
IR among them, except the RTL simulation's run time, and each record check
and goals check passed. The own checks' logs differ from ``release_3``'s
only in their folder paths. No figure was recorded again, since none that
``signoff.csv`` holds moved: the top's bench is unchanged, and the rule
checkers do not run in sign-off.

Mutants at the release
----------------------

At a release the sign-off command counts each design's own bench alone.
Every configuration passed its mutant bars with the same draw as release
1.2 (all 28 of 30 at both levels; control 20 of 20 at the lane and 19 of
20 at the top). Each survivor has a test or a shown reason:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Level
     - Survivor
     - Test or reason
   * - lane
     - 0, ``column_subtract`` inverted in the SATD unit
     - proved to change no output (``satd_proof_1.rst``)
   * - lane
     - 25, ``u_cost.reached`` stuck at 0
     - the lane bench, the lane configuration's extra bench, which a
       release does not count (``mutants_top_2.rst``)
   * - top
     - 10, 21 and 92: lane 2 never aborts, the spine stage's lost reset,
       lane 3's vertical-sum gate always enabled
     - ``make check-rules``, which this run passed at both grades, each
       mutant failing with a rule error

Own checks and equivalence
--------------------------

All passed in the same run, with the figures of ``release_3``: scan shift,
four-state simulation, SLVT, utilization, channels, hold buffers, band
drop and flat timing of both bases; every ECO check of both grades; each
equivalence proof with exit 0 and every planted fault ending in a
counterexample. ``make check-rules`` passed at both grades: the four runs
with the rule checkers end in BENCH PASS on the frozen RTL, and each of the
five hand-applied mutants fails with the line that ``mutants_top_2.rst``
gives. ``make eco-summary`` wrote the same summaries as
``eco_summary_1.rst`` and ``eco_summary_1250_1.rst`` but for their commit
lines.

CI
--

``.ci/run`` passed on the same commit from a fresh clone with an empty HOME
(3 of 3, 934 s, run beside the release run). It now runs ``make
check-rules`` first.
