Equivalence of both grades, with planted faults
===============================================

Runs of 2026-12-24 with the equivalence checker, 5 threads, on the layouts
of this session's build: the 1,188 MHz grade's base and ECO revisions
(identical, file for file, to those of ``release_1``) and the 1,250 MHz
grade's base (``grade1250_1``). Each proof holds ``scan_en`` and
``test_mode`` at 0 and takes the scan outputs off; the top's lanes and
memories are compared at their pins. The tools' notes (*Tools*, section
"Notes") and their log excerpts give the checker's settings.

Why a second route
------------------

The direct proof of the top against its RTL works forward from the resets.
It decides a fault that reaches a port or a lane's pin within about 20
ticks, but release 1.0's planted fault, an AND gate that decodes the
closing count of the cost selection made an OR, first shows a whole CU
after the resets, and ended with no answer after the 1,800 s budget. The
top is therefore also proved in two steps: the synthesized netlist against
the RTL, from the resets, and the final netlist against the synthesized
one, with every register paired by name, which compares each next-state
function in one frame. Together they prove the final netlist against the
RTL.

Runs
----

.. list-table::
   :header-rows: 1

   * - Proof
     - 1,188 MHz base
     - 1,188 MHz ECO
     - 1,250 MHz
   * - Lane, final netlist against the RTL
     - exit 0, 68 s
     - exit 0 (``release_1``)
     - exit 0, 53 s
   * - Top, final netlist against the RTL
     - exit 0, 9 s
     - exit 0, 12 s
     - exit 0, 9 s
   * - Top, synthesized netlist against the RTL
     - exit 0, 3 s
     - exit 0, 3 s
     - exit 0, 3 s
   * - Top, final against synthesized netlist
     - exit 0, 2 s
     - exit 0, 1 s
     - exit 0, 2 s

Planted faults, each the gate before one register's D pin (or named)
swapped for its dual in a copy of the finished proof; the check passes
only if every copy ends with a counterexample (exit 1):

.. list-table::
   :header-rows: 1

   * - Fault
     - Direct proof
     - Final against synthesized
   * - Spine stage, ``control_out[0]`` into lane 0
     - exit 1, 10 to 12 s
     - exit 1, 1 to 2 s
   * - Reference FIFO, ``write_open`` (``ref_clk``)
     - exit 1, 9 to 12 s
     - exit 1, 1 to 2 s
   * - Candidate intake, ``cu_closed[1]``
     - exit 1, 9 to 11 s
     - exit 1, 1 to 2 s
   * - Result buffer, ``entry_valid[0]``
     - exit 1, 9 to 11 s
     - exit 1, 1 s
   * - Cost selection, ``done_valid``
     - not run
     - exit 1, 1 s
   * - Cost selection, ``close_count[0]``
     - not run
     - exit 1, 1 to 2 s
   * - Release 1.0's planted fault (1,188 MHz netlists only)
     - no answer, exit 2 after 1,792 s (ECO top)
     - exit 1, 1 s

The check failed, as it must, on a swap that keeps the function (an AND2x4
made an AND2x2, 1,250 MHz top): the proof passed and the check reported the
fault as not caught. ``make signoff`` runs these proofs and checks at its
grade (``make equivalence``), and at the default grade on the ECO
revision too (``make eco-equivalence``).

Not covered: a late fault made by synthesis itself, which the first step
would leave undecided; the lane's proof was not run against planted faults;
the planted faults were not run through the bench or the sign-off command.
