Mutants after the better tests
===============================

Each survivor of ``mutants_top_1`` got a test that fails it, and sign-off's
mutant check ran again on both levels with the top's eleven runs and, at the
lane, the new lane bench as its extra bench (commit 34f1a8d's benches).

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Mutants, all
     - Mutants, control
   * - lane
     - 14 of 14
     - 29 of 30
     - 19 of 20
   * - top, before
     - 15 of 15
     - 26 of 30
     - 16 of 20
   * - top, after
     - 15 of 15
     - 28 of 30
     - 18 of 20

The configuration run now fills all four slots with partial enables, resets
the core and runs without a configuration packet, then disables the distance
of each would-be winner; it catches both mutants of the slots' reset values.
The abort run gives each lane a winner after a late abort in an even and an
odd round, which catches the prediction stage gated by the other hypothesis's
abort bit. The displacement run places widely spread candidates exactly at
origins 0, 39, -1 and 40; it fails the motion field's span mutant when that
mutant is applied by hand to the RTL it was drawn from, which has since been
rewritten and is no longer in the draw.

Survivors that remain, with the reason no port-level test reaches them:

* At the top, three lane-internal mutants (no abort ever in lane 2, the last
  subblock's abort check always on in lane 3, an extra row read in lane 0).
  An abort never changes a result, so the top's ports cannot show them. The
  lane bench fails all three when they are applied to the lane alone.
* At the top, the spine stage's reset of its control. One edge into reset
  the stage reloads zero from the engine, which is already in reset, and the
  lanes stay in reset two edges longer.
* In the lane, ``column_subtract`` inverted in the SATD unit. Inverting every
  subtract decision negates the column transform, and the SATD takes
  absolute values, so it is probably equivalent; this was not proved.
* In the lane, the clock-gate enable of ``original_load``. It only adds loads
  for hypotheses that are already aborted, which saves power and changes no
  port.
