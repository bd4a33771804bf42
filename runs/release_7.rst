Release 1.6: clean-checkout release run of all thirteen configurations
=====================================================================

Release 1.6 keeps the top's flat setup margin on the spare revision
(``spare_2.rst``): the top's spare stage swaps 20 cells on the result data
paths to their lower-threshold twins in place. The RTL, the constraints and
the base, ECO, power and lane spare scripts and settings are release 1.5's.

``make release`` ran on 2026-12-27 in a fresh clone of commit 3437793, with
an empty HOME, an empty ``build/`` folder and the locked limits beside it,
so that the lock check compared them. It ran ``make signoff`` of both grades
side by side, each with the sign-off command's release bars and each make
keeping going past a failed target, as ``release_6.rst`` describes. It
ended with exit 0 after 17,464 s.

::

    SIGNOFF PASS axinite_lane_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS axinite_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS axinite_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS axinite_top_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS axinite_lane_1250_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS axinite_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS axinite_top_1250_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS axinite_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS axinite_lane_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS axinite_top_power: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS axinite_lane_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS axinite_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS axinite_top_metal: 31 passed; not applicable: antenna, rebuilt, faults

Repeated results
----------------

The final DEFs of the 1,188 MHz configurations are identical, file for
file (``cmp``), to those of the working build from which ``top_spare_2``
and ``top_metal_2`` were signed off (commit 3437793's scripts, built from
the sources on the same day): the base, ECO and power revisions of both levels,
both spare revisions and the metal revision. Release 1.5's own DEFs were not kept
on this machine and were not compared; its recorded figures were.

Every figure that ``runs/signoff.csv`` records equals, to the file's six
significant digits, the same figure in the release run's ``report.json``
of each of the thirteen configurations.

Own checks and equivalence
--------------------------

Every own check, rule check and proof passed in the same run. At both
grades: the base revision's own checks and equivalence proofs with their
planted faults, the rule checks, the ECO's checks, proofs and summaries. At
1,188 MHz also the power checks and proofs; the spare checks, with flat
setup of +13.9 ps at the top and +14.6 ps at the lane, and the proofs with
every planted fault caught; and the metal checks, with flat setup of
+13.4 ps, the metal-only check and its fault demonstration, the new test's
four bench runs (each bench passes on its own netlist and fails on the
other) and the proofs, the one against the frozen RTL's netlist ending in
the counterexample on the distance table that it must give.

Later commits
-------------

Commit bf64250 changes the spare stage's pin list so that memory pins
under the margin are skipped rather than stopping the stage (``spare_2.rst``);
with the committed settings the stage gives the same final DEFs, which the
working build showed. The other later commits change documents and records
only.

CI
--

``.ci/run`` passed from a fresh clone with an empty HOME, run beside the
release run, on commit cfd7900 (3 of 3, 902 s).
