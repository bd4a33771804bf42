Coverage and mutants at the top
===============================

Sign-off's coverage and mutant checks ran on the top at commit 1b65cd2 with
the eleven bench runs.

Coverage passed (three items). Mutants passed both bars, with 4 survivors of
30 drawn over all modules and 4 of 20 in control logic. 112 further draws
were set aside by the tool's rule (idle RAM pins, unused reads, word order or
scan mode) and redrawn. The survivors:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Mutant
     - Why the bench missed it
   * - Reset value of the configuration slot's distance enables not applied
       (``candidate_intake.sv:194``, twice)
     - No run changes the distance enables, resets the core and then runs
       without a configuration packet.
   * - ``check_valid`` stuck at 0 in lane 2's accumulator: the lane never
       aborts
     - An abort never changes a result, so the top's ports cannot show it;
       only a bench of the lane can.
   * - Spine stage's control not reset
     - The lanes stay in reset for two cycles after the top, longer than the
       stage holds a stale valid, so no port can show it.
   * - Bit 10 of a span term in the motion field's window margin stuck at 0
     - No run places a hypothesis with a wide vector spread exactly at the
       window's edge.
   * - ``read_row != LAST_PATCH_ROW`` stuck at 1 in lane 0's control
     - The extra read only enables a memory; no result depends on it.
   * - Lane 1's prediction stage gated by the wrong hypothesis's abort bit
     - The abort run does not make a winner follow a late abort in every lane
       and parity.
   * - ``check_last`` stuck at 1 in lane 3's accumulator
     - It only changes when an abort is taken, which no port shows.

Each survivor gets a better test: a lane bench that checks ``cost_abort`` and
the partial sums directly, and top-level cases for the configuration reset,
the window-margin bits and a winner after a late abort in every lane and
parity. The spine stage's reset cannot be reached from any port, and is
listed as a known survivor.
