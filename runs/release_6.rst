Release 1.5: clean-checkout release run of all thirteen configurations
=====================================================================

Release 1.5 adds the 1,188 MHz spare revision of both levels and the top's
metal revision (``metal_1.rst``) to release 1.4. The RTL, the constraints
and the base, ECO and power scripts and settings are release 1.4's.

``make release`` ran on 2026-12-25 and 26 in a fresh clone of commit
4f96acf, with an empty HOME, no ``build/`` folder and the locked limits
beside it, so that the lock check compared them. It ran ``make signoff`` of
both grades side by side, each with the sign-off command's release bars and
each make keeping going past a failed target: at each grade, both levels
from the sources to GDS, the sign-off command on each, the own checks, the
equivalence proofs with their planted faults, the rule checks, the hold and
transition ECO on both routed levels, the sign-off command on each ECO
revision, the ECO's own checks and the before-and-after summary; at 1,188
MHz also the power stage, its sign-off and checks, then the spare stage on
both power revisions, the sign-off command on each spare revision and the
spare checks, then the metal stage on the top's spare revision, its
sign-off on the patched RTL and bench and the metal checks. The 1,250 MHz
grade has neither a power, a spare nor a metal revision. It ended with
exit 2 after 15,037 s, with one failed target, the spare revision's flat
setup at the top, which is the open target that the README lists (below).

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
    SIGNOFF PASS axinite_lane_spare: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
    SIGNOFF PASS axinite_top_spare: 31 passed; not applicable: antenna,
      rebuilt, faults
    SIGNOFF PASS axinite_top_metal: 31 passed; not applicable: antenna,
      rebuilt, faults
    SIGNOFF PASS axinite_lane_1250: 29 passed; not applicable: frozen,
      antenna, rebuilt, levels, faults
    SIGNOFF PASS axinite_top_1250: 30 passed; not applicable: frozen,
      antenna, rebuilt, faults
    SIGNOFF PASS axinite_lane_1250_eco: 30 passed; not applicable: antenna,
      rebuilt, levels, faults
    SIGNOFF PASS axinite_top_1250_eco: 31 passed; not applicable: antenna,
      rebuilt, faults

Every configuration passed with the release bars. The spare and metal
configurations pass one check more than in ``lane_spare_1``,
``top_spare_1`` and ``top_metal_1``: with ``--record`` those runs made the
record, which a release run checks.

Repeated results
----------------

Every final DEF of the ten earlier configurations, base and ECO at both
grades and both levels and the power revision of both levels, is
identical, file for file (``cmp``), to ``release_5``'s. The final DEFs of
the three new configurations are identical to those that ``lane_spare_1``,
``top_spare_1`` and ``top_metal_1`` signed off (commit 2b6f38a).

Every figure of the ten earlier configurations' ``report.json`` files
equals ``release_5``'s, and every figure of the three new ones equals the
recorded runs', except the RTL simulation's run time and, at the lane's
spare revision, ``mutants_percent``: 93.3 at the release against 96.7 in
``lane_spare_1``, since a release counts the lane's own bench alone (28 of
30 mutants) and a recorded run counts the lane's extra bench as well, as
``release_5`` found for the power revision. Nothing was recorded again.

The failed target
-----------------

The spare checks' flat timing of the top failed in mode ``func`` at the
slow corner, with the figures of ``metal_1.rst``; every other mode and
corner of both levels passed::

    axinite_top, mode func, corner slow: setup WNS 5.6 ps, hold WNS 24.3 ps
    [ERROR FLW-0363] Fault: slack under its floor in mode func at corner slow: setup 5.6 ps (floor 10.0), hold 24.3 ps

This is the open target of the README: four tries to keep the spare
revision's flat setup at the top at +10 ps failed (``metal_1.rst``), and it
stays open at +5.6 ps. The check was not changed.

In commit 4f96acf the spare checks ran their equivalence proofs on a
second recipe line after the checks, so the failed check skipped them in
this run. Commit f26e121 makes the proofs the last part of each revision's
checks, which runs them whatever a check before them gives. The
spare proofs were therefore run after the release in the same clone, with
the same environment and commit, by ``make spare-equivalence``: every proof ended with
exit 0 (the lane's spare revision directly, the top's directly and in two
steps), and every planted fault ended in a counterexample (4 in the top's
direct proof and 7 in its second step), in 126 s. ``make spare-checks``
at commit 6ccd3d9, on the same layouts in the working build, then ran the
same parts: the flat timing failed as above, the proofs ran after it and
ended with exit 0 and the planted faults caught, and the make ended with
an error.

Own checks and equivalence
--------------------------

Every other own check, rule check and proof passed in the same run. At
both grades: the base revision's own checks and equivalence proofs with
their planted faults, the rule checks, the ECO's checks and proofs and its
summaries; at 1,188 MHz the power checks and proofs. The spare checks
passed but for the flat timing above: hold buffers (lane 4.34%, top
3.78%), SLVT share (6.1%, 0.8%), data-net slew within 120 ps and
clock-net slew within 80 ps in both modes at every corner of both levels,
the lane's band drop (1.00%),
scan shift (4 and 20 chains), four-state simulation and the lane's
utilization (52.8%). The metal checks all passed: the metal-only check and
its fault demonstration (the power revision against the spare revision
fails), hold buffers, SLVT share, data-net and clock-net slew, flat timing
in both modes at the slow and fast corners, scan shift (20 chains), four-state simulation,
the channels, and the new test's four bench runs (each bench passes on its
own netlist and fails on the other). The metal revision's proofs ended
with exit 0 against the patched RTL, directly and in two steps, with every
planted fault caught, and the proof against the frozen RTL's netlist ended
in the counterexample on the distance table that it must give.

Verdict
-------

All thirteen configurations pass the sign-off command with the release
bars and repeat their recorded layouts byte for byte, and every own check,
rule check and proof passes but one: the spare revision's flat setup at
the top, +5.6 ps against its floor of 10 ps. Release 1.5 is therefore
made from commit 4f96acf with that one listed miss, which stays open in
the README; it is not a release with nothing open.

CI
--

``.ci/run`` passed from a fresh clone with an empty HOME, run beside the
release run, on commit 4f96acf itself (3 of 3, 756 s), and again on
commit 6ccd3d9 (3 of 3, 742 s).
