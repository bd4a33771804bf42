Release 1.4: clean-checkout release run of all ten configurations
=================================================================

Release 1.4 adds the power revision of the 1,188 MHz grade
(``power_1.rst``) to release 1.3. The RTL, the constraints and the base
and ECO scripts and settings are release 1.3's.

``make release`` ran on 2026-12-25 in a fresh clone of commit 4bc5ca8,
with an empty HOME, no ``build/`` folder and the locked limits beside it,
so that the lock check compared them. It ran ``make signoff`` of both
grades side by side, each with the sign-off command's release bars: at each
grade, both levels from the sources to GDS, the sign-off command on each,
the own checks, the equivalence proofs with their planted faults, the rule
checks, the hold and transition ECO on both routed levels, the sign-off
command on each ECO revision, the ECO's own checks and the before-and-after
summary; at 1,188 MHz also the power stage on both ECO revisions, the
sign-off command on each power revision, the power checks and the power
revision's equivalence proofs with their planted faults. It ended with exit
0 after 11,034 s.

::

    SIGNOFF PASS axinite_lane: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS axinite_top: 30 passed; not applicable: frozen, antenna,
      rebuilt, faults
    SIGNOFF PASS axinite_lane_eco: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
    SIGNOFF PASS axinite_top_eco: 31 passed; not applicable: antenna,
      rebuilt, faults
    SIGNOFF PASS axinite_lane_power: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
    SIGNOFF PASS axinite_top_power: 31 passed; not applicable: antenna,
      rebuilt, faults
    SIGNOFF PASS axinite_lane_1250: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults
    SIGNOFF PASS axinite_top_1250: 30 passed; not applicable: frozen,
      antenna, rebuilt, faults
    SIGNOFF PASS axinite_lane_1250_eco: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
    SIGNOFF PASS axinite_top_1250_eco: 31 passed; not applicable: antenna,
      rebuilt, faults

The power configurations pass one check more than in ``lane_power_1`` and
``top_power_1``: with ``--record`` those runs made the record, which a
release run checks.

Repeated results
----------------

Every final DEF of the eight earlier configurations, base and ECO at both
grades and both levels, is identical, file for file (``cmp``), to
``release_4``'s. Every figure in their eight ``report.json`` files equals
``release_4``'s except the RTL simulation's run time.

The power revision's final DEFs and netlists of both levels are identical
to those that ``lane_power_1`` and ``top_power_1`` signed off, as are the
lane power revision's timing views and abstract. Every figure of the two
power ``report.json`` files equals those runs' except the RTL simulation's
run time and, at the lane, ``mutants_percent``: 93.3 at the release
against 96.7 in ``lane_power_1``, since a release counts the lane's own
bench alone (28 of 30 mutants, as at ``release_4``), and a recorded run
counts the lane's extra bench as well. Nothing was recorded again.

Mutants at the release
----------------------

Every configuration passed its mutant bars. The power revisions have the
survivors of the ECO revisions: at the lane, 0 (``column_subtract``
inverted in the SATD unit, proved to change no output in
``satd_proof_1.rst``) and 25 (``u_cost.reached`` stuck at 0, caught by
the lane bench, which a release does not count); at the top, 10, 21 and
92, each of which fails ``make check-rules`` with a rule error, as this
run's rule checks showed again at both grades.

Own checks and equivalence
--------------------------

All passed in the same run. The logs of the own checks of the base and ECO
revisions at both grades, the rule checks and the ECO summaries differ from
``release_4``'s only in folder paths, run times, the commit that the
summaries name and, in the scan shift check's build log, the number of
steps that the simulator's own build self-check reached in its time. The
power checks' 47 logs (changes, hold buffers, SLVT share, data-net and
clock-net slew, flat timing and band drop at both levels) differ from
``power_1``'s only in folder paths and run times. Every equivalence proof
ended with exit 0, among them the lane's power revision directly and the
top's directly and in two steps, and every planted fault ended in a
counterexample (4 in the top's direct proof and 7 in its second step).

CI
--

``.ci/run`` passed from a fresh clone with an empty HOME, run beside the
release run, on commit 64fe20c, which changes from 4bc5ca8 only the power
breakdown script, which no build step runs, and documents (3 of 3,
834 s).
