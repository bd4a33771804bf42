ECO on the width-6 base
=======================

The hold and transition ECO ran on the routed and signed-off width-6 base of
both levels, with the scripts unchanged from the width-4 revision at first.
The lane's ECO met every target in one round and passed sign-off. The top's
ECO first missed on slew after five rounds, met it in eight, and then
failed flat timing by 4.3 ps of setup at an output port. A setup margin at
the top then missed slew and the 3% limit, and was taken out again. The
top's ECO revision is not signed off.

Lane
----

The base already met hold with 10 ps of uncertainty (4.7 ps at FF) and no
data net was over 120 ps. The hold margin of 10 ps asked for 642 buffers,
mostly on scan inputs, in one round:

::

    == Base with the ECO constraints
    slow: functional setup WNS 30.9 TNS 0.0, hold WNS 17.0 TNS 0.0
    fast: functional setup WNS 315.3 TNS 0.0, hold WNS 4.7 TNS 0.0
    == Round 1 on extracted wires
    slow: functional setup WNS 30.9 TNS 0.0, hold WNS 17.1 TNS 0.0
    fast: functional setup WNS 315.3 TNS 0.0, hold WNS 9.9 TNS 0.0
    Against the base: 642 cells added, 5 resized, 1 moved, 0 removed, of 28042

Slack and slew are from the sign-off command, before with the base
constraints (5 ps hold uncertainty, 160 ps) and after with the ECO's (10 ps,
120 ps). Slack is in ps, slew is the worst data pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - Corner
     - Base
     - ECO
   * - setup, functional
     - SS / TT / FF
     - 34.4 / 226.6 / 318.5
     - 34.4 / 226.3 / 318.5
   * - setup, scan shift
     - SS / TT / FF
     - 9,192.6 / 9,275.4 / 9,290.8
     - 9,192.6 / 9,275.4 / 9,290.8
   * - hold, both modes
     - SS / TT / FF
     - 22.5 / 15.4 / 9.6
     - 17.4 / 13.7 / 8.8
   * - data slew (ps)
     - SS / TT / FF
     - 102.6 / 72.3 / 68.2
     - 102.6 / 72.3 / 68.2
   * - instances added and moved
     -
     -
     - 643 of 28,042, 2.29% (sign-off: 2.53%)
   * - hold buffers
     -
     - 1,645, 131.5 um2, 3.31%
     - 2,287, 178.5 um2, 4.44%
   * - SLVT
     -
     - 12.8%
     - 12.5%

Flat timing of the lane alone gave setup 30.9 ps and hold 17.8 ps at the
slow corner, and 315.3 and 9.9 ps at the fast one, in both modes. The
clock slew is at most 60.4 ps. The equivalence proof of the lane's ECO
netlist to the RTL passed (exit 0, 59 s).

::

    PASS  frozen       6 of 6 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS axinite_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Top
---

The base met hold with the ECO constraints (5.0 ps at FF), but 125 data
pins were over 120 ps, the worst at 149.5 ps on the fill and original-block
buses of the spine. The first run repaired them in five rounds and stopped
with two pins still over:

::

    == Round 5 on extracted wires
    slow: functional setup WNS 3.3 TNS 0.0, hold WNS 22.1 TNS 0.0
    fast: functional setup WNS 200.5 TNS 0.0, hold WNS 8.0 TNS 0.0
    load_slew19090/A                      120.0  142.0  -22.0 (VIOLATED)
    load_slew19095/Y                      120.0  123.9   -3.9 (VIOLATED)
    [ERROR FLW-0380] The ECO still misses after 5 rounds.

Each round's misses were on the buffers that the round before had put on
these buses. The net into ``load_slew19090`` is a BUFx3 driving one BUFx2
over 106 um of M6 and M7, beside the other bits of the bus, and it routed
at up to half again the slew that the repair had estimated. The misses fell
from 21 pins to 13, 6, 4 and 2 over the rounds. A slew margin of 25% in
place of 10% took 832 buffers in the first round, more than the 3% allows,
and was stopped. With up to eight rounds at the top the misses cleared in
the eighth (commit 828c32b):

::

    == Round 8 on extracted wires
    slow: functional setup WNS 2.3 TNS 0.0, hold WNS 22.8 TNS 0.0
    fast: functional setup WNS 201.4 TNS 0.0, hold WNS 7.6 TNS 0.0
    Against the base: 493 cells added, 172 resized, 211 moved, 0 removed, of 26837

That revision passed the changes, hold buffer, SLVT, data slew and clock
slew checks, and failed flat timing on setup in the functional mode at the
slow corner:

::

    axinite_top, mode func, corner slow: setup WNS -4.3 ps, hold WNS 22.5 ps
    result_data[13] (output)              930.2  934.5   -4.3 (VIOLATED)

The path from ``u_result_output.entry_data[1][13]`` to ``result_data[13]``
keeps the base's cells. Its arrival grew by 5.9 ps with the rerouted nets
around it. The base with the ECO constraints had only 0.5 ps on it in flat
timing, against 7.8 ps in the ECO's own timing, because there the output
budget counts from the lane view's clock arrival and in flat timing from a
register inside a lane. The ECO repaired setup only below zero, so it
spent these 7 ps. A second run aimed setup at the top 10 ps past zero. Its
first round reached 11.3 ps of setup with seven cells upsized, but the
later rounds' slew repairs on the buses moved more cells, and after eight
rounds 3 pins were still over 120 ps and 681 cells were added and 309 moved,
3.69% of the instances:

::

    == Round 8 on extracted wires
    slow: functional setup WNS 11.1 TNS 0.0, hold WNS 22.5 TNS 0.0
    fast: functional setup WNS 197.6 TNS 0.0, hold WNS 7.5 TNS 0.0
    Against the base: 681 cells added, 224 resized, 309 moved, 0 removed, of 26837
    [ERROR FLW-0380] The ECO still misses after 8 rounds.

The margin was taken out again, so the scripts give the eight-round
revision. The output paths to ``result_data`` need a repair of their own
that adds no instances, such as upsizing on that path alone, and that was
not tried.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO, eight rounds
   * - setup, functional, ECO's own timing, slow / fast (ps)
     - 7.8 / 202.3
     - 2.3 / 201.4
   * - setup, functional, flat, slow (ps)
     - 0.5
     - -4.3
   * - setup, scan shift, flat, slow / fast (ps)
     -
     - 8,804.9 / 9,120.3
   * - hold, ECO's own timing, slow / fast (ps)
     - 17.1 / 5.0
     - 22.8 / 7.6
   * - hold, flat, slow / fast (ps)
     - 16.9 / (not run)
     - 22.5 / 7.9
   * - data pins over 120 ps
     - 125, worst 149.5 ps
     - 0, worst 119.5 ps (SS), 107.7 (TT), 107.2 (FF)
   * - clock slew, worst (ps)
     -
     - 68.3
   * - instances added and moved
     -
     - 704 of 26,837, 2.62%
   * - hold buffers
     - 1,719, 139.4 um2, 3.56%
     - 1,899, 153.5 um2, 3.88%
   * - SLVT
     - 6.1%
     - 6.7%

The base's slack at sign-off, with its own constraints, was 56.5 ps of setup
at SS and 9.3 ps of hold at FF.

What was not run
----------------

The top's sign-off was not run, because no top revision passed the ECO's
own checks within the time given, and the top's ECO revision has no
sign-off result. The top's
equivalence proof on the eight-round revision stayed undecided (exit 2
after 376 s, "INCONCLUSIVE ... no relation between the registers was
found"), as on the width-4 revision, so it fails. The base's
flat timing with the ECO constraints ran in the functional mode at the
slow corner only.
