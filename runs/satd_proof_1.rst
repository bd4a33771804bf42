SATD column-sign proof
======================

The lane's mutant ``column_subtract`` inverted in the SATD unit survived the
mutant check (``mutants_2``). Inverting every subtract decision should
negate the column transform of rows 1 to 3, which the SATD's absolute values
then cancel. ``tb/formal/satd_column_sign.sh`` proves this on a miter of
the unit and its mutant, with induction invariants that relate every
register of the two copies.

The first attempt (z3 as the solver, induction depth 3) passed its base case,
and its induction step was stopped unfinished after 30 minutes. With yices
as the solver the same miter and invariants prove by k-induction (run on
2026-12-24 with the settings committed with this record; ``make`` does not
run this proof):

::

    $ tb/formal/satd_column_sign.sh BUILD all
    mutant: column_subtract[i][j] <= !(^(2'(i) & prediction_index));
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)
    PASS: the mutant changes no output
    (62 s)

    $ tb/formal/satd_column_sign.sh BUILD wrong
    mutant: column_subtract[i][j] <= ^(2'(i) & prediction_index) ^ prediction_index[0];
    summary: engine_0 (smtbmc yices) returned FAIL for basecase
    failed assertion ... satd_column_sign_miter.sv:103.5-103.52 step 1
    DONE (FAIL, rc=2)
    PASS: the proof fails on a mutant that changes the output
    (2 s)

The case ``wrong`` inverts the decision of odd prediction rows only, which
changes the cost, and the proof fails on it at the first step, on the
invariant that relates the two transforms. At depths 1 and 2 the proof of
``all`` took 53 s each; the script uses depth 2. The mutant is therefore
equivalent, and its survival in the lane's mutant check is accounted for.
