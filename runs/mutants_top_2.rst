Rule checkers for the top's surviving mutants
=============================================

Release 1.2's sign-off left three mutants of the top's draw alive in the
top's bench, at both grades (``release_3``, mutants 10, 21 and 92 of
``mutants/mutants.csv``):

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Draw
     - Mutant
     - Why no port of the top shows it
   * - 10
     - ``u_lane2.u_cost.check_valid`` stuck at 0 in ``check_valid &&
       reached`` (``abort_set``): lane 2 never aborts
     - an aborted hypothesis could not have won, so the result is the same
   * - 21
     - the reset of ``g_spine[1].u_subblock_stage.control_out`` lost
     - the lanes are in reset for two more edges and ignore the stage
   * - 92
     - ``u_lane3.u_vertical.u_sum_gate.enable`` stuck at 1
     - the vertical-sum register takes extra edges that no later stage uses

Each behaviour is now stated in the specification as a rule that a verifier
can check: the abort bits and their clear in sections "Lane protocol" and
"Early termination", the vertical-sum register's clock in "Early
termination", and what a core reset clears in the spine, and at which
edges, in "Resets".

Rule checkers
-------------

``tb/axinite_rules.sv`` holds two checkers that bind into the RTL beside
the top's bench. The lane checker, bound into each lane, follows the
subblocks at the lane's ports, adds each subblock's SATD at edge 22, and
compares the abort bits after every edge and the cost port at edge 24 with
what the rules give. It also checks the vertical-sum clock gate's enable
before every edge. Three probes read what no port shows: the subblock SATD
with its valid, the abort bits and the gate's enable. The spine checker,
bound into the top, probes the control fields of the six spine stages and
checks them against ``core_rst_n`` and the stages' inputs after every edge.
Both print their progress every 4,096 edges and at each core reset, and at
the end of a run they fail it if a rule was not exercised: every lane must
have compared, returned costs and seen the gate both open and closed, the
abort run must have aborts that closed the gate, and the reset runs must
reset the spine while both subblock stages' inputs hold control.

The checkers run in the bench's abort, reset_alone, reset_sweep and
workload runs. ``make check-rules`` (commit 739c2c6) builds the bench with
them on a copy of the frozen RTL, runs those four, then applies each patch
in ``tests/cases/mutants`` to another copy and runs the bench on it, with
and without the checkers. CI and ``make signoff`` run it. With the frozen
RTL (commit 56903cd), all four runs end in BENCH PASS at both grades'
periods.

Each mutant, applied by hand to a copy of the RTL outside the tree and
limited to the instance that the draw names, fails its run with the
checkers, while the top's bench alone passes it (``make check-rules``,
1,188 MHz period):

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Mutant
     - Run
     - First failing line
   * - ``abort_check_valid`` (10)
     - abort
     - ``RULE ERROR [axinite_tb.dut.u_lane2.u_lane_rule_check, edge 555,
       466.750 ns] abort bits 00, expected 01``
   * - ``spine_reset`` (21)
     - reset_sweep
     - ``RULE ERROR [axinite_tb.dut.u_spine_rule_check, edge 6334,
       5331.224 ns] subblock stage of pair 1 holds control
       08db310be75b005d after a reset edge``
   * - ``vertical_sum_gate`` (92)
     - workload
     - ``RULE ERROR [axinite_tb.dut.u_lane3.u_lane_rule_check, edge 2,
       1.263 ns] vertical-sum clock gate enable 1, expected 0``
   * - ``lane0_no_best_cost``
     - abort
     - ``RULE ERROR axinite_tb.dut.u_lane0.u_lane_rule_check: no abort that
       closed the vertical-sum gate (2176 compares, 0 aborts, 136 costs,
       gate open 8704 and closed 5021 edges)``
   * - ``idle_subblock_fields``
     - reset_sweep
     - ``RULE ERROR axinite_tb.dut.u_spine_rule_check: no reset with
       control at both subblock stages' inputs (15 core resets, 138 reset
       edges, 14909 other edges)``

The last two are bad inputs for the end-of-run checks: a lane whose
``best_cost`` is held at all ones never aborts, and an issue unit that
clears its fields between issues leaves no control for a reset to find.
Neither changes a result, and the top's bench passes both. At the
1,250 MHz period every case fails in the same way, mutant 10 at edge 570
and mutant 21 at edge 6535.

Why sign-off does not count these tests
---------------------------------------

The sign-off command's own bench may not reach inside the design, since
its runs repeat on the netlists (its design check's ``bench/inside`` item).
The checkers were first added to the top's configuration as an extra
bench, which the coverage check built and ran on the RTL. The mutant check
could not build it, because it simulates each mutant as one flat netlist
in which the probes have no scope::

    ERROR mutants      0 of 1 items passed, 204 s
            error run: the bench does not build: %Error: tb/axinite_rules.sv:405:19:
            Can't find definition of scope/variable: 'g_spine'

The extra bench was therefore taken out of the configurations again, and
the checkers stand as the project's own check. Sign-off's mutant check
still lists mutants 10, 21 and 92 as survivors, each with the test above.

Function checks
---------------

Sign-off's lock, design, bench, coverage and mutant checks ran on both
levels at 1,188 MHz with the configurations as committed, which are
release 1.2's (``mutants_top_2``):

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Coverage, lines and branches
     - Mutants, all
     - Mutants, control
   * - lane
     - 15 of 15
     - 100.0%, 100.0%
     - 29 of 30 (93.3% by the top's bench alone)
     - 20 of 20
   * - top
     - 16 of 16
     - 98.5%, 98.5%
     - 28 of 30 (survivors 10 and 21)
     - 19 of 20 (survivor 92)

Both pass their bars, and the top's draw is release 1.2's, since the RTL
did not change. At the lane, the one survivor is ``column_subtract`` in the
SATD unit, which ``runs/satd_proof_1.rst`` proves changes no output. At a
release only the design's own bench counts, which for the lane is the
top's bench, so ``u_cost.reached`` stuck at 0 survives there as well. The
lane bench, the lane configuration's extra bench, catches it, as this run
shows.
