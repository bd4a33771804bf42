Whole rebuild from a clean checkout
===================================

A fresh clone of commit 1d6a245, with an empty ``build/`` and an empty
``HOME``, ran ``make signoff``: both levels from the RTL to GDS, the lane's
views, the clock-slew checks, the sign-off command on each level, and the
own checks. It took 26 minutes and ended with exit status 0:

::

    SIGNOFF PASS axinite_lane: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults
    SIGNOFF PASS axinite_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

Here ``record`` ran as a check, since no ``--record`` was given: every
recorded figure of both levels lay within 2% of ``signoff.csv`` (16 items
of the lane and 17 of the top passed), and the printed figures were those
of ``lane_signoff_2`` and ``top_signoff_4`` to the digit. Every own
check passed with the figures of ``flat_timing_1`` (flat timing of the top;
the lane alone is timed flat only on request). The same commit's
``.ci/run`` passed in another fresh clone (3 of 3 parts, 584 s).
