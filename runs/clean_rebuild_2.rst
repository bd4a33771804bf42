Clean rebuild at width 6
========================

``make signoff`` ran in a fresh clone of commit a77740b with an empty HOME
and no ``build/`` folder. It synthesized and laid out both levels from the
sources with the make defaults, ran the sign-off command on each and then
the project's own checks, in about 40 minutes:

::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS axinite_lane: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults
    PASS  record       17 of 17 items passed
    SIGNOFF PASS axinite_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

The record check compares every main figure with ``signoff.csv``, which
``lane6_signoff_1`` and ``top6_signoff_1`` wrote. The rebuild's setup and
hold slack, cell area and synthesized cells are the same to the digit
(lane +34.4 ps, +9.6 ps, 3,976.5 um2, 20,632; top +56.5 ps, +9.3 ps,
3,918.8 um2, 17,145). Every own check passed with the figures of
``width6_signoff_1.rst`` (SLVT 12.8% and 6.1%, utilization 52.0%,
channels 12.00 um, hold buffers 3.31% and 3.56%, band drop 1.00%, flat
timing, clock slew, scan shift through 4 and 20 chains, four-state
simulation).

``.ci/run`` passed on the same commit in 1,090 s, and on commit 601bc1b
(the testbench's ``edges`` run with exact-match winners, the hand-off
views and the integration notes) in 1,240 s, each from a fresh clone with
an empty HOME.

The ECO revision was not part of this rebuild.
