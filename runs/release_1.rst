Release 1.0: clean-checkout release run
=======================================

Release 1.0 delivers both levels in two revisions: the base, for the first
samples, and the hold and transition ECO revision, for the production
stepping.

``make release`` (``make signoff`` with the sign-off command's release
bars) ran on 2026-12-24 in a fresh clone of commit 081e89d, with an empty
HOME, no ``build/`` folder and the locked limits beside it, so that the
lock check compared them. It synthesized and laid out both levels from
the sources, ran the sign-off command on each, the project's own checks,
the hold and transition ECO on both routed levels, the sign-off command on
each ECO revision, the ECO's own checks and the before-and-after summary.
It ended with exit 0 after 5,966 s. ``signoff/pending`` was empty at this
commit.

::

    SIGNOFF PASS axinite_lane: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults
    SIGNOFF PASS axinite_top: 30 passed; not applicable: frozen, antenna,
      rebuilt, faults
    SIGNOFF PASS axinite_lane_eco: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
    SIGNOFF PASS axinite_top_eco: 31 passed; not applicable: antenna,
      rebuilt, faults

Each run's record check passed (16, 17, 17 and 18 items), so every main
figure equals the one in ``signoff.csv``. The top ECO revision's checks
(excerpt of the run's log; times are from the start of that sign-off run):

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 88 s
    PASS  crossings    8 of 8 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 199 s
    PASS  lvs          7 of 7 items passed, 326 s
    PASS  electrical   13 of 13 items passed, 380 s
    PASS  slack        42 of 42 items passed, 381 s
    PASS  corners      11 of 11 items passed, 381 s
    PASS  ir           2 of 2 items passed, 972 s
    PASS  gatesim      24 of 24 items passed, 1110 s
    PASS  mutants      2 of 2 items passed, 2195 s
    PASS  drc          3 of 3 items passed, 2444 s
    PASS  record       18 of 18 items passed, 0 s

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
     - ECO changed (sign-off)
   * - ``axinite_lane``
     - +34.4
     - +9.6
     - 40.1
     - 0.52%
     - 3,976.5
     -
   * - ``axinite_top``
     - +56.5
     - +9.3
     - 46.3
     - 0.89%
     - 3,918.8
     -
   * - ``axinite_lane_eco``
     - +34.4
     - +8.8
     - 40.5
     - 0.51%
     - 4,023.5
     - 2.53%
   * - ``axinite_top_eco``
     - +55.6
     - +6.4
     - 49.2
     - 0.89%
     - 3,959.5
     - 2.28%

Both levels: ``bench_cu_cycles`` 1,536, ``bench_cost_return_cycles`` 28;
20,632 synthesized cells a lane and 17,145 at the top.

Own checks
----------

All passed in the same run:

* base: scan shift through 4 and 20 chains, four-state simulation, SLVT
  12.8% (lane) and 6.1% (top), utilization 52.0%, channels 12.00 um, hold
  buffers 3.31% and 3.56% (at most 5%), band drop 1.00% (at most 2.0%),
  clock-tree slew at most 64.1 ps (top, SS; at most 80 ps), flat timing of
  the top: setup +0.5 ps (SS), hold +9.7 ps (FF);
* ECO: instances added or moved 2.29% (lane, 643 of 28,042) and 2.05% (top,
  551 of 26,837), hold buffers 4.44% and 3.86% (under 8%), SLVT 12.5% and
  7.3%, data-net slew at most 103.4 ps (lane) and 112.2 ps (top, SS) at
  every mode and corner (at most 120 ps), clock-tree slew at most 60.4 ps
  (lane) and 67.7 ps (top, SS), flat timing: lane setup +30.9 ps and hold
  +9.9 ps, top setup +16.2 ps (SS) and hold +8.0 ps (FF); equivalence of
  the ECO netlists to the RTL: exit 0 for the lane (59 s) and the top
  (10 s).

``eco_summary_1.rst`` is the summary that ``make eco-summary`` wrote in
this run, copied unchanged: setup, hold and data-net slew of both
revisions at each level, mode and corner.

The picture of the base revision's routed top, ``doc/images/top_route.png``,
is the one that ``make doc-images`` drew from this run's layout, pixel for
pixel.

CI
--

``.ci/run`` passed on the same commit from a fresh clone with an empty HOME
(3 of 3, 810 s), and on commit a9b550a (870 s), whose files differ only in
the stand-alone SATD proof's settings and a run record.
