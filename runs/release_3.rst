Release 1.2: clean-checkout release run of both grades, base and ECO
====================================================================

Release 1.2 adds the 1,250 MHz grade's hold and transition ECO revision to
release 1.1.

``make release`` ran on 2026-12-25 in a fresh clone of commit 7f433bd,
with an empty HOME, no ``build/`` folder and the locked limits beside it,
so that the lock check compared them. It ran ``make signoff`` of both
grades side by side, each with the sign-off command's release bars: at each
grade, both levels from the sources to GDS, the sign-off command on each,
the own checks, the equivalence proofs with their planted faults, the hold
and transition ECO on both routed levels, the sign-off command on each ECO
revision, the ECO's own checks and the before-and-after summary. It ended
with exit 0 after 7,286 s.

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

Each run's record check passed, so every main figure equals the one in
``signoff.csv`` within its tolerance: those of ``release_1`` for the
1,188 MHz configurations, of ``grade1250_1`` for the 1,250 MHz base, and of
``lane_eco1250_1`` and ``top_eco1250_1`` for its ECO revision. Each goals
check passed: the die-area goals of the frozen outlines in every
configuration, and the ECO's limit of 3% changed instances in the four ECO
configurations.

Every final DEF of the run is identical, file for file, to the one that
the figures were recorded from: the 1,188 MHz base and ECO DEFs to
``release_2``'s (and so to ``release_1``'s), the 1,250 MHz base DEFs to
``release_2``'s, and the 1,250 MHz ECO DEFs to those of the build that
``lane_eco1250_1`` and ``top_eco1250_1`` signed off. The six configurations
of release 1.1 repeat its figures to the digit.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup (ps)
     - Hold (ps)
     - Cell area (um2)
     - Changed instances
   * - ``axinite_lane``
     - +34.4
     - +9.6
     - 3,976.5
     -
   * - ``axinite_top``
     - +56.5
     - +9.3
     - 3,918.8
     -
   * - ``axinite_lane_eco``
     - +34.4
     - +8.8
     - 4,023.5
     - 2.53%
   * - ``axinite_top_eco``
     - +55.6
     - +6.4
     - 3,959.5
     - 2.28%
   * - ``axinite_lane_1250``
     - +23.3
     - +9.5
     - 4,116.1
     -
   * - ``axinite_top_1250``
     - +26.5
     - +9.9
     - 4,248.2
     -
   * - ``axinite_lane_1250_eco``
     - +23.0
     - +8.9
     - 4,162.4
     - 2.36%
   * - ``axinite_top_1250_eco``
     - +26.6
     - +6.1
     - 4,272.6
     - 2.43%

Hold of the ECO configurations is with 10 ps of uncertainty, of the bases
with 5 ps.

Own checks and equivalence
--------------------------

All passed in the same run.

* Both bases: scan shift, four-state simulation, SLVT (lane 12.8% and
  22.5%, top 6.1% and 9.3%), utilization, channels, hold buffers (1,188 MHz
  3.31% and 3.56%, 1,250 MHz 3.70% and 4.57%), band drop, and flat timing
  (top setup +0.5 ps and +9.6 ps at SS, hold +9.7 ps and +8.8 ps at FF),
  as in ``release_2``.
* 1,188 MHz ECO: as in ``release_2`` (instances changed 2.29% and 2.05%,
  flat top setup +16.2 ps and hold +8.0 ps).
* 1,250 MHz ECO: instances added or moved 2.15% (lane) and 2.20% (top),
  hold buffers 4.76% and 4.98%, SLVT 22.0% and 9.5%, data-net slew within
  120 ps at every mode and corner, clock slew within 80 ps, flat timing
  lane setup +13.7 ps and hold +9.7 ps, top setup +10.8 ps and hold
  +7.0 ps.
* Equivalence: each lane netlist exit 0 (44 to 54 s), each top against the
  RTL exit 0 (7 to 8 s), each synthesized top against the RTL exit 0 (2 to
  3 s), each final top against its synthesized one exit 0 (1 to 2 s).
  Every planted fault ended in a counterexample: four on each direct top
  proof, six on each second step at 1,250 MHz and seven at 1,188 MHz,
  release 1.0's planted fault among them.
* ``make eco-summary`` wrote the same summaries as ``eco_summary_1.rst`` and
  ``eco_summary_1250_1.rst`` but for their commit lines.

CI
--

``.ci/run`` passed on the same commit from a fresh clone with an empty HOME
(3 of 3, 871 s, run beside the release run). Commit 75b05d6, which declared
the release, changed only documents.
